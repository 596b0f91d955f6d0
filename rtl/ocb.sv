module ocb #(
  parameter int NUM_QUEUES = 8
) (
  input  logic         core_clk,
  input  logic         io_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         io_rst_n,

  input  logic         ob_valid,
  input  logic [1:0]   ob_kind,
  input  logic [4:0]   ob_queue,
  input  logic [7:0]   ob_epoch,
  input  logic [40:0]  ob_addr,
  input  logic         ob_last,
  input  logic [255:0] ob_data,
  output logic         ob_credit,

  input  logic         ck_req_valid,
  input  logic [31:0]  ck_req_data,
  output logic         ck_req_ready,
  output logic         ck_rsp_valid,
  output logic [31:0]  ck_rsp_data,
  input  logic         ck_rsp_ready,

  output logic         rp_valid,
  output logic [40:0]  rp_addr,
  output logic         rp_last,
  output logic [255:0] rp_data,
  input  logic         rp_ready,

  output logic         dv_valid,
  output logic [4:0]   dv_queue,
  output logic         dv_doorbell,
  output logic [40:0]  dv_addr,
  output logic         dv_last,
  output logic [255:0] dv_data,
  input  logic         dv_ready,

  input  logic         ib_valid,
  input  logic [7:0]   ib_epoch,
  input  logic [40:0]  ib_addr,
  input  logic         ib_last,
  input  logic [255:0] ib_data,
  output logic         ib_ready,

  input  logic [543:0] fab_in,
  output logic [543:0] fab_out,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic                    core_rst;
  logic                    io_rst;
  logic                    io_rst_core;
  logic                    core_rst_io;
  logic                    core_rst_back;
  logic                    io_rst_back;
  logic                    gate_rst;
  logic                    outbound_core_rst;
  logic                    inbound_core_rst;
  logic                    outbound_fifo_rst;
  logic                    inbound_fifo_rst;
  logic                    reset_open;
  logic                    io_fifo_rst;
  logic                    inbound_port_rst;

  // regional clocks
  logic                    ingress_clk;
  logic                    hold_clk;
  logic                    release_clk;
  logic                    log_clk;
  logic                    ingress_enable;
  logic                    hold_enable;
  logic                    release_enable;
  logic                    log_enable;

  // checkpoint state
  logic                    epoch_known;
  logic [7:0]              committed_epoch;
  logic [3:0]              slot_open;
  logic [31:0]             slot_epochs;
  logic                    commit_taken;
  logic                    rollback_active;
  logic [7:0]              rollback_committed;
  logic [7:0]              rollback_restart;
  logic                    rollback_request;
  logic                    rollback_done;
  logic                    cut;

  // ingress
  logic                    capture_valid;
  logic                    open_valid;
  logic [1:0]              open_slot;
  logic [7:0]              open_epoch;
  logic                    alloc_valid;
  logic                    alloc_mask_valid;
  logic [1:0]              alloc_mask_slot;
  logic                    candidate_valid;
  logic [7:0]              candidate;
  logic [1:0]              hold_write;
  logic [7:0]              hold_row;
  logic [255:0]            hold_data0;
  logic [255:0]            hold_data1;
  logic                    append_valid;
  logic [4:0]              append_queue;
  logic [7:0]              append_row;
  logic [63:0]             append_descriptor;
  logic                    append_open;
  logic [1:0]              append_slot;
  logic                    config_valid;
  logic [1:0]              config_register;
  logic [31:0]             config_data;
  logic                    error_valid;
  logic [7:0]              error_code;
  logic                    block_wait;
  logic                    ingress_quiet;
  logic                    ingress_feeding;
  logic                    ingress_active;

  // configuration and free map
  logic [NUM_QUEUES-1:0]   queue_pause;
  logic [8:0]              buffer_watermark;
  logic [8:0]              log_watermark;
  logic                    buffer_above;
  logic                    free_map_active;

  // queue manager and release
  logic                    grant_valid;
  logic [4:0]              grant_queue;
  logic [7:0]              grant_row;
  logic [40:0]             grant_addr;
  logic                    grant_doorbell;
  logic                    grant_length;
  logic                    grant_take;
  logic                    grant_spare;
  logic                    heads_cached;
  logic [NUM_QUEUES*8-1:0] queue_tails;
  logic                    queue_quiet;
  logic                    queue_active;
  logic [1:0]              bank_busy;
  logic                    bank_reserve;
  logic                    read_first;
  logic [1:0]              bank_read;
  logic [7:0]              bank_row;
  logic [1:0]              bank_capture;
  logic [255:0]            capture_data0;
  logic [255:0]            capture_data1;
  logic                    free_valid;
  logic [7:0]              free_row;
  logic                    release_idle;
  logic                    release_active;

  // outbound fifo
  logic                    outbound_write_valid;
  logic [304:0]            outbound_write_data;
  logic                    outbound_write_ready;
  logic                    outbound_read_valid;
  logic [304:0]            outbound_read_data;
  logic                    outbound_read_ready;

  // inbound fifo and replay log
  logic                    inbound_write_valid;
  logic [306:0]            inbound_write_data;
  logic                    inbound_write_ready;
  logic                    inbound_read_valid;
  logic [306:0]            inbound_read_data;
  logic                    inbound_read_ready;
  logic                    log_above;
  logic                    log_busy;

  // reset synchronizers and crossings
  ocb_reset_sync u_core_reset (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .rst  (core_rst)
  );

  ocb_reset_sync u_io_reset (
    .clk  (io_clk),
    .rst_n(io_rst_n),
    .rst  (io_rst)
  );

  ocb_sync #(
    .WIDTH (1),
    .STAGES(3)
  ) u_io_reset_to_core (
    .clk(core_clk),
    .d  (io_rst),
    .q  (io_rst_core)
  );

  ocb_sync #(
    .WIDTH (1),
    .STAGES(3)
  ) u_core_reset_to_io (
    .clk(io_clk),
    .d  (core_rst),
    .q  (core_rst_io)
  );

  // a port stays quiet until its reset's release has reached the other domain,
  // so each crossing is also synchronized back
  ocb_sync #(
    .WIDTH (1),
    .STAGES(3)
  ) u_core_reset_back (
    .clk(core_clk),
    .d  (core_rst_io),
    .q  (core_rst_back)
  );

  ocb_sync #(
    .WIDTH (1),
    .STAGES(3)
  ) u_io_reset_back (
    .clk(io_clk),
    .d  (io_rst_core),
    .q  (io_rst_back)
  );

  // core reset copies
  // Each unit behind a gate and each core end of a FIFO resets from its own copy of core_rst,
  // so that the copy can be buffered among its flops. A copy on a gated clock sees the
  // release only through its gate, so gate_rst keeps the gates open one edge longer.
  always_ff @(posedge core_clk) begin
    gate_rst <= core_rst;
  end

  always_ff @(posedge release_clk) begin
    outbound_core_rst <= core_rst;
  end

  always_ff @(posedge log_clk) begin
    inbound_core_rst <= core_rst;
  end

  assign reset_open = core_rst || gate_rst || io_rst_core;

  // FIFO resets
  // io_rst_core reaches the core ends without a copy, because a pointer cleared by the io
  // reset can cross in the same cycle and must find the core end already masked
  assign outbound_fifo_rst = outbound_core_rst || io_rst_core;
  assign inbound_fifo_rst = inbound_core_rst || io_rst_core;
  assign io_fifo_rst = io_rst || core_rst_io;
  assign inbound_port_rst = io_fifo_rst || io_rst_back;

  // regional clock gates
  ocb_clock_ctrl u_clock_ctrl (
    .core_clk        (core_clk),
    .reset_open      (reset_open),
    .capture_valid   (capture_valid),
    .ingress_feeding (ingress_feeding),
    .ingress_active  (ingress_active),
    .free_map_active (free_map_active),
    .queue_active    (queue_active),
    .release_active  (release_active),
    .commit_taken    (commit_taken),
    .rollback_active (rollback_active),
    .log_busy        (log_busy),
    .inbound_pending (inbound_read_valid),
    .rollback_request(rollback_request),
    .ingress_enable  (ingress_enable),
    .hold_enable     (hold_enable),
    .release_enable  (release_enable),
    .log_enable      (log_enable)
  );

  ocb_clock_gate u_gate_ingress (
    .clk        (core_clk),
    .enable     (ingress_enable),
    .test_enable(scan_en),
    .gated_clk  (ingress_clk)
  );

  ocb_clock_gate u_gate_hold (
    .clk        (core_clk),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  ocb_clock_gate u_gate_release (
    .clk        (core_clk),
    .enable     (release_enable),
    .test_enable(scan_en),
    .gated_clk  (release_clk)
  );

  ocb_clock_gate u_gate_log (
    .clk        (core_clk),
    .enable     (log_enable),
    .test_enable(scan_en),
    .gated_clk  (log_clk)
  );

  // checkpoint
  ocb_checkpoint u_checkpoint (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .ready_hold         (core_rst_back),
    .ck_req_valid       (ck_req_valid),
    .ck_req_data        (ck_req_data),
    .ck_req_ready       (ck_req_ready),
    .ck_rsp_valid       (ck_rsp_valid),
    .ck_rsp_data        (ck_rsp_data),
    .ck_rsp_ready       (ck_rsp_ready),
    .epoch_known        (epoch_known),
    .committed_epoch    (committed_epoch),
    .slot_open          (slot_open),
    .slot_epochs        (slot_epochs),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .open_epoch         (open_epoch),
    .commit_taken       (commit_taken),
    .rollback_active    (rollback_active),
    .rollback_committed (rollback_committed),
    .rollback_restart   (rollback_restart),
    .rollback_request   (rollback_request),
    .log_rollback_done  (rollback_done),
    .cut                (cut),
    .ingress_quiet      (ingress_quiet),
    .queue_quiet        (queue_quiet),
    .release_idle       (release_idle),
    .ingress_error_valid(error_valid),
    .ingress_error_code (error_code),
    .buffer_above       (buffer_above),
    .log_above          (log_above)
  );

  // ingress region
  ocb_ingress #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_ingress (
    .core_clk          (core_clk),
    .ingress_clk       (ingress_clk),
    .core_rst          (core_rst),
    .ob_valid          (ob_valid),
    .ob_kind           (ob_kind),
    .ob_queue          (ob_queue),
    .ob_epoch          (ob_epoch),
    .ob_addr           (ob_addr),
    .ob_last           (ob_last),
    .ob_data           (ob_data),
    .ob_credit         (ob_credit),
    .capture_valid     (capture_valid),
    .epoch_known       (epoch_known),
    .committed_epoch   (committed_epoch),
    .slot_open         (slot_open),
    .slot_epochs       (slot_epochs),
    .rollback_active   (rollback_active),
    .rollback_committed(rollback_committed),
    .rollback_restart  (rollback_restart),
    .open_valid        (open_valid),
    .open_slot         (open_slot),
    .open_epoch        (open_epoch),
    .candidate_valid   (candidate_valid),
    .candidate         (candidate),
    .alloc_valid       (alloc_valid),
    .alloc_mask_valid  (alloc_mask_valid),
    .alloc_mask_slot   (alloc_mask_slot),
    .queue_tails       (queue_tails),
    .bank_reserve      (bank_reserve),
    .hold_write        (hold_write),
    .hold_row          (hold_row),
    .hold_data0        (hold_data0),
    .hold_data1        (hold_data1),
    .append_valid      (append_valid),
    .append_queue      (append_queue),
    .append_row        (append_row),
    .append_descriptor (append_descriptor),
    .append_open       (append_open),
    .append_slot       (append_slot),
    .config_valid      (config_valid),
    .config_register   (config_register),
    .config_data       (config_data),
    .error_valid       (error_valid),
    .error_code        (error_code),
    .block_wait        (block_wait),
    .quiet             (ingress_quiet),
    .feeding           (ingress_feeding),
    .active            (ingress_active)
  );

  ocb_config #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_config (
    .ingress_clk     (ingress_clk),
    .core_rst        (core_rst),
    .write_valid     (config_valid),
    .write_register  (config_register),
    .write_data      (config_data),
    .queue_pause     (queue_pause),
    .buffer_watermark(buffer_watermark),
    .log_watermark   (log_watermark)
  );

  ocb_free_map #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_free_map (
    .ingress_clk     (ingress_clk),
    .core_rst        (core_rst),
    .alloc_valid     (alloc_valid),
    .alloc_mask_valid(alloc_mask_valid),
    .alloc_mask_slot (alloc_mask_slot),
    .candidate_valid (candidate_valid),
    .candidate       (candidate),
    .free_valid      (free_valid),
    .free_row        (free_row),
    .bulk_free       (cut),
    .slot_open       (slot_open),
    .buffer_watermark(buffer_watermark),
    .buffer_above    (buffer_above),
    .active          (free_map_active)
  );

  // hold region
  ocb_hold_bank u_hold_bank0 (
    .hold_clk    (hold_clk),
    .core_rst    (core_rst),
    .write_valid (hold_write[0]),
    .write_row   (hold_row),
    .write_data  (hold_data0),
    .write_busy  (bank_busy[0]),
    .read_valid  (bank_read[0]),
    .read_first  (read_first),
    .read_row    (bank_row),
    .capture     (bank_capture[0]),
    .capture_data(capture_data0)
  );

  ocb_hold_bank u_hold_bank1 (
    .hold_clk    (hold_clk),
    .core_rst    (core_rst),
    .write_valid (hold_write[1]),
    .write_row   (hold_row),
    .write_data  (hold_data1),
    .write_busy  (bank_busy[1]),
    .read_valid  (bank_read[1]),
    .read_first  (read_first),
    .read_row    (bank_row),
    .capture     (bank_capture[1]),
    .capture_data(capture_data1)
  );

  // release region
  ocb_queue_mgr #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_queue_mgr (
    .release_clk      (release_clk),
    .core_rst         (core_rst),
    .append_valid     (append_valid),
    .append_queue     (append_queue),
    .append_row       (append_row),
    .append_descriptor(append_descriptor),
    .append_open      (append_open),
    .append_slot      (append_slot),
    .slot_open        (slot_open),
    .queue_pause      (queue_pause),
    .block_wait       (block_wait),
    .pick_enable      (epoch_known && !rollback_active),
    .cut              (cut),
    .grant_valid      (grant_valid),
    .grant_queue      (grant_queue),
    .grant_row        (grant_row),
    .grant_addr       (grant_addr),
    .grant_doorbell   (grant_doorbell),
    .grant_length     (grant_length),
    .grant_take       (grant_take),
    .grant_spare      (grant_spare),
    .heads_cached     (heads_cached),
    .queue_tails      (queue_tails),
    .quiet            (queue_quiet),
    .active           (queue_active)
  );

  ocb_release u_release (
    .release_clk   (release_clk),
    .core_rst      (core_rst),
    .fifo_rst      (outbound_fifo_rst),
    .grant_valid   (grant_valid),
    .grant_queue   (grant_queue),
    .grant_row     (grant_row),
    .grant_addr    (grant_addr),
    .grant_doorbell(grant_doorbell),
    .grant_length  (grant_length),
    .grant_take    (grant_take),
    .grant_spare   (grant_spare),
    .heads_cached  (heads_cached),
    .bank_busy     (bank_busy),
    .block_offered (candidate_valid),
    .bank_read     (bank_read),
    .bank_row      (bank_row),
    .bank_capture  (bank_capture),
    .bank_reserve  (bank_reserve),
    .read_first    (read_first),
    .capture_data0 (capture_data0),
    .capture_data1 (capture_data1),
    .fifo_valid    (outbound_write_valid),
    .fifo_data     (outbound_write_data),
    .fifo_ready    (outbound_write_ready),
    .free_valid    (free_valid),
    .free_row      (free_row),
    .idle          (release_idle),
    .active        (release_active)
  );

  // outbound crossing and device port
  ocb_async_fifo #(
    .WIDTH(305),
    .DEPTH(16)
  ) u_outbound_fifo (
    .wr_clk     (release_clk),
    .wr_sync_clk(core_clk),
    .wr_rst     (outbound_fifo_rst),
    .wr_valid   (outbound_write_valid),
    .wr_data    (outbound_write_data),
    .wr_ready   (outbound_write_ready),
    .rd_clk     (io_clk),
    .rd_sync_clk(io_clk),
    .rd_rst     (io_fifo_rst),
    .rd_valid   (outbound_read_valid),
    .rd_data    (outbound_read_data),
    .rd_ready   (outbound_read_ready)
  );

  ocb_device_port u_device_port (
    .io_clk     (io_clk),
    .io_rst     (io_rst),
    .fifo_valid (outbound_read_valid),
    .fifo_data  (outbound_read_data),
    .fifo_ready (outbound_read_ready),
    .dv_valid   (dv_valid),
    .dv_queue   (dv_queue),
    .dv_doorbell(dv_doorbell),
    .dv_addr    (dv_addr),
    .dv_last    (dv_last),
    .dv_data    (dv_data),
    .dv_ready   (dv_ready)
  );

  // inbound port, crossing and replay log
  ocb_inbound_port u_inbound_port (
    .io_clk    (io_clk),
    .io_rst    (inbound_port_rst),
    .link_rst  (io_rst),
    .ib_valid  (ib_valid),
    .ib_epoch  (ib_epoch),
    .ib_addr   (ib_addr),
    .ib_last   (ib_last),
    .ib_data   (ib_data),
    .ib_ready  (ib_ready),
    .fifo_valid(inbound_write_valid),
    .fifo_data (inbound_write_data),
    .fifo_ready(inbound_write_ready)
  );

  ocb_async_fifo #(
    .WIDTH(307),
    .DEPTH(8)
  ) u_inbound_fifo (
    .wr_clk     (io_clk),
    .wr_sync_clk(io_clk),
    .wr_rst     (io_fifo_rst),
    .wr_valid   (inbound_write_valid),
    .wr_data    (inbound_write_data),
    .wr_ready   (inbound_write_ready),
    .rd_clk     (log_clk),
    .rd_sync_clk(core_clk),
    .rd_rst     (inbound_fifo_rst),
    .rd_valid   (inbound_read_valid),
    .rd_data    (inbound_read_data),
    .rd_ready   (inbound_read_ready)
  );

  ocb_replay_log u_replay_log (
    .log_clk            (log_clk),
    .core_rst           (core_rst),
    .inbound_flush      (io_rst_core),
    .fifo_valid         (inbound_read_valid),
    .fifo_data          (inbound_read_data),
    .fifo_ready         (inbound_read_ready),
    .epoch_known        (epoch_known),
    .committed_epoch    (committed_epoch),
    .rollback_request   (rollback_request),
    .rollback_committed (rollback_committed),
    .rollback_restart   (rollback_restart),
    .rollback_done      (rollback_done),
    .log_watermark      (log_watermark),
    .log_above_watermark(log_above),
    .log_busy           (log_busy),
    .rp_valid           (rp_valid),
    .rp_addr            (rp_addr),
    .rp_last            (rp_last),
    .rp_data            (rp_data),
    .rp_ready           (rp_ready)
  );

  // fabric pass-through
  ocb_fabric_pipe u_fabric_pipe (
    .fab_clk(fab_clk),
    .fab_in (fab_in),
    .fab_out(fab_out)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
