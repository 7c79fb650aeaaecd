// Response register and element extract

module vlu_extract #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic                l1_rsp_valid,
  input  logic                l1_rsp_hit,
  input  logic [3:0]          l1_rsp_mshr,
  input  logic [511:0]        l1_rsp_data,
  input  logic                meta_valid,
  input  logic [5:0]          meta_slot,
  input  logic                meta_ew64,
  input  logic [LANES-1:0]    meta_lane_valid,
  input  logic [4*LANES-1:0]  meta_lane_offset,
  input  logic [4*LANES-1:0]  meta_lane_dest,
  input  logic [6:0]          meta_entry,
  output logic                meta_pop,
  output logic                rsp_valid,
  output logic                rsp_hit,
  output logic [3:0]          rsp_mshr,
  output logic [6:0]          rsp_entry,
  output logic                ev_hit,
  output logic                ev_miss,
  output logic                ev_orphan,
  output logic                ext_valid,
  output logic [5:0]          ext_slot,
  output logic                ext_ew64,
  output logic [LANES-1:0]    ext_lane_valid,
  output logic [64*LANES-1:0] ext_lane_data,
  output logic [4*LANES-1:0]  ext_lane_dest
);

  logic              response_valid;
  logic              response_hit;
  logic [3:0]        response_mshr;
  logic [15:0][31:0] response_word;
  logic              matched;
  logic              hit_matched;

  // Register the response
  // The line is sampled every cycle because it is used only in the cycle after it arrives.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
      response_hit <= 1'b0;
      response_mshr <= '0;
      response_word <= '0;
    end else begin
      response_valid <= l1_rsp_valid;
      response_hit <= l1_rsp_hit;
      response_mshr <= l1_rsp_mshr;
      response_word <= l1_rsp_data;
    end
  end

  // Pair with the probe FIFO head
  assign matched = response_valid & meta_valid;
  assign hit_matched = matched & response_hit;
  assign meta_pop = matched;

  // Report to the replay queue
  assign rsp_valid = matched;
  assign rsp_hit = response_hit;
  assign rsp_mshr = response_mshr;
  assign rsp_entry = meta_entry;

  // Count events
  assign ev_hit = hit_matched;
  assign ev_miss = matched & ~response_hit;
  assign ev_orphan = response_valid & ~meta_valid;

  // Register the group fields
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ext_valid <= 1'b0;
      ext_lane_valid <= '0;
      ext_slot <= '0;
      ext_ew64 <= 1'b0;
      ext_lane_dest <= '0;
    end else begin
      ext_valid <= hit_matched;
      ext_lane_valid <= meta_lane_valid & {LANES{hit_matched}};
      if (hit_matched) begin
        ext_slot <= meta_slot;
        ext_ew64 <= meta_ew64;
        ext_lane_dest <= meta_lane_dest;
      end
    end
  end

  // Extract each lane's element
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  offset;
    logic [15:0] low_select;
    logic [7:0]  high_select;
    logic [31:0] low_half;
    logic [31:0] high_half;
    logic        load;
    logic        gated_clk;
    logic [63:0] element_q;

    // Decode the word selects
    // The low half takes 32-bit word offset, or word 2*offset[3:1] of a 64-bit element, and the
    // high half takes word 2*offset[3:1]+1 of a 64-bit element only.
    assign offset = meta_lane_offset[4*lane +: 4];

    for (genvar word = 0; word < 16; word++) begin : g_low
      if (word % 2 == 0) begin : g_even
        assign low_select[word] = meta_ew64 ? (offset[3:1] == 3'(word/2)) : (offset == 4'(word));
      end else begin : g_odd
        assign low_select[word] = ~meta_ew64 & (offset == 4'(word));
      end
    end

    for (genvar word = 0; word < 8; word++) begin : g_high
      assign high_select[word] = meta_ew64 & (offset[3:1] == 3'(word));
    end

    // Select the words
    always_comb begin
      low_half = '0;
      high_half = '0;
      for (int word = 0; word < 16; word++) begin
        low_half = low_half | ({32{low_select[word]}} & response_word[word]);
      end
      for (int word = 0; word < 8; word++) begin
        high_half = high_half | ({32{high_select[word]}} & response_word[2*word+1]);
      end
    end

    // Load only lanes that carry an element
    assign load = (hit_matched & meta_lane_valid[lane]) | core_reset;

    vlu_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        element_q <= '0;
      end else begin
        element_q <= {high_half, low_half};
      end
    end

    assign ext_lane_data[64*lane +: 64] = element_q;
  end

endmodule
