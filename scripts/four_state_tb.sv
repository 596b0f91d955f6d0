`timescale 1ns/1ps

module four_state_tb;

  // the interface's minimum reset length
  localparam real RESET_NS = 20.0;
  localparam int CORE_CYCLES = 300;

  logic         core_clk = 1'b0;
  logic         io_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         io_rst_n = 1'b0;
  logic         released = 1'b0;
  logic         finished = 1'b0;
  int           unknown_count = 0;
  int           core_checks = 0;
  int           io_checks = 0;
  int           credits = 0;
  logic         commit_taken = 1'b0;

  logic         ob_valid = 1'b0;
  logic [1:0]   ob_kind = '0;
  logic [4:0]   ob_queue = '0;
  logic [7:0]   ob_epoch = '0;
  logic [40:0]  ob_addr = '0;
  logic         ob_last = 1'b0;
  logic [255:0] ob_data = '0;
  logic         ob_credit;
  logic         ck_req_valid = 1'b0;
  logic [31:0]  ck_req_data = '0;
  logic         ck_req_ready;
  logic         ck_rsp_valid;
  logic [31:0]  ck_rsp_data;
  logic         ck_rsp_ready = 1'b1;
  logic         rp_valid;
  logic [40:0]  rp_addr;
  logic         rp_last;
  logic [255:0] rp_data;
  logic         rp_ready = 1'b1;
  logic         dv_valid;
  logic [4:0]   dv_queue;
  logic         dv_doorbell;
  logic [40:0]  dv_addr;
  logic         dv_last;
  logic [255:0] dv_data;
  logic         dv_ready = 1'b1;
  logic         ib_valid = 1'b0;
  logic [7:0]   ib_epoch = '0;
  logic [40:0]  ib_addr = '0;
  logic         ib_last = 1'b0;
  logic [255:0] ib_data = '0;
  logic         ib_ready;
  logic [543:0] fab_in = '0;
  logic [543:0] fab_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ocb dut (.*);

  always #0.5 core_clk = !core_clk;
  always #0.625 io_clk = !io_clk;
  always #0.41665 fab_clk = !fab_clk;

  // Control outputs only. Data outputs (ck_rsp_data, rp_addr, rp_last,
  // rp_data, dv_queue, dv_doorbell, dv_addr, dv_last, dv_data, fab_out) are
  // qualified by a valid, and scan_out carries chain data while scan_en is low.
  // Icarus gets $isunknown of a concatenation wrong, so a reduction XOR, which
  // is x for any x or z bit, serves instead.
  always @(negedge core_clk) begin
    if (released && !finished) begin
      core_checks++;
      if (ob_credit === 1'b1) begin
        credits++;
      end
      if ((^{ob_credit, ck_req_ready, ck_rsp_valid, rp_valid}) === 1'bx) begin
        unknown_count++;
        $display("unknown at %0.3f ns: ob_credit %b ck_req_ready %b ck_rsp_valid %b rp_valid %b",
                 $realtime, ob_credit, ck_req_ready, ck_rsp_valid, rp_valid);
      end
    end
  end

  always @(negedge io_clk) begin
    if (released && !finished) begin
      io_checks++;
      if ((^{dv_valid, ib_ready}) === 1'bx) begin
        unknown_count++;
        $display("unknown at %0.3f ns: dv_valid %b ib_ready %b", $realtime, dv_valid, ib_ready);
      end
    end
  end

  // Both resets are held for the minimum length and released together. A
  // commit message halfway through loads the committed epoch, so that the
  // credit return and the release and log regions also run.
  initial begin
    #(RESET_NS);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    io_rst_n <= 1'b1;
    released <= 1'b1;
    repeat (CORE_CYCLES / 2) @(posedge core_clk);
    ck_req_valid <= 1'b1;
    ck_req_data <= {4'h1, 20'h0, 8'h05};
    @(posedge core_clk);
    while (ck_req_ready !== 1'b1 && core_checks < CORE_CYCLES) begin
      @(posedge core_clk);
    end
    commit_taken = ck_req_ready === 1'b1;
    ck_req_valid <= 1'b0;
    ck_req_data <= '0;
    while (core_checks < CORE_CYCLES) begin
      @(posedge core_clk);
    end
    finished <= 1'b1;
    @(posedge core_clk);
    $display("four_state: commit %0s, %0d credits returned", commit_taken ? "taken" : "not taken", credits);
    $display("four_state: %0d core and %0d io cycles checked after reset, %0d with an unknown control output",
             core_checks, io_checks, unknown_count);
    $finish;
  end

endmodule
