module ocb_config #(
  parameter int NUM_QUEUES = 16
) (
  input  logic                  ingress_clk,
  input  logic                  core_rst,

  input  logic                  write_valid,
  input  logic [1:0]            write_register,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [NUM_QUEUES-1:0] queue_pause,
  output logic [8:0]            buffer_watermark,
  output logic [8:0]            log_watermark
);

  localparam logic [1:0] QUEUE_PAUSE = 2'd0;
  localparam logic [1:0] BUFFER_WATERMARK = 2'd1;
  localparam logic [1:0] LOG_WATERMARK = 2'd2;

  logic local_rst;

  // local reset copy
  always_ff @(posedge ingress_clk) begin
    local_rst <= core_rst;
  end

  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      queue_pause <= '0;
      buffer_watermark <= 9'd192;
      log_watermark <= 9'd192;
    end
    else if (write_valid) begin
      case (write_register)
        QUEUE_PAUSE: queue_pause <= write_data[NUM_QUEUES-1:0];
        BUFFER_WATERMARK: buffer_watermark <= write_data[8:0];
        LOG_WATERMARK: log_watermark <= write_data[8:0];
        default: ;
      endcase
    end
  end

endmodule
