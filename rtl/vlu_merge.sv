// Merge buffer

module vlu_merge (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [4:0]   alloc_count,
  input  logic         xbar_valid,
  input  logic [5:0]   xbar_slot,
  input  logic [7:0]   xbar_bank_en,
  input  logic [511:0] xbar_data,
  input  logic [511:0] xbar_mask,
  input  logic [4:0]   xbar_count,
  input  logic         rd_en,
  input  logic [5:0]   rd_slot,
  output logic [511:0] rd_data,
  output logic [63:0]  slot_done
);

  logic [63:0] group_select;
  logic [4:0]  group_count;
  logic [4:0]  outstanding [64];
  logic [4:0]  current;
  logic [4:0]  remaining;

  // Register the writes beside each bank
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        write;
    logic        write_q;
    logic        load;
    logic        gated_clk;
    logic [5:0]  row_q;
    logic [63:0] data_q;
    logic        low_mask_q;
    logic        high_mask_q;

    assign write = xbar_valid & xbar_bank_en[bank];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_q <= 1'b0;
      end else begin
        write_q <= write;
      end
    end

    // Hold the row, data and mask between writes
    // Elements are whole 32-bit words, so one flop for each half holds the write mask.
    assign load = write | core_reset;

    vlu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        row_q <= '0;
        data_q <= '0;
        low_mask_q <= 1'b0;
        high_mask_q <= 1'b0;
      end else begin
        row_q <= xbar_slot;
        data_q <= xbar_data[64*bank +: 64];
        low_mask_q <= &xbar_mask[64*bank +: 32];
        high_mask_q <= &xbar_mask[64*bank+32 +: 32];
      end
    end

    vlu_sram_64x64 u_sram (
      .clk   (clk),
      .ren   (rd_en),
      .raddr (rd_slot),
      .rdata (rd_data[64*bank +: 64]),
      .wen   (write_q),
      .waddr (row_q),
      .wdata (data_q),
      .wmask ({{32{high_mask_q}}, {32{low_mask_q}}})
    );
  end

  // Decode the group's slot one cycle ahead of its count update
  always_ff @(posedge clk) begin
    if (core_reset) begin
      group_select <= '0;
      group_count <= '0;
    end else begin
      group_select <= 64'(xbar_valid) << xbar_slot;
      group_count <= xbar_count;
    end
  end

  // Subtract the group from its slot
  always_comb begin
    current = '0;
    for (int slot = 0; slot < 64; slot++) begin
      current = current | (outstanding[slot] & {5{group_select[slot]}});
    end
  end

  assign remaining = current - group_count;

  // Count the elements still to come
  // A slot is marked done at the edge that writes its last group, so retire reads it no earlier
  // than the next edge.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int slot = 0; slot < 64; slot++) begin
        outstanding[slot] <= '0;
      end
      slot_done <= '0;
    end else begin
      for (int slot = 0; slot < 64; slot++) begin
        if (alloc_valid & (alloc_slot == 6'(slot))) begin
          outstanding[slot] <= alloc_count;
          slot_done[slot] <= alloc_count == 5'd0;
        end else if (group_select[slot]) begin
          outstanding[slot] <= remaining;
          slot_done[slot] <= outstanding[slot] == group_count;
        end
      end
    end
  end

endmodule
