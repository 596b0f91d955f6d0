`timescale 1ns/1ps

module ocb_replay_log_tb;

  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic fifo_valid = 1'b0;
  logic [306:0] fifo_data = '0;
  logic fifo_ready;
  logic epoch_known = 1'b0;
  logic [7:0] committed_epoch = '0;
  logic rollback_request = 1'b0;
  logic [7:0] rollback_committed = '0;
  logic [7:0] rollback_restart = '0;
  logic rollback_done;
  logic log_above_watermark;
  logic log_busy;
  logic rp_valid;
  logic [40:0] rp_addr;
  logic rp_last;
  logic [255:0] rp_data;

  // inputs are driven and outputs read at the falling edge, because a read just after the
  // rising edge can race the unit's own flops
  always #0.5 clk = !clk;

  // a watermark of 0 makes the log bit show whether any beat is held
  ocb_replay_log dut (
    .log_clk(clk),
    .core_rst(core_rst),
    .inbound_flush(1'b0),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_ready(fifo_ready),
    .epoch_known(epoch_known),
    .committed_epoch(committed_epoch),
    .rollback_request(rollback_request),
    .rollback_committed(rollback_committed),
    .rollback_restart(rollback_restart),
    .rollback_done(rollback_done),
    .log_watermark(9'd0),
    .log_above_watermark(log_above_watermark),
    .log_busy(log_busy),
    .rp_valid(rp_valid),
    .rp_addr(rp_addr),
    .rp_last(rp_last),
    .rp_data(rp_data),
    .rp_ready(1'b1)
  );

  // epochs of the case
  // the rollback drops 0x44 to 0x56, and a late write of 0x48 is still allowed at 0xC5 until
  // the move to 0x1D takes 0x48 out of the set
  localparam logic [7:0] FIRST_COMMIT = 8'h40;
  localparam logic [7:0] DROP_COMMITTED = 8'h43;
  localparam logic [7:0] DROP_RESTART = 8'h57;
  localparam logic [7:0] LATE_COMMIT = 8'hC5;
  localparam logic [7:0] EDGE_COMMIT = 8'h1D;
  localparam logic [7:0] WRITE_EPOCH = 8'h48;
  localparam logic [40:0] WRITE_ADDR = 41'h0AB_CDE0_1230;

  // edges from the start of a trial to the one that moves committed_epoch
  localparam int EDGE_LEAD = 4;

  // 64 cycles are several times a four-beat replay, so a write that leaves nothing on rp_ for
  // that long was logged
  localparam int SETTLE_CYCLES = 64;
  localparam int DONE_LIMIT = 200;

  int beat_counts[2] = '{1, 4};

  int failures = 0;
  string first_failure = "";
  string trial_fault;

  // replay sink
  typedef struct {
    logic [40:0] addr;
    logic last;
    logic [255:0] data;
  } replay_beat_t;

  replay_beat_t replayed[$];

  always @(negedge clk) begin
    if (rp_valid) begin
      replayed.push_back('{addr: rp_addr, last: rp_last, data: rp_data});
    end
  end

  // the unit decides a write in the cycle after its first beat is handed over, while the beat
  // waits in the intake register at the core end of the fifo, so the first write judged with
  // the new committed epoch is the one handed over at the edge that moves it
  function automatic bit judged_before_move(int offset);
    return offset < 0;
  endfunction

  function automatic logic [255:0] beat_data(int beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word * 32 +: 32] = {8'(word), 16'h5A3C, 8'(beat)};
    end
    return data;
  endfunction

  task automatic fault(string reason);
    if (trial_fault == "") begin
      trial_fault = reason;
    end
  endtask

  // controller side
  task automatic reset_unit();
    core_rst = 1'b1;
    fifo_valid = 1'b0;
    epoch_known = 1'b0;
    committed_epoch = '0;
    rollback_request = 1'b0;
    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    repeat (4) @(negedge clk);
    replayed.delete();
  endtask

  task automatic commit(logic [7:0] epoch);
    committed_epoch = epoch;
    epoch_known = 1'b1;
  endtask

  // the checkpoint unit moves committed_epoch to C' when it takes the message and raises
  // rollback_request three edges later at the earliest
  task automatic rollback(logic [7:0] committed, logic [7:0] restart);
    int waited;
    commit(committed);
    rollback_committed = committed;
    rollback_restart = restart;
    repeat (3) @(negedge clk);
    rollback_request = 1'b1;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (rollback_done !== 1'b1 && waited < DONE_LIMIT);
    if (rollback_done !== 1'b1) begin
      fault($sformatf("no rollback_done within %0d cycles of C' %02h, R %02h", DONE_LIMIT, committed, restart));
    end
    @(negedge clk);
    rollback_request = 1'b0;
  endtask

  task automatic load_dropped_set();
    commit(FIRST_COMMIT);
    repeat (2) @(negedge clk);
    rollback(DROP_COMMITTED, DROP_RESTART);
    repeat (2) @(negedge clk);
    commit(DROP_RESTART);
    repeat (2) @(negedge clk);
    commit(LATE_COMMIT);
    repeat (2) @(negedge clk);
  endtask

  // fifo side
  // fifo_ready is read a quarter cycle after the falling edge, once the other inputs driven
  // there have settled, and a beat offered then is taken at the next rising edge
  task automatic send_write(int beats, int handover_edge, output int taken_edge);
    int edge_count;
    int waited;
    taken_edge = -1;
    repeat (handover_edge - 1) @(negedge clk);
    edge_count = handover_edge - 1;

    for (int beat = 0; beat < beats; beat++) begin
      fifo_valid = 1'b1;
      fifo_data = {beat == 0, beat == beats - 1, WRITE_EPOCH, WRITE_ADDR + 41'(beat), beat_data(beat)};
      #0.25;
      waited = 0;
      while (fifo_ready !== 1'b1 && waited < SETTLE_CYCLES) begin
        @(negedge clk);
        edge_count++;
        waited++;
        #0.25;
      end
      if (fifo_ready !== 1'b1) begin
        fault($sformatf("beat %0d not taken from the fifo within %0d cycles", beat, SETTLE_CYCLES));
        break;
      end
      if (beat == 0) begin
        taken_edge = edge_count + 1;
      end
      @(negedge clk);
      edge_count++;
    end
    fifo_valid = 1'b0;
  endtask

  // checks
  task automatic check_replay(int beats);
    if (replayed.size() != beats) begin
      fault($sformatf("rp_ carried %0d beats where the write of %0d should be replayed", replayed.size(), beats));
      return;
    end
    for (int beat = 0; beat < beats; beat++) begin
      if (replayed[beat].addr !== WRITE_ADDR + 41'(beat)
          || replayed[beat].data !== beat_data(beat)
          || replayed[beat].last !== (beat == beats - 1)) begin
        fault($sformatf("replayed beat %0d differs (address %h, last %b)", beat, replayed[beat].addr, replayed[beat].last));
        return;
      end
    end
    if (log_above_watermark !== 1'b0) begin
      fault("the log still holds beats after the replay");
    end
  endtask

  task automatic check_logged();
    if (replayed.size() != 0) begin
      fault("replayed on rp_ where the write should be logged");
      return;
    end
    if (log_above_watermark !== 1'b1) begin
      fault("not held in the log");
      return;
    end

    commit(WRITE_EPOCH);
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (replayed.size() != 0) begin
      fault($sformatf("replayed on rp_ after the commit of %02h", WRITE_EPOCH));
    end
    else if (log_above_watermark !== 1'b0) begin
      fault($sformatf("still in the log after the commit of %02h", WRITE_EPOCH));
    end
  endtask

  // one write of WRITE_EPOCH around the move of committed_epoch
  task automatic run_trial(bit with_rollback, int beats, int offset);
    string name;
    string outcome;
    bit replay_expected;
    int taken_edge;
    name = with_rollback ? "rollback" : "commit";
    name = beats == 1 ? {name, ", 1 beat"} : $sformatf("%s, %0d beats", name, beats);
    name = $sformatf("%s, offset %0d", name, offset);
    replay_expected = judged_before_move(offset);
    outcome = replay_expected ? "replayed" : "logged, then trimmed by its commit";
    trial_fault = "";

    reset_unit();
    load_dropped_set();
    replayed.delete();

    fork
      begin
        repeat (EDGE_LEAD) @(negedge clk);
        if (with_rollback) begin
          rollback(EDGE_COMMIT, WRITE_EPOCH);
        end
        else begin
          commit(EDGE_COMMIT);
        end
      end
      send_write(beats, EDGE_LEAD + offset, taken_edge);
    join

    if (taken_edge != -1 && taken_edge != EDGE_LEAD + offset) begin
      fault($sformatf("first beat handed over at edge %0d, not %0d", taken_edge, EDGE_LEAD + offset));
    end
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (trial_fault == "") begin
      if (replay_expected) begin
        check_replay(beats);
      end
      else begin
        check_logged();
      end
    end

    if (trial_fault == "") begin
      $display("PASS %s: %s", name, outcome);
    end
    else begin
      $display("FAIL %s: %s", name, trial_fault);
      failures++;
      if (first_failure == "") begin
        first_failure = $sformatf("%s: %s", name, trial_fault);
      end
    end
  endtask

  initial begin
    for (int variant = 0; variant < 2; variant++) begin
      foreach (beat_counts[i]) begin
        for (int offset = -3; offset <= 3; offset++) begin
          run_trial(variant == 1, beat_counts[i], offset);
        end
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s (%0d trials failed)", first_failure, failures);
    end
    $finish;
  end

endmodule
