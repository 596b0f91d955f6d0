module ocb_replay_log (
  input  logic         log_clk,
  input  logic         core_rst,
  input  logic         inbound_flush,
  input  logic         fifo_valid,
  input  logic [306:0] fifo_data,
  output logic         fifo_ready,
  input  logic         epoch_known,
  input  logic [7:0]   committed_epoch,
  input  logic         rollback_request,
  input  logic [7:0]   rollback_committed,
  input  logic [7:0]   rollback_restart,
  output logic         rollback_done,
  input  logic [8:0]   log_watermark,
  output logic         log_above_watermark,
  output logic         log_busy,
  output logic         rp_valid,
  output logic [40:0]  rp_addr,
  output logic         rp_last,
  output logic [255:0] rp_data,
  input  logic         rp_ready
);

  localparam int EPOCHS = 4;

  typedef enum logic [1:0] {
    ROLLBACK_IDLE,
    ROLLBACK_TRIM,
    ROLLBACK_REPLAY
  } rollback_phase_t;

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_HEADER,
    REPLAY_BEATS
  } replay_state_t;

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

  logic         local_rst;

  // beat taken from the fifo, waiting for its decision
  logic         intake_valid;
  logic [306:0] intake_data;
  logic         intake_taken;
  logic         beat_first;
  logic         beat_last;
  logic [7:0]   beat_epoch;
  logic [40:0]  beat_addr;
  logic [255:0] beat_data;

  // ring pointers, one wrap bit above the index
  logic [8:0]   data_head;
  logic [8:0]   data_tail;
  logic [7:0]   header_head;
  logic [7:0]   header_tail;
  logic [7:0]   replay_end;
  logic [8:0]   write_data_start;
  logic [7:0]   write_header_start;
  logic [8:0]   data_count;
  logic         data_full;
  logic         header_full;

  // write being received
  logic         receiving;
  logic         discarding;
  logic         write_replay;
  logic [40:0]  segment_addr;
  logic [7:0]   segment_epoch;
  logic [4:0]   segment_count;
  logic [7:0]   segment_start;
  logic         segment_closed;

  // macro write staging
  logic         staging_valid;
  logic [7:0]   staging_slot;
  logic [255:0] staging_data;
  logic         header_write;
  logic [6:0]   header_write_index;

  // open epochs, oldest first
  logic [7:0]   table_epoch        [EPOCHS];
  logic [EPOCHS-1:0] table_closed;
  logic [EPOCHS-1:0] closed_now;
  logic [7:0]   table_header_start [EPOCHS];
  logic [8:0]   table_data_start   [EPOCHS];
  logic [2:0]   table_count;

  // rollback and dropped set, one bit per epoch
  rollback_phase_t rollback_phase;
  logic [7:0]   rollback_limit;
  logic [255:0] dropped_set;
  logic [7:0]   previous_committed;
  logic [7:0]   leave_first;
  logic [7:0]   leave_end;
  logic [7:0]   leave_length;
  logic [255:0] leaving;

  // outcome kept by the write that waits in the intake register
  logic         intake_dropped;
  logic         intake_behind;

  // replay
  replay_state_t replay_state;
  logic [40:0]  replay_addr;
  logic [7:0]   replay_slot;
  logic [4:0]   replay_left;
  logic         inflight_valid;
  logic [40:0]  inflight_addr;
  logic         inflight_last;
  logic         capture_valid;
  logic [40:0]  capture_addr;
  logic         capture_last;
  logic [255:0] capture_data;

  // macro ports
  logic         data_ce;
  logic [7:0]   data_addr;
  logic [127:0] data_read_low;
  logic [127:0] data_read_high;
  logic         header_ce;
  logic [6:0]   header_addr;
  logic [63:0]  header_write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  header_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // decisions
  logic [7:0]   limit_epoch;
  logic [7:0]   newest_epoch;
  logic [7:0]   range_first;
  logic [7:0]   range_length;
  logic [255:0] rollback_range;
  logic [255:0] kept_set;
  logic         beat_leaving;
  logic         beat_in_set;
  logic         beat_behind;
  logic         beat_joins;
  logic         group_pending;
  logic         group_open;
  logic [2:0]   open_count;
  logic         window_free;
  logic         trim_candidate;
  logic         trim_now;
  logic         trim_newest;
  logic         entry_dropped;
  logic         merge_candidate;
  logic         merge_entry;
  logic         restart;
  logic         head_ready;
  logic         first_at_head;
  logic         orphan_at_head;
  logic         continue_at_head;
  logic         discard_at_head;
  logic         segment_new;
  logic [4:0]   segment_count_next;
  logic         segment_closes;
  logic         space;
  logic         store_group;
  logic         store_normal;
  logic         store;
  logic         drop;
  logic         open_entry;
  logic         limit_known;
  logic         write_ends_in_group;
  logic         rollback_start;
  logic         rollback_merge;
  logic         rollback_finish;
  logic         header_read;
  logic         data_read;
  logic         replay_take;
  logic         capture_move;
  logic         above_watermark;

  // local reset copy
  always_ff @(posedge log_clk) begin
    local_rst <= core_rst;
  end

  // intake register
  // The fifo's head beat is loaded into a register before it is decided on, which keeps the
  // fifo's read multiplexer off the decision. A flush empties it with the fifo.
  assign fifo_ready = !intake_valid || intake_taken;

  always_ff @(posedge log_clk) begin
    if (local_rst || inbound_flush) begin
      intake_valid <= 1'b0;
    end
    else if (fifo_ready) begin
      intake_valid <= fifo_valid;
    end
  end

  // a write that waits keeps its outcome, because 128 commits turn the comparison over
  always_ff @(posedge log_clk) begin
    if (local_rst || inbound_flush || !intake_valid || intake_taken) begin
      intake_dropped <= 1'b0;
      intake_behind <= 1'b0;
    end
    else begin
      intake_dropped <= beat_in_set;
      intake_behind <= beat_behind;
    end
  end

  always_ff @(posedge log_clk) begin
    if (fifo_valid && fifo_ready) begin
      intake_data <= fifo_data;
    end
  end

  assign beat_first = intake_data[306];
  assign beat_last = intake_data[305];
  assign beat_epoch = intake_data[304:297];
  assign beat_addr = intake_data[296:256];
  assign beat_data = intake_data[255:0];

  // occupancy
  assign data_count = data_tail - data_head;
  assign data_full = data_tail[7:0] == data_head[7:0] && data_tail[8] != data_head[8];
  assign header_full = header_tail[6:0] == header_head[6:0] && header_tail[7] != header_head[7];

  // epoch window
  // during a rollback the committed epoch it names is used, whether or not the
  // checkpoint unit has already moved committed_epoch to it
  assign limit_epoch = rollback_phase == ROLLBACK_IDLE ? committed_epoch : rollback_limit;
  assign limit_known = epoch_known || rollback_phase != ROLLBACK_IDLE;
  assign newest_epoch = table_epoch[table_count[1:0] - 2'd1];
  assign beat_behind = intake_behind || (limit_known && at_or_before(beat_epoch, limit_epoch));

  // an entry stays closed once a commit covers it, however long its trim waits
  always_comb begin
    for (int i = 0; i < EPOCHS; i++) begin
      closed_now[i] = table_closed[i] || (limit_known && at_or_before(table_epoch[i], limit_epoch));
    end
  end

  assign beat_joins = table_count != 3'd0
                   && !closed_now[table_count[1:0] - 2'd1]
                   && at_or_before(beat_epoch, newest_epoch);

  // the replayed writes of a rollback sit at the head of the rings and count as one epoch
  assign group_pending = header_head != replay_end;
  assign group_open = group_pending || (receiving && write_replay);
  assign open_count = table_count + {2'd0, group_open};
  assign window_free = open_count < 3'(EPOCHS);

  // trim
  // a trim moves the heads past whole epochs, so it waits while replayed writes sit ahead of them
  assign trim_candidate = table_count != 3'd0 && closed_now[0];
  assign trim_now = trim_candidate && !group_pending && !restart;
  assign trim_newest = table_count == 3'd1;

  // intake
  // a first beat in the middle of a write can only follow a lost tail, so it is
  // handled like a flush and taken in the next cycle
  assign restart = inbound_flush || (intake_valid && beat_first && (receiving || discarding));
  assign head_ready = intake_valid && !restart && !trim_now && rollback_phase != ROLLBACK_TRIM;
  assign first_at_head = head_ready && !receiving && !discarding && beat_first;
  assign orphan_at_head = head_ready && !receiving && !discarding && !beat_first;
  assign continue_at_head = head_ready && receiving;
  assign discard_at_head = head_ready && discarding;

  assign segment_new = !receiving || segment_closed;
  assign segment_count_next = segment_new ? 5'd1 : segment_count + 5'd1;
  assign segment_closes = beat_last || segment_count_next == 5'd16;
  assign space = !data_full && !(segment_closes && header_full);

  // The dropped set is tested ahead of the committed epoch, because a commit can pass
  // the number of an abandoned epoch while its late writes are still on the link. The set
  // takes a commit's clear one edge after committed_epoch moves, so the epochs that leave
  // on the commit are taken out here by comparison rather than read from the stale set.
  assign beat_leaving = 8'(beat_epoch - leave_first) < leave_length;
  assign beat_in_set = intake_dropped || (dropped_set[beat_epoch] && !beat_leaving);
  assign store_group = first_at_head && epoch_known && beat_in_set && (group_open || window_free) && space;
  assign store_normal = first_at_head && epoch_known && !beat_in_set && !beat_behind
                     && (beat_joins || window_free) && space;
  assign open_entry = store_normal && !beat_joins;
  assign store = store_group || store_normal || (continue_at_head && space);
  assign drop = (first_at_head && epoch_known && !beat_in_set && beat_behind)
             || orphan_at_head
             || discard_at_head;
  assign write_ends_in_group = store && beat_last && (beat_first ? beat_in_set : write_replay);

  assign intake_taken = store || drop;

  // dropped set
  // An epoch leaves the set at the commit after which it reads as after the committed
  // epoch again. For a move from C0 to C1 those are C0 + 128 up to C1 + 127.
  assign range_first = rollback_committed + 8'd1;
  assign rollback_range = range_first <= rollback_restart
                        ? ~below(range_first) & below(rollback_restart)
                        : ~below(range_first) | below(rollback_restart);
  assign leave_first = previous_committed + 8'd128;
  assign leave_end = committed_epoch + 8'd128;
  assign leave_length = committed_epoch - previous_committed;
  assign leaving = leave_first <= leave_end
                 ? ~below(leave_first) & below(leave_end)
                 : ~below(leave_first) | below(leave_end);
  assign kept_set = dropped_set & ~leaving;

  // rollback sequence
  // Once the closed entries are trimmed, the entries of the dropped range join the replayed
  // writes one a cycle, oldest first. Entries of the re-execution, which may have been opened
  // while the release drained, stay in the table for their commit.
  assign range_length = rollback_restart - range_first;
  assign entry_dropped = 8'(table_epoch[0] - range_first) < range_length;
  assign merge_candidate = table_count != 3'd0 && entry_dropped;
  assign rollback_start = rollback_phase == ROLLBACK_IDLE && rollback_request && !rollback_done;
  assign merge_entry = rollback_phase == ROLLBACK_TRIM && !trim_candidate && merge_candidate;
  assign rollback_merge = rollback_phase == ROLLBACK_TRIM && !trim_candidate && !merge_candidate;
  assign rollback_finish = rollback_phase == ROLLBACK_REPLAY
                        && !group_pending
                        && replay_state == REPLAY_IDLE
                        && !inflight_valid
                        && !capture_valid
                        && !rp_valid;

  // replay reads
  // a beat is read only while the capture and output registers have room for it without
  // rp_ready, which keeps rp_ready off the macro address path at half the beat rate
  assign header_read = replay_state == REPLAY_IDLE && group_pending && !header_write;
  assign data_read = replay_state == REPLAY_BEATS
                  && !staging_valid
                  && ({1'b0, inflight_valid} + {1'b0, capture_valid} + {1'b0, rp_valid}) <= 2'd1;
  assign replay_take = rp_valid && rp_ready;
  assign capture_move = capture_valid && (!rp_valid || rp_ready);

  assign above_watermark = data_count > log_watermark;

  assign log_busy = intake_valid
                 || receiving
                 || discarding
                 || staging_valid
                 || header_write
                 || group_pending
                 || replay_state != REPLAY_IDLE
                 || inflight_valid
                 || capture_valid
                 || rp_valid
                 || trim_candidate
                 || rollback_phase != ROLLBACK_IDLE
                 || rollback_done
                 || above_watermark != log_above_watermark;

  // data bank
  assign data_ce = staging_valid || data_read;
  assign data_addr = staging_valid ? staging_slot : replay_slot;

  ocb_sram_256x128 u_data_low (
    .clk  (log_clk),
    .ce   (data_ce),
    .we   (staging_valid),
    .addr (data_addr),
    .wdata(staging_data[127:0]),
    .rdata(data_read_low)
  );

  ocb_sram_256x128 u_data_high (
    .clk  (log_clk),
    .ce   (data_ce),
    .we   (staging_valid),
    .addr (data_addr),
    .wdata(staging_data[255:128]),
    .rdata(data_read_high)
  );

  // header macro
  assign header_ce = header_write || header_read;
  assign header_addr = header_write ? header_write_index : header_head[6:0];
  assign header_write_word = {3'd0, segment_start, 4'(segment_count - 5'd1), segment_epoch, segment_addr};

  ocb_sram_128x64 u_header (
    .clk  (log_clk),
    .ce   (header_ce),
    .we   (header_write),
    .addr (header_addr),
    .wdata(header_write_word),
    .rdata(header_read_word)
  );

  // tails and write starts
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      data_tail <= 9'd0;
      header_tail <= 8'd0;
      write_data_start <= 9'd0;
      write_header_start <= 8'd0;
    end
    else if (restart) begin
      data_tail <= write_data_start;
      header_tail <= write_header_start;
    end
    else if (trim_now && trim_newest && receiving) begin
      write_data_start <= data_tail;
      write_header_start <= header_tail;
    end
    else if (store) begin
      data_tail <= data_tail + 9'd1;
      if (segment_closes) begin
        header_tail <= header_tail + 8'd1;
      end
      if (beat_last) begin
        write_data_start <= data_tail + 9'd1;
        write_header_start <= header_tail + 8'd1;
      end
    end
  end

  // heads and replay boundary
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      data_head <= 9'd0;
      header_head <= 8'd0;
      replay_end <= 8'd0;
    end
    else if (trim_now) begin
      if (trim_newest) begin
        data_head <= data_tail;
        header_head <= header_tail;
        replay_end <= header_tail;
      end
      else begin
        data_head <= table_data_start[1];
        header_head <= table_header_start[1];
        replay_end <= table_header_start[1];
      end
    end
    else begin
      if (data_read) begin
        data_head <= data_head + 9'd1;
        if (replay_left == 5'd1) begin
          header_head <= header_head + 8'd1;
        end
      end
      if (rollback_merge) begin
        replay_end <= table_count == 3'd0 ? write_header_start : table_header_start[0];
      end
      else if (write_ends_in_group) begin
        replay_end <= header_tail + 8'd1;
      end
    end
  end

  // write framing
  always_ff @(posedge log_clk) begin
    if (local_rst || restart) begin
      receiving <= 1'b0;
      discarding <= 1'b0;
      write_replay <= 1'b0;
    end
    else if (trim_now && trim_newest && receiving) begin
      receiving <= 1'b0;
      discarding <= 1'b1;
    end
    else if (rollback_merge && receiving && table_count == 3'd0) begin
      write_replay <= 1'b1;
    end
    else if (store) begin
      receiving <= !beat_last;
      if (beat_last) begin
        write_replay <= 1'b0;
      end
      else if (beat_first) begin
        write_replay <= store_group;
      end
    end
    else if (drop) begin
      discarding <= !beat_last;
    end
  end

  // segment of up to 16 beats
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      segment_count <= 5'd0;
      segment_closed <= 1'b0;
    end
    else if (store) begin
      segment_count <= segment_count_next;
      segment_closed <= segment_closes;
    end
  end

  always_ff @(posedge log_clk) begin
    if (store) begin
      if (beat_first) begin
        segment_addr <= beat_addr;
        segment_epoch <= beat_epoch;
      end
      else if (segment_closed) begin
        segment_addr <= segment_addr + 41'd16;
      end
      if (segment_new) begin
        segment_start <= data_tail[7:0];
      end
    end
  end

  // write staging
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      staging_valid <= 1'b0;
      header_write <= 1'b0;
      header_write_index <= 7'd0;
      staging_slot <= 8'd0;
    end
    else begin
      staging_valid <= store;
      header_write <= store && segment_closes;
      if (store) begin
        staging_slot <= data_tail[7:0];
        header_write_index <= header_tail[6:0];
      end
    end
  end

  always_ff @(posedge log_clk) begin
    if (store) begin
      staging_data <= beat_data;
    end
  end

  // open epoch table
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      table_closed <= '0;
    end
    else if (trim_now || merge_entry) begin
      table_closed <= {1'b0, closed_now[EPOCHS-1:1]};
    end
    else if (open_entry) begin
      table_closed <= closed_now & ~(EPOCHS'(1) << table_count[1:0]);
    end
    else begin
      table_closed <= closed_now;
    end
  end

  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      table_count <= 3'd0;
      for (int i = 0; i < EPOCHS; i++) begin
        table_epoch[i] <= 8'd0;
        table_header_start[i] <= 8'd0;
        table_data_start[i] <= 9'd0;
      end
    end
    else if (trim_now || merge_entry) begin
      table_count <= table_count - 3'd1;
      for (int i = 0; i < EPOCHS - 1; i++) begin
        table_epoch[i] <= table_epoch[i+1];
        table_header_start[i] <= table_header_start[i+1];
        table_data_start[i] <= table_data_start[i+1];
      end
    end
    else if (open_entry) begin
      table_count <= table_count + 3'd1;
      table_epoch[table_count[1:0]] <= beat_epoch;
      table_header_start[table_count[1:0]] <= header_tail;
      table_data_start[table_count[1:0]] <= data_tail;
    end
  end

  // rollback phase
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      rollback_phase <= ROLLBACK_IDLE;
      rollback_done <= 1'b0;
      rollback_limit <= 8'd0;
    end
    else begin
      rollback_done <= rollback_finish;
      if (rollback_start) begin
        rollback_phase <= ROLLBACK_TRIM;
        rollback_limit <= rollback_committed;
      end
      else if (rollback_merge) begin
        rollback_phase <= ROLLBACK_REPLAY;
      end
      else if (rollback_finish) begin
        rollback_phase <= ROLLBACK_IDLE;
      end
    end
  end

  // a clear and a new range in one cycle leave the new range
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      dropped_set <= 256'd0;
    end
    else if (rollback_start) begin
      dropped_set <= kept_set | rollback_range;
    end
    else begin
      dropped_set <= kept_set;
    end
  end

  // the gate opens in the cycle after every commit, so each move is seen
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      previous_committed <= 8'd0;
    end
    else begin
      previous_committed <= committed_epoch;
    end
  end

  // replay sequencing
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      replay_state <= REPLAY_IDLE;
      replay_left <= 5'd0;
    end
    else begin
      case (replay_state)
        REPLAY_IDLE: begin
          if (header_read) begin
            replay_state <= REPLAY_HEADER;
          end
        end
        REPLAY_HEADER: begin
          replay_state <= REPLAY_BEATS;
          replay_left <= {1'b0, header_read_word[52:49]} + 5'd1;
        end
        default: begin
          if (data_read) begin
            replay_left <= replay_left - 5'd1;
            if (replay_left == 5'd1) begin
              replay_state <= REPLAY_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge log_clk) begin
    if (replay_state == REPLAY_HEADER) begin
      replay_addr <= header_read_word[40:0];
      replay_slot <= header_read_word[60:53];
    end
    else if (data_read) begin
      replay_addr <= replay_addr + 41'd1;
      replay_slot <= replay_slot + 8'd1;
    end
  end

  // read capture beside the macros
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      inflight_valid <= 1'b0;
      capture_valid <= 1'b0;
    end
    else begin
      inflight_valid <= data_read;
      if (inflight_valid) begin
        capture_valid <= 1'b1;
      end
      else if (capture_move) begin
        capture_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge log_clk) begin
    if (data_read) begin
      inflight_addr <= replay_addr;
      inflight_last <= replay_left == 5'd1;
    end
    if (inflight_valid) begin
      capture_addr <= inflight_addr;
      capture_last <= inflight_last;
      capture_data <= {data_read_high, data_read_low};
    end
  end

  // replay port
  // rp_valid follows core_rst itself, so that it is low within four edges of core_rst_n
  always_ff @(posedge log_clk) begin
    if (core_rst) begin
      rp_valid <= 1'b0;
      rp_addr <= 41'd0;
      rp_last <= 1'b0;
    end
    else if (capture_move) begin
      rp_valid <= 1'b1;
      rp_addr <= capture_addr;
      rp_last <= capture_last;
    end
    else if (replay_take) begin
      rp_valid <= 1'b0;
    end
  end

  always_ff @(posedge log_clk) begin
    if (capture_move) begin
      rp_data <= capture_data;
    end
  end

  // watermark
  always_ff @(posedge log_clk) begin
    if (local_rst) begin
      log_above_watermark <= 1'b0;
    end
    else begin
      log_above_watermark <= above_watermark;
    end
  end

endmodule
