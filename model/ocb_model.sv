`timescale 1ns/1ps

package ocb_model_pkg;

  localparam int NUM_QUEUES = 8;

  // Arrays of queues are sized for every 5-bit queue number. Verilator 5.046
  // mixes up the entries of an unpacked array of 24 queues.
  localparam int QUEUE_SLOTS = 32;

  localparam int RECEIVE_BEATS = 8;
  localparam int REPLAY_SPLIT = 16;
  localparam int ERROR_DEPTH = 4;

  // blocks that can sit between a pick and the dv_ port
  localparam int BLOCKS_IN_FLIGHT = 12;

  // blocks that hold packets, one empty tail per queue aside
  localparam int HOLD_BLOCKS = 256 - NUM_QUEUES;

  // A block picked while the head packet waits for a free block reaches dv_ behind at most
  // BLOCKS_IN_FLIGHT blocks of two beats.
  localparam realtime PAUSE_OVERRIDE_NS = 40.0;

  localparam bit [3:0] REQUEST_COMMIT = 4'd1;
  localparam bit [3:0] REQUEST_ROLLBACK = 4'd2;
  localparam bit [3:0] RESPONSE_ROLLBACK_DONE = 4'd1;
  localparam bit [3:0] RESPONSE_WATERMARK = 4'd2;
  localparam bit [3:0] RESPONSE_ERROR = 4'd3;

  localparam bit [7:0] ERROR_UNKNOWN_REQUEST = 8'h01;
  localparam bit [7:0] ERROR_STALE_COMMIT = 8'h02;
  localparam bit [7:0] ERROR_BAD_ROLLBACK = 8'h03;
  localparam bit [7:0] ERROR_QUEUE_RANGE = 8'h10;
  localparam bit [7:0] ERROR_KIND = 8'h11;
  localparam bit [7:0] ERROR_LENGTH = 8'h12;
  localparam bit [7:0] ERROR_REGISTER = 8'h13;

  localparam bit [1:0] KIND_WRITE = 2'd0;
  localparam bit [1:0] KIND_DOORBELL = 2'd1;
  localparam bit [1:0] KIND_CONFIG = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  typedef enum int {
    CK_COMMIT,
    CK_STALE,
    CK_ROLLBACK,
    CK_BAD_ROLLBACK,
    CK_UNKNOWN
  } ck_outcome_t;

  // serial order of 8-bit epochs
  function automatic bit epoch_after(bit [7:0] epoch, bit [7:0] reference);
    bit [7:0] distance;
    distance = epoch - reference;
    return distance >= 8'd1 && distance <= 8'd127;
  endfunction

  function automatic bit epoch_dropped(bit [7:0] epoch, bit [7:0] committed, bit [7:0] restart);
    return epoch_after(epoch, committed) && epoch_after(restart, epoch);
  endfunction

  // payload of one beat, unique per serial, beat and link
  function automatic bit [255:0] beat_data(int unsigned serial, int unsigned beat, bit inbound);
    bit [255:0] data;
    bit [31:0] word;
    word = serial * 32'h9e37_79b1 ^ (beat * 32'h85eb_ca77) ^ {31'd0, inbound};
    for (int i = 1; i < 8; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      data[i*32 +: 32] = word;
    end
    data[31:0] = serial;
    data[47:32] = beat[15:0];
    data[48] = inbound;
    return data;
  endfunction

  class ocb_block;
    int unsigned serial;
    bit [4:0] queue;
    bit doorbell;
    bit [40:0] address;
    int beats;
    bit [255:0] data [2];
    bit [7:0] epoch;
    bit committed;
    realtime eligible_time;
    bit may_be_lost;
  endclass

  class ocb_write;
    int unsigned serial;
    bit [7:0] epoch;
    bit [40:0] address;
    int beats;
    realtime arrival_time;
    bit may_be_lost;
  endclass

  class ocb_error;
    bit [7:0] code;
    realtime time_generated;
    bit losable;
  endclass

  class ocb_model;

    int failures;
    int fail_limit = 20;
    bit verbose;

    // committed epoch and dropped sets
    bit committed_known;
    bit [7:0] committed_epoch;
    bit outbound_dropped [256];
    bit inbound_dropped [256];

    // outbound queues
    ocb_block queue_blocks [QUEUE_SLOTS][$];
    ocb_block reset_pool [QUEUE_SLOTS][$];
    bit pool_active;
    int pool_budget;
    int loss_budget;

    // ob_ packet parser
    bit parse_second;
    bit parse_discard;
    bit [4:0] first_queue;
    bit [7:0] first_epoch;
    bit [40:0] first_address;
    bit [255:0] first_data;
    int unsigned first_serial;

    // configuration
    bit [23:0] queue_pause;
    realtime pause_time [QUEUE_SLOTS];
    int buffer_watermark;
    int log_watermark;
    realtime quiet_until;
    realtime full_time;

    // dv_ framing
    ocb_block device_block;
    int device_beat;

    // inbound log
    ocb_write pending_writes[$];
    ocb_write waiting_writes[$];
    ocb_write replay_writes[$];
    ocb_write replay_current;
    int replay_beat;
    bit inbound_blackout;
    bit rolling_back;
    realtime core_reset_end_time;
    int inbound_partial_beats;

    // responses
    ocb_error expected_errors[$];
    bit [15:0] expected_rollbacks[$];
    realtime last_loss_flag_time;
    realtime loss_possible_since;
    bit [1:0] last_watermark;
    int watermark_count;
    int error_count;
    int replay_required_beats;
    bit replay_check_armed;

    // counters
    int unsigned blocks_stored;
    int unsigned blocks_released;
    int unsigned blocks_lost;
    int unsigned packets_discarded;
    int unsigned writes_replayed;

    function new();
      failures = 0;
      blocks_stored = 0;
      blocks_released = 0;
      blocks_lost = 0;
      packets_discarded = 0;
      writes_replayed = 0;
      watermark_count = 0;
      error_count = 0;
      loss_budget = 0;
      core_reset(0.0);
      device_block = null;
      device_beat = 0;
      inbound_blackout = 0;
      rolling_back = 0;
      core_reset_end_time = 0.0;
      pool_active = 0;
      pool_budget = 0;
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    endfunction

    function void error_expected(bit [7:0] code, realtime now);
      ocb_error entry;
      entry = new();
      entry.code = code;
      entry.time_generated = now;
      entry.losable = expected_errors.size() >= ERROR_DEPTH;
      if (verbose)
        $display("model %0.3f: error %h expected, %0d waiting", now, code, expected_errors.size());
      if (entry.losable && loss_possible_since < 0.0)
        loss_possible_since = now;
      expected_errors.push_back(entry);
    endfunction

    // reset of the core domain
    function void core_reset(realtime now);
      if (verbose)
        $display("model %0.3f: core reset", now);
      committed_known = 0;
      committed_epoch = 8'd0;
      for (int e = 0; e < 256; e++) begin
        outbound_dropped[e] = 0;
        inbound_dropped[e] = 0;
      end
      for (int q = 0; q < NUM_QUEUES; q++) begin
        reset_pool[q].delete();
        foreach (queue_blocks[q][i])
          if (queue_blocks[q][i].committed)
            reset_pool[q].push_back(queue_blocks[q][i]);
        queue_blocks[q].delete();
        pause_time[q] = 0.0;
      end
      pool_active = 1;
      pool_budget = 8;
      parse_second = 0;
      parse_discard = 0;
      queue_pause = 24'd0;
      buffer_watermark = 192;
      log_watermark = 192;
      quiet_until = now + 100.0;
      full_time = -1000.0;
      pending_writes.delete();
      waiting_writes.delete();
      replay_writes.delete();
      replay_current = null;
      replay_beat = 0;
      inbound_blackout = 1;
      expected_errors.delete();
      expected_rollbacks.delete();
      last_loss_flag_time = -1.0;
      loss_possible_since = -1.0;
      last_watermark = 2'b00;
      replay_check_armed = 0;
    endfunction

    function void core_reset_end(realtime now);
      core_reset_end_time = now;
      if (verbose)
        $display("model %0.3f: core reset ends", now);
      inbound_blackout = 0;
      quiet_until = now + 100.0;
    endfunction

    // reset of the io domain
    function void io_reset(realtime now);
      if (verbose)
        $display("model %0.3f: io reset", now);
      if (device_block != null)
        blocks_lost++;
      device_block = null;
      device_beat = 0;
      pool_active = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        reset_pool[q].delete();
      waiting_writes.delete();
      foreach (pending_writes[i])
        if (now - pending_writes[i].arrival_time < 80.0)
          pending_writes[i].may_be_lost = 1;
      foreach (replay_writes[i])
        if (now - replay_writes[i].arrival_time < 80.0)
          replay_writes[i].may_be_lost = 1;
      quiet_until = now + 100.0;
    endfunction

    // called once the io reset has reached the core side and left it again
    function void io_reset_settled(realtime now, bit add_budget);
      int marked;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        marked = 0;
        foreach (queue_blocks[q][i]) begin
          if (!queue_blocks[q][i].committed || marked == BLOCKS_IN_FLIGHT)
            break;
          queue_blocks[q][i].may_be_lost = 1;
          marked++;
        end
      end
      if (add_budget)
        loss_budget += BLOCKS_IN_FLIGHT;
    endfunction

    // ob_ beats in the order the block samples them
    function void ob_beat(bit [1:0] kind, bit [4:0] queue, bit [7:0] epoch, bit [40:0] address,
                          bit last, bit [255:0] data, int unsigned serial, realtime now);
      if (parse_discard) begin
        if (last)
          parse_discard = 0;
        return;
      end

      if (parse_second) begin
        parse_second = 0;
        if (!last) begin
          error_expected(ERROR_LENGTH, now);
          parse_discard = 1;
          return;
        end
        store(KIND_WRITE, first_queue, first_epoch, first_address, 2, first_data, data, first_serial, now);
        return;
      end

      if (kind == KIND_RESERVED) begin
        error_expected(ERROR_KIND, now);
        parse_discard = !last;
        return;
      end

      if (kind == KIND_CONFIG) begin
        if (!last) begin
          error_expected(ERROR_LENGTH, now);
          parse_discard = 1;
          return;
        end
        configure(address[3:0], data[31:0], now);
        return;
      end

      if (int'(queue) >= NUM_QUEUES) begin
        error_expected(ERROR_QUEUE_RANGE, now);
        parse_discard = !last;
        return;
      end

      if (kind == KIND_DOORBELL && !last) begin
        error_expected(ERROR_LENGTH, now);
        parse_discard = 1;
        return;
      end

      if (last) begin
        store(kind, queue, epoch, address, 1, data, '0, serial, now);
        return;
      end

      parse_second = 1;
      first_queue = queue;
      first_epoch = epoch;
      first_address = address;
      first_data = data;
      first_serial = serial;
    endfunction

    function void store(bit [1:0] kind, bit [4:0] queue, bit [7:0] epoch, bit [40:0] address, int beats,
                        bit [255:0] data0, bit [255:0] data1, int unsigned serial, realtime now);
      ocb_block block;
      int slot;

      // A packet is decided once, as its last beat is taken from ob_. The window of four open
      // epochs and the wait for a free block only delay the store, so neither is modelled.

      // the dropped set goes before the committed epoch
      if (outbound_dropped[epoch]) begin
        packets_discarded++;
        if (verbose)
          $display("model %0.3f: packet %0d of dropped epoch %0d discarded", now, serial, epoch);
        return;
      end

      block = new();
      block.serial = serial;
      block.queue = queue;
      block.doorbell = kind == KIND_DOORBELL;
      block.address = address;
      block.beats = beats;
      block.data[0] = data0;
      block.data[1] = data1;
      block.epoch = epoch;
      block.committed = committed_known && !epoch_after(epoch, committed_epoch);
      block.eligible_time = now;
      block.may_be_lost = 0;
      slot = int'(queue);
      queue_blocks[slot].push_back(block);
      blocks_stored++;
      note_fill(now);
      if (verbose)
        $display("model %0.3f: stored block %0d queue %0d epoch %0d beats %0d committed %0d", now, serial, queue, epoch,
                 beats, block.committed);
    endfunction

    // QUEUE_PAUSE is ignored while the head packet waits for a free block, which needs more
    // packets taken from ob_ than blocks that hold packets
    function void note_fill(realtime now);
      if (blocks_held(0) > HOLD_BLOCKS)
        full_time = now;
    endfunction

    function void configure(bit [3:0] number, bit [31:0] value, realtime now);
      quiet_until = now + 100.0;
      case (number)
        4'd0: begin
          for (int q = 0; q < NUM_QUEUES; q++)
            if (value[q] && !queue_pause[q])
              pause_time[q] = now;
          queue_pause = value[23:0];
        end
        4'd1: buffer_watermark = int'(value[8:0]);
        4'd2: log_watermark = int'(value[8:0]);
        default: error_expected(ERROR_REGISTER, now);
      endcase
    endfunction

    // ck_ requests at their handshake
    function ck_outcome_t ck_request(bit [31:0] request, realtime now);
      bit [7:0] committed;
      bit [7:0] restart;
      if (verbose)
        $display("model %0.3f: request %h", now, request);
      committed = request[7:0];
      restart = request[15:8];
      quiet_until = now + 60.0;

      if (request[31:28] == REQUEST_COMMIT) begin
        if (committed_known && !epoch_after(committed, committed_epoch)) begin
          error_expected(ERROR_STALE_COMMIT, now);
          return CK_STALE;
        end
        commit(committed, now);
        return CK_COMMIT;
      end

      if (request[31:28] == REQUEST_ROLLBACK) begin
        if (!epoch_after(restart, committed) || (committed_known && epoch_after(committed_epoch, committed))) begin
          error_expected(ERROR_BAD_ROLLBACK, now);
          return CK_BAD_ROLLBACK;
        end
        rollback(committed, restart, now);
        return CK_ROLLBACK;
      end

      error_expected(ERROR_UNKNOWN_REQUEST, now);
      return CK_UNKNOWN;
    endfunction

    function void commit(bit [7:0] epoch, realtime now);
      ocb_write kept[$];

      // an epoch leaves the dropped sets once it reads as after the committed epoch again
      if (committed_known)
        for (int e = 0; e < 256; e++)
          if (epoch_after(8'(e), epoch) && !epoch_after(8'(e), committed_epoch)) begin
            outbound_dropped[e] = 0;
            inbound_dropped[e] = 0;
          end
      committed_known = 1;
      committed_epoch = epoch;
      for (int q = 0; q < NUM_QUEUES; q++)
        foreach (queue_blocks[q][i])
          if (!queue_blocks[q][i].committed && !epoch_after(queue_blocks[q][i].epoch, epoch)) begin
            queue_blocks[q][i].committed = 1;
            queue_blocks[q][i].eligible_time = now;
          end
      foreach (pending_writes[i])
        if (epoch_after(pending_writes[i].epoch, epoch))
          kept.push_back(pending_writes[i]);
      pending_writes = kept;
      if (!rolling_back)
        release_waiting();
    endfunction

    function void rollback(bit [7:0] committed, bit [7:0] restart, realtime now);
      ocb_block kept[$];
      ocb_write still_pending[$];
      bit log_may_be_full;
      log_may_be_full = !committed_known || log_beats_upper() > 200 || pending_writes.size() + replay_writes.size() > 100;
      rolling_back = 1;
      if (!committed_known || epoch_after(committed, committed_epoch))
        commit(committed, now);
      rolling_back = 0;

      // cut every queue back to its committed blocks
      for (int q = 0; q < NUM_QUEUES; q++) begin
        kept.delete();
        foreach (queue_blocks[q][i])
          if (queue_blocks[q][i].committed)
            kept.push_back(queue_blocks[q][i]);
        queue_blocks[q] = kept;
      end

      // held writes of the dropped range go to replay
      replay_required_beats = 0;
      if (replay_current != null && !replay_current.may_be_lost)
        replay_required_beats += replay_current.beats - replay_beat;
      foreach (replay_writes[i])
        if (!replay_writes[i].may_be_lost && now - replay_writes[i].arrival_time > 80.0)
          replay_required_beats += replay_writes[i].beats;
      foreach (pending_writes[i]) begin
        if (epoch_dropped(pending_writes[i].epoch, committed, restart)) begin
          replay_writes.push_back(pending_writes[i]);
          if (!pending_writes[i].may_be_lost && now - pending_writes[i].arrival_time > 80.0)
            replay_required_beats += pending_writes[i].beats;
        end
        else
          still_pending.push_back(pending_writes[i]);
      end
      pending_writes = still_pending;
      replay_check_armed = !log_may_be_full;

      for (int e = 0; e < 256; e++)
        if (epoch_dropped(8'(e), committed, restart)) begin
          outbound_dropped[e] = 1;
          inbound_dropped[e] = 1;
        end
      expected_rollbacks.push_back({restart, committed});
      release_waiting();
    endfunction

    // ck_ responses at their handshake
    function void ck_response(bit [31:0] response, realtime now);
      if (verbose)
        $display("model %0.3f: response %h", now, response);
      case (response[31:28])
        RESPONSE_ROLLBACK_DONE: rollback_done(response, now);
        RESPONSE_WATERMARK: watermark(response[1:0], now);
        RESPONSE_ERROR: error_response(response[7:0], response[27], now);
        default: fail($sformatf("response of unknown type %h", response));
      endcase
    endfunction

    function void rollback_done(bit [31:0] response, realtime now);
      if (expected_rollbacks.size() == 0) begin
        fail($sformatf("rollback done %h without a rollback", response));
        return;
      end
      if (response[15:0] !== expected_rollbacks[0])
        fail($sformatf("rollback done carries %h, expected %h", response[15:0], expected_rollbacks[0]));
      void'(expected_rollbacks.pop_front());
      if (replay_check_armed && replay_required_beats > 4)
        fail($sformatf("rollback done with %0d beats of held writes not yet replayed", replay_required_beats));
      replay_check_armed = 0;
    endfunction

    function void error_response(bit [7:0] code, bit lost_flag, realtime now);
      int index;
      error_count++;
      if (lost_flag) begin
        if (loss_possible_since < 0.0)
          fail($sformatf("error %h reports lost errors, but none could have been lost", code));
        last_loss_flag_time = now;
        loss_possible_since = -1.0;
      end

      index = -1;
      foreach (expected_errors[i])
        if (expected_errors[i].code == code) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("unexpected error response code %h", code));
        return;
      end

      // entries skipped over were lost in a full error queue
      for (int i = 0; i < index; i++) begin
        if (!expected_errors[0].losable)
          fail($sformatf("error %h lost while the error queue had room", expected_errors[0].code));
        else if (last_loss_flag_time < expected_errors[0].time_generated)
          fail($sformatf("error %h lost with no later response carrying bit 27", expected_errors[0].code));
        void'(expected_errors.pop_front());
      end
      void'(expected_errors.pop_front());
    endfunction

    function int blocks_held(bit sure);
      int count;
      count = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        foreach (queue_blocks[q][i])
          if (!sure || !queue_blocks[q][i].may_be_lost)
            count++;
      return count;
    endfunction

    function int log_beats_upper();
      int count;
      count = inbound_partial_beats;
      foreach (pending_writes[i])
        count += pending_writes[i].beats;
      foreach (replay_writes[i])
        count += replay_writes[i].beats;
      foreach (waiting_writes[i])
        count += waiting_writes[i].beats;
      if (replay_current != null)
        count += replay_current.beats - replay_beat;
      return count;
    endfunction

    function int log_beats_lower(realtime now);
      int count;
      count = 0;
      foreach (pending_writes[i])
        if (!pending_writes[i].may_be_lost && now - pending_writes[i].arrival_time > 60.0)
          count += pending_writes[i].beats;
      foreach (replay_writes[i])
        if (!replay_writes[i].may_be_lost && now - replay_writes[i].arrival_time > 60.0)
          count += replay_writes[i].beats;
      return count - 4;
    endfunction

    function void watermark(bit [1:0] bits, realtime now);
      int held;
      int logged_upper;
      int logged_lower;
      watermark_count++;

      // only a change is reported, from both bits low after a core reset
      if (bits == last_watermark)
        fail($sformatf("watermark response %b repeats the bits last reported", bits));
      last_watermark = bits;
      if (now < quiet_until || pending_writes.size() > 100)
        return;

      held = blocks_held(0);
      if (bits[0] && held <= buffer_watermark)
        fail($sformatf("buffer watermark raised with at most %0d blocks held, watermark %0d", held, buffer_watermark));
      held = blocks_held(1) - BLOCKS_IN_FLIGHT - RECEIVE_BEATS;
      if (!bits[0] && held > buffer_watermark)
        fail($sformatf("buffer watermark low with at least %0d blocks held, watermark %0d", held, buffer_watermark));

      logged_upper = log_beats_upper();
      logged_lower = log_beats_lower(now);
      if (bits[1] && logged_upper <= log_watermark)
        fail($sformatf("log watermark raised with at most %0d beats logged, watermark %0d", logged_upper, log_watermark));
      if (!bits[1] && logged_lower > log_watermark)
        fail($sformatf("log watermark low with at least %0d beats logged, watermark %0d", logged_lower, log_watermark));
    endfunction

    // dv_ beats at their handshake; returns the block once it is complete
    function ocb_block dv_beat(bit [4:0] queue, bit doorbell, bit [40:0] address, bit last,
                               bit [255:0] data, realtime now);
      ocb_block block;
      if (device_block == null) begin
        device_block = find_block(queue, address, data, now);
        device_beat = 0;
        if (device_block == null)
          return null;
      end

      block = device_block;
      if (queue !== block.queue || doorbell !== block.doorbell || address !== block.address + 41'(device_beat)
          || data !== block.data[device_beat] || last !== (device_beat == block.beats - 1))
        fail($sformatf("dv_ beat %0d of block %0d: queue %0d doorbell %0d addr %h last %0d, expected queue %0d doorbell %0d addr %h last %0d%s",
                       device_beat, block.serial, queue, doorbell, address, last, block.queue, block.doorbell,
                       block.address + 41'(device_beat), device_beat == block.beats - 1,
                       data !== block.data[device_beat] ? ", data differs" : ""));

      device_beat++;
      if (last || device_beat == block.beats) begin
        device_block = null;
        return block;
      end
      return null;
    endfunction

    function ocb_block find_block(bit [4:0] queue, bit [40:0] address, bit [255:0] data, realtime now);
      ocb_block block;
      int slot;
      slot = int'(queue);
      if (slot >= NUM_QUEUES) begin
        fail($sformatf("dv_ block on queue %0d", queue));
        return null;
      end

      // blocks staged before a core reset
      if (pool_active && reset_pool[slot].size() > 0 && reset_pool[slot][0].address == address
          && reset_pool[slot][0].data[0] == data) begin
        block = reset_pool[slot].pop_front();
        if (--pool_budget < 0)
          fail($sformatf("block %0d sent after a core reset from beyond the device port", block.serial));
        blocks_released++;
        return block;
      end

      // blocks lost to an io reset are skipped
      while (queue_blocks[slot].size() > 0) begin
        block = queue_blocks[slot][0];
        if (block.address == address && block.data[0] == data)
          break;
        if (!block.may_be_lost) begin
          fail($sformatf("dv_ block on queue %0d addr %h serial %0d out of order, expected block %0d addr %h",
                         queue, address, data[31:0], block.serial, block.address));
          return null;
        end
        void'(queue_blocks[slot].pop_front());
        blocks_lost++;
        if (--loss_budget < 0)
          fail($sformatf("block %0d lost beyond what an io reset can drop", block.serial));
        block = null;
      end
      if (block == null || queue_blocks[slot].size() == 0) begin
        fail($sformatf("unexpected dv_ block on queue %0d addr %h serial %0d", queue, address, data[31:0]));
        return null;
      end

      if (!block.committed)
        fail($sformatf("block %0d of epoch %0d released before its commit (committed epoch %0d)",
                       block.serial, block.epoch, committed_epoch));
      note_fill(now);
      if (queue_pause[slot] && block.eligible_time > pause_time[slot] + 15.0 && now - full_time > PAUSE_OVERRIDE_NS)
        fail($sformatf("block %0d of paused queue %0d released", block.serial, queue));

      void'(queue_blocks[slot].pop_front());
      pool_active = 0;
      blocks_released++;
      return block;
    endfunction

    // ib_ writes once their last beat is taken
    function void ib_write(int unsigned serial, bit [7:0] epoch, bit [40:0] address, int beats, realtime first_time,
                           realtime now);
      ocb_write write;

      // a write cut by a core reset is dropped up to its last beat
      if (inbound_blackout || first_time < core_reset_end_time)
        return;
      write = new();
      write.serial = serial;
      write.epoch = epoch;
      write.address = address;
      write.beats = beats;
      write.arrival_time = now;
      write.may_be_lost = 0;
      if (verbose)
        $display("model %0.3f: ib write %0d epoch %0d beats %0d, committed %0d known %0d, dropped %0d",
                 now, serial, epoch, beats, committed_epoch, committed_known, inbound_dropped[epoch]);

      // A write is decided as its last beat is taken on ib_, a few cycles before it reaches the
      // core end of the FIFO. While every write arrives before the committed epoch passes it by
      // 128 the outcome is the same. The window of four open epochs and the wait for log space
      // are not modelled.

      // the FIFO holds writes until the committed epoch is known
      if (!committed_known || waiting_writes.size() > 0) begin
        waiting_writes.push_back(write);
        return;
      end
      classify(write);
    endfunction

    function void classify(ocb_write write);
      if (inbound_dropped[write.epoch]) begin
        replay_writes.push_back(write);
        return;
      end
      if (!epoch_after(write.epoch, committed_epoch))
        return;
      pending_writes.push_back(write);
    endfunction

    function void release_waiting();
      while (waiting_writes.size() > 0)
        classify(waiting_writes.pop_front());
    endfunction

    // rp_ beats at their handshake
    function void rp_beat(bit [40:0] address, bit last, bit [255:0] data, realtime now);
      ocb_write write;
      bit expected_last;
      if (replay_current == null) begin
        while (replay_writes.size() > 0) begin
          write = replay_writes[0];
          if (write.address == address && beat_data(write.serial, 0, 1) == data)
            break;
          if (!write.may_be_lost) begin
            fail($sformatf("rp_ beat addr %h serial %0d, expected write %0d addr %h",
                           address, data[31:0], write.serial, write.address));
            return;
          end
          void'(replay_writes.pop_front());
          write = null;
        end
        if (write == null || replay_writes.size() == 0) begin
          fail($sformatf("unexpected rp_ beat addr %h serial %0d beat %0d", address, data[31:0], data[47:32]));
          return;
        end
        replay_current = replay_writes.pop_front();
        replay_beat = 0;
        if (verbose)
          $display("model %0.3f: replay of write %0d", now, replay_current.serial);
      end

      write = replay_current;
      expected_last = replay_beat == write.beats - 1 || replay_beat % REPLAY_SPLIT == REPLAY_SPLIT - 1;
      if (address !== write.address + 41'(replay_beat) || data !== beat_data(write.serial, replay_beat, 1)
          || last !== expected_last)
        fail($sformatf("rp_ beat %0d of write %0d: addr %h last %0d, expected addr %h last %0d%s",
                       replay_beat, write.serial, address, last, write.address + 41'(replay_beat), expected_last,
                       data !== beat_data(write.serial, replay_beat, 1) ? ", data differs" : ""));
      replay_beat++;
      if (replay_check_armed)
        replay_required_beats--;
      if (replay_beat == write.beats) begin
        replay_current = null;
        writes_replayed++;
      end
    endfunction

    // idle predicates for draining
    function int committed_waiting();
      int count;
      count = 0;
      for (int q = 0; q < NUM_QUEUES; q++)
        foreach (queue_blocks[q][i])
          if (queue_blocks[q][i].committed && !queue_blocks[q][i].may_be_lost)
            count++;
      return count;
    endfunction

    function string first_waiting();
      for (int q = 0; q < NUM_QUEUES; q++)
        foreach (queue_blocks[q][i])
          if (queue_blocks[q][i].committed && !queue_blocks[q][i].may_be_lost)
            return $sformatf("block %0d of queue %0d, epoch %0d, position %0d", queue_blocks[q][i].serial, q,
                             queue_blocks[q][i].epoch, i);
      foreach (replay_writes[i])
        if (!replay_writes[i].may_be_lost)
          return $sformatf("write %0d of epoch %0d", replay_writes[i].serial, replay_writes[i].epoch);
      return "nothing";
    endfunction

    function int replay_waiting();
      int count;
      count = replay_current != null ? 1 : 0;
      foreach (replay_writes[i])
        if (!replay_writes[i].may_be_lost)
          count++;
      return count;
    endfunction

    function int responses_waiting();
      int count;
      count = expected_rollbacks.size();
      foreach (expected_errors[i])
        if (!expected_errors[i].losable)
          count++;
      return count;
    endfunction

    function void final_check();
      for (int q = 0; q < NUM_QUEUES; q++)
        foreach (queue_blocks[q][i])
          if (queue_blocks[q][i].committed && !queue_blocks[q][i].may_be_lost) begin
            fail($sformatf("committed block %0d of queue %0d never released", queue_blocks[q][i].serial, q));
            break;
          end
      if (device_block != null)
        fail($sformatf("block %0d cut on dv_ after beat %0d", device_block.serial, device_beat));
      if (replay_current != null)
        fail($sformatf("write %0d cut on rp_ after beat %0d", replay_current.serial, replay_beat));
      foreach (replay_writes[i])
        if (!replay_writes[i].may_be_lost) begin
          fail($sformatf("write %0d of the dropped range never replayed", replay_writes[i].serial));
          break;
        end
      foreach (expected_errors[i])
        if (!expected_errors[i].losable)
          fail($sformatf("error %h never reported", expected_errors[i].code));
        else if (last_loss_flag_time < expected_errors[i].time_generated)
          fail($sformatf("error %h lost with no response carrying bit 27", expected_errors[i].code));
      foreach (expected_rollbacks[i])
        fail($sformatf("rollback %h never answered", expected_rollbacks[i]));
    endfunction

  endclass

endpackage
