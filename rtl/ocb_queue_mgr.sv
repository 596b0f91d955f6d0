module ocb_queue_mgr #(
  parameter int NUM_QUEUES = 16
) (
  input  logic                    release_clk,
  input  logic                    core_rst,

  input  logic                    append_valid,
  input  logic [4:0]              append_queue,
  input  logic [7:0]              append_row,
  input  logic [63:0]             append_descriptor,
  input  logic                    append_open,
  input  logic [1:0]              append_slot,

  input  logic [3:0]              slot_open,
  input  logic [NUM_QUEUES-1:0]   queue_pause,
  input  logic                    block_wait,
  input  logic                    pick_enable,
  input  logic                    cut,

  output logic                    grant_valid,
  output logic [4:0]              grant_queue,
  output logic [7:0]              grant_row,
  output logic [40:0]             grant_addr,
  output logic                    grant_doorbell,
  output logic                    grant_length,
  input  logic                    grant_take,
  output logic                    grant_spare,
  output logic                    heads_cached,

  output logic [NUM_QUEUES*8-1:0] queue_tails,
  output logic                    quiet,
  output logic                    active
);

  localparam int EPOCHS = 4;

  // cached descriptor without queue and epoch
  typedef struct packed {
    logic [40:0] addr;
    logic [7:0]  next;
    logic        doorbell;
    logic        length;
  } entry_t;

  function automatic logic [NUM_QUEUES-1:0] round_robin(
    input logic [NUM_QUEUES-1:0] request,
    input logic [NUM_QUEUES-1:0] previous
  );
    logic [NUM_QUEUES-1:0] above;
    logic [NUM_QUEUES-1:0] masked;
    above = ~(previous | (previous - 1'b1));
    masked = request & above;
    if (masked != '0) begin
      return masked & (~masked + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [4:0] index_of(input logic [NUM_QUEUES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (onehot[q]) begin
        index = index | 5'(q);
      end
    end
    return index;
  endfunction

  logic                  local_rst;

  // per-queue state
  logic [7:0]            head               [NUM_QUEUES];
  logic [7:0]            tail               [NUM_QUEUES];
  logic                  head_valid         [NUM_QUEUES];
  logic                  successor_valid    [NUM_QUEUES];
  entry_t                head_entry         [NUM_QUEUES];
  entry_t                successor_entry    [NUM_QUEUES];
  logic [EPOCHS-1:0]     present            [NUM_QUEUES];
  logic [7:0]            boundary           [NUM_QUEUES][EPOCHS];
  logic [EPOCHS-1:0]     older              [NUM_QUEUES][EPOCHS];

  logic [7:0]            head_next          [NUM_QUEUES];
  logic [7:0]            tail_next          [NUM_QUEUES];
  logic                  head_valid_next    [NUM_QUEUES];
  logic                  successor_valid_next [NUM_QUEUES];
  entry_t                head_entry_next    [NUM_QUEUES];
  entry_t                successor_entry_next [NUM_QUEUES];
  logic [EPOCHS-1:0]     present_next       [NUM_QUEUES];
  logic [7:0]            boundary_next      [NUM_QUEUES][EPOCHS];
  logic [EPOCHS-1:0]     older_next         [NUM_QUEUES][EPOCHS];

  // grant waiting behind the one offered to the release unit
  logic                  spare_valid;
  logic [4:0]            spare_queue;
  logic [7:0]            spare_row;
  logic [40:0]           spare_addr;
  logic                  spare_doorbell;
  logic                  spare_length;
  logic                  grant_load;

  // arbitration
  logic [NUM_QUEUES-1:0] pause_mask;
  logic [NUM_QUEUES-1:0] eligible;
  logic [NUM_QUEUES-1:0] eligible_next;
  logic [NUM_QUEUES-1:0] last_pick;
  logic [NUM_QUEUES-1:0] pointer;
  logic [NUM_QUEUES-1:0] request;
  logic [NUM_QUEUES-1:0] waiting;
  logic [NUM_QUEUES-1:0] passed;
  logic [NUM_QUEUES-1:0] passed_next;
  logic [NUM_QUEUES-1:0] passed_first;
  logic [NUM_QUEUES-1:0] after_pointer;
  logic [NUM_QUEUES-1:0] reach;
  logic [NUM_QUEUES-1:0] skipped;
  logic [NUM_QUEUES-1:0] winner;
  logic [NUM_QUEUES-1:0] pick;
  logic                  room;
  logic [4:0]            winner_index;
  logic [7:0]            winner_head;
  entry_t                winner_entry;

  // descriptor reads
  logic                  fetch_valid;
  logic [4:0]            fetch_queue;
  logic [7:0]            fetch_row;
  logic                  fetch_issue;
  logic                  read_valid;
  logic [4:0]            read_queue;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t                read_entry;
  entry_t                append_entry;
  logic [7:0]            read_tail;
  logic                  read_next_is_data;

  logic [NUM_QUEUES-1:0] refill_pointer;
  logic [NUM_QUEUES-1:0] refill_need;
  logic [NUM_QUEUES-1:0] refill_head;
  logic [NUM_QUEUES-1:0] head_missing;
  logic [NUM_QUEUES-1:0] refill_request;
  logic                  refill_first;
  logic [NUM_QUEUES-1:0] refill_winner;
  logic [7:0]            refill_row;
  logic                  prefetch_valid;
  logic [7:0]            prefetch_row;
  logic                  chain_valid;
  logic                  fetch_hold;

  // per-queue conditions
  logic [NUM_QUEUES-1:0] empty;
  logic [NUM_QUEUES-1:0] head_last;
  logic [NUM_QUEUES-1:0] successor_last;
  logic [NUM_QUEUES-1:0] at_boundary;
  logic [NUM_QUEUES-1:0] in_flight;
  logic [NUM_QUEUES-1:0] land;
  logic [NUM_QUEUES-1:0] append_hit;
  logic [NUM_QUEUES-1:0] cut_hit;
  logic [EPOCHS-1:0]     open_present       [NUM_QUEUES];
  logic [7:0]            cut_row            [NUM_QUEUES];

  // local reset copy
  always_ff @(posedge release_clk) begin
    local_rst <= core_rst;
  end

  assign read_entry = {read_word[63:15], read_word[1:0]};
  assign append_entry = {append_descriptor[63:15], append_descriptor[1:0]};

  // descriptor macro
  assign fetch_issue = fetch_valid && !append_valid;

  ocb_sram_256x64 u_descriptor (
    .clk  (release_clk),
    .ce   (append_valid || fetch_valid),
    .we   (append_valid),
    .addr (append_valid ? append_row : fetch_row),
    .wdata(append_descriptor),
    .rdata(read_word)
  );

  // queue conditions
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      empty[q] = head[q] == tail[q];
      head_last[q] = head_valid[q] && head_entry[q].next == tail[q];
      successor_last[q] = successor_valid[q] && successor_entry[q].next == tail[q];
      in_flight[q] = (fetch_valid && fetch_queue == 5'(q)) || (read_valid && read_queue == 5'(q));
      land[q] = read_valid && read_queue == 5'(q);
      append_hit[q] = append_valid && append_queue == 5'(q);
      open_present[q] = present[q] & slot_open;
      at_boundary[q] = 1'b0;
      cut_row[q] = '0;
      for (int k = 0; k < EPOCHS; k++) begin
        if (open_present[q][k] && boundary[q][k] == head[q]) begin
          at_boundary[q] = 1'b1;
        end
        if (open_present[q][k] && (open_present[q] & older[q][k]) == '0) begin
          cut_row[q] = cut_row[q] | boundary[q][k];
        end
      end
      cut_hit[q] = cut && open_present[q] != '0;
    end
  end

  // eligibility, registered for the next pick
  // Paused queues stay eligible while the head packet of ingress waits for a free block,
  // because only a release can free the block that the packet and the packets behind it need.
  assign pause_mask = block_wait ? '0 : queue_pause;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      eligible_next[q] = pick_enable && head_valid[q] && !at_boundary[q] && !pause_mask[q];
    end
  end

  // pick
  // A queue that the pointer has passed while its head was missing bounds the
  // next picks: only queues up to it in the rotation may be granted until it is
  // granted itself, so that it is passed over in one round at most.
  assign after_pointer = ~(pointer | (pointer - 1'b1));
  assign passed_first = round_robin(passed, pointer);
  assign reach = passed == '0 ? '1
              : (passed_first & after_pointer) != '0 ? after_pointer & (passed_first | (passed_first - 1'b1))
              : after_pointer | passed_first | (passed_first - 1'b1);

  // a queue granted in the last cycle has a stale eligible bit, so it waits one cycle
  assign request = eligible & ~last_pick & reach;
  assign winner = round_robin(request, pointer);
  // a pick needs only a free spare entry, so it does not wait for the release unit's take
  assign room = !spare_valid;
  assign pick = room ? winner : '0;
  assign winner_index = index_of(winner);

  always_comb begin
    winner_head = '0;
    winner_entry = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (winner[q]) begin
        winner_head = winner_head | head[q];
        winner_entry = winner_entry | head_entry[q];
      end
    end
  end

  // queues passed over while waiting for their head
  // A queue that is paused, at an epoch boundary or empty drops its mark, so
  // that the bound never waits for a queue that cannot become eligible.
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      waiting[q] = pick_enable && !empty[q] && !at_boundary[q] && !pause_mask[q];
    end
  end

  always_comb begin
    skipped = '0;
    if (pick != '0) begin
      skipped = (pick & after_pointer) != '0 ? after_pointer & (pick - 1'b1) : after_pointer | (pick - 1'b1);
    end
  end

  assign passed_next = waiting & ~pick & (passed | (skipped & ~eligible));

  // prefetch of the granted queue's new successor
  // with no cached successor, the successor may be landing from the macro in this very cycle
  always_comb begin
    read_tail = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (read_queue == 5'(q)) begin
        read_tail = tail[q];
      end
    end
  end

  assign read_next_is_data = read_entry.next != read_tail;

  always_comb begin
    prefetch_valid = 1'b0;
    prefetch_row = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (pick[q]) begin
        if (successor_valid[q]) begin
          prefetch_valid = !fetch_hold && !refill_first && !successor_last[q];
          prefetch_row = successor_entry[q].next;
        end
        else begin
          prefetch_valid = !fetch_hold && !refill_first && land[q] && read_next_is_data;
          prefetch_row = read_entry.next;
        end
      end
    end
  end

  // chained refill
  // A read that lands in an empty head slot fetches its successor in the next cycle, so that
  // the successor lands by the time the new head is picked and the prefetch bypass applies.
  always_comb begin
    chain_valid = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (land[q] && !head_valid[q] && !pick[q]) begin
        chain_valid = pick_enable && read_next_is_data;
      end
    end
  end

  // refill of missing cache entries
  // only rows that already hold a packet are read, so a read never returns a descriptor
  // that is written after it was issued
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      refill_head[q] = pick_enable && !in_flight[q] && !head_valid[q] && !empty[q];
      refill_need[q] = refill_head[q]
                    || (pick_enable && !in_flight[q] && head_valid[q] && !successor_valid[q] && !head_last[q]);
    end
  end

  // A queue without a cached head is not eligible, so its refill goes ahead of prefetches
  // and chained reads. Otherwise the arbiter passes over it for as long as grants go on.
  assign refill_first = !fetch_hold && refill_head != '0;
  assign refill_request = refill_head != '0 ? refill_head : refill_need;
  assign refill_winner = round_robin(refill_request, refill_pointer);

  always_comb begin
    refill_row = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (refill_winner[q]) begin
        refill_row = refill_row | (head_valid[q] ? head_entry[q].next : head[q]);
      end
    end
  end

  // next state of each queue
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_next[q] = head[q];
      tail_next[q] = tail[q];
      head_valid_next[q] = head_valid[q];
      successor_valid_next[q] = successor_valid[q];
      head_entry_next[q] = head_entry[q];
      successor_entry_next[q] = successor_entry[q];

      // release of the head block
      if (pick[q]) begin
        head_next[q] = head_entry[q].next;
        head_valid_next[q] = successor_valid[q];
        head_entry_next[q] = successor_entry[q];
        successor_valid_next[q] = 1'b0;
      end

      // descriptor read lands in the first missing entry
      if (land[q]) begin
        if (!head_valid_next[q]) begin
          head_valid_next[q] = 1'b1;
          head_entry_next[q] = read_entry;
        end
        else begin
          successor_valid_next[q] = 1'b1;
          successor_entry_next[q] = read_entry;
        end
      end

      // append to a short queue goes straight into the cache
      if (append_hit[q]) begin
        tail_next[q] = append_entry.next;
        if (empty[q] || (pick[q] && head_last[q])) begin
          head_valid_next[q] = 1'b1;
          head_entry_next[q] = append_entry;
        end
        else if (pick[q] ? successor_last[q] : head_last[q]) begin
          successor_valid_next[q] = 1'b1;
          successor_entry_next[q] = append_entry;
        end
      end

      // rollback cut at the first uncommitted block
      if (cut_hit[q]) begin
        tail_next[q] = cut_row[q];
        if (head[q] == cut_row[q]) begin
          head_valid_next[q] = 1'b0;
          successor_valid_next[q] = 1'b0;
        end
        else if (head_valid[q] && head_entry[q].next == cut_row[q]) begin
          successor_valid_next[q] = 1'b0;
        end
      end
    end
  end

  // first block of each open epoch
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      present_next[q] = open_present[q];
      boundary_next[q] = boundary[q];
      older_next[q] = older[q];
      if (append_hit[q] && append_open && slot_open[append_slot] && !open_present[q][append_slot]) begin
        present_next[q][append_slot] = 1'b1;
        boundary_next[q][append_slot] = append_row;
        for (int k = 0; k < EPOCHS; k++) begin
          older_next[q][k][append_slot] = 1'b0;
        end
        older_next[q][append_slot] = open_present[q];
      end
      if (cut) begin
        present_next[q] = '0;
      end
    end
  end

  // queue registers
  always_ff @(posedge release_clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (local_rst) begin
        head[q] <= 8'(q);
        tail[q] <= 8'(q);
        head_valid[q] <= 1'b0;
        successor_valid[q] <= 1'b0;
        present[q] <= '0;
      end
      else begin
        head[q] <= head_next[q];
        tail[q] <= tail_next[q];
        head_valid[q] <= head_valid_next[q];
        successor_valid[q] <= successor_valid_next[q];
        present[q] <= present_next[q];
      end
    end
  end

  always_ff @(posedge release_clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_entry[q] <= head_entry_next[q];
      successor_entry[q] <= successor_entry_next[q];
      boundary[q] <= boundary_next[q];
      older[q] <= older_next[q];
    end
  end

  // arbiter registers
  always_ff @(posedge release_clk) begin
    if (local_rst) begin
      eligible <= '0;
      last_pick <= '0;
      passed <= '0;
      pointer <= '0;
      refill_pointer <= '0;
    end
    else begin
      eligible <= eligible_next;
      last_pick <= pick;
      passed <= passed_next;
      if (pick != '0) begin
        pointer <= pick;
      end
      if (!prefetch_valid && !fetch_hold && (refill_first || !chain_valid) && refill_winner != '0) begin
        refill_pointer <= refill_winner;
      end
    end
  end

  // grant register and spare entry
  // A pick made while the offered grant is not taken waits in the spare entry, and the grant
  // register is loaded from the spare entry first.
  assign grant_load = !grant_valid || grant_take;

  always_ff @(posedge release_clk) begin
    if (local_rst) begin
      grant_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (grant_load) begin
      grant_valid <= spare_valid || pick != '0;
      spare_valid <= 1'b0;
    end
    else if (pick != '0) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge release_clk) begin
    if (grant_load && spare_valid) begin
      grant_queue <= spare_queue;
      grant_row <= spare_row;
      grant_addr <= spare_addr;
      grant_doorbell <= spare_doorbell;
      grant_length <= spare_length;
    end
    else if (grant_load) begin
      grant_queue <= winner_index;
      grant_row <= winner_head;
      grant_addr <= winner_entry.addr;
      grant_doorbell <= winner_entry.doorbell;
      grant_length <= winner_entry.length;
    end
    if (!grant_load && pick != '0) begin
      spare_queue <= winner_index;
      spare_row <= winner_head;
      spare_addr <= winner_entry.addr;
      spare_doorbell <= winner_entry.doorbell;
      spare_length <= winner_entry.length;
    end
  end

  // descriptor read pipeline
  // a read that waits for the port is kept, and a dropped prefetch or chained read is
  // issued later as a refill
  assign fetch_hold = fetch_valid && !fetch_issue;

  always_ff @(posedge release_clk) begin
    if (local_rst) begin
      fetch_valid <= 1'b0;
      read_valid <= 1'b0;
    end
    else begin
      read_valid <= fetch_issue;
      if (prefetch_valid) begin
        fetch_valid <= 1'b1;
      end
      else if (fetch_hold || chain_valid) begin
        fetch_valid <= 1'b1;
      end
      else begin
        fetch_valid <= refill_winner != '0;
      end
    end
  end

  always_ff @(posedge release_clk) begin
    if (fetch_issue) begin
      read_queue <= fetch_queue;
    end
    if (prefetch_valid) begin
      fetch_queue <= winner_index;
      fetch_row <= prefetch_row;
    end
    else if (chain_valid && !fetch_hold && !refill_first) begin
      fetch_queue <= read_queue;
      fetch_row <= read_entry.next;
    end
    else if (!fetch_hold) begin
      fetch_queue <= index_of(refill_winner);
      fetch_row <= refill_row;
    end
  end

  // status
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queue_tails[q*8 +: 8] = tail[q];
    end
  end

  assign grant_spare = spare_valid;

  // every queue that holds a block has its head cached, registered for the release unit
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      head_missing[q] = !head_valid[q] && !empty[q];
    end
  end

  always_ff @(posedge release_clk) begin
    if (local_rst) begin
      heads_cached <= 1'b0;
    end
    else begin
      heads_cached <= head_missing == '0;
    end
  end

  assign quiet = !fetch_valid && !read_valid && !spare_valid;
  assign active = grant_valid
               || spare_valid
               || fetch_valid
               || read_valid
               || eligible != '0
               || eligible_next != '0
               || refill_need != '0;

endmodule
