module ocb_free_map #(
  parameter int NUM_QUEUES = 16
) (
  input  logic       ingress_clk,
  input  logic       core_rst,

  input  logic       alloc_valid,
  input  logic       alloc_mask_valid,
  input  logic [1:0] alloc_mask_slot,
  output logic       candidate_valid,
  output logic [7:0] candidate,

  input  logic       free_valid,
  input  logic [7:0] free_row,
  input  logic       bulk_free,
  input  logic [3:0] slot_open,

  input  logic [8:0] buffer_watermark,
  output logic       buffer_above,
  output logic       active
);

  localparam int BLOCKS = 256;
  localparam int EPOCHS = 4;
  localparam int GROUPS = 16;
  localparam logic [BLOCKS-1:0] EVEN_ROWS = {(BLOCKS / 2){2'b01}};

  // first set bit, found in two levels of sixteen to keep the search shallow
  // the index within each group is encoded alongside the choice of group
  function automatic logic [7:0] first_set(input logic [BLOCKS-1:0] vector);
    logic [15:0] group_any;
    logic [3:0]  local_index [16];
    logic [3:0]  group;
    logic [3:0]  bit_index;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = vector[g*16 +: 16] != '0;
      local_index[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (vector[g*16 + i]) begin
          local_index[g] = 4'(i);
        end
      end
    end
    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    bit_index = '0;
    for (int g = 0; g < 16; g++) begin
      if (group == 4'(g)) begin
        bit_index = local_index[g];
      end
    end
    return {group, bit_index};
  endfunction

  logic              local_rst;
  logic [BLOCKS-1:0] free;
  logic [BLOCKS-1:0] mask [EPOCHS];
  logic              mask_write_valid;
  logic [1:0]        mask_write_slot;
  logic [BLOCKS-1:0] candidate_bit;
  logic              alloc_pending;
  logic [7:0]        alloc_row;
  logic [BLOCKS-1:0] alloc_bit;
  logic [BLOCKS-1:0] free_bit;
  logic [BLOCKS-1:0] dropped;
  logic [BLOCKS-1:0] search;
  logic [BLOCKS-1:0] preferred;
  logic [BLOCKS-1:0] other;
  logic [7:0]        chosen;

  logic [4:0]        group_sum   [GROUPS];
  logic [4:0]        group_count [GROUPS];
  logic [8:0]        total;
  logic [8:0]        used;
  logic [9:0]        limit;
  logic [1:0]        settle;
  logic              change;

  // local reset copy
  always_ff @(posedge ingress_clk) begin
    local_rst <= core_rst;
  end

  assign candidate_bit = candidate_valid ? BLOCKS'(1) << candidate : '0;
  assign alloc_bit = alloc_pending ? BLOCKS'(1) << alloc_row : '0;
  assign free_bit = free_valid ? BLOCKS'(1) << free_row : '0;

  always_comb begin
    dropped = '0;
    for (int k = 0; k < EPOCHS; k++) begin
      if (bulk_free && slot_open[k]) begin
        dropped = dropped | mask[k];
      end
    end
  end

  // next candidate
  // The parity opposite to the current candidate comes first, so that one-beat packets
  // of successive allocations fall in alternate banks. The candidate itself has the other
  // parity, so only the second search has to skip it.
  assign search = free & ~alloc_bit;
  assign preferred = search & (candidate[0] ? EVEN_ROWS : ~EVEN_ROWS);
  assign other = search & ~candidate_bit & (candidate[0] ? ~EVEN_ROWS : EVEN_ROWS);
  assign chosen = preferred != '0 ? first_set(preferred) : first_set(other);

  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end
    else if (!candidate_valid || alloc_valid) begin
      candidate_valid <= preferred != '0 || other != '0;
      candidate <= chosen;
    end
  end

  // bitmap and allocation masks
  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      free <= {{(BLOCKS - NUM_QUEUES){1'b1}}, {NUM_QUEUES{1'b0}}};
    end
    else begin
      free <= (free & ~alloc_bit) | free_bit | dropped;
    end
  end

  // The allocated block leaves the bitmap and enters its epoch's mask one cycle after the
  // allocation, which keeps the packet decision of ingress off both. The search skips it
  // meanwhile. A slot that a commit closed meanwhile stays empty, and the block cannot be
  // released or cut back before the write.
  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      alloc_pending <= 1'b0;
      mask_write_valid <= 1'b0;
    end
    else begin
      alloc_pending <= alloc_valid;
      mask_write_valid <= alloc_mask_valid;
    end
  end

  always_ff @(posedge ingress_clk) begin
    if (alloc_valid) begin
      alloc_row <= candidate;
      mask_write_slot <= alloc_mask_slot;
    end
  end

  always_ff @(posedge ingress_clk) begin
    for (int k = 0; k < EPOCHS; k++) begin
      if (local_rst || bulk_free || !slot_open[k]) begin
        mask[k] <= '0;
      end
      else begin
        mask[k] <= mask[k] & ~free_bit;
        if (mask_write_valid && mask_write_slot == 2'(k)) begin
          mask[k][alloc_row] <= 1'b1;
        end
      end
    end
  end

  // occupancy, counted over two stages
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] = '0;
      for (int i = 0; i < BLOCKS / GROUPS; i++) begin
        group_sum[g] = group_sum[g] + 5'(!free[g*(BLOCKS/GROUPS) + i]);
      end
    end
  end

  always_ff @(posedge ingress_clk) begin
    group_count <= group_sum;
  end

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + 9'(group_count[g]);
    end
  end

  assign limit = 10'(buffer_watermark) + 10'(NUM_QUEUES);

  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      used <= 9'(NUM_QUEUES);
      buffer_above <= 1'b0;
    end
    else begin
      used <= total;
      buffer_above <= 10'(used) > limit;
    end
  end

  // the count settles three edges after the last change
  assign change = alloc_valid || alloc_pending || free_valid || bulk_free;

  always_ff @(posedge ingress_clk) begin
    if (local_rst) begin
      settle <= 2'd3;
    end
    else if (change) begin
      settle <= 2'd3;
    end
    else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  assign active = change || settle != 2'd0;

endmodule
