// Crossbar to the merge banks

module vlu_xbar #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic                ext_valid,
  input  logic [5:0]          ext_slot,
  input  logic                ext_ew64,
  input  logic [LANES-1:0]    ext_lane_valid,
  input  logic [64*LANES-1:0] ext_lane_data,
  input  logic [4*LANES-1:0]  ext_lane_dest,
  output logic                xbar_valid,
  output logic [5:0]          xbar_slot,
  output logic [7:0]          xbar_bank_en,
  output logic [511:0]        xbar_data,
  output logic [511:0]        xbar_mask,
  output logic [4:0]          xbar_count
);

  logic [7:0] low_write;
  logic [7:0] high_write;
  logic [7:0] low_write_q;
  logic [7:0] high_write_q;
  logic [4:0] count;

  // Count the elements of the group
  always_comb begin
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count = count + {4'b0, ext_lane_valid[lane]};
    end
  end

  // Register the group control
  always_ff @(posedge clk) begin
    if (core_reset) begin
      xbar_valid <= 1'b0;
      xbar_slot <= '0;
      xbar_count <= '0;
      low_write_q <= '0;
      high_write_q <= '0;
    end else begin
      xbar_valid <= ext_valid;
      xbar_count <= ext_valid ? count : 5'd0;
      low_write_q <= low_write & {8{ext_valid}};
      high_write_q <= high_write & {8{ext_valid}};
      if (ext_valid) begin
        xbar_slot <= ext_slot;
      end
    end
  end

  assign xbar_bank_en = low_write_q | high_write_q;

  // Steer each lane to its bank and half
  // A 64-bit element e fills both halves of bank e, and a 32-bit element e fills half e%2 of bank
  // e/2. The width is folded into the selects, so it never reaches a data bit.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [LANES-1:0] whole_select;
    logic [LANES-1:0] low_half_select;
    logic [LANES-1:0] high_half_select;
    logic [LANES-1:0] low_select;
    logic [LANES-1:0] high_select;
    logic [31:0]      low_data;
    logic [31:0]      high_data;
    logic             load;
    logic             gated_clk;
    logic [63:0]      data_q;

    // Match lane destinations
    for (genvar lane = 0; lane < LANES; lane++) begin : g_match
      logic [3:0] dest;

      assign dest = ext_lane_dest[4*lane +: 4];
      assign whole_select[lane] = ext_lane_valid[lane] & ext_ew64 & (dest == 4'(bank));
      assign low_half_select[lane] = ext_lane_valid[lane] & ~ext_ew64 & (dest == 4'(2*bank));
      assign high_half_select[lane] = ext_lane_valid[lane] & ~ext_ew64 & (dest == 4'(2*bank+1));
    end

    assign low_select = whole_select | low_half_select;
    assign high_select = whole_select | high_half_select;

    // Merge the selected lanes
    always_comb begin
      low_data = '0;
      high_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        low_data = low_data | ({32{low_select[lane]}} & ext_lane_data[64*lane +: 32]);
        high_data = high_data | ({32{whole_select[lane]}} & ext_lane_data[64*lane+32 +: 32]);
        high_data = high_data | ({32{high_half_select[lane]}} & ext_lane_data[64*lane +: 32]);
      end
    end

    assign low_write[bank] = |low_select;
    assign high_write[bank] = |high_select;

    // Register the bank data
    // Every bank loads on every group, because the lane match is too deep to meet the clock
    // gate's setup ahead of its early clock.
    assign load = ext_valid | core_reset;

    vlu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        data_q <= '0;
      end else begin
        data_q <= {high_data, low_data};
      end
    end

    assign xbar_data[64*bank +: 64] = data_q;
    assign xbar_mask[64*bank +: 64] = {{32{high_write_q[bank]}}, {32{low_write_q[bank]}}};
  end

endmodule
