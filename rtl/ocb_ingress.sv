module ocb_ingress #(
  parameter int NUM_QUEUES = 16
) (
  input  logic                    core_clk,
  input  logic                    ingress_clk,
  input  logic                    core_rst,

  input  logic                    ob_valid,
  input  logic [1:0]              ob_kind,
  input  logic [4:0]              ob_queue,
  input  logic [7:0]              ob_epoch,
  input  logic [40:0]             ob_addr,
  input  logic                    ob_last,
  input  logic [255:0]            ob_data,
  output logic                    ob_credit,
  output logic                    capture_valid,

  input  logic                    epoch_known,
  input  logic [7:0]              committed_epoch,
  input  logic [3:0]              slot_open,
  input  logic [31:0]             slot_epochs,
  input  logic                    rollback_active,
  input  logic [7:0]              rollback_committed,
  input  logic [7:0]              rollback_restart,
  output logic                    open_valid,
  output logic [1:0]              open_slot,
  output logic [7:0]              open_epoch,

  input  logic                    candidate_valid,
  input  logic [7:0]              candidate,
  output logic                    alloc_valid,
  output logic                    alloc_mask_valid,
  output logic [1:0]              alloc_mask_slot,

  input  logic [NUM_QUEUES*8-1:0] queue_tails,
  input  logic                    bank_reserve,

  output logic [1:0]              hold_write,
  output logic [7:0]              hold_row,
  output logic [255:0]            hold_data0,
  output logic [255:0]            hold_data1,

  output logic                    append_valid,
  output logic [4:0]              append_queue,
  output logic [7:0]              append_row,
  output logic [63:0]             append_descriptor,
  output logic                    append_open,
  output logic [1:0]              append_slot,

  output logic                    config_valid,
  output logic [1:0]              config_register,
  output logic [31:0]             config_data,

  output logic                    error_valid,
  output logic [7:0]              error_code,

  output logic                    block_wait,

  output logic                    quiet,
  output logic                    feeding,
  output logic                    active
);

  localparam int DEPTH = 8;
  localparam int EPOCHS = 4;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_DOORBELL = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam logic [7:0] ERROR_QUEUE = 8'h10;
  localparam logic [7:0] ERROR_KIND = 8'h11;
  localparam logic [7:0] ERROR_LENGTH = 8'h12;
  localparam logic [7:0] ERROR_REGISTER = 8'h13;

  typedef struct packed {
    logic [1:0]   kind;
    logic [4:0]   device_queue;
    logic [7:0]   epoch;
    logic [40:0]  addr;
    logic         last;
    logic [255:0] data;
  } beat_t;

  // the fields of a beat that the packet decision reads
  typedef struct packed {
    logic         dropped;
    logic         committed;
    logic [1:0]   kind;
    logic [4:0]   device_queue;
    logic [7:0]   epoch;
    logic [3:0]   register_number;
    logic         last;
  } header_t;

  function automatic logic at_or_before(input logic [7:0] epoch, input logic [7:0] reference);
    logic [7:0] distance;
    distance = epoch - reference;
    return distance == 8'd0 || distance[7];
  endfunction

  function automatic logic [255:0] below(input logic [7:0] limit);
    logic [255:0] mask;
    mask = 256'd0;
    mask[0] = limit[0];
    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < (1 << level); i++) begin
        mask[i + (1 << level)] = limit[level] && mask[i];
        mask[i] = limit[level] || mask[i];
      end
    end
    return mask;
  endfunction

  logic                  local_rst;

  // capture register, ungated
  beat_t                 captured;

  // receive buffer
  beat_t                 buffer [DEPTH];
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic                  discarding;
  logic [3:0]            owed;

  // per-queue tails and open-epoch blocks
  logic [7:0]            tail    [NUM_QUEUES];
  logic [EPOCHS-1:0]     pending [NUM_QUEUES];

  // dropped set, one bit per epoch
  logic [255:0]          dropped_set;
  logic [7:0]            previous_committed;

  // outcome kept by each buffered beat
  logic [DEPTH-1:0]      buffer_dropped;
  logic [DEPTH-1:0]      buffer_committed;
  logic                  captured_dropped;
  logic                  captured_committed;
  logic                  captured_leaving;
  logic [7:0]            range_length;
  logic [7:0]            leave_length;

  // head of the buffer
  // The decision reads registered copies of the two oldest beats' headers, which are
  // loaded with the buffer, so that the buffer's read multiplexer is off the decision path.
  logic [40:0]           first_addr;
  logic [255:0]          first_data;
  logic [255:0]          second_data;
  header_t               head;
  logic                  second_last;
  header_t               ahead [4];
  logic [2:0]            ahead_index [4];
  header_t               head_next;
  logic                  second_last_next;
  logic                  have_one;
  logic                  have_two;
  logic [7:0]            slot_epoch [EPOCHS];

  // decision
  logic                  decide;
  logic [1:0]            pop;
  logic                  discard_next;
  logic                  error_now;
  logic [7:0]            error_now_code;
  logic                  packet_ready;
  logic                  packet_long;
  logic                  queue_valid;
  logic                  in_set;
  logic [7:0]            range_first;
  logic [255:0]          rollback_range;
  logic [7:0]            leave_first;
  logic [7:0]            leave_end;
  logic [255:0]          leaving;
  logic [255:0]          kept_set;
  logic                  committed;
  logic                  slot_match;
  logic [1:0]            match_slot;
  logic                  slot_free;
  logic [1:0]            free_slot;
  logic [1:0]            own_slot;
  logic                  store;
  logic                  block_wait_next;
  logic [7:0]            store_row;
  logic                  mask_found;
  logic [1:0]            mask_slot;
  logic [7:0]            head_distance;
  logic [EPOCHS-1:0]     mask_candidate;
  logic [EPOCHS-1:0]     mask_wins;
  logic [7:0]            candidate_distance [EPOCHS];
  logic                  credit_now;
  logic [EPOCHS-1:0]     queue_pending;
  logic                  candidate_absent;

  // local reset copy
  always_ff @(posedge ingress_clk) begin
    local_rst <= core_rst;
  end

  // capture
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      capture_valid <= 1'b0;
    end
    else begin
      capture_valid <= ob_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ob_valid) begin
      captured <= {ob_kind, ob_queue, ob_epoch, ob_addr, ob_last, ob_data};
    end
  end

  // buffer head
  assign first_addr = buffer[read_pointer].addr;
  assign first_data = buffer[read_pointer].data;
  assign second_data = buffer[read_pointer + 3'd1].data;
  assign have_one = count != 4'd0;
  assign have_two = count > 4'd1;

  // headers at the read pointer after this edge, with the beat written at it
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ahead_index[k] = read_pointer + 3'(k);
      if (capture_valid && write_pointer == ahead_index[k]) begin
        ahead[k] = {
          captured_dropped,
          captured_committed,
          captured.kind,
          captured.device_queue,
          captured.epoch,
          captured.addr[3:0],
          captured.last
        };
      end
      else begin
        ahead[k] = {
          buffer_dropped[ahead_index[k]],
          buffer_committed[ahead_index[k]],
          buffer[ahead_index[k]].kind,
          buffer[ahead_index[k]].device_queue,
          buffer[ahead_index[k]].epoch,
          buffer[ahead_index[k]].addr[3:0],
          buffer[ahead_index[k]].last
        };
      end
    end
  end

  assign head_next = ahead[pop];
  assign second_last_next = ahead[pop + 2'd1].last;

  always_ff @(posedge ingress_clk) begin
    head <= head_next;
    second_last <= second_last_next;
  end

  always_comb begin
    for (int k = 0; k < EPOCHS; k++) begin
      slot_epoch[k] = slot_epochs[k*8 +: 8];
    end
  end

  // outcome of each beat, decided when it is written into the buffer
  // A beat that waits keeps it, because 128 commits turn the 8-bit comparison over. The
  // dropped flag is tested ahead of the committed one, since a commit can pass the number
  // of an abandoned epoch while its late packets are still on the link. The set takes a
  // commit's clear one edge after committed_epoch moves, so the epochs that leave on the
  // commit are taken out here by comparison rather than read from the stale set.
  assign range_length = rollback_restart - range_first;
  assign leave_length = committed_epoch - previous_committed;
  assign captured_leaving = 8'(captured.epoch - leave_first) < leave_length;
  assign captured_dropped = (dropped_set[captured.epoch] && !captured_leaving)
                         || (rollback_active && 8'(captured.epoch - range_first) < range_length);
  assign captured_committed = epoch_known && at_or_before(captured.epoch, committed_epoch);

  always_ff @(posedge ingress_clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (local_rst) begin
        buffer_dropped[k] <= 1'b0;
        buffer_committed[k] <= 1'b0;
      end
      else if (capture_valid && write_pointer == 3'(k)) begin
        buffer_dropped[k] <= captured_dropped;
        buffer_committed[k] <= captured_committed;
      end
      else begin
        if (rollback_active && 8'(buffer[k].epoch - range_first) < range_length) begin
          buffer_dropped[k] <= 1'b1;
        end
        if (epoch_known && at_or_before(buffer[k].epoch, committed_epoch)) begin
          buffer_committed[k] <= 1'b1;
        end
      end
    end
  end

  // epoch of the head packet
  assign in_set = head.dropped;
  assign head_distance = head.epoch - committed_epoch;

  // at or before the committed epoch, now or while it waited
  assign committed = head.committed || head_distance == 8'd0 || head_distance[7];

  always_comb begin
    slot_match = 1'b0;
    match_slot = '0;
    slot_free = 1'b0;
    free_slot = '0;
    for (int k = EPOCHS - 1; k >= 0; k--) begin
      if (slot_open[k] && slot_epoch[k] == head.epoch) begin
        slot_match = 1'b1;
        match_slot = 2'(k);
      end
      if (!slot_open[k]) begin
        slot_free = 1'b1;
        free_slot = 2'(k);
      end
    end
  end

  assign own_slot = slot_match ? match_slot : free_slot;

  // end of a wait for a free block
  // With the bitmap empty each write follows a release read by five cycles, and one taken while
  // a two-beat read is in flight would meet the next read, so the packet waits one cycle.
  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      candidate_absent <= 1'b0;
    end
    else begin
      candidate_absent <= !candidate_valid;
    end
  end

  // packet decision
  assign decide = have_one && !rollback_active;
  assign packet_long = head.kind == KIND_WRITE && !head.last;
  assign packet_ready = !packet_long || have_two;
  assign queue_valid = head.device_queue < 5'(NUM_QUEUES);

  always_comb begin
    pop = 2'd0;
    discard_next = discarding;
    error_now = 1'b0;
    error_now_code = '0;
    store = 1'b0;
    block_wait_next = 1'b0;
    config_valid = 1'b0;
    if (decide) begin
      if (discarding) begin
        pop = 2'd1;
        discard_next = !head.last;
      end
      else if (head.kind == KIND_RESERVED) begin
        pop = 2'd1;
        discard_next = !head.last;
        error_now = 1'b1;
        error_now_code = ERROR_KIND;
      end
      else if (head.kind != KIND_WRITE && !head.last) begin
        pop = 2'd1;
        discard_next = 1'b1;
        error_now = 1'b1;
        error_now_code = ERROR_LENGTH;
      end
      else if (head.kind == KIND_CONFIG) begin
        pop = 2'd1;
        if (head.register_number < 4'd3) begin
          config_valid = 1'b1;
        end
        else begin
          error_now = 1'b1;
          error_now_code = ERROR_REGISTER;
        end
      end
      else if (packet_ready) begin
        if (packet_long && !second_last) begin
          pop = 2'd1;
          discard_next = 1'b1;
          error_now = 1'b1;
          error_now_code = ERROR_LENGTH;
        end
        else if (!queue_valid) begin
          pop = packet_long ? 2'd2 : 2'd1;
          error_now = 1'b1;
          error_now_code = ERROR_QUEUE;
        end
        else if (in_set) begin
          pop = packet_long ? 2'd2 : 2'd1;
        end
        else if (epoch_known && (committed || slot_match || slot_free)) begin
          if (!candidate_valid) begin
            block_wait_next = 1'b1;
          end
          else if (!(candidate_absent && bank_reserve)) begin
            pop = packet_long ? 2'd2 : 2'd1;
            store = 1'b1;
          end
        end
      end
    end
  end

  assign config_register = head.register_number[1:0];
  assign config_data = first_data[31:0];

  assign open_valid = store && !committed && !slot_match;
  assign open_slot = free_slot;
  assign open_epoch = head.epoch;

  // allocation mask
  // The fresh block is recorded under the latest open epoch ahead of it in its queue, so a
  // rollback frees it with that epoch, and a commit keeps it only once nothing ahead is open.
  // The slots are compared in pairs at once, and of equal distances the lowest slot wins.
  always_comb begin
    for (int k = 0; k < EPOCHS; k++) begin
      if (!committed && own_slot == 2'(k)) begin
        mask_candidate[k] = 1'b1;
        candidate_distance[k] = head_distance;
      end
      else begin
        mask_candidate[k] = queue_pending[k] && slot_open[k];
        candidate_distance[k] = slot_epoch[k] - committed_epoch;
      end
    end
    for (int k = 0; k < EPOCHS; k++) begin
      mask_wins[k] = mask_candidate[k];
      for (int j = 0; j < EPOCHS; j++) begin
        if (j < k && mask_candidate[j] && candidate_distance[k] <= candidate_distance[j]) begin
          mask_wins[k] = 1'b0;
        end
        if (j > k && mask_candidate[j] && candidate_distance[k] < candidate_distance[j]) begin
          mask_wins[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    mask_slot = '0;
    for (int k = 0; k < EPOCHS; k++) begin
      if (mask_wins[k]) begin
        mask_slot = mask_slot | 2'(k);
      end
    end
  end

  assign mask_found = mask_candidate != '0;

  assign alloc_valid = store;
  assign alloc_mask_valid = store && mask_found;
  assign alloc_mask_slot = mask_slot;

  // tail and open epochs of the packet's queue
  always_comb begin
    store_row = '0;
    queue_pending = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (head.device_queue == 5'(q)) begin
        store_row = tail[q];
        queue_pending = pending[q];
      end
    end
  end

  // hold bank writes, staged in the banks
  assign hold_write = !store ? 2'b00 : (packet_long ? 2'b11 : (store_row[0] ? 2'b10 : 2'b01));
  assign hold_row = store_row;
  assign hold_data0 = first_data;
  assign hold_data1 = packet_long ? second_data : first_data;

  // receive buffer
  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      discarding <= 1'b0;
    end
    else begin
      if (capture_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      read_pointer <= read_pointer + 3'(pop);
      count <= count + 4'(capture_valid) - 4'(pop);
      discarding <= discard_next;
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (capture_valid) begin
      buffer[write_pointer] <= captured;
    end
  end

  // credits
  // after a reset the eight credits wait for the committed epoch
  assign credit_now = owed != 4'd0 && epoch_known;

  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      owed <= 4'(DEPTH);
    end
    else begin
      owed <= owed + 4'(pop) - 4'(credit_now);
    end
  end

  // the credit port follows core_rst itself, so that it is low within four edges of core_rst_n
  always_ff @(posedge ingress_clk) begin
    if (core_rst) begin
      ob_credit <= 1'b0;
    end
    else begin
      ob_credit <= credit_now;
    end
  end

  // tails and open-epoch blocks
  // during a rollback the tails are copied back from the queue manager after its cut
  always_ff @(posedge ingress_clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (local_rst) begin
        tail[q] <= 8'(q);
        pending[q] <= '0;
      end
      else begin
        if (rollback_active) begin
          tail[q] <= queue_tails[q*8 +: 8];
        end
        else if (store && head.device_queue == 5'(q)) begin
          tail[q] <= candidate;
        end
        pending[q] <= pending[q] & slot_open;
        if (store && !committed && head.device_queue == 5'(q)) begin
          pending[q][own_slot] <= 1'b1;
        end
      end
    end
  end

  // dropped set
  // An epoch leaves the set at the commit after which it reads as after the committed
  // epoch again. For a move from C0 to C1 those are C0 + 128 up to C1 + 127.
  assign range_first = rollback_committed + 8'd1;
  assign rollback_range = range_first <= rollback_restart
                        ? ~below(range_first) & below(rollback_restart)
                        : ~below(range_first) | below(rollback_restart);
  assign leave_first = previous_committed + 8'd128;
  assign leave_end = committed_epoch + 8'd128;
  assign leaving = leave_first <= leave_end
                 ? ~below(leave_first) & below(leave_end)
                 : ~below(leave_first) | below(leave_end);
  assign kept_set = dropped_set & ~leaving;

  // a rollback holds for many cycles and takes no packet, so its range is added in each of them
  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      dropped_set <= 256'd0;
    end
    else if (rollback_active) begin
      dropped_set <= kept_set | rollback_range;
    end
    else begin
      dropped_set <= kept_set;
    end
  end

  // the gate opens in the cycle after every commit, so each move is seen
  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      previous_committed <= 8'd0;
    end
    else begin
      previous_committed <= committed_epoch;
    end
  end

  // append to the queue manager, with the descriptor
  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      append_valid <= 1'b0;
      error_valid <= 1'b0;
      block_wait <= 1'b0;
    end
    else begin
      append_valid <= store;
      error_valid <= error_now;
      block_wait <= block_wait_next;
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (store) begin
      append_queue <= head.device_queue;
      append_row <= store_row;
      append_descriptor <= {first_addr, candidate, head.device_queue, head.epoch, head.kind == KIND_DOORBELL, packet_long};
      append_open <= !committed;
      append_slot <= own_slot;
    end
    if (error_now) begin
      error_code <= error_now_code;
    end
  end

  assign quiet = !append_valid;
  assign feeding = capture_valid || have_one || append_valid;

  // credits owed before the committed epoch is known wait without a clock
  assign active = feeding
               || credit_now
               || ob_credit
               || error_valid;

endmodule
