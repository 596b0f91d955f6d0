// The two hold banks differ in the cycles that follow a cycle of local_rst,
// where the mutant's staging_valid is high. There the mutant may only write
// the row and data of the last write again, the row and data still staged
// from a write that a two-beat read held back when the reset came, or a row
// that no write has reached since power-up. The release unit never reads the
// last two before they are written again, because a reset frees every block.
module harness (
  input         clock,
  input         core_rst,
  input         write_valid,
  input         read_valid,
  input         read_first,
  input  [7:0]  read_row,
  input         capture
);

  wire         gold_write_busy, gate_write_busy;
  wire [255:0] gold_capture_data, gate_capture_data;
  wire [255:0] gold_staging_data, gate_staging_data;
  wire [7:0]   gold_staging_row, gate_staging_row;
  wire         gold_local_rst, gate_local_rst;
  wire         gold_low_ce, gate_low_ce, gold_low_we, gate_low_we;
  wire [7:0]   gold_low_addr, gate_low_addr;
  wire [127:0] gold_low_wdata, gate_low_wdata;
  wire         gold_high_ce, gate_high_ce, gold_high_we, gate_high_we;
  wire [7:0]   gold_high_addr, gate_high_addr;
  wire [127:0] gold_high_wdata, gate_high_wdata;

  miter units (
    .in_hold_clk(clock),
    .in_core_rst(core_rst),
    .in_write_valid(write_valid),
    .in_read_valid(read_valid),
    .in_read_first(read_first),
    .in_read_row(read_row),
    .in_capture(capture),
    .gold_write_busy(gold_write_busy), .gate_write_busy(gate_write_busy),
    .gold_capture_data(gold_capture_data), .gate_capture_data(gate_capture_data),
    .gold_staging_data(gold_staging_data), .gate_staging_data(gate_staging_data),
    .gold_staging_row(gold_staging_row), .gate_staging_row(gate_staging_row),
    .gold_local_rst(gold_local_rst), .gate_local_rst(gate_local_rst),
    .\gold_u_low.ce (gold_low_ce), .\gate_u_low.ce (gate_low_ce),
    .\gold_u_low.we (gold_low_we), .\gate_u_low.we (gate_low_we),
    .\gold_u_low.addr (gold_low_addr), .\gate_u_low.addr (gate_low_addr),
    .\gold_u_low.wdata (gold_low_wdata), .\gate_u_low.wdata (gate_low_wdata),
    .\gold_u_high.ce (gold_high_ce), .\gate_u_high.ce (gate_high_ce),
    .\gold_u_high.we (gold_high_we), .\gate_u_high.we (gate_high_we),
    .\gold_u_high.addr (gold_high_addr), .\gate_u_high.addr (gate_high_addr),
    .\gold_u_high.wdata (gold_high_wdata), .\gate_u_high.wdata (gate_high_wdata)
  );

  reg [4:0]   cycle = 5'd0;
  reg [4:0]   high_count = 5'd0;
  reg         core_rst_last = 1'b0;
  reg         core_rst_before = 1'b0;
  reg [255:0] written = 256'd0;
  reg [7:0]   last_row = 8'd0;
  reg [127:0] last_low = 128'd0;
  reg [127:0] last_high = 128'd0;
  reg         any_write = 1'b0;
  reg         read_first_last = 1'b0;

  always @(posedge clock) begin
    if (cycle != 5'd31) begin
      cycle <= cycle + 5'd1;
    end
    if (!core_rst) begin
      high_count <= 5'd0;
    end
    else if (high_count != 5'd31) begin
      high_count <= high_count + 5'd1;
    end
    core_rst_last <= core_rst;
    core_rst_before <= core_rst_last;
    read_first_last <= read_first;
    if (gold_low_ce && gold_low_we) begin
      written[gold_low_addr] <= 1'b1;
      last_row <= gold_low_addr;
      last_low <= gold_low_wdata;
      last_high <= gold_high_wdata;
      any_write <= 1'b1;
    end
  end

  // every core reset lasts at least 20 cycles
  always @* begin
    if (cycle < 5'd20) begin
      assume (core_rst);
    end
    if (core_rst_last && !core_rst) begin
      assume (high_count >= 5'd20);
    end
  end

  // Ingress stores only while the committed epoch is known, which the
  // checkpoint unit clears on the first edge of a reset, and the release unit
  // reads only for a grant, which the queue manager clears on the second.
  always @* begin
    if (core_rst_last) begin
      assume (!write_valid);
    end
    if (core_rst_before) begin
      assume (!read_valid);
      assume (!capture);
    end
  end

  // A read that goes ahead of a staged write is a two-beat read, issued while
  // ingress has no block to store into, and the cycle after it has no read.
  always @* begin
    if (read_first) begin
      assume (read_valid);
      assume (!write_valid);
    end
    if (read_first_last) begin
      assume (!read_valid);
    end
  end

  // a block is read only after its packet has been written
  always @* begin
    if (read_valid) begin
      assume (written[read_row]);
    end
  end

  always @* begin
    if (cycle >= 5'd2) begin
      assert (gold_capture_data == gate_capture_data);
      assert (gold_staging_row == gate_staging_row);
      assert (gold_staging_data == gate_staging_data);
      assert (gold_local_rst == gate_local_rst);
      assert (gold_low_we == gold_high_we && gold_low_addr == gold_high_addr);
      assert (gate_low_we == gate_high_we && gate_low_addr == gate_high_addr);
      if (!core_rst_before) begin
        assert (gold_write_busy == gate_write_busy);
        assert (gold_low_ce == gate_low_ce && gold_low_we == gate_low_we);
        assert (gold_low_addr == gate_low_addr && gold_low_wdata == gate_low_wdata);
        assert (gold_high_ce == gate_high_ce && gold_high_we == gate_high_we);
        assert (gold_high_addr == gate_high_addr && gold_high_wdata == gate_high_wdata);
      end
      else begin
        assert (!gold_low_ce && !gold_high_ce);
        if (gate_low_ce) begin
          assert (gate_low_we);
          assert (!written[gate_low_addr]
                  || (any_write && gate_low_addr == last_row
                      && gate_low_wdata == last_low && gate_high_wdata == last_high)
                  || (gate_low_addr == gate_staging_row
                      && {gate_high_wdata, gate_low_wdata} == gate_staging_data));
        end
      end
    end
  end

endmodule
