module ocb_checkpoint (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ready_hold,

  input  logic        ck_req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ck_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ck_req_ready,
  output logic        ck_rsp_valid,
  output logic [31:0] ck_rsp_data,
  input  logic        ck_rsp_ready,

  output logic        epoch_known,
  output logic [7:0]  committed_epoch,
  output logic [3:0]  slot_open,
  output logic [31:0] slot_epochs,
  input  logic        open_valid,
  input  logic [1:0]  open_slot,
  input  logic [7:0]  open_epoch,
  output logic        commit_taken,

  output logic        rollback_active,
  output logic [7:0]  rollback_committed,
  output logic [7:0]  rollback_restart,
  output logic        rollback_request,
  input  logic        log_rollback_done,
  output logic        cut,
  input  logic        ingress_quiet,
  input  logic        queue_quiet,
  input  logic        release_idle,

  input  logic        ingress_error_valid,
  input  logic [7:0]  ingress_error_code,
  input  logic        buffer_above,
  input  logic        log_above
);

  localparam int EPOCHS = 4;
  localparam int ERRORS = 4;
  localparam int ERROR_SLOTS = 8;

  localparam logic [3:0] REQUEST_COMMIT = 4'd1;
  localparam logic [3:0] REQUEST_ROLLBACK = 4'd2;

  localparam logic [3:0] RESPONSE_DONE = 4'd1;
  localparam logic [3:0] RESPONSE_WATERMARK = 4'd2;
  localparam logic [3:0] RESPONSE_ERROR = 4'd3;

  localparam logic [7:0] ERROR_UNKNOWN = 8'h01;
  localparam logic [7:0] ERROR_STALE = 8'h02;
  localparam logic [7:0] ERROR_ROLLBACK = 8'h03;

  typedef enum logic [2:0] {
    ROLLBACK_IDLE,
    ROLLBACK_STALL,
    ROLLBACK_DRAIN,
    ROLLBACK_CUT,
    ROLLBACK_LOG,
    ROLLBACK_RESPOND
  } rollback_state_t;

  function automatic logic at_or_before(input logic [7:0] epoch, input logic [7:0] reference);
    logic [7:0] distance;
    distance = epoch - reference;
    return distance == 8'd0 || distance[7];
  endfunction

  // request capture, ungated
  logic            request_valid;
  logic [3:0]      request_kind;
  logic [7:0]      request_low;
  logic [7:0]      request_high;
  logic            taking_rollback;

  // request decode
  logic            commit_valid;
  logic            rollback_valid;
  logic            request_error;
  logic [7:0]      request_error_code;
  logic            close;
  logic [7:0]      close_epoch;
  logic            advance;

  // epoch window
  logic [7:0]      slot_epoch      [EPOCHS];
  logic [7:0]      slot_epoch_next [EPOCHS];
  logic [3:0]      slot_open_next;
  logic [3:0]      opening;
  logic [3:0]      slot_closes;
  logic            open_closes;

  // rollback sequence
  rollback_state_t state;
  rollback_state_t state_next;
  logic            done_pending;

  // responses
  logic [7:0]      error_queue [ERROR_SLOTS];
  logic [2:0]      error_head;
  logic [2:0]      error_tail;
  logic [2:0]      ingress_slot;
  logic [2:0]      error_count;
  logic            error_lost;
  logic            request_room_kept;
  logic            ingress_room_kept;
  logic            ingress_room_sent;
  logic [2:0]      count_kept;
  logic [2:0]      count_sent;
  logic            lost_kept;
  logic            lost_sent;
  logic            response_load;
  logic            load_done;
  logic            load_error;
  logic            send_error;
  logic            send_watermark;
  logic            send_any;
  logic [31:0]     response_word;
  logic [1:0]      watermark;
  logic [1:0]      watermark_sent;

  // request port
  assign taking_rollback = ck_req_valid && ck_req_ready && ck_req_data[31:28] == REQUEST_ROLLBACK;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
      ck_req_ready <= 1'b0;
    end
    else begin
      request_valid <= ck_req_valid && ck_req_ready;
      ck_req_ready <= !ready_hold && !taking_rollback && state_next == ROLLBACK_IDLE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ck_req_valid && ck_req_ready) begin
      request_kind <= ck_req_data[31:28];
      request_high <= ck_req_data[15:8];
      request_low <= ck_req_data[7:0];
    end
  end

  // decode
  // a valid rollback first acts as a commit of the committed epoch it names
  always_comb begin
    commit_valid = 1'b0;
    rollback_valid = 1'b0;
    request_error = 1'b0;
    request_error_code = '0;
    if (request_valid) begin
      if (request_kind == REQUEST_COMMIT) begin
        if (!epoch_known || !at_or_before(request_low, committed_epoch)) begin
          commit_valid = 1'b1;
        end
        else begin
          request_error = 1'b1;
          request_error_code = ERROR_STALE;
        end
      end
      else if (request_kind == REQUEST_ROLLBACK) begin
        if (!at_or_before(request_high, request_low)
            && (!epoch_known || at_or_before(committed_epoch, request_low))) begin
          rollback_valid = 1'b1;
        end
        else begin
          request_error = 1'b1;
          request_error_code = ERROR_ROLLBACK;
        end
      end
      else begin
        request_error = 1'b1;
        request_error_code = ERROR_UNKNOWN;
      end
    end
  end

  assign close = commit_valid || rollback_valid;
  assign close_epoch = request_low;
  assign advance = close && (!epoch_known || !at_or_before(close_epoch, committed_epoch));
  assign commit_taken = close;

  // committed epoch
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      epoch_known <= 1'b0;
      committed_epoch <= '0;
    end
    else if (advance) begin
      epoch_known <= 1'b1;
      committed_epoch <= close_epoch;
    end
  end

  // open epochs
  // A slot opened by ingress in the cycle of a commit is closed at once if the commit covers
  // it. open_valid comes late from the ingress decision, so both epochs are compared first.
  assign open_closes = at_or_before(open_epoch, close_epoch);

  always_comb begin
    for (int k = 0; k < EPOCHS; k++) begin
      opening[k] = open_valid && open_slot == 2'(k);
      slot_closes[k] = at_or_before(slot_epoch[k], close_epoch);
      slot_epoch_next[k] = opening[k] ? open_epoch : slot_epoch[k];
      slot_open_next[k] = (slot_open[k] || opening[k])
                       && !(close && (opening[k] ? open_closes : slot_closes[k]))
                       && !cut;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      slot_open <= '0;
    end
    else begin
      slot_open <= slot_open_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < EPOCHS; k++) begin
      slot_epoch[k] <= slot_epoch_next[k];
    end
  end

  always_comb begin
    for (int k = 0; k < EPOCHS; k++) begin
      slot_epochs[k*8 +: 8] = slot_epoch[k];
    end
  end

  // rollback sequence
  always_comb begin
    state_next = state;
    case (state)
      ROLLBACK_IDLE: begin
        if (rollback_valid) begin
          state_next = ROLLBACK_STALL;
        end
      end
      ROLLBACK_STALL: begin
        state_next = ROLLBACK_DRAIN;
      end
      ROLLBACK_DRAIN: begin
        if (ingress_quiet && queue_quiet && release_idle) begin
          state_next = ROLLBACK_CUT;
        end
      end
      ROLLBACK_CUT: begin
        state_next = ROLLBACK_LOG;
      end
      ROLLBACK_LOG: begin
        if (log_rollback_done) begin
          state_next = ROLLBACK_RESPOND;
        end
      end
      default: begin
        if (!done_pending && ck_rsp_valid && ck_rsp_ready && ck_rsp_data[31:28] == RESPONSE_DONE) begin
          state_next = ROLLBACK_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= ROLLBACK_IDLE;
      rollback_request <= 1'b0;
      done_pending <= 1'b0;
    end
    else begin
      state <= state_next;
      if (state == ROLLBACK_CUT) begin
        rollback_request <= 1'b1;
      end
      else if (log_rollback_done) begin
        rollback_request <= 1'b0;
      end
      if (state == ROLLBACK_LOG && log_rollback_done) begin
        done_pending <= 1'b1;
      end
      else if (load_done) begin
        done_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rollback_valid) begin
      rollback_committed <= request_low;
      rollback_restart <= request_high;
    end
  end

  assign rollback_active = state != ROLLBACK_IDLE;
  assign cut = state == ROLLBACK_CUT;

  // response selection, rollback done first, then errors, then the watermark
  // The next response and the error queue after a send are prepared from registers, so
  // that ck_rsp_ready only chooses whether the send takes place.
  assign watermark = {log_above, buffer_above};
  assign send_error = !done_pending && error_count != 3'd0;
  assign send_watermark = !done_pending && error_count == 3'd0 && watermark != watermark_sent;
  assign send_any = done_pending || send_error || send_watermark;

  always_comb begin
    if (done_pending) begin
      response_word = {RESPONSE_DONE, 12'd0, rollback_restart, rollback_committed};
    end
    else if (send_error) begin
      response_word = {RESPONSE_ERROR, error_lost, 19'd0, error_queue[error_head]};
    end
    else if (send_watermark) begin
      response_word = {RESPONSE_WATERMARK, 26'd0, watermark};
    end
    else begin
      response_word = ck_rsp_data;
    end
  end

  assign response_load = (!ck_rsp_valid || ck_rsp_ready) && !ready_hold;
  assign load_done = response_load && done_pending;
  assign load_error = response_load && send_error;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ck_rsp_valid <= 1'b0;
      ck_rsp_data <= '0;
      watermark_sent <= '0;
    end
    else if (response_load) begin
      ck_rsp_valid <= send_any;
      ck_rsp_data <= response_word;
      if (send_watermark) begin
        watermark_sent <= watermark;
      end
    end
  end

  // error queue of four errors, a ring that takes up to two new errors a cycle
  // The ring has eight slots, so that a new error is written behind the last entry even when
  // the queue is full, and is then simply not counted. The count and the lost flag are
  // prepared for both outcomes of the send, and ck_rsp_ready only selects one.
  assign error_tail = error_head + error_count;
  assign ingress_slot = error_tail + 3'(request_error);
  assign request_room_kept = error_count != 3'(ERRORS);
  assign ingress_room_kept = error_count + 3'(request_error) < 3'(ERRORS);
  assign ingress_room_sent = error_count + 3'(request_error) <= 3'(ERRORS);

  assign count_kept = error_count
                    + 3'(request_error && request_room_kept)
                    + 3'(ingress_error_valid && ingress_room_kept);
  assign count_sent = error_count - 3'd1
                    + 3'(request_error)
                    + 3'(ingress_error_valid && ingress_room_sent);
  assign lost_kept = error_lost
                  || (request_error && !request_room_kept)
                  || (ingress_error_valid && !ingress_room_kept);
  assign lost_sent = ingress_error_valid && !ingress_room_sent;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_head <= '0;
      error_count <= '0;
      error_lost <= 1'b0;
    end
    else if (load_error) begin
      error_head <= error_head + 3'd1;
      error_count <= count_sent;
      error_lost <= lost_sent;
    end
    else begin
      error_count <= count_kept;
      error_lost <= lost_kept;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < ERROR_SLOTS; i++) begin
      if (request_error && error_tail == 3'(i)) begin
        error_queue[i] <= request_error_code;
      end
      else if (ingress_error_valid && ingress_slot == 3'(i)) begin
        error_queue[i] <= ingress_error_code;
      end
    end
  end

endmodule
