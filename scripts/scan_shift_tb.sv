`timescale 1ns/1ps

module scan_shift_tb;

  // shift mode, 100 MHz on all three clocks
  localparam real HALF_PERIOD = 5.0;

  logic         clock = 1'b0;
  int           cycles;
  int           seed = 1;
  int           trace;
  string        trace_name;
  logic [31:0]  random_word;

  logic         ob_credit;
  logic         ck_req_ready;
  logic         ck_rsp_valid;
  logic [31:0]  ck_rsp_data;
  logic         rp_valid;
  logic [40:0]  rp_addr;
  logic         rp_last;
  logic [255:0] rp_data;
  logic         dv_valid;
  logic [4:0]   dv_queue;
  logic         dv_doorbell;
  logic [40:0]  dv_addr;
  logic         dv_last;
  logic [255:0] dv_data;
  logic         ib_ready;
  logic [543:0] fab_out;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Chains never mix clocks, so one waveform drives all three. scan_en holds
  // every regional gate open through its test-enable pin.
  ocb dut (
    .core_clk    (clock),
    .io_clk      (clock),
    .fab_clk     (clock),
    .core_rst_n  (1'b1),
    .io_rst_n    (1'b1),
    .ob_valid    (1'b0),
    .ob_kind     (2'b0),
    .ob_queue    (5'b0),
    .ob_epoch    (8'b0),
    .ob_addr     (41'b0),
    .ob_last     (1'b0),
    .ob_data     (256'b0),
    .ob_credit   (ob_credit),
    .ck_req_valid(1'b0),
    .ck_req_data (32'b0),
    .ck_req_ready(ck_req_ready),
    .ck_rsp_valid(ck_rsp_valid),
    .ck_rsp_data (ck_rsp_data),
    .ck_rsp_ready(1'b1),
    .rp_valid    (rp_valid),
    .rp_addr     (rp_addr),
    .rp_last     (rp_last),
    .rp_data     (rp_data),
    .rp_ready    (1'b1),
    .dv_valid    (dv_valid),
    .dv_queue    (dv_queue),
    .dv_doorbell (dv_doorbell),
    .dv_addr     (dv_addr),
    .dv_last     (dv_last),
    .dv_data     (dv_data),
    .dv_ready    (1'b1),
    .ib_valid    (1'b0),
    .ib_epoch    (8'b0),
    .ib_addr     (41'b0),
    .ib_last     (1'b0),
    .ib_data     (256'b0),
    .ib_ready    (ib_ready),
    .fab_in      (544'b0),
    .fab_out     (fab_out),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD) clock = !clock;

  // Each line of the trace holds the bits driven into the chains before a
  // rising edge and the bits seen at the chain outputs just before it, chain
  // 15 first. The chain contents are unknown at the start and are flushed by
  // the random pattern.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("scan_shift: +cycles and +trace are required");
      $finish;
    end
    trace = $fopen(trace_name, "w");
    repeat (cycles) begin
      @(negedge clock);
      random_word = $random(seed);
      $fdisplay(trace, "%b %b", random_word[15:0], scan_out);
      scan_in = random_word[15:0];
    end
    $fclose(trace);
    $display("scan_shift: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
