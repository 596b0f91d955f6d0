// The queue manager, the release unit and the clock controller, wired as in
// ocb.sv, so that the queue manager's active output is judged by the gate
// enables that it drives. One clock stands for core_clk and release_clk.
module release_region (
  input  logic           core_clk,
  input  logic           core_rst,
  input  logic           fifo_rst,
  input  logic           reset_open,

  input  logic           append_valid,
  input  logic [4:0]     append_queue,
  input  logic [7:0]     append_row,
  input  logic [63:0]    append_descriptor,
  input  logic           append_open,
  input  logic [1:0]     append_slot,
  input  logic [3:0]     slot_open,
  input  logic [7:0]     queue_pause,
  input  logic           pick_enable,
  input  logic           cut,
  output logic [63:0]    queue_tails,
  output logic           queue_quiet,

  input  logic [1:0]     bank_busy,
  input  logic           block_offered,
  output logic [1:0]     bank_read,
  output logic [7:0]     bank_row,
  output logic [1:0]     bank_capture,
  output logic           read_first,
  input  logic [255:0]   capture_data0,
  input  logic [255:0]   capture_data1,
  output logic           fifo_valid,
  output logic [304:0]   fifo_data,
  input  logic           fifo_ready,
  output logic           free_valid,
  output logic [7:0]     free_row,
  output logic           release_idle,

  input  logic           capture_valid,
  input  logic           ingress_feeding,
  input  logic           ingress_active,
  input  logic           free_map_active,
  input  logic           commit_taken,
  input  logic           rollback_active,
  input  logic           log_busy,
  input  logic           inbound_pending,
  input  logic           rollback_request,
  output logic           ingress_enable,
  output logic           hold_enable,
  output logic           release_enable,
  output logic           log_enable
);

  logic        grant_valid;
  logic [4:0]  grant_queue;
  logic [7:0]  grant_row;
  logic [40:0] grant_addr;
  logic        grant_doorbell;
  logic        grant_length;
  logic        grant_take;
  logic        grant_spare;
  logic        heads_cached;
  logic        queue_active;
  logic        release_active;

`ifdef MUTANT
  ocb_queue_mgr_mutant #(
`else
  ocb_queue_mgr #(
`endif
    .NUM_QUEUES(8)
  ) u_queue_mgr (
    .release_clk      (core_clk),
    .core_rst         (core_rst),
    .append_valid     (append_valid),
    .append_queue     (append_queue),
    .append_row       (append_row),
    .append_descriptor(append_descriptor),
    .append_open      (append_open),
    .append_slot      (append_slot),
    .slot_open        (slot_open),
    .queue_pause      (queue_pause),
    .pick_enable      (pick_enable),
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
    .release_clk   (core_clk),
    .core_rst      (core_rst),
    .fifo_rst      (fifo_rst),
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
    .block_offered (block_offered),
    .bank_read     (bank_read),
    .bank_row      (bank_row),
    .bank_capture  (bank_capture),
    .read_first    (read_first),
    .capture_data0 (capture_data0),
    .capture_data1 (capture_data1),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_ready    (fifo_ready),
    .free_valid    (free_valid),
    .free_row      (free_row),
    .idle          (release_idle),
    .active        (release_active)
  );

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
    .inbound_pending (inbound_pending),
    .rollback_request(rollback_request),
    .ingress_enable  (ingress_enable),
    .hold_enable     (hold_enable),
    .release_enable  (release_enable),
    .log_enable      (log_enable)
  );

endmodule
