module ocb_hold_bank (
  input  logic         hold_clk,
  input  logic         core_rst,

  input  logic         write_valid,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic         write_busy,

  input  logic         read_valid,
  input  logic         read_first,
  input  logic [7:0]   read_row,
  input  logic         capture,
  output logic [255:0] capture_data
);

  logic         local_rst;
  logic         staging_valid;
  logic [7:0]   staging_row;
  logic [255:0] staging_data;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_row;
  logic [127:0] read_low;
  logic [127:0] read_high;

  // local reset copy
  always_ff @(posedge hold_clk) begin
    local_rst <= core_rst;
  end

  // write staging
  // a staged write waits one cycle behind a two-beat read that goes first, and no new write
  // can arrive in that cycle
  always_ff @(posedge hold_clk) begin
    if (local_rst) begin
      staging_valid <= 1'b0;
    end
    else begin
      staging_valid <= write_valid || (staging_valid && read_first);
    end
  end

  always_ff @(posedge hold_clk) begin
    if (write_valid) begin
      staging_row <= write_row;
      staging_data <= write_data;
    end
  end

  // the staged write owns the port unless a two-beat read goes first
  assign write_busy = staging_valid;
  assign macro_enable = staging_valid || read_valid;
  assign macro_write = staging_valid && !read_first;
  assign macro_row = macro_write ? staging_row : read_row;

  ocb_sram_256x128 u_low (
    .clk  (hold_clk),
    .ce   (macro_enable),
    .we   (macro_write),
    .addr (macro_row),
    .wdata(staging_data[127:0]),
    .rdata(read_low)
  );

  ocb_sram_256x128 u_high (
    .clk  (hold_clk),
    .ce   (macro_enable),
    .we   (macro_write),
    .addr (macro_row),
    .wdata(staging_data[255:128]),
    .rdata(read_high)
  );

  // read capture beside the macros
  always_ff @(posedge hold_clk) begin
    if (capture) begin
      capture_data <= {read_high, read_low};
    end
  end

endmodule
