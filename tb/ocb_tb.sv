`timescale 1ns/1ps

module ocb_tb;

  import ocb_model_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic io_rst_n = 1'b0;

  // outbound link
  logic ob_valid;
  logic [1:0] ob_kind = '0;
  logic [4:0] ob_queue = '0;
  logic [7:0] ob_epoch = '0;
  logic [40:0] ob_addr = '0;
  logic ob_last = 1'b0;
  logic [255:0] ob_data = '0;
  logic ob_credit;

  // checkpoint messages
  logic ck_req_valid;
  logic [31:0] ck_req_data = '0;
  logic ck_req_ready;
  logic ck_rsp_valid;
  logic [31:0] ck_rsp_data;
  logic ck_rsp_ready = 1'b0;

  // replay port
  logic rp_valid;
  logic [40:0] rp_addr;
  logic rp_last;
  logic [255:0] rp_data;
  logic rp_ready = 1'b0;

  // device port
  logic dv_valid;
  logic [4:0] dv_queue;
  logic dv_doorbell;
  logic [40:0] dv_addr;
  logic dv_last;
  logic [255:0] dv_data;
  logic dv_ready = 1'b0;

  // inbound copies
  logic ib_valid;
  logic [7:0] ib_epoch = '0;
  logic [40:0] ib_addr = '0;
  logic ib_last = 1'b0;
  logic [255:0] ib_data = '0;
  logic ib_ready;

  // fabric and scan
  logic [543:0] fab_in = '0;
  logic [543:0] fab_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // the link partners drop valid with their own reset
  logic ob_valid_q = 1'b0;
  logic ck_valid_q = 1'b0;
  logic ib_valid_q = 1'b0;
  assign ob_valid = ob_valid_q & core_rst_n;
  assign ck_req_valid = ck_valid_q & core_rst_n;
  assign ib_valid = ib_valid_q & io_rst_n;

  ocb dut (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .io_rst_n(io_rst_n),
    .ob_valid(ob_valid),
    .ob_kind(ob_kind),
    .ob_queue(ob_queue),
    .ob_epoch(ob_epoch),
    .ob_addr(ob_addr),
    .ob_last(ob_last),
    .ob_data(ob_data),
    .ob_credit(ob_credit),
    .ck_req_valid(ck_req_valid),
    .ck_req_data(ck_req_data),
    .ck_req_ready(ck_req_ready),
    .ck_rsp_valid(ck_rsp_valid),
    .ck_rsp_data(ck_rsp_data),
    .ck_rsp_ready(ck_rsp_ready),
    .rp_valid(rp_valid),
    .rp_addr(rp_addr),
    .rp_last(rp_last),
    .rp_data(rp_data),
    .rp_ready(rp_ready),
    .dv_valid(dv_valid),
    .dv_queue(dv_queue),
    .dv_doorbell(dv_doorbell),
    .dv_addr(dv_addr),
    .dv_last(dv_last),
    .dv_data(dv_data),
    .dv_ready(dv_ready),
    .ib_valid(ib_valid),
    .ib_epoch(ib_epoch),
    .ib_addr(ib_addr),
    .ib_last(ib_last),
    .ib_data(ib_data),
    .ib_ready(ib_ready),
    .fab_in(fab_in),
    .fab_out(fab_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ocb_model model = new();

  // run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real io_period = 1.25;
  real fab_period = 0.8333;
  bit checks_enabled = 1'b0;
  bit garbage = 1'b0;
  longint core_cycle = 0;
  longint io_cycle = 0;
  longint fab_cycle = 0;

  // bench random numbers, independent of the simulator's
  bit [31:0] random_state = 32'h2545_f491;

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    bit [31:0] value;
    value = random32();
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [40:0] random_address();
    bit [31:0] high;
    bit [31:0] low;
    high = random32();
    low = random32();
    return {high[8:0], low};
  endfunction

  // clocks
  initial begin
    real io_phase;
    real fab_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    model.verbose = $test$plusargs("verbose");
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    void'(random32());
    io_phase = 0.05 * random_range(1, 24);
    fab_phase = 0.05 * random_range(1, 16);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(io_phase);
        forever #(io_period / 2.0) io_clk = ~io_clk;
      end
      begin
        #(fab_phase);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join_none
  end

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // stimulus queues
  typedef struct {
    bit [1:0] kind;
    bit [4:0] queue;
    bit [7:0] epoch;
    bit [40:0] address;
    int beats;
    bit [2:0] last_mask;
    bit [31:0] value;
    int unsigned serial;
    int gap_before;
  } ob_packet_t;

  typedef struct {
    bit [7:0] epoch;
    bit [40:0] address;
    int beats;
    int unsigned serial;
  } ib_write_t;

  int unsigned next_serial = 1;
  ob_packet_t ob_pending[$];
  bit [31:0] ck_pending[$];
  ib_write_t ib_pending[$];
  int ob_epoch_beats [256];

  function automatic void send_packet(bit [1:0] kind, int queue, bit [7:0] epoch, int beats, bit [40:0] address,
                                      bit [31:0] value, int gap_before, bit [2:0] last_mask);
    ob_packet_t packet;
    packet.kind = kind;
    packet.queue = 5'(queue);
    packet.epoch = epoch;
    packet.address = address;
    packet.beats = beats;
    packet.last_mask = last_mask;
    packet.value = value;
    packet.serial = next_serial++;
    packet.gap_before = gap_before;
    ob_pending.push_back(packet);
    if (kind == KIND_WRITE || kind == KIND_DOORBELL)
      ob_epoch_beats[epoch] += beats;
  endfunction

  function automatic void send_write(int queue, bit [7:0] epoch, int beats, int gap_before = 0);
    send_packet(KIND_WRITE, queue, epoch, beats, random_address(), 32'd0, gap_before, 3'(1 << (beats - 1)));
  endfunction

  function automatic void send_doorbell(int queue, bit [7:0] epoch, int gap_before = 0);
    send_packet(KIND_DOORBELL, queue, epoch, 1, random_address(), 32'd0, gap_before, 3'b001);
  endfunction

  function automatic void send_config(int number, bit [31:0] value, bit [7:0] epoch);
    bit [40:0] address;
    address = random_address();
    address[3:0] = 4'(number);
    send_packet(KIND_CONFIG, random_range(0, 31), epoch, 1, address, value, 0, 3'b001);
  endfunction

  function automatic void send_inbound(bit [7:0] epoch, int beats);
    ib_write_t write;
    write.epoch = epoch;
    write.address = random_address();
    write.beats = beats;
    write.serial = next_serial++;
    ib_pending.push_back(write);
  endfunction

  function automatic void request(bit [31:0] data);
    ck_pending.push_back(data);
  endfunction

  function automatic void commit(bit [7:0] epoch);
    request({REQUEST_COMMIT, 20'd0, epoch});
  endfunction

  function automatic void rollback(bit [7:0] committed, bit [7:0] restart);
    request({REQUEST_ROLLBACK, 12'd0, restart, committed});
  endfunction

  // port behaviour knobs
  int dv_ready_percent = 100;
  int rp_ready_percent = 100;
  int rsp_ready_percent = 100;
  int reset_ready_percent = 50;
  int ob_gap_percent = 0;
  int ib_gap_percent = 0;
  bit dv_stop_after_first = 1'b0;

  // a packet held back until a chosen checkpoint request has been taken
  longint ob_start_cycle = 0;
  bit [31:0] ob_trigger_request = '0;
  int ob_trigger_delay = -1;

  // outbound sender
  int sender_credits = 0;
  bit ob_busy = 1'b0;
  ob_packet_t ob_current;
  int ob_beat_index = 0;
  int ob_idle_cycles = 0;
  int unsigned ob_drive_serial = 0;
  longint beats_sent = 0;

  // checkpoint controller
  bit rollback_in_progress = 1'b0;
  longint ck_taken = 0;
  longint last_commit_cycle = 0;
  realtime last_commit_time = 0.0;

  // replay sink
  bit rp_hold = 1'b0;
  logic [40:0] rp_held_addr;
  logic rp_held_last;
  logic [255:0] rp_held_data;

  // measurement windows
  bit accept_measure = 1'b0;
  longint accept_beats = 0;
  realtime accept_first = 0.0;
  realtime accept_last = 0.0;
  bit release_measure = 1'b0;
  bit [7:0] release_epoch = '0;
  int release_beats = 0;
  realtime release_first = 0.0;
  realtime release_last = 0.0;
  realtime dv_rise_time = 0.0;
  realtime core_reset_time = 0.0;

  // the synchronizer and the registers behind it take up to four edges
  int core_low_edges = 0;
  int io_low_edges = 0;

  // core domain: sender, checkpoint controller, replay sink
  always @(posedge core_clk) begin
    ck_outcome_t outcome;
    logic [255:0] config_data;
    core_cycle++;

    // nothing offered or taken on the core_clk ports in reset
    if (core_rst_n) begin
      core_low_edges = 0;
    end
    else begin
      core_low_edges++;
    end
    if (checks_enabled && core_low_edges >= 5) begin
      assert (ob_credit !== 1'b1)
      else fail("ob_credit high on the fifth edge after core_rst_n fell");
      assert (ck_req_ready !== 1'b1)
      else fail("ck_req_ready high on the fifth edge after core_rst_n fell");
      assert (ck_rsp_valid !== 1'b1)
      else fail("ck_rsp_valid high on the fifth edge after core_rst_n fell");
      assert (rp_valid !== 1'b1)
      else fail("rp_valid high on the fifth edge after core_rst_n fell");
    end

    if (garbage) begin
      ob_valid_q <= random32() % 2 == 0;
      ob_kind <= 2'(random32());
      ob_queue <= 5'(random32());
      ob_epoch <= 8'(random32());
      ob_addr <= random_address();
      ob_last <= random32() % 2 == 0;
      ck_valid_q <= random32() % 4 == 0;
      ck_req_data <= random32();
      ck_rsp_ready <= random32() % 2 == 0;
      rp_ready <= random32() % 2 == 0;
    end
    else if (!core_rst_n || !checks_enabled) begin
      sender_credits = 0;
      ob_busy = 1'b0;
      ob_idle_cycles = 1000;
      ob_valid_q <= 1'b0;
      ck_valid_q <= 1'b0;
      rollback_in_progress = 1'b0;
      rp_hold = 1'b0;

      // ready from a partner in reset is random
      ck_rsp_ready <= core_rst_n || chance(reset_ready_percent);
      rp_ready <= core_rst_n || chance(reset_ready_percent);
    end
    else begin

      // credits
      if (ob_credit === 1'b1) begin
        if (!model.committed_known)
          fail("ob_credit returned while the committed epoch is unknown");
        sender_credits++;
      end
      assert (sender_credits <= RECEIVE_BEATS)
      else fail($sformatf("credit overflow: the sender holds %0d credits", sender_credits));

      // beat taken by the block
      if (ob_valid) begin
        model.ob_beat(ob_kind, ob_queue, ob_epoch, ob_addr, ob_last, ob_data, ob_drive_serial, $realtime);
        beats_sent++;
        if (accept_measure) begin
          if (accept_beats == 0)
            accept_first = $realtime;
          accept_last = $realtime;
          accept_beats++;
        end
      end

      // rollback holds ck_req_ready low until its response
      assert (!rollback_in_progress || ck_req_ready !== 1'b1)
      else fail("ck_req_ready high before the rollback-done response was sent");

      if (ck_rsp_valid && ck_rsp_ready) begin
        if (ck_rsp_data[31:28] == RESPONSE_ROLLBACK_DONE)
          rollback_in_progress = 1'b0;
        model.ck_response(ck_rsp_data, $realtime);
      end

      if (ck_req_valid && ck_req_ready) begin
        outcome = model.ck_request(ck_req_data, $realtime);
        ck_taken++;
        if (outcome == CK_ROLLBACK)
          rollback_in_progress = 1'b1;
        if (outcome == CK_COMMIT) begin
          last_commit_cycle = core_cycle;
          last_commit_time = $realtime;
        end
        if (ob_trigger_delay > 0 && ck_req_data == ob_trigger_request) begin
          ob_start_cycle = core_cycle + ob_trigger_delay - 1;
          ob_trigger_delay = -1;
        end
      end

      // replay sink
      assert (!rp_hold || (rp_valid === 1'b1 && rp_addr === rp_held_addr && rp_last === rp_held_last
                           && rp_data === rp_held_data))
      else fail("rp_ beat withdrawn or changed before rp_ready");
      if (rp_valid && rp_ready)
        model.rp_beat(rp_addr, rp_last, rp_data, $realtime);
      rp_hold = rp_valid === 1'b1 && !rp_ready;
      rp_held_addr = rp_addr;
      rp_held_last = rp_last;
      rp_held_data = rp_data;

      // next request
      if (!ck_req_valid || ck_req_ready) begin
        if (ck_pending.size() > 0) begin
          ck_valid_q <= 1'b1;
          ck_req_data <= ck_pending.pop_front();
        end
        else
          ck_valid_q <= 1'b0;
      end

      // next outbound beat
      if (!ob_busy && ob_pending.size() > 0 && ob_idle_cycles >= ob_pending[0].gap_before && core_cycle >= ob_start_cycle) begin
        ob_current = ob_pending.pop_front();
        ob_busy = 1'b1;
        ob_beat_index = 0;
      end
      if (ob_busy && sender_credits > 0 && !(ob_gap_percent > 0 && chance(ob_gap_percent))) begin
        ob_valid_q <= 1'b1;
        ob_last <= ob_current.last_mask[ob_beat_index];
        ob_data <= beat_data(ob_current.serial, ob_beat_index, 1'b0);
        ob_drive_serial = ob_current.serial;
        if (ob_beat_index == 0) begin
          ob_kind <= ob_current.kind;
          ob_queue <= ob_current.queue;
          ob_epoch <= ob_current.epoch;
          ob_addr <= ob_current.address;
          if (ob_current.kind == KIND_CONFIG) begin
            config_data = beat_data(ob_current.serial, 0, 1'b0);
            config_data[31:0] = ob_current.value;
            ob_data <= config_data;
          end
        end
        else begin
          // later beats carry fields the block must ignore
          ob_kind <= 2'(random32());
          ob_queue <= 5'(random32());
          ob_epoch <= 8'(random32());
          ob_addr <= random_address();
        end
        sender_credits--;
        ob_beat_index++;
        ob_idle_cycles = 0;
        if (ob_beat_index == ob_current.beats)
          ob_busy = 1'b0;
      end
      else begin
        ob_valid_q <= 1'b0;
        ob_idle_cycles++;
      end

      ck_rsp_ready <= chance(rsp_ready_percent);
      rp_ready <= chance(rp_ready_percent);
    end

    if (model.failures >= model.fail_limit) begin
      $display("BENCH FAIL: stopped after %0d failures", model.failures);
      $finish;
    end
  end

  // inbound driver and device sink
  bit ib_busy = 1'b0;
  ib_write_t ib_current;
  int ib_beat_index = 0;
  longint ib_beats_accepted = 0;
  realtime ib_first_time = 0.0;
  bit dv_hold = 1'b0;
  logic [4:0] dv_held_queue;
  logic dv_held_doorbell;
  logic [40:0] dv_held_addr;
  logic dv_held_last;
  logic [255:0] dv_held_data;
  realtime dv_block_start = 0.0;
  bit dv_in_block = 1'b0;

  always @(posedge io_clk) begin
    ocb_block block;
    io_cycle++;

    // nothing offered or taken on the io_clk ports in reset
    if (io_rst_n) begin
      io_low_edges = 0;
    end
    else begin
      io_low_edges++;
    end
    if (checks_enabled && io_low_edges >= 5) begin
      assert (dv_valid !== 1'b1)
      else fail("dv_valid high on the fifth edge after io_rst_n fell");
      assert (ib_ready !== 1'b1)
      else fail("ib_ready high on the fifth edge after io_rst_n fell");
    end
    if (checks_enabled && !core_rst_n && $realtime - core_reset_time > 10.0)
      assert (ib_ready !== 1'b1)
      else fail("ib_ready high while the core domain is in reset");

    if (garbage) begin
      ib_valid_q <= random32() % 2 == 0;
      ib_epoch <= 8'(random32());
      ib_addr <= random_address();
      ib_last <= random32() % 2 == 0;
      dv_ready <= random32() % 2 == 0;
    end
    else if (!io_rst_n || !checks_enabled) begin
      dv_hold = 1'b0;
      dv_in_block = 1'b0;
      dv_ready <= 1'b1;
    end
    else begin

      // device sink; a core reset lets a started block finish
      assert (!dv_hold || (dv_valid === 1'b1 && dv_queue === dv_held_queue && dv_doorbell === dv_held_doorbell
                           && dv_addr === dv_held_addr && dv_last === dv_held_last && dv_data === dv_held_data))
      else fail("dv_ beat withdrawn or changed before dv_ready");
      if (dv_valid && dv_ready) begin

        // the payload names its beat, so a block cut by a reset shows here
        if (!dv_in_block) begin
          assert (dv_data[47:32] == 16'd0)
          else fail($sformatf("dv_ beat %0d of block %0d sent where a first beat belongs", dv_data[47:32], dv_data[31:0]));
          dv_block_start = $realtime;
        end
        dv_in_block = !dv_last;
        block = model.dv_beat(dv_queue, dv_doorbell, dv_addr, dv_last, dv_data, $realtime);
        if (block != null && release_measure && block.epoch == release_epoch) begin
          if (release_beats == 0)
            release_first = dv_block_start;
          release_last = $realtime;
          release_beats += block.beats;
        end
        if (dv_stop_after_first) begin
          dv_stop_after_first = 1'b0;
          dv_ready_percent = 0;
        end
      end
      dv_hold = dv_valid === 1'b1 && !dv_ready;
      dv_held_queue = dv_queue;
      dv_held_doorbell = dv_doorbell;
      dv_held_addr = dv_addr;
      dv_held_last = dv_last;
      dv_held_data = dv_data;
      dv_ready <= chance(dv_ready_percent);
    end

    // the inbound sender shares io_rst_n only, so a core reset leaves its write running
    if (!garbage) begin
      if (!io_rst_n || !checks_enabled) begin
        ib_busy = 1'b0;
        ib_valid_q <= 1'b0;
        model.inbound_partial_beats = 0;
      end
      else begin

        // inbound beat taken
        if (ib_valid && ib_ready) begin
          if (ib_beat_index == 0)
            ib_first_time = $realtime;
          ib_beat_index++;
          ib_beats_accepted++;
          model.inbound_partial_beats = ib_beat_index;
          if (ib_beat_index == ib_current.beats) begin
            model.ib_write(ib_current.serial, ib_current.epoch, ib_current.address, ib_current.beats, ib_first_time, $realtime);
            model.inbound_partial_beats = 0;
            ib_busy = 1'b0;
          end
        end

        // next inbound beat; valid stays up until the beat is taken
        if (!(ib_valid_q && !ib_ready)) begin
          if (!ib_busy && ib_pending.size() > 0) begin
            ib_current = ib_pending.pop_front();
            ib_busy = 1'b1;
            ib_beat_index = 0;
          end
          if (ib_busy && !(ib_gap_percent > 0 && chance(ib_gap_percent))) begin
            ib_valid_q <= 1'b1;
            ib_last <= ib_beat_index == ib_current.beats - 1;
            ib_data <= beat_data(ib_current.serial, ib_beat_index, 1'b1);
            if (ib_beat_index == 0) begin
              ib_epoch <= ib_current.epoch;
              ib_addr <= ib_current.address;
            end
            else begin
              ib_epoch <= 8'(random32());
              ib_addr <= random_address();
            end
          end
          else
            ib_valid_q <= 1'b0;
        end
      end
    end
  end

  // fabric pass-through: exactly two fab_clk stages
  logic [543:0] fab_history [3];

  always @(posedge fab_clk) begin
    logic [543:0] next;
    fab_cycle++;
    if (fab_cycle > 4 && fab_out !== fab_history[2])
      fail($sformatf("fab_out differs from fab_in of two fab_clk stages earlier (cycle %0d)", fab_cycle));
    next = {fab_in[511:0], random32()};
    next[543:512] = next[543:512] ^ random32();
    fab_history[2] = fab_history[1];
    fab_history[1] = fab_history[0];
    fab_history[0] = next;
    fab_in <= next;
  end

  // reset notifications
  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
    model.core_reset($realtime);
    ck_pending.delete();
  end

  always @(posedge core_rst_n)
    model.core_reset_end($realtime);

  always @(negedge io_rst_n) begin
    model.io_reset($realtime);
    model.io_reset_settled($realtime, 1'b1);
  end

  always @(posedge io_rst_n) begin
    #15.0;
    model.io_reset_settled($realtime, 1'b0);
  end

  always @(posedge dv_valid)
    dv_rise_time = $realtime;

  // first beats of the blocks of one watched queue
  int watch_queue = -1;
  realtime watch_times[$];

  always @(posedge io_clk)
    if (io_rst_n && dv_valid === 1'b1 && dv_ready === 1'b1 && int'(dv_queue) == watch_queue && dv_data[47:32] == 16'd0)
      watch_times.push_back($realtime);

  // waiting
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ck_idle(int timeout = 3000);
    int waited;
    waited = 0;
    while ((ck_pending.size() > 0 || ck_valid_q || rollback_in_progress) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout)
      fail("checkpoint request or rollback not completed");
  endtask

  task automatic wait_ob_idle(int timeout = 5000);
    int waited;
    waited = 0;
    while ((ob_pending.size() > 0 || ob_busy) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("outbound sender stalled with %0d packets waiting, %0d credits", ob_pending.size(), sender_credits));
  endtask

  task automatic wait_ib_idle(int timeout = 5000);
    int waited;
    waited = 0;
    while ((ib_pending.size() > 0 || ib_busy) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("inbound writes stalled with %0d waiting", ib_pending.size()));
  endtask

  task automatic wait_credits(int timeout = 200);
    int waited;
    waited = 0;
    while (sender_credits != RECEIVE_BEATS && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("sender holds %0d credits, expected all %0d back", sender_credits, RECEIVE_BEATS));
  endtask

  task automatic wait_watermark(bit [1:0] bits, int timeout = 2000);
    int waited;
    int count;
    waited = 0;
    count = model.watermark_count;
    while (!(model.watermark_count > count && model.last_watermark == bits) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("no watermark response %b", bits));
  endtask

  task automatic drain(int timeout = 6000);
    int waited;
    waited = 0;
    dv_ready_percent = 100;
    rp_ready_percent = 100;
    rsp_ready_percent = 100;
    while (waited < timeout && (ob_pending.size() > 0 || ob_busy || ib_pending.size() > 0 || ib_busy
           || ck_pending.size() > 0 || ck_valid_q || rollback_in_progress || model.committed_waiting() > 0
           || model.replay_waiting() > 0 || model.responses_waiting() > 0 || model.device_block != null
           || (model.committed_known && sender_credits != RECEIVE_BEATS))) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout)
      fail($sformatf("not drained: %0d packets, %0d writes, %0d committed blocks, %0d replays, %0d responses waiting, %0d credits; first %s",
                     ob_pending.size(), ib_pending.size(), model.committed_waiting(), model.replay_waiting(),
                     model.responses_waiting(), sender_credits, model.first_waiting()));
    cycles(20);
  endtask

  // reset pulses, placed by the caller
  task automatic core_reset(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic io_reset(real length);
    io_rst_n = 1'b0;
    #(length);
    io_rst_n = 1'b1;
  endtask

  task automatic both_reset(real length, real skew);
    fork
      core_reset(length);
      begin
        #(skew);
        io_reset(length);
      end
    join
  endtask

  task automatic flush_stimulus();
    ob_pending.delete();
    ib_pending.delete();
    ck_pending.delete();
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    io_rst_n = 1'b0;
    #30.0;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    io_rst_n = 1'b1;
    checks_enabled = 1'b1;
    cycles(12);
  endtask

  task automatic establish(bit [7:0] epoch);
    commit(epoch);
    wait_ck_idle();
    wait_credits();
  endtask

  // background traffic
  bit ob_stream_on = 1'b0;
  bit ib_stream_on = 1'b0;
  int ob_stream_mix = 0;
  int ob_stream_queue = -1;
  int ob_stream_short = 8;
  int ib_stream_min_beats = 1;
  int ib_stream_max_beats = 8;
  bit [7:0] exec_epoch = '0;
  int stream_count = 0;

  task automatic ob_stream();
    int queue;
    forever begin
      if (ob_stream_on && ob_pending.size() < 4) begin
        if (ob_stream_queue >= 0)
          queue = ob_stream_queue;
        else if (ob_stream_queue == -2)
          queue = stream_count % NUM_QUEUES;
        else if (ob_stream_queue == -3)
          queue = random_range(0, 7) * (NUM_QUEUES / 8);
        else
          queue = random_range(0, NUM_QUEUES - 1);
        case (ob_stream_mix)
          0: begin
            if (stream_count % 8 == 7)
              send_doorbell(queue, exec_epoch);
            else
              send_write(queue, exec_epoch, 2);
          end
          3: send_write(queue, exec_epoch, stream_count % ob_stream_short == ob_stream_short - 1 ? 1 : 2);
          4: send_write(queue, exec_epoch, random_range(1, 2));
          1: begin
            send_write(queue, exec_epoch, 2);
            send_packet(KIND_DOORBELL, random_range(0, NUM_QUEUES - 1), exec_epoch, 1,
                        random_address() & ~41'd1, 32'd0, 0, 3'b001);
          end
          default: begin
            if (chance(20))
              send_doorbell(queue, exec_epoch, chance(10) ? random_range(1, 6) : 0);
            else
              send_write(queue, exec_epoch, random_range(1, 2), chance(10) ? random_range(1, 6) : 0);
          end
        endcase
        stream_count++;
      end
      else
        @(posedge core_clk);
    end
  endtask

  task automatic ib_stream();
    forever begin
      if (ib_stream_on && ib_pending.size() < 2)
        send_inbound(exec_epoch, random_range(ib_stream_min_beats, ib_stream_max_beats));
      else
        @(posedge io_clk);
    end
  endtask

  function automatic int percent(longint count, real span, real period);
    real slots;
    slots = span / period + 1.0;
    return int'($floor(100.0 * real'(count) / slots + 1.0e-6));
  endfunction

  task automatic measure_release(bit [7:0] epoch, output int result);
    int waited;
    release_epoch = epoch;
    release_beats = 0;
    release_measure = 1'b1;
    commit(epoch);
    waited = 0;
    while (release_beats < ob_epoch_beats[epoch] && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    release_measure = 1'b0;
    if (waited >= 20000)
      fail($sformatf("backlog of epoch %0d not released: %0d of %0d beats", epoch, release_beats, ob_epoch_beats[epoch]));
    result = percent(longint'(release_beats), release_last - release_first, io_period);
  endtask

  // tests

  task automatic test_workload();
    bit [7:0] committed;
    int release_result;
    int accept_result;
    real latency;
    real latency_min;
    real latency_max;

    start_up();
    committed = 8'd200;
    establish(committed);
    exec_epoch = committed + 8'd1;
    rp_ready_percent = 90;
    ib_stream_on = 1'b1;

    // accept burst that fits the free buffer
    accept_beats = 0;
    accept_measure = 1'b1;
    for (int i = 0; i < 112; i++) begin
      if (i % 8 == 7)
        send_doorbell(i % NUM_QUEUES, exec_epoch);
      else
        send_write(i % NUM_QUEUES, exec_epoch, 2);
    end
    wait_ob_idle();
    cycles(2);
    accept_measure = 1'b0;

    // committed backlog released while ingress goes on
    exec_epoch = exec_epoch + 8'd1;
    ob_stream_on = 1'b1;
    measure_release(exec_epoch - 8'd1, release_result);
    committed = exec_epoch - 8'd1;

    // sustained traffic, one commit every 400 ns
    for (int k = 0; k < 16; k++) begin
      #400.0;
      dv_ready_percent = k % 4 == 3 ? 70 : 100;
      rp_ready_percent = k % 2 == 0 ? 60 : 100;
      if (k == 8)
        send_config(2, 32'd64, committed);
      committed = exec_epoch;
      exec_epoch = exec_epoch + 8'd1;
      commit(committed);
    end

    // rollback of the open epoch with late packets and writes
    ob_stream_on = 1'b0;
    ib_stream_on = 1'b0;
    wait_ck_idle();
    cycles(60);
    rollback(committed, exec_epoch + 8'd1);
    cycles(3);
    for (int i = 0; i < 6; i++) begin
      send_write(random_range(0, NUM_QUEUES - 1), exec_epoch, 2);
      send_inbound(exec_epoch, random_range(1, 4));
    end
    wait_ck_idle();
    wait_ob_idle();
    wait_ib_idle();
    cycles(30);
    exec_epoch = exec_epoch + 8'd1;
    send_config(2, 32'd192, committed);

    // commit to first dv_ beat, at several phases of io_clk
    dv_ready_percent = 100;
    latency_min = 1.0e9;
    latency_max = 0.0;
    for (int sample = 0; sample < 10; sample++) begin
      drain();
      send_doorbell(sample % NUM_QUEUES, exec_epoch);
      wait_ob_idle();
      cycles(30 + sample);
      dv_rise_time = 0.0;
      commit(exec_epoch);
      wait_ck_idle();
      while (dv_rise_time < last_commit_time && $realtime - last_commit_time < 200.0)
        @(posedge core_clk);
      latency = dv_rise_time - last_commit_time;
      if (dv_rise_time < last_commit_time)
        fail("no dv_ beat after a commit");
      else begin
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
      committed = exec_epoch;
      exec_epoch = exec_epoch + 8'd1;
    end

    // sustained traffic again for the power window
    ob_stream_on = 1'b1;
    ib_stream_on = 1'b1;
    for (int k = 0; k < 20; k++) begin
      #400.0;
      dv_ready_percent = k % 5 == 4 ? 80 : 100;
      committed = exec_epoch;
      exec_epoch = exec_epoch + 8'd1;
      commit(committed);
    end
    ob_stream_on = 1'b0;
    ib_stream_on = 1'b0;
    commit(exec_epoch);
    drain();

    accept_result = percent(accept_beats, accept_last - accept_first, core_period);
    $display("FIGURE accept_pct %0d", accept_result);
    $display("FIGURE release_pct %0d", release_result);
    if (accept_result < 100)
      fail($sformatf("burst accepted at %0d%% of the core_clk rate", accept_result));
    if (release_result < 100)
      fail($sformatf("committed backlog released at %0d%% of the io_clk rate", release_result));
    // The dv_ port shows the FIFO write three io_clk periods after the first synchronizer edge at the
    // earliest (two more stages and the device port's capture), and that many are taken off. The first
    // edge comes within one io_clk period of the write, and the smallest of ten samples at different
    // phases leaves less than a quarter of a period of it in the figure.
    $display("FIGURE commit_latency_cycles %0d", int'($floor((latency_min - 3.0 * io_period) / core_period)));
    $display("FIGURE commit_to_dv_ps %0d", int'(latency_max * 1000.0));
  endtask

  task automatic single_queue_disturbed(int queue, bit [7:0] epoch, bit pause);
    int waited;
    int result;
    for (int i = 0; i < 120; i++)
      send_write(queue, epoch, 2);
    wait_ob_idle();
    cycles(30);
    commit(epoch);
    cycles(20);
    for (int i = 0; i < 40; i++)
      send_write((queue + 1 + i % (NUM_QUEUES - 1)) % NUM_QUEUES, epoch + 8'd1, 1);
    wait_ob_idle();

    // after a pause the window opens before the queue resumes, so that a slow first pick counts
    if (pause) begin
      send_config(0, 32'd1 << queue, epoch);
      wait_ob_idle();
      cycles(60);
    end
    else
      cycles(20);
    release_epoch = epoch;
    release_beats = 0;
    release_measure = 1'b1;
    if (pause)
      send_config(0, 32'd0, epoch);

    waited = 0;
    while ((model.queue_blocks[queue].size() > 0 || model.device_block != null) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    release_measure = 1'b0;
    result = percent(longint'(release_beats), release_last - release_first, io_period);
    $display("queue %0d: %0d beats at %0d%% %0s", queue, release_beats, result, pause ? "after a pause" : "after one-beat appends");
    if (!pause && queue == 3)
      $display("FIGURE single_queue_recovered_pct %0d", result);
    if (release_beats < 100 || result < 95)
      fail($sformatf("queue %0d released the last %0d beats of its backlog at %0d%% of the io_clk rate%0s",
                     queue, release_beats, result, pause ? " after a pause" : ""));
    commit(epoch + 8'd1);
    drain();
  endtask

  function automatic int committed_blocks(int queue);
    int count;
    count = 0;
    foreach (model.queue_blocks[queue][i])
      if (model.queue_blocks[queue][i].committed)
        count++;
    return count;
  endfunction

  // A block appended behind the only cached block of its queue is cached from its own descriptor
  // write and is not read back. It therefore leaves while one-beat packets of other queues take
  // the descriptor memory in every cycle.
  task automatic short_queue_flood(int queue, bit [7:0] committed);
    realtime first_done;
    int waited;
    send_write(queue, committed, 1);
    send_write(queue, committed, 1);
    for (int i = 0; i < 60; i++)
      send_write((queue + 1 + i % (NUM_QUEUES - 1)) % NUM_QUEUES, committed + 8'd1, 1);
    waited = 0;
    while (committed_blocks(queue) < 2 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    while (committed_blocks(queue) == 2 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    first_done = $realtime;
    while (committed_blocks(queue) > 0 && waited < 500) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 500)
      fail($sformatf("the two blocks of queue %0d did not both leave: %0d of them still held", queue, committed_blocks(queue)));
    else if ($realtime - first_done > 20.0)
      fail($sformatf("second block of queue %0d left %0.1f ns after the first, with %0d packets of other queues still to send",
                     queue, $realtime - first_done, ob_pending.size()));
    wait_ob_idle();
    commit(committed + 8'd1);
    drain();
  endtask

  // All queues are paused while their one-beat packets are released and further packets are
  // appended. A paused queue's cache fills with its head and successor, so a queue resumed
  // alone is granted every second cycle from its first pick, and its blocks reach dv_ at most
  // two core cycles and one io_clk period apart.
  task automatic resume_one_by_one(bit [7:0] committed, int offset, int pause_position);
    bit [31:0] all_queues;
    realtime gap;
    realtime limit;
    int waited;
    int per_queue;
    int watched;
    all_queues = (32'd1 << NUM_QUEUES) - 32'd1;
    limit = 2.0 * core_period + io_period + 0.01;

    // the backlog and the 48 packets behind it fit the hold buffer at every queue count
    per_queue = (HOLD_BLOCKS - 56) / NUM_QUEUES;
    if (per_queue > 22)
      per_queue = 22;
    watched = per_queue - 2 < 8 ? per_queue - 2 : 8;
    for (int i = 0; i < per_queue * NUM_QUEUES; i++)
      send_write((i + offset) % NUM_QUEUES, committed + 8'd1, 1);
    wait_ob_idle();
    cycles(30);
    commit(committed + 8'd1);
    for (int i = 0; i < 48; i++) begin
      send_write((i * 3 + offset) % NUM_QUEUES, committed + 8'd2, 1);
      if (i == pause_position)
        send_config(0, all_queues, committed);
    end
    wait_ob_idle();
    cycles(200);

    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      watch_times.delete();
      watch_queue = queue;
      send_config(0, all_queues & ~(32'd1 << queue), committed);
      waited = 0;
      while (watch_times.size() < watched && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      watch_queue = -1;
      if (watch_times.size() < watched)
        fail($sformatf("queue %0d resumed alone after a pause sent %0d blocks in 300 cycles, expected %0d", queue,
                       watch_times.size(), watched));
      for (int i = 1; i < watch_times.size(); i++) begin
        gap = watch_times[i] - watch_times[i - 1];
        if (gap > limit)
          fail($sformatf("queue %0d resumed alone after a pause: blocks %0d and %0d left dv_ %0.2f ns apart, above %0.2f ns",
                         queue, i - 1, i, gap, limit));
      end
    end
    send_config(0, 32'd0, committed);
    commit(committed + 8'd2);
    drain();
  endtask

  task automatic test_single_queue();
    int release_result;
    bit [7:0] epoch;
    int queue_step;

    // eight queues spread over the range, to keep the run short at every queue count
    queue_step = (NUM_QUEUES + 7) / 8;
    start_up();
    establish(8'd5);
    for (int i = 0; i < 100; i++)
      send_write(3, 8'd6, 2);
    wait_ob_idle();
    cycles(30);
    measure_release(8'd6, release_result);
    $display("FIGURE single_queue_release_pct %0d", release_result);
    if (release_result < 95)
      fail($sformatf("single queue of 64-byte writes released at %0d%% of the io_clk rate", release_result));

    // each queue with one doorbell in eight, while ingress appends to the same queue
    epoch = 8'd7;
    for (int queue = 0; queue < NUM_QUEUES; queue += queue_step) begin
      for (int i = 0; i < 96; i++)
        if (i % 8 == 7)
          send_doorbell(queue, epoch);
        else
          send_write(queue, epoch, 2);
      wait_ob_idle();
      cycles(30);
      exec_epoch = epoch + 8'd1;
      ob_stream_queue = queue;
      ob_stream_on = 1'b1;
      measure_release(epoch, release_result);
      ob_stream_on = 1'b0;
      $display("queue %0d: %0d%% with appends to the same queue", queue, release_result);
      if (queue == 3)
        $display("FIGURE single_queue_busy_release_pct %0d", release_result);
      if (release_result < 95)
        fail($sformatf("queue %0d with one doorbell in eight released at %0d%% while ingress appended to it",
                       queue, release_result));
      wait_ob_idle();
      commit(epoch + 8'd1);
      drain();
      epoch = epoch + 8'd2;
    end
    ob_stream_queue = -1;

    // One-beat appends to the other queues hold off the descriptor reads of a releasing queue and
    // leave it without a cached successor. A pause lets the cache fill again, and the rest of the
    // backlog must then leave at the full rate. Without a pause the chained refill must restore it.
    for (int queue = 0; queue < NUM_QUEUES; queue += queue_step) begin
      single_queue_disturbed(queue, epoch, 1'b1);
      epoch = epoch + 8'd2;
    end
    for (int queue = 0; queue < NUM_QUEUES; queue += queue_step) begin
      single_queue_disturbed(queue, epoch, 1'b0);
      epoch = epoch + 8'd2;
    end

    epoch = epoch - 8'd1;
    for (int queue = 0; queue < NUM_QUEUES; queue += queue_step) begin
      short_queue_flood(queue, epoch);
      epoch = epoch + 8'd1;
    end

    // the pause lands in a different cycle of the release in each round
    for (int round = 0; round < 16; round++) begin
      resume_one_by_one(epoch, round % NUM_QUEUES, 8 + 2 * round);
      epoch = epoch + 8'd2;
    end
  endtask

  task automatic test_dense();
    int release_result;
    start_up();
    establish(8'd90);
    for (int i = 0; i < 64; i++) begin
      send_write(i % NUM_QUEUES, 8'd91, 2);
      send_packet(KIND_DOORBELL, (i + 5) % NUM_QUEUES, 8'd91, 1, random_address() & ~41'd1, 32'd0, 0, 3'b001);
    end
    wait_ob_idle();
    cycles(30);
    exec_epoch = 8'd92;
    ob_stream_mix = 1;
    ob_stream_on = 1'b1;
    measure_release(8'd91, release_result);
    $display("FIGURE dense_release_pct %0d", release_result);
    #1000.0;
    ob_stream_on = 1'b0;
    commit(8'd92);
    drain();
  endtask

  task automatic test_idle_gap();
    bit [7:0] committed;
    start_up();
    committed = 8'd17;
    establish(committed);

    // back-to-back packets after idle gaps of 1 to 4 cycles
    for (int gap = 1; gap <= 4; gap++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        send_write(pattern, committed, pattern % 2 + 1, 80);
        send_write(pattern + 4, committed, 2, gap);
        send_doorbell(pattern + 8, committed, 0);
        send_write(pattern + 12, committed, pattern / 2 + 1, gap);
        send_write(pattern, committed, 2, 0);
        wait_ob_idle();
        wait_credits(60);
      end
    drain();

    // append in each cycle around the last release of a queue
    for (int variant = 0; variant < 2; variant++)
      for (int beats = 1; beats <= 2; beats++)
        for (int offset = -4; offset <= 12; offset++) begin
          int queue;
          queue = (offset + 4) % NUM_QUEUES;
          send_write(queue, committed + 8'd1, beats);
          wait_ob_idle();
          cycles(12);
          if (offset < 0) begin
            send_write(queue, committed + 8'd1 + 8'(variant), 3 - beats);
            cycles(-offset);
            commit(committed + 8'd1);
          end
          else begin
            commit(committed + 8'd1);
            wait_ck_idle();
            cycles(offset);
            send_write(queue, committed + 8'd1 + 8'(variant), 3 - beats);
          end
          wait_ob_idle();
          cycles(40);
          committed = committed + 8'd1 + 8'(variant);
          if (variant == 1)
            commit(committed);
          drain();
        end
  endtask

  // dropped ranges of every width and position
  task automatic sweep_ranges(inout bit [7:0] committed, input int trials);
    int widths [14] = '{1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64, 96, 126};
    bit [7:0] named;
    bit [7:0] restart;
    bit [7:0] first_late;
    int width;
    int offset;
    int lookback;
    int queue;
    for (int trial = 0; trial < trials; trial++) begin
      width = trial % 2 == 0 ? widths[(trial / 2) % 14] : random_range(1, 126);
      offset = random_range(0, 40);
      lookback = offset < 126 - width ? offset : 126 - width;
      if (lookback > 32)
        lookback = 32;
      named = committed + 8'(offset);
      restart = named + 8'(width + 1);
      queue = random_range(0, NUM_QUEUES - 1);

      // odd trials hold C' and the first epochs of the range
      if (trial % 2 == 1) begin
        send_write(queue, named, random_range(1, 2));
        send_inbound(named, random_range(1, 2));
        for (int e = 1; e <= 3 && e <= width; e++) begin
          send_write(queue, named + 8'(e), random_range(1, 2));
          send_inbound(named + 8'(e), random_range(1, 2));
        end
        first_late = named + 8'(width < 3 ? width : 3);
        wait_ob_idle();
        wait_ib_idle();
        cycles(60);
      end

      // Half the trials commit R at once. A late write that misses the dropped set is then trimmed,
      // where otherwise the replayed writes behind it would carry it into the replay.
      rollback(named, restart);
      if (trial % 4 >= 2)
        commit(restart);
      wait_ck_idle();
      if (trial % 2 == 0) begin
        for (int d = lookback; d >= 0; d--) begin
          send_write(queue, named - 8'(d), 1);
          send_inbound(named - 8'(d), 1);
        end
        first_late = named + 8'd1;
      end

      // late traffic in link order
      for (bit [7:0] e = first_late; e != restart; e++) begin
        send_write(random_range(0, NUM_QUEUES - 1), e, random_range(1, 2));
        send_inbound(e, random_range(1, 2));
      end
      restart = restart + 8'(random_range(0, width < 124 ? 3 : 125 - width));
      send_write(queue, restart, 2);
      send_inbound(restart, 1);
      wait_ob_idle();
      wait_ib_idle();
      cycles(20);
      committed = trial % 4 >= 2 ? restart + 8'd1 : restart;
      commit(committed);
      drain();
    end
  endtask

  task automatic test_rollback();
    bit [7:0] committed;
    longint start;
    start_up();
    committed = 8'd40;
    establish(committed);
    rp_ready_percent = 70;

    // rollback landing in each beat of a packet; epochs never decrease on the link, so a packet
    // of the committed epoch can only lead the stream
    for (int position = 0; position < 12; position++) begin
      if (position < 4)
        send_write(random_range(0, NUM_QUEUES - 1), committed, 2);
      for (int i = 0; i < 6; i++)
        send_write(random_range(0, NUM_QUEUES - 1), committed + 8'd1, 2);
      send_inbound(committed + 8'd1, 3);
      start = beats_sent;
      while (beats_sent < start + longint'(position))
        @(posedge core_clk);
      rollback(committed, committed + 8'd2);
      wait_ck_idle();
      wait_ob_idle();
      wait_ib_idle();
      cycles(20);
      send_write(random_range(0, NUM_QUEUES - 1), committed + 8'd2, 2);
      send_inbound(committed + 8'd2, 2);
      committed = committed + 8'd2;
      commit(committed);
      drain();
    end

    // rollback with the receive buffer full behind a fifth epoch
    for (int e = 1; e <= 4; e++)
      send_write(e, committed + 8'(e), 1);
    wait_ob_idle();
    cycles(30);
    for (int i = 0; i < 8; i++)
      send_write(i, committed + 8'd5, 2);
    cycles(150);
    if (sender_credits != 0 || ob_pending.size() == 0)
      fail($sformatf("receive buffer not held by a fifth epoch: %0d credits, %0d packets waiting", sender_credits, ob_pending.size()));
    rollback(committed, committed + 8'd6);
    wait_ck_idle();
    wait_ob_idle();
    for (int i = 0; i < 3; i++)
      send_write(i, committed + 8'd3, 2);
    wait_ob_idle();
    wait_credits();
    cycles(20);
    for (int i = 0; i < 4; i++)
      send_write(i, committed + 8'd6, 2);
    committed = committed + 8'd6;
    commit(committed);
    drain();

    // writes of the dropped range waiting in the FIFO behind a full log
    start = ib_beats_accepted;
    for (int i = 0; i < 144; i++)
      send_inbound(committed + 8'd1, 1);
    cycles(400);
    if (ib_ready !== 1'b0)
      fail($sformatf("ib_ready high with the log full after %0d writes", ib_beats_accepted - start));
    else if (ib_beats_accepted - start < 136)
      fail($sformatf("ib_ready fell after %0d writes, before 128 were logged and the FIFO was full", ib_beats_accepted - start));
    rollback(committed, committed + 8'd2);
    cycles(5);
    for (int i = 0; i < 4; i++)
      send_inbound(committed + 8'd1, 3);
    wait_ck_idle();
    wait_ib_idle();
    cycles(20);
    send_inbound(committed + 8'd2, 2);
    wait_ib_idle();
    cycles(20);
    committed = committed + 8'd2;
    commit(committed);
    drain();

    // ordinary rollback of writes held in the log
    for (int i = 0; i < 12; i++) begin
      send_inbound(committed + 8'd1, random_range(1, 6));
      send_write(random_range(0, NUM_QUEUES - 1), committed + 8'd1, 2);
    end
    send_inbound(committed + 8'd1, 40);
    wait_ib_idle();
    wait_ob_idle();
    cycles(120);
    rollback(committed, committed + 8'd2);
    wait_ck_idle();
    committed = committed + 8'd2;
    commit(committed);
    drain();

    // commit and rollback back to back
    for (int i = 0; i < 4; i++) begin
      send_write(i, committed + 8'd1, 2);
      send_write(i + 4, committed + 8'd2, 2);
    end
    send_inbound(committed + 8'd1, 2);
    send_inbound(committed + 8'd2, 2);
    wait_ob_idle();
    wait_ib_idle();
    cycles(100);
    commit(committed + 8'd1);
    rollback(committed + 8'd1, committed + 8'd3);
    commit(committed + 8'd3);
    rollback(committed + 8'd3, committed + 8'd4);
    rollback(committed + 8'd3, committed + 8'd4);
    wait_ck_idle();
    committed = committed + 8'd3;
    drain();

    // rules broken: ignored and reported
    send_write(NUM_QUEUES - 1, committed + 8'd1, 2);
    wait_ob_idle();
    rollback(committed, committed);
    rollback(committed - 8'd1, committed + 8'd2);
    rollback(committed, committed + 8'd200);
    commit(committed);
    commit(committed - 8'd7);
    wait_ck_idle();
    cycles(60);
    committed = committed + 8'd1;
    commit(committed);
    drain();
    sweep_ranges(committed, 96);
  endtask

  task automatic test_core_reset();
    bit [7:0] committed;
    bit [7:0] bases [3];
    int watermarks;
    bases[0] = 8'd0;
    bases[1] = 8'd128;
    bases[2] = 8'd255;
    start_up();

    // mid-traffic core reset at epochs near 0, 128 and 255
    for (int b = 0; b < 3; b++) begin
      if (b > 0) begin
        #0.4;
        core_reset(20.0);
      end
      committed = bases[b] - 8'd3;
      establish(committed);
      exec_epoch = committed + 8'd1;
      dv_ready_percent = 70;
      rp_ready_percent = 70;
      ob_stream_mix = 2;
      ob_stream_on = 1'b1;
      ib_stream_on = 1'b1;
      for (int k = 0; k < 4; k++) begin
        cycles(random_range(100, 200));
        committed = exec_epoch;
        exec_epoch = exec_epoch + 8'd1;
        commit(committed);
      end
      cycles(random_range(20, 80));
      ob_stream_on = 1'b0;
      ib_stream_on = 1'b0;
      flush_stimulus();
      #(0.1 * random_range(1, 9));
      core_rst_n = 1'b0;
      #(10.0 + random_range(0, 20));

      // first accesses, queued while in reset; the new committed epoch lies past every epoch
      // still on the links
      committed = exec_epoch + 8'd100;
      if (b != 1)
        commit(committed);
      send_write(2, committed, 2);
      send_write(2, committed + 8'd1, 2);
      send_doorbell(2, committed + 8'd1);
      send_write(5, committed, 1);
      send_inbound(committed + 8'd1, 2);
      #10.0;
      core_rst_n = 1'b1;
      if (b == 1) begin
        cycles(150);
        if (sender_credits != 0)
          fail("credits returned before the first commit after a core reset");
        commit(committed);
      end
      wait_ck_idle();
      wait_ob_idle();
      cycles(100);
      committed = committed + 8'd1;
      commit(committed);
      send_inbound(committed + 8'd1, 3);
      send_inbound(committed + 8'd1, 1);
      wait_ib_idle();
      cycles(100);
      rollback(committed, committed + 8'd2);
      wait_ck_idle();
      committed = committed + 8'd2;
      commit(committed);
      drain();
    end

    // a block started on dv_ survives a core reset
    dv_ready_percent = 0;
    for (int i = 0; i < 3; i++)
      send_write(i, committed, 2);
    wait_ob_idle();
    cycles(60);
    dv_stop_after_first = 1'b1;
    dv_ready_percent = 100;
    while (dv_stop_after_first)
      @(posedge io_clk);
    #0.2;
    core_rst_n = 1'b0;
    #8.0;
    dv_ready_percent = 100;
    #14.0;
    core_rst_n = 1'b1;
    committed = 8'd77;
    establish(committed);
    send_write(1, committed, 2);
    drain();

    // core reset in each cycle of a block's way to dv_
    for (int offset = 0; offset < 16; offset++) begin
      send_write(offset, committed + 8'd1, offset % 2 + 1);
      wait_ob_idle();
      cycles(20);
      commit(committed + 8'd1);
      wait_ck_idle();
      cycles(offset);
      #(0.1 + 0.05 * random_range(0, 16));
      core_reset(20.0);
      committed = committed + 8'(random_range(20, 120));
      establish(committed);
      send_write(offset, committed, 2);
      drain();
    end

    // watermarks across a core reset
    for (int round = 0; round < 2; round++) begin
      send_config(1, 32'd20, committed);
      send_config(2, 32'd8, committed);
      for (int i = 0; i < 30; i++)
        send_write(i % NUM_QUEUES, committed + 8'd1, 1);
      for (int i = 0; i < 4; i++)
        send_inbound(committed + 8'd1, 4);
      wait_watermark(2'b11);
      wait_ob_idle();
      wait_ib_idle();
      cycles(random_range(0, 20));
      #(0.1 + 0.05 * random_range(0, 16));
      reset_ready_percent = round == 0 ? 0 : 100;
      core_reset(20.0);
      reset_ready_percent = 50;
      committed = committed + 8'(random_range(20, 120));
      establish(committed);
      watermarks = model.watermark_count;
      cycles(200);
      if (model.watermark_count != watermarks)
        fail($sformatf("%0d watermark responses after a core reset with both watermarks low", model.watermark_count - watermarks));
      send_config(round == 0 ? 1 : 2, 32'd8, committed);
      if (round == 0)
        for (int i = 0; i < 12; i++)
          send_write(i % NUM_QUEUES, committed + 8'd1, 1);
      else
        for (int i = 0; i < 3; i++)
          send_inbound(committed + 8'd1, 4);
      wait_watermark(round == 0 ? 2'b01 : 2'b10);
      if (model.watermark_count != watermarks + 1)
        fail($sformatf("first watermark after a core reset is response %0d", model.watermark_count - watermarks));
      committed = committed + 8'd1;
      commit(committed);
      wait_watermark(2'b00);
      send_config(1, 32'd192, committed);
      send_config(2, 32'd192, committed);
      drain();
    end

    // A core reset empties both dropped sets. Only a packet or write at or after the restart
    // epoch ends a set, so after each reset the links carry, in rising order, one packet and one
    // write of every epoch that does not end it. The first reset is followed by a rollback that
    // names 126 and restarts at 128, the second by a commit of 255.
    for (int round = 0; round < 2; round++) begin
      #(0.1 + 0.05 * random_range(0, 16));
      core_reset(20.0);
      if (round == 0) begin
        rollback(8'd126, 8'd128);
        wait_ck_idle();
        wait_credits();
      end
      else
        establish(8'd255);
      for (int e = 128 * round; e <= 126 + 129 * round; e++) begin
        send_write(e % NUM_QUEUES, 8'(e), 1);
        send_inbound(8'(e), 1);
      end
      drain();
    end
  endtask

  task automatic test_io_reset();
    bit [7:0] committed;
    start_up();
    committed = 8'd150;
    establish(committed);

    // io reset with the core side idle
    for (int i = 0; i < 6; i++)
      send_inbound(committed + 8'd1, random_range(1, 5));
    for (int i = 0; i < 20; i++)
      send_write(i % NUM_QUEUES, committed, 2);
    drain();
    cycles(200);
    #0.37;
    io_reset(20.0);
    for (int i = 0; i < 10; i++)
      send_write(i, committed, i % 2 + 1);
    send_inbound(committed + 8'd1, 2);
    drain();
    rollback(committed, committed + 8'd2);
    committed = committed + 8'd2;
    commit(committed);
    drain();

    // io reset in mid-traffic, first accesses queued behind it
    for (int round = 0; round < 3; round++) begin
      exec_epoch = committed + 8'd1;
      dv_ready_percent = 80;
      ob_stream_mix = 2;
      ob_stream_on = 1'b1;
      ib_stream_on = 1'b1;
      for (int k = 0; k < 3; k++) begin
        cycles(random_range(100, 150));
        committed = exec_epoch;
        exec_epoch = exec_epoch + 8'd1;
        commit(committed);
      end
      #(0.05 * random_range(0, 30));
      io_rst_n = 1'b0;
      #10.0;
      send_inbound(exec_epoch, 3);
      #(10.0 + round * 5);
      io_rst_n = 1'b1;
      cycles(300);
      ob_stream_on = 1'b0;
      ib_stream_on = 1'b0;
      wait_ob_idle();
      wait_ib_idle();
      cycles(100);
      rollback(committed, exec_epoch + 8'd1);
      wait_ck_idle();
      committed = exec_epoch + 8'd1;
      commit(committed);
      drain();
    end

    // io reset in each cycle of a block's way to dv_
    for (int offset = 0; offset < 16; offset++) begin
      send_write(offset, committed + 8'd1, 2 - offset % 2);
      wait_ob_idle();
      cycles(20);
      commit(committed + 8'd1);
      wait_ck_idle();
      cycles(offset);
      #(0.1 + 0.05 * random_range(0, 16));
      io_reset(20.0);
      committed = committed + 8'd1;
      send_write(offset, committed, 2);
      drain();
    end

    // io reset between the two beats of a block on dv_
    dv_ready_percent = 0;
    for (int i = 0; i < 3; i++)
      send_write(i, committed, 2);
    wait_ob_idle();
    cycles(60);
    dv_stop_after_first = 1'b1;
    dv_ready_percent = 100;
    while (dv_stop_after_first)
      @(posedge io_clk);
    #0.3;
    io_reset(20.0);
    dv_ready_percent = 100;
    send_write(4, committed, 2);
    drain();

    // io reset in the middle of an inbound write
    for (int i = 0; i < 3; i++)
      send_inbound(committed + 8'd1, 2);
    wait_ib_idle();
    cycles(120);
    ib_gap_percent = 40;
    send_inbound(committed + 8'd1, 8);
    while (!(ib_busy && ib_beat_index >= 3))
      @(posedge io_clk);
    #0.2;
    io_reset(20.0);
    ib_gap_percent = 0;
    for (int i = 0; i < 3; i++)
      send_inbound(committed + 8'd1, 4);
    wait_ib_idle();
    cycles(120);
    rollback(committed, committed + 8'd2);
    wait_ck_idle();
    committed = committed + 8'd2;
    commit(committed);
    drain();
  endtask

  task automatic test_errors();
    bit [7:0] committed;
    int queue_five;
    start_up();
    committed = 8'd60;
    establish(committed);

    // malformed packets, each followed by a good one
    send_packet(KIND_RESERVED, 0, committed, 1, random_address(), 32'd0, 0, 3'b001);
    send_write(1, committed, 2);
    send_packet(KIND_RESERVED, 0, committed, 2, random_address(), 32'd0, 30, 3'b010);
    send_write(1, committed, 1);
    send_packet(KIND_DOORBELL, 2, committed, 2, random_address(), 32'd0, 30, 3'b010);
    send_doorbell(2, committed);
    send_packet(KIND_WRITE, 3, committed, 3, random_address(), 32'd0, 30, 3'b100);
    send_write(3, committed, 2);
    send_packet(KIND_CONFIG, 0, committed, 2, random_address() & ~41'hf, 32'd0, 30, 3'b010);
    send_write(4, committed, 2);
    send_write(16, committed, 2, 30);
    send_write(5, committed, 1);
    send_write(31, committed, 1, 30);
    send_packet(KIND_DOORBELL, 20, committed, 1, random_address(), 32'd0, 30, 3'b001);
    send_config(3, 32'hffff_ffff, committed);
    send_write(6, committed, 2);
    send_config(15, 32'd1, committed);
    wait_ob_idle();
    wait_credits();
    drain();

    // checkpoint requests that are rejected
    request(32'h0000_0012);
    request(32'h3000_0000);
    request(32'hf123_4567);
    commit(committed);
    commit(committed - 8'd3);
    rollback(committed, committed);
    rollback(committed - 8'd1, committed + 8'd2);
    wait_ck_idle();
    drain();

    // error queue overflow reported with bit 27, from both sources; the codes are chosen so that
    // the errors that can be lost differ from the one sent afterwards
    for (int source = 0; source < 2; source++) begin
      rsp_ready_percent = 0;
      cycles(5);
      request(32'h0000_0000);
      commit(committed);
      rollback(committed, committed);
      if (source == 0) begin
        commit(committed - 8'd1);
        rollback(committed - 8'd2, committed + 8'd1);
        rollback(committed + 8'd1, committed + 8'd1);
        rollback(committed, committed - 8'd1);
      end
      wait_ck_idle();
      cycles(20);
      if (source == 1)
        for (int i = 0; i < 4; i++)
          send_packet(KIND_RESERVED, i, committed, 1, random_address(), 32'd0, 20, 3'b001);
      wait_ob_idle();
      cycles(50);
      rsp_ready_percent = 100;
      cycles(50);
      request(32'h6000_0000);
      wait_ck_idle();
      drain();
    end

    // buffer and log watermarks from configuration
    send_config(1, 32'd20, committed);
    dv_ready_percent = 0;
    for (int i = 0; i < 30; i++)
      send_write(i % NUM_QUEUES, committed + 8'd1, 1);
    wait_watermark(2'b01);
    committed = committed + 8'd1;
    commit(committed);
    dv_ready_percent = 100;
    wait_watermark(2'b00);
    send_config(2, 32'd8, committed);
    for (int i = 0; i < 4; i++)
      send_inbound(committed + 8'd1, 4);
    wait_watermark(2'b10);
    committed = committed + 8'd1;
    commit(committed);
    wait_watermark(2'b00);
    send_config(1, 32'd192, committed);
    send_config(2, 32'd192, committed);
    drain();

    // full buffer holds the head packet, default watermark 192
    dv_ready_percent = 0;
    for (int i = 0; i < 256 + 16; i++)
      send_write(i % NUM_QUEUES, committed + 8'd1, 1);
    wait_watermark(2'b01, 4000);
    cycles(300);
    if (sender_credits != 0 || ob_pending.size() == 0)
      fail($sformatf("full buffer: %0d credits and %0d packets waiting", sender_credits, ob_pending.size()));
    committed = committed + 8'd1;
    commit(committed);
    dv_ready_percent = 100;
    wait_watermark(2'b00, 4000);
    drain();

    // a paused queue is not picked, and the pause sits between packets in order
    queue_five = 5;
    send_config(0, 32'd1 << queue_five | 32'hff_0000, committed);
    cycles(30);
    for (int i = 0; i < 4; i++) begin
      send_write(queue_five, committed, 2);
      send_write(6, committed, 2);
    end
    wait_ob_idle();
    cycles(300);
    if (model.queue_blocks[queue_five].size() != 4 || model.queue_blocks[6].size() != 0)
      fail($sformatf("pause: %0d blocks of queue 5 and %0d of queue 6 waiting, expected 4 and 0",
                     model.queue_blocks[queue_five].size(), model.queue_blocks[6].size()));
    send_write(7, committed, 2);
    send_config(0, 32'd1 << queue_five | 32'd1 << 7, committed);
    send_write(7, committed, 2, 12);
    send_write(7, committed, 1);
    wait_ob_idle();
    cycles(300);
    if (model.queue_blocks[7].size() < 2 || model.queue_blocks[queue_five].size() != 4)
      fail($sformatf("pause in order: %0d blocks of queue 7 waiting, expected at least 2", model.queue_blocks[7].size()));
    send_config(0, 32'd0, committed);
    drain();
  endtask

  task automatic test_epochs();
    bit [7:0] committed;
    longint accepted;
    longint first;
    longint last;
    int waited;
    start_up();
    committed = 8'd250;
    establish(committed);

    // a fifth epoch waits on both links
    for (int e = 1; e <= 4; e++) begin
      send_write(e, committed + 8'(e), 1);
      send_inbound(committed + 8'(e), 1);
    end
    wait_ob_idle();
    wait_ib_idle();
    cycles(60);
    accepted = ib_beats_accepted;
    send_write(5, committed + 8'd5, 1);
    for (int i = 0; i < 16; i++)
      send_inbound(committed + 8'd5, 1);
    waited = 0;
    while (ib_ready === 1'b1 && waited < 400) begin
      @(posedge io_clk);
      waited++;
    end
    if (ib_ready !== 1'b0)
      fail("ib_ready never fell behind a held fifth epoch");
    else if (ib_beats_accepted - accepted < 8 || ib_beats_accepted - accepted > 12)
      fail($sformatf("ib_ready fell after %0d beats behind a held write, expected 8 to 12", ib_beats_accepted - accepted));
    cycles(40);
    if (sender_credits != RECEIVE_BEATS - 1)
      fail($sformatf("credit of a fifth-epoch packet returned: the sender holds %0d", sender_credits));
    committed = committed + 8'd1;
    commit(committed);
    wait_credits();
    wait_ib_idle();
    cycles(60);
    rollback(committed, committed + 8'd5);
    wait_ck_idle();
    committed = committed + 8'd5;
    commit(committed);
    drain();

    // a committed block stays eligible across 130 commits
    dv_ready_percent = 0;
    for (int i = 0; i < 30; i++)
      send_write(i % NUM_QUEUES, committed + 8'd1, 2 - i % 3 / 2);
    wait_ob_idle();
    for (int i = 1; i <= 131; i++)
      commit(committed + 8'(i));
    first = ck_taken;
    while (ck_taken == first)
      @(posedge core_clk);
    first = core_cycle;
    wait_ck_idle();
    last = last_commit_cycle;
    if (last - first > 135)
      fail($sformatf("131 commits took %0d cycles", last - first));
    committed = committed + 8'd131;
    cycles(50);
    dv_ready_percent = 100;
    drain();

    // log full by beats; the FIFO fills behind it
    for (int i = 0; i < 16; i++)
      send_inbound(committed + 8'd1, 16);
    for (int i = 0; i < 4; i++)
      send_inbound(committed + 8'd1, 4);
    cycles(400);
    if (ib_ready !== 1'b0)
      fail("ib_ready high with 256 beats logged and the FIFO full");
    committed = committed + 8'd1;
    commit(committed);
    drain();

    // newest of four open epochs in each slot
    for (int e = 1; e <= 4; e++) begin
      send_write(e, committed + 8'(e), 1);
      send_inbound(committed + 8'(e), 1);
    end
    for (int round = 0; round < 6; round++) begin
      wait_ob_idle();
      wait_credits();
      send_write(round % NUM_QUEUES, committed + 8'd4, 2);
      send_write((round + 3) % NUM_QUEUES, committed + 8'd4, 1);
      send_inbound(committed + 8'd4, 2);
      wait_ob_idle();
      waited = 0;
      while (sender_credits != RECEIVE_BEATS && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 100)
        fail($sformatf("packet of open epoch %0d held with four epochs open", committed + 8'd4));
      committed = committed + 8'd1;
      commit(committed);
      wait_ck_idle();
      send_write(round % NUM_QUEUES, committed + 8'd4, 1);
      send_inbound(committed + 8'd4, 1);
    end
    wait_ob_idle();
    wait_ib_idle();
    committed = committed + 8'd4;
    commit(committed);
    drain();

    // long writes replay in pieces of sixteen beats
    send_inbound(committed + 8'd1, 40);
    send_inbound(committed + 8'd1, 16);
    send_inbound(committed + 8'd1, 17);
    send_inbound(committed + 8'd1, 1);
    wait_ib_idle();
    cycles(100);
    rollback(committed, committed + 8'd2);
    wait_ck_idle();
    committed = committed + 8'd2;
    commit(committed);
    drain();

    // A packet 128 epochs after the committed one counts as committed, yet it
    // follows the open epoch before it on the link. Its fresh block must not
    // be kept under the slot that queue 5 used for an epoch now committed,
    // or the rollback below frees the tail of queue 5 and a later packet
    // reuses it.
    send_write(5, committed + 8'd1, 1);
    wait_ob_idle();
    committed = committed + 8'd1;
    commit(committed);
    wait_ck_idle();
    send_write(0, committed + 8'd1, 1);
    send_write(5, committed + 8'd128, 2);
    wait_ob_idle();
    rollback(committed, committed + 8'd2);
    wait_ck_idle();
    for (int i = 0; i < 12; i++)
      send_write(i % 2 == 0 ? 5 : 1, committed + 8'd2, 2 - i % 2);
    wait_ob_idle();
    committed = committed + 8'd2;
    commit(committed);
    drain();
  endtask

  task automatic random_reset(int kind);
    real skew;
    #(0.01 * random_range(0, 500));
    case (kind)
      0: core_reset(20.0);
      1: io_reset(20.0);
      2: both_reset(20.0, 0.0);
      default: begin
        skew = 0.01 * random_range(0, 1500);
        if (chance(50))
          both_reset(20.0, skew);
        else
          fork
            io_reset(20.0);
            begin
              #(skew);
              core_reset(20.0);
            end
          join
      end
    endcase
  endtask

  task automatic test_reset_min();
    bit [7:0] committed;
    int kind;

    // random state before the first reset
    core_rst_n = 1'b1;
    io_rst_n = 1'b1;
    garbage = 1'b1;
    #(0.01 * random_range(1000, 6000));
    garbage = 1'b0;
    random_reset(random_range(2, 3));
    checks_enabled = 1'b1;
    committed = 8'(random32());
    establish(committed);

    for (int round = 0; round < 10; round++) begin
      exec_epoch = committed + 8'd1;
      dv_ready_percent = random_range(60, 100);
      rp_ready_percent = random_range(60, 100);
      ob_gap_percent = random_range(0, 20);
      ib_gap_percent = random_range(0, 20);
      ib_stream_max_beats = random_range(4, 24);
      ob_stream_mix = 2;
      ob_stream_on = 1'b1;
      ib_stream_on = 1'b1;
      for (int k = 0; k < 3; k++) begin
        cycles(random_range(60, 160));
        committed = exec_epoch;
        exec_epoch = exec_epoch + 8'd1;
        commit(committed);
      end
      kind = random_range(0, 3);
      if (kind != 1) begin
        ob_stream_on = 1'b0;
        ib_stream_on = 1'b0;
      end
      random_reset(kind);
      if (kind != 1) begin
        flush_stimulus();
        cycles(random_range(0, 3));

        // a write already on ib_ keeps its old epoch, so the new committed epoch is placed past it
        committed = exec_epoch + 8'(random_range(1, 100));
        establish(committed);
        exec_epoch = committed + 8'd1;
        ob_stream_on = 1'b1;
        ib_stream_on = 1'b1;
      end
      cycles(random_range(20, 200));
      ob_stream_on = 1'b0;
      ib_stream_on = 1'b0;
      wait_ob_idle();
      wait_ib_idle();
      if (round % 3 == 2) begin
        cycles(100);
        rollback(committed, exec_epoch + 8'd1);
        committed = exec_epoch + 8'd1;
      end
      else
        committed = exec_epoch;
      commit(committed);
      drain();
    end
  endtask

  task automatic test_protocol();
    bit [7:0] committed;
    start_up();

    // first message a rollback, with writes waiting for the committed epoch
    send_inbound(8'd30, 2);
    send_inbound(8'd31, 3);
    send_inbound(8'd31, 1);
    send_inbound(8'd32, 1);
    wait_ib_idle();
    cycles(40);
    rollback(8'd30, 8'd33);
    wait_ck_idle();
    committed = 8'd33;
    establish(committed);
    drain();

    // a rollback past the committed epoch commits it first; a late write of C' keeps the dropped set
    for (int e = 1; e <= 3; e++) begin
      send_write(e, committed + 8'(e), 2);
      send_write(e + 8, committed + 8'(e), 1);
      send_inbound(committed + 8'(e), e);
    end
    wait_ob_idle();
    wait_ib_idle();
    cycles(80);
    rollback(committed + 8'd2, committed + 8'd4);
    wait_ck_idle();
    send_write(3, committed + 8'd2, 2);
    send_inbound(committed + 8'd2, 1);
    send_write(4, committed + 8'd3, 2);
    send_inbound(committed + 8'd3, 2);
    wait_ob_idle();
    wait_ib_idle();
    cycles(20);
    committed = committed + 8'd4;

    // each link keeps its set until it delivers the restart epoch
    send_write(1, committed, 2);
    wait_ob_idle();
    cycles(20);
    send_inbound(committed - 8'd1, 2);
    wait_ob_idle();
    wait_ib_idle();
    cycles(20);
    send_inbound(committed, 2);
    wait_ib_idle();
    cycles(20);
    commit(committed);
    drain();

    // late packet and write of the dropped range after a commit of R
    send_write(5, committed + 8'd1, 2);
    send_inbound(committed + 8'd1, 2);
    wait_ob_idle();
    wait_ib_idle();
    cycles(40);
    rollback(committed, committed + 8'd2);
    commit(committed + 8'd2);
    wait_ck_idle();
    send_write(5, committed + 8'd1, 2);
    send_inbound(committed + 8'd1, 3);
    wait_ob_idle();
    wait_ib_idle();
    cycles(40);
    committed = committed + 8'd2;
    send_write(5, committed, 1);
    send_inbound(committed, 1);
    drain();

    // a second rollback at or after the first R keeps the first dropped range
    send_write(6, committed + 8'd1, 2);
    send_inbound(committed + 8'd1, 2);
    wait_ob_idle();
    wait_ib_idle();
    cycles(40);
    rollback(committed, committed + 8'd2);
    commit(committed + 8'd2);
    rollback(committed + 8'd2, committed + 8'd4);
    wait_ck_idle();
    send_write(6, committed + 8'd1, 2);
    send_inbound(committed + 8'd1, 2);
    wait_ob_idle();
    wait_ib_idle();
    cycles(40);
    committed = committed + 8'd4;
    send_write(6, committed, 2);
    send_inbound(committed, 1);
    commit(committed);
    drain();

    // cut-back of queues with cached heads: one keeps a committed head, one becomes empty
    dv_ready_percent = 0;
    send_write(7, committed, 2);
    send_write(7, committed + 8'd1, 2);
    send_write(7, committed + 8'd1, 1);
    send_write(8, committed + 8'd1, 2);
    send_write(8, committed + 8'd1, 2);
    wait_ob_idle();
    cycles(40);
    rollback(committed, committed + 8'd2);
    committed = committed + 8'd2;
    commit(committed);
    wait_ck_idle();
    for (int i = 0; i < 3; i++) begin
      send_write(7, committed, 2 - i % 2);
      send_write(8, committed, 1 + i % 2);
    end
    wait_ob_idle();
    cycles(20);
    dv_ready_percent = 100;
    drain();

    // reuse every row, then a grant that leaves one block meets an append
    for (int i = 0; i < 300; i++)
      send_write(i % NUM_QUEUES, committed, 1 + i % 2);
    drain();
    for (int offset = -2; offset <= 8; offset++) begin
      send_write(9, committed + 8'd1, 2);
      send_write(9, committed + 8'd1, 1);
      wait_ob_idle();
      cycles(10);
      if (offset < 0) begin
        send_write(9, committed + 8'd1, 2);
        cycles(-offset);
        commit(committed + 8'd1);
      end
      else begin
        commit(committed + 8'd1);
        wait_ck_idle();
        cycles(offset);
        send_write(9, committed + 8'd1, 2);
      end
      committed = committed + 8'd1;
      drain();
    end

    // commit far ahead with four epochs open
    for (int e = 1; e <= 4; e++) begin
      send_write(e, committed + 8'(e), 2);
      send_inbound(committed + 8'(e), 1);
    end
    wait_ob_idle();
    cycles(40);
    committed = committed + 8'd100;
    commit(committed);
    drain();
  endtask

  // inbound writes of committed epochs, which no rollback may replay
  bit [7:0] committed_inbound [int unsigned];
  longint rp_writes_seen = 0;

  always @(posedge core_clk)
    if (checks_enabled && core_rst_n && rp_valid === 1'b1 && rp_ready === 1'b1 && rp_data[47:32] == 16'd0) begin
      rp_writes_seen++;
      if (committed_inbound.exists(rp_data[31:0]))
        fail($sformatf("%s: write %0d of committed epoch %h replayed on rp_ (committed epoch %h)", test_name,
                       rp_data[31:0], committed_inbound[rp_data[31:0]], model.committed_epoch));
    end

  function automatic bit block_held(int unsigned serial);
    for (int q = 0; q < NUM_QUEUES; q++)
      foreach (model.queue_blocks[q][i])
        if (model.queue_blocks[q][i].serial == serial)
          return 1'b1;
    return 1'b0;
  endfunction

  // commits up to target in moves of at most step epochs, random moves for step 0
  task automatic commit_to(inout bit [7:0] committed, input bit [7:0] target, input int step);
    int left;
    int move;
    left = int'(8'(target - committed));
    while (left > 0) begin
      move = step > 0 ? step : random_range(1, 127);
      if (move > left)
        move = left;
      committed = committed + 8'(move);
      commit(committed);
      left -= move;
    end
    wait_ck_idle();
  endtask

  // a late packet and write of an epoch still in the dropped sets
  task automatic send_late(bit [7:0] epoch, string label);
    int unsigned discarded;
    int waited;
    discarded = model.packets_discarded;
    send_write(random_range(0, NUM_QUEUES - 1), epoch, random_range(1, 2));
    send_inbound(epoch, random_range(1, 3));
    wait_ob_idle();
    wait_ib_idle();
    cycles(60);
    waited = 0;
    while (model.replay_waiting() > 0 && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.packets_discarded == discarded)
      fail($sformatf("%s: the model kept a late packet of dropped epoch %h at committed epoch %h", label, epoch,
                     model.committed_epoch));
    if (model.replay_waiting() > 0)
      fail($sformatf("%s: late write of dropped epoch %h not replayed at committed epoch %h, %0d epochs past it", label,
                     epoch, model.committed_epoch, int'(8'(model.committed_epoch - epoch))));
    wait_credits();
  endtask

  // A fresh packet and write of an epoch that has left the dropped sets are stored and logged as
  // open, then released and trimmed by the commit of their epoch.
  task automatic expect_reused(inout bit [7:0] committed, input bit [7:0] epoch, input string label);
    int unsigned serial;
    int unsigned write_serial;
    longint replays;
    int waited;
    serial = next_serial;
    send_write(random_range(0, NUM_QUEUES - 1), epoch, 2);
    write_serial = next_serial;
    send_inbound(epoch, 2);
    replays = rp_writes_seen;
    wait_ob_idle();
    wait_ib_idle();
    cycles(60);
    if (rp_writes_seen != replays)
      fail($sformatf("%s: write of epoch %h replayed on rp_ at committed epoch %h, though the epoch left the dropped set",
                     label, epoch, committed));
    commit(epoch);
    committed = epoch;
    wait_ck_idle();
    committed_inbound[write_serial] = epoch;
    waited = 0;
    while (block_held(serial) && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (block_held(serial))
      fail($sformatf("%s: packet %0d of epoch %h, sent after the epoch left the dropped set, not released after its commit",
                     label, serial, epoch));
    wait_credits();
  endtask

  // rollback dropping two epochs, then commits 252 epochs on in moves of at most step
  task automatic wrap_round(inout bit [7:0] committed, input int step, input string label);
    bit [7:0] base;
    base = committed;
    send_write(0, base + 8'd1, 2);
    send_inbound(base + 8'd1, 2);
    send_write(1, base + 8'd2, 1);
    send_inbound(base + 8'd2, 1);
    wait_ob_idle();
    wait_ib_idle();
    cycles(60);
    rollback(base, base + 8'd3);
    wait_ck_idle();
    commit_to(committed, base + 8'd3, 3);
    commit_to(committed, base + 8'd128, step);
    send_late(base + 8'd1, label);
    send_late(base + 8'd2, label);
    if (step < 0) begin
      // each epoch leaves on the commit that puts it 129 behind
      commit_to(committed, base + 8'd130, 1);
      expect_reused(committed, base + 8'd1, label);
      return;
    end
    commit_to(committed, base + 8'd255, step);
    expect_reused(committed, base + 8'd1, label);
    drain();
  endtask

  // two rollbacks on idle links, the second one apart epochs after the first
  task automatic two_rollbacks(inout bit [7:0] committed, input int apart, input string label);
    bit [7:0] base;
    bit [7:0] second;
    base = committed;
    send_write(2, base + 8'd2, 1);
    send_inbound(base + 8'd2, 2);
    wait_ob_idle();
    wait_ib_idle();
    cycles(60);
    rollback(base, base + 8'd3);
    wait_ck_idle();
    commit_to(committed, base + 8'(apart), 0);
    second = committed;
    rollback(second, second + 8'd3);
    wait_ck_idle();
    commit_to(committed, second + 8'd3, 3);
    commit_to(committed, second + 8'd128, 0);
    send_late(second + 8'd1, label);
    send_late(second + 8'd2, label);
    expect_reused(committed, base + 8'd1, label);
    drain();
  endtask

  // the widest dropped range, with late traffic at the last commit before each probed epoch leaves
  task automatic widest_range(inout bit [7:0] committed, input string label);
    bit [7:0] base;
    int offset;
    base = committed;
    for (int e = 1; e <= 4; e++) begin
      send_write(e, base + 8'(e), 1);
      send_inbound(base + 8'(e), 1);
    end
    wait_ob_idle();
    wait_ib_idle();
    cycles(60);
    rollback(base, base + 8'd127);
    wait_ck_idle();
    commit_to(committed, base + 8'd127, 127);
    offset = 1;
    forever begin
      commit_to(committed, base + 8'(offset + 127), 0);
      send_late(base + 8'(offset), label);
      if (offset == 126)
        break;
      send_late(base + 8'd126, label);
      offset += random_range(5, 20);
      if (offset > 126)
        offset = 126;
    end
    commit_to(committed, base + 8'd255, 0);
    expect_reused(committed, base + 8'd1, label);
    drain();
  endtask

  // The commit that a rollback applies clears epochs that its own range then adds back.
  task automatic rollback_ahead(inout bit [7:0] committed, input int ahead, input string label);
    bit [7:0] named;
    named = committed + 8'(ahead);
    rollback(named, named + 8'd127);
    wait_ck_idle();
    committed = named;
    send_late(named + 8'd1, label);
    send_late(named + 8'(129 - ahead), label);
    send_late(named + 8'd126, label);
    commit_to(committed, named + 8'd127, 127);
    send_late(named + 8'd126, label);
    drain();
  endtask

  task automatic test_epoch_wrap();
    bit [7:0] committed;
    start_up();
    committed = 8'h0a;
    establish(committed);
    rp_ready_percent = 80;
    wrap_round(committed, 1, "single commits");
    wrap_round(committed, 127, "commits of 127");
    wrap_round(committed, 0, "random commits");
    wrap_round(committed, -1, "leave at 129");
    drain();

    // from committed epoch 0a again, so that 0b and 0c are dropped
    commit_to(committed, 8'h0a, 0);
    two_rollbacks(committed, 126, "rollbacks 126 apart");
    two_rollbacks(committed, 124, "rollbacks 124 apart");
    widest_range(committed, "126 epochs dropped");
    rollback_ahead(committed, 100, "rollback 100 ahead");
    rollback_ahead(committed, 127, "rollback 127 ahead");
  endtask

  // A full hold buffer holds committed packets in the receive buffer while the committed epoch
  // moves past them by more than 128. The device is stalled from the start to keep the buffer
  // full, because a pause is ignored while the head packet waits for a free block.
  task automatic full_hold(inout bit [7:0] committed, input int count, input int step);
    bit [7:0] base;
    int waited;
    base = committed;

    // late packets of base + 1 wait among them
    rollback(base, base + 8'd2);
    wait_ck_idle();
    dv_ready_percent = 0;
    for (int i = 0; i < 224; i++)
      send_write(0, base, 1);
    wait_ob_idle();
    cycles(100);

    // one packet at a time until one waits for a free block
    waited = 0;
    while (sender_credits == RECEIVE_BEATS && waited < 100) begin
      send_write(1 + waited % 3, base, 1);
      wait_ob_idle();
      cycles(40);
      waited++;
    end
    send_doorbell(1, base);
    send_write(2, base, 1);
    send_write(3, base + 8'd1, 1);
    send_write(1, base, 1);
    send_doorbell(2, base + 8'd1);
    send_write(3, base, 1);
    send_write(1, base, 1);
    wait_ob_idle(200);
    cycles(100);
    if (sender_credits != 0)
      fail($sformatf("full_wrap: receive buffer not held by a full hold buffer: the sender holds %0d credits",
                     sender_credits));

    commit_to(committed, base + 8'd2, 2);
    commit_to(committed, base + 8'(count), step);
    cycles(20);
    dv_ready_percent = 100;
    waited = 0;
    while ((model.committed_waiting() > 0 || ob_pending.size() > 0 || ob_busy) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.committed_waiting() > 0)
      fail($sformatf("full_wrap: %0d blocks of epoch %h, taken from ob_ while it was committed, held after %0d commits and the device's stall; first %s",
                     model.committed_waiting(), base, count, model.first_waiting()));
    wait_credits();

    // A late packet stored as open would be released by this commit. After 129 commits the number
    // is out of reach, and a rollback would cut what a wrong epoch comparison left open.
    if (count == 129) begin
      rollback(committed, committed + 8'd2);
      wait_ck_idle();
      committed = committed + 8'd2;
    end
    else
      committed = base + 8'd1;
    commit(committed);
    drain();
  endtask

  task automatic test_full_wrap();
    bit [7:0] committed;
    start_up();
    committed = 8'h10;
    establish(committed);
    full_hold(committed, 200, 0);
    full_hold(committed, 129, 127);
    full_hold(committed, 140, 1);
  endtask

  // Late writes of a dropped epoch wait for replay with rp_ stalled while a logged epoch behind
  // them commits and the committed epoch moves count epochs on. New writes of a nearby number
  // then arrive and a rollback drops them.
  task automatic replay_hold(inout bit [7:0] committed, input int count, input int step);
    bit [7:0] base;
    bit [7:0] held;
    bit [7:0] fresh;
    int unsigned serials[$];
    int waited;
    base = committed;
    held = base + 8'd2;
    rollback(base, held);
    wait_ck_idle();
    rp_ready_percent = 0;
    send_inbound(base + 8'd1, 3);
    send_inbound(base + 8'd1, 1);
    wait_ib_idle();
    cycles(60);
    if (model.replay_waiting() == 0)
      fail("replay_stall: late writes of the dropped epoch not waiting for replay");
    for (int i = 0; i < 3; i++) begin
      serials.push_back(next_serial);
      send_inbound(held, 2);
      send_write(i, held, 2);
    end
    wait_ib_idle();
    wait_ob_idle();
    cycles(60);
    commit_to(committed, held, 2);
    foreach (serials[i])
      committed_inbound[serials[i]] = held;
    commit_to(committed, held + 8'(count), step);
    cycles(20);

    // numbers after the committed epoch that a stale open entry would take
    fresh = count == 129 ? held - 8'd1 : held;
    for (int i = 0; i < 3; i++)
      send_inbound(fresh, 1 + i);
    wait_ib_idle();
    cycles(60);
    rollback(committed, fresh + 8'd1);
    waited = 0;
    while (!rollback_in_progress && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(20);
    rp_ready_percent = 100;
    wait_ck_idle();
    committed = fresh + 8'd1;
    commit(committed);
    drain();
  endtask

  // A late write waits at the core end of the FIFO behind a full log while the committed epoch
  // moves count epochs on. It keeps the outcome that it had on arrival and is replayed.
  task automatic intake_hold(inout bit [7:0] committed, input int count);
    bit [7:0] base;
    int unsigned serial;
    int waited;
    base = committed;
    send_config(2, 32'd255, base);
    rollback(base, base + 8'd2);
    wait_ck_idle();
    rp_ready_percent = 0;
    for (int i = 0; i < 15; i++)
      send_inbound(base + 8'd1, 16);
    wait_ib_idle();
    cycles(60);

    // the log watermark at 255 reports a full log
    waited = 0;
    while (!model.last_watermark[1] && waited < 40) begin
      send_inbound(base + 8'd1, 1);
      wait_ib_idle();
      cycles(30);
      waited++;
    end
    if (!model.last_watermark[1])
      fail("replay_stall: the log did not report itself full");
    serial = next_serial;
    send_inbound(base + 8'd1, 2);
    wait_ib_idle();
    cycles(60);
    commit_to(committed, base + 8'd2, 2);
    commit_to(committed, base + 8'(count), 0);
    cycles(20);
    rp_ready_percent = 100;
    waited = 0;
    while (model.replay_waiting() > 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.replay_waiting() > 0)
      fail($sformatf("replay_stall: late write %0d of dropped epoch %h, held behind a full log while %0d commits passed, not replayed; first %s",
                     serial, base + 8'd1, count, model.first_waiting()));
    send_config(2, 32'd192, committed);
    drain();
  endtask

  task automatic test_replay_stall();
    bit [7:0] committed;
    start_up();
    committed = 8'h30;
    establish(committed);
    replay_hold(committed, 130, 1);
    replay_hold(committed, 129, 127);
    replay_hold(committed, 200, 0);
    replay_hold(committed, 255, 0);
    intake_hold(committed, 200);
  endtask

  // dv_ beats in a measurement window
  realtime window_start = 0.0;
  realtime window_end = 0.0;
  longint window_beats = 0;

  always @(posedge io_clk)
    if (io_rst_n && dv_valid === 1'b1 && dv_ready === 1'b1 && $realtime >= window_start && $realtime < window_end)
      window_beats++;

  // ib_ beats and offers in the same window
  longint window_inbound_beats = 0;
  longint window_inbound_offers = 0;

  always @(posedge io_clk)
    if (io_rst_n && ib_valid === 1'b1 && $realtime >= window_start && $realtime < window_end) begin
      window_inbound_offers++;
      if (ib_ready === 1'b1)
        window_inbound_beats++;
    end

  // Round-robin between backlogged queues. A queue counts as backlogged while the model holds at
  // least three committed blocks of it that are older than the last ten packets taken, which may
  // still wait in the receive buffer or in their append.
  bit order_check = 1'b0;
  int order_since [32][32];
  bit order_broken [32];
  int order_worst = 0;
  int order_violations = 0;
  string order_example = "";

  function automatic int backlog(int queue);
    int count;
    count = 0;
    foreach (model.queue_blocks[queue][i])
      if (model.queue_blocks[queue][i].committed && model.queue_blocks[queue][i].serial + 10 <= ob_drive_serial)
        count++;
    return count;
  endfunction

  task automatic order_reset();
    for (int r = 0; r < 32; r++) begin
      order_broken[r] = 1'b1;
      for (int q = 0; q < 32; q++)
        order_since[r][q] = 0;
    end
    order_worst = 0;
    order_violations = 0;
    order_example = "";
  endtask

  always @(posedge io_clk)
    if (order_check && io_rst_n && dv_valid === 1'b1 && dv_ready === 1'b1 && dv_data[47:32] == 16'd0) begin
      int queue;
      queue = int'(dv_queue);
      for (int r = 0; r < NUM_QUEUES; r++) begin
        if (r == queue)
          continue;
        if (backlog(r) < 3)
          order_broken[r] = 1'b1;
        order_since[r][queue]++;
        if (!order_broken[r] && order_since[r][queue] > order_worst)
          order_worst = order_since[r][queue];
        if (!order_broken[r] && order_since[r][queue] > 2) begin
          order_violations++;
          if (order_since[r][queue] == order_worst) begin
            order_example = $sformatf("%0d blocks of queue %0d between two blocks of queue %0d, which held %0d committed blocks, at %0.1f ns",
                                      order_worst, queue, r, backlog(r), $realtime);
          end
        end
      end
      order_broken[queue] = 1'b0;
      for (int q = 0; q < 32; q++)
        order_since[queue][q] = 0;
    end

  // A commit that takes an epoch out of the dropped set, or a rollback whose own commit does,
  // followed by a write of that epoch taken on ob_ delay cycles later. 0x48 is in the set of the
  // rollback that names 0x43 and restarts at 0x57, and leaves it as C moves from 0xc5 to 0x1d.
  task automatic set_exit(bit use_rollback, int delay);
    int unsigned serial;
    int waited;
    start_up();
    establish(8'h43);
    rollback(8'h43, 8'h57);
    wait_ck_idle();
    commit(8'h57);
    commit(8'hc5);
    wait_ck_idle();

    serial = next_serial;
    ob_trigger_request = use_rollback ? {REQUEST_ROLLBACK, 12'd0, 8'h48, 8'h1d} : {REQUEST_COMMIT, 20'd0, 8'h1d};
    ob_trigger_delay = delay;
    ob_start_cycle = 64'h7fff_ffff_ffff_ffff;
    send_write(7, 8'h48, 1);
    if (use_rollback)
      rollback(8'h1d, 8'h48);
    else
      commit(8'h1d);
    wait_ck_idle();
    wait_ob_idle();
    ob_start_cycle = 0;
    cycles(100);
    commit(8'h48);
    wait_ck_idle();
    waited = 0;
    while (block_held(serial) && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (block_held(serial))
      fail($sformatf("set_exit: write of epoch 48 taken on ob_ in cycle N+%0d, where the %0s that took 48 out of the dropped set was taken in cycle N, not released after the commit of 48",
                     delay, use_rollback ? "rollback C' 1d, R 48" : "commit of 1d"));
    drain();
  endtask

  // A write of R reaches the log while the cut-back waits for a stalled device, and no write of
  // the dropped range is logged, or one is.
  task automatic slow_rollback(bit with_dropped);
    int unsigned serial;
    longint replays;
    int waited;
    start_up();
    establish(8'h0a);
    dv_ready_percent = 0;
    for (int i = 0; i < 12; i++)
      send_write(i % 4, 8'h0a, 2);
    if (with_dropped)
      send_inbound(8'h0b, 2);
    wait_ob_idle();
    wait_ib_idle();
    cycles(150);

    replays = rp_writes_seen;
    rollback(8'h0a, 8'h0c);
    waited = 0;
    while (!rollback_in_progress && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(30);
    serial = next_serial;
    send_inbound(8'h0c, 3);
    wait_ib_idle();
    cycles(150);
    dv_ready_percent = 100;
    wait_ck_idle();
    cycles(100);
    if (rp_writes_seen - replays != longint'(with_dropped))
      fail($sformatf("slow_rollback: %0d writes replayed on rp_, where %0d of the dropped range were logged; write %0d of R 0c, logged during the cut-back, must stay for its commit",
                     rp_writes_seen - replays, with_dropped, serial));
    commit(8'h0c);
    wait_ck_idle();
    committed_inbound[serial] = 8'h0c;
    drain();
  endtask

  task automatic test_commit_edges();
    for (int use_rollback = 0; use_rollback < 2; use_rollback++)
      for (int delay = 1; delay <= 3; delay++)
        set_exit(use_rollback, delay);
    slow_rollback(1'b0);
    slow_rollback(1'b1);
  endtask

  // Queue 0 is paused while it fills the hold buffer, and the configuration write that resumes
  // it comes behind its packets. Taking the 252 packets needs at least 252 cycles, and queue 0
  // alone is granted at most every second cycle, so every block has left well within that sum
  // and a margin of 100 cycles for the commit latency and the handoffs around a full buffer.
  task automatic pause_fill();
    longint start;
    int bound;
    start_up();
    establish(8'h21);
    send_config(0, 32'd1, 8'h21);
    for (int i = 0; i < 252; i++)
      send_write(0, 8'h21, 1);
    send_config(0, 32'd0, 8'h21);
    watch_times.delete();
    watch_queue = 0;
    start = core_cycle;
    bound = 252 + 2 * 252 + 100;
    while (watch_times.size() < 252 && core_cycle - start < bound)
      @(posedge core_clk);
    watch_queue = -1;
    if (watch_times.size() < 252) begin
      fail($sformatf("pause_fill: %0d of 252 one-beat writes to queue 0, paused while they were sent and resumed behind them, left dv_ within %0d cycles; %0d credits with the sender, %0d packets unsent",
                     watch_times.size(), bound, sender_credits, ob_pending.size()));
      flush_stimulus();
      return;
    end
    $display("pause_fill: 252 blocks on dv_ %0d cycles after the first write was offered", core_cycle - start);
    for (int i = 0; i < 16; i++)
      send_write(i % NUM_QUEUES, 8'h21, 2);
    drain();
  endtask

  // Committed writes at full rate, one packet in short of one beat. Each window after the first
  // starts from an empty buffer and a random idle gap, which moves it against the io_clk phase.
  task automatic full_rate(int short, int queue_choice, int window_offset = 4300, int window_length = 3000,
                           int windows = 1);
    realtime start;
    real per_io;
    real per_core;
    real lowest_io;
    real lowest_core;
    real expected;
    real threshold;
    int below;
    string queues;
    start_up();
    establish(8'h61);
    exec_epoch = 8'h61;
    dv_ready_percent = 100;
    ob_stream_mix = 3;
    ob_stream_short = short;
    ob_stream_queue = queue_choice;
    queues = queue_choice == -2 ? "rotating" : "random";

    // a 1% allowance covers the beats that the FIFO and the device port hold at the window's edges
    expected = 1.0 - 0.5 / real'(short) < 0.8 ? 1.0 - 0.5 / real'(short) : 0.8;
    threshold = 0.99 * expected;
    lowest_io = 1.0e9;
    lowest_core = 1.0e9;
    below = 0;

    for (int w = 0; w < windows; w++) begin
      if (w > 0) begin
        drain();
        cycles(random_range(1, 10));
      end

      start = $realtime;
      window_start = start + real'(window_offset) * core_period;
      window_end = window_start + real'(window_length) * core_period;
      window_beats = 0;
      ob_stream_on = 1'b1;
      while ($realtime < window_end + 2.0)
        @(posedge core_clk);
      ob_stream_on = 1'b0;
      per_io = real'(window_beats) * io_period / (window_end - window_start);
      per_core = real'(window_beats) * core_period / (window_end - window_start);
      if (per_io < lowest_io)
        lowest_io = per_io;
      if (per_core < lowest_core)
        lowest_core = per_core;
      if (per_core < threshold)
        below++;

      if (windows == 1)
        $display("full_rate: one packet in %0d of one beat, %0s queues: %0d beats, %0.3f per io_clk cycle, %0.3f per core cycle",
                 short, queues, window_beats, per_io, per_core);
      else
        $display("full_rate: window %0d of %0d, cycles %0d to %0d, one packet in %0d of one beat, %0s queues: %0d beats, %0.3f per io_clk cycle, %0.3f per core cycle",
                 w + 1, windows, window_offset, window_offset + window_length, short, queues, window_beats, per_io,
                 per_core);
    end

    if (windows == 1 && short == 8)
      $display("FIGURE full_release_pct %0d", int'($floor(100.0 * per_io + 1.0e-6)));
    if (windows > 1)
      $display("full_rate: lowest of %0d windows %0.3f per io_clk cycle, %0.3f per core cycle, %0d below %0.4f",
               windows, lowest_io, lowest_core, below, threshold);
    if (windows == 1 && below > 0)
      fail($sformatf("full_rate: %0.3f beats per core cycle (%0.3f per io_clk cycle) with the buffer full and one packet in %0d of one beat, below %0.4f (%0.2f and a 1%% allowance)",
                     per_core, per_io, short, threshold, expected));
    if (windows > 1 && below > 0)
      fail($sformatf("full_rate: %0d of %0d windows below %0.4f beats per core cycle (%0.2f and a 1%% allowance) with one packet in %0d of one beat, cycles %0d to %0d, the lowest %0.3f (%0.3f per io_clk cycle)",
                     below, windows, threshold, expected, short, window_offset, window_offset + window_length,
                     lowest_core, lowest_io));
    ob_stream_queue = -1;
    ob_stream_mix = 0;
    drain();
  endtask

  // round-robin among backlogged queues with the buffer full
  task automatic full_order(int queue_choice);
    start_up();
    establish(8'h71);
    exec_epoch = 8'h71;
    dv_ready_percent = 100;
    ob_stream_mix = 4;
    ob_stream_queue = queue_choice;
    ob_stream_on = 1'b1;
    cycles(4000);
    order_reset();
    order_check = 1'b1;
    cycles(4000);
    order_check = 1'b0;
    ob_stream_on = 1'b0;
    $display("full_order: %0s queues: at most %0d blocks of one queue between two of a backlogged queue, more than two in %0d cases",
             queue_choice == -2 ? "rotating" : queue_choice == -3 ? "eight random" : "random", order_worst, order_violations);
    if (order_violations > 0)
      fail($sformatf("full_order: %0s queues: %0s, %0d such cases",
                     queue_choice == -2 ? "rotating" : queue_choice == -3 ? "eight random" : "random", order_example,
                     order_violations));
    ob_stream_queue = -1;
    ob_stream_mix = 0;
    drain();
  endtask

  task automatic test_full_buffer();
    pause_fill();
    full_rate(8, -1);
    full_rate(2, -1);
    full_order(-1);
    full_order(-2);

    // eight queues hold the buffer between them as at the default count
    if (NUM_QUEUES > 8)
      full_order(-3);
  endtask

  // dv_ at the io_clk rate
  task automatic test_io_rate();
    int windows = 16;
    void'($value$plusargs("windows=%d", windows));
    $display("io_rate: buffer full, dv_ beats from cycle 7800 to 15800 of the stream");
    full_rate(3, -1, 7800, 8000);

    // a fill window falls short only rarely, so each run takes several
    $display("io_rate: buffer filling, dv_ beats from cycle 300 to 1800 of the stream, %0d windows", windows);
    full_rate(8, -1, 300, 1500, windows);
  endtask

  // back-to-back inbound writes
  task automatic test_inbound_rate();
    bit [7:0] committed;
    int write_beats = 2;
    int commit_interval = 100;
    int window_cycles = 4000;
    real per_io;
    void'($value$plusargs("inbound_beats=%d", write_beats));
    start_up();
    committed = 8'h81;
    establish(committed);
    exec_epoch = committed + 8'd1;
    ib_gap_percent = 0;
    ib_stream_min_beats = write_beats;
    ib_stream_max_beats = write_beats;

    // The window starts at a core_clk edge, where the bench's io_clk phases never put an io_clk
    // edge, so it holds exactly window_cycles of them. Commits at a steady pace keep the log trimmed.
    window_start = $realtime + 500.0 * io_period;
    window_end = window_start + real'(window_cycles) * io_period;
    window_inbound_beats = 0;
    window_inbound_offers = 0;
    ib_stream_on = 1'b1;
    while ($realtime < window_end + 2.0) begin
      cycles(commit_interval);
      committed = exec_epoch;
      exec_epoch = exec_epoch + 8'd1;
      commit(committed);
    end

    // the last open epoch is rolled back, so its writes come back on rp_ as proof that they were logged
    cycles(commit_interval / 2);
    ib_stream_on = 1'b0;
    wait_ib_idle();
    rollback(committed, exec_epoch + 8'd1);
    wait_ck_idle();

    per_io = real'(window_inbound_beats) / real'(window_cycles);
    $display("inbound_rate: %0d-beat writes, a commit every %0d core cycles: %0d beats in %0d io_clk cycles, %0.3f per io_clk cycle, ib_valid high in %0d",
             write_beats, commit_interval, window_inbound_beats, window_cycles, per_io, window_inbound_offers);
    if (window_inbound_offers < window_cycles)
      fail($sformatf("inbound_rate: ib_valid high in only %0d of %0d io_clk cycles", window_inbound_offers, window_cycles));
    if (per_io < 0.99)
      fail($sformatf("inbound_rate: %0.3f ib_ beats per io_clk cycle with back-to-back %0d-beat writes, below 0.99 (1.0 and a 1%% allowance)",
                     per_io, write_beats));
    ib_stream_min_beats = 1;
    ib_stream_max_beats = 8;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "single_queue": test_single_queue();
      "dense": test_dense();
      "idle_gap": test_idle_gap();
      "rollback": test_rollback();
      "core_reset": test_core_reset();
      "io_reset": test_io_reset();
      "errors": test_errors();
      "epochs": begin
        test_epochs();
        drain();
        test_epoch_wrap();
        drain();
        test_full_wrap();
        drain();
        test_replay_stall();
      end
      "reset_min": test_reset_min();
      "protocol": test_protocol();
      "epoch_wrap": test_epoch_wrap();
      "full_wrap": test_full_wrap();
      "replay_stall": test_replay_stall();
      "commit_edges": test_commit_edges();
      "full_buffer": test_full_buffer();
      "full_rate": begin
        int short = 8;
        void'($value$plusargs("short=%d", short));
        if (short < 1)
          fail($sformatf("full_rate: +short=%0d, one packet in fewer than one", short));
        else
          full_rate(short, -1);
      end
      "io_rate": test_io_rate();
      "inbound_rate": test_inbound_rate();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // run
  initial begin
    real limit;
    string names;
    int comma;
    for (int e = 0; e < 256; e++)
      ob_epoch_beats[e] = 0;
    fab_history[0] = '0;
    fab_history[1] = '0;
    fab_history[2] = '0;
    #0.01;
    fork
      ob_stream();
      ib_stream();
    join_none

    limit = 100000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // a comma separates tests that run in turn
    names = test_name;
    while (names.len() > 0) begin
      comma = 0;
      while (comma < names.len() && names[comma] != ",")
        comma++;
      run_test(names.substr(0, comma - 1));
      names = comma < names.len() ? names.substr(comma + 1, names.len() - 1) : "";
      if (names.len() > 0)
        drain();
    end

    drain();
    model.final_check();
    $display("FIGURE cycles %0d", core_cycle);
    $display("bench: %0d blocks stored, %0d released, %0d lost to resets, %0d packets discarded, %0d writes replayed, %0d errors, %0d watermarks",
             model.blocks_stored, model.blocks_released, model.blocks_lost, model.packets_discarded, model.writes_replayed,
             model.error_count, model.watermark_count);
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", model.failures);
    $finish;
  end

endmodule
