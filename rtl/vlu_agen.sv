// Address lanes

module vlu_agen #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 load_valid,
  input  logic [5:0]           load_slot,
  input  logic [47:0]          load_base,
  input  logic [47:0]          load_stride,
  input  logic                 load_ew64,
  input  logic                 load_gather,
  input  logic [15:0]          load_mask,
  input  logic [511:0]         load_index,
  output logic                 load_pop,

  output logic                 pass_valid,
  output logic [5:0]           pass_slot,
  output logic                 pass_ew64,
  output logic [LANES-1:0]     pass_lane_valid,
  output logic [46*LANES-1:0]  pass_lane_address,
  output logic [4*LANES-1:0]   pass_lane_dest,
  input  logic                 pass_ready
);

  // Four passes cover 16 elements down to four lanes
  localparam int PASS_SLOTS = 4;

  logic [1:0]       pass_index;
  logic [LANES-1:0] lane_enable;
  logic             lane_any;
  logic [3:0]       later_enabled;
  logic             last_pass;
  logic             a1_take;
  logic             a1_free;
  logic             a2_load;
  logic [47:0]      pass_step;
  logic [47:0]      pass_base;
  logic [47:0]      lane_offset [LANES];

  logic             a1_valid;
  logic [5:0]       a1_slot;
  logic             a1_ew64;
  logic [1:0]       a1_pass;
  logic [LANES-1:0] a1_lane_valid;
  logic [47:0]      a1_base;
  logic [47:0]      a1_offset [LANES];
  logic             a1_enable;
  logic             a1_clk;

  logic             a2_enable;
  logic             a2_clk;

  // Find enabled elements after each pass
  for (genvar p = 0; p < PASS_SLOTS; p++) begin : g_later
    if (LANES * (p + 1) < 16) begin : g_some
      assign later_enabled[p] = |load_mask[15:LANES*(p+1)];
    end else begin : g_none
      assign later_enabled[p] = 1'b0;
    end
  end

  assign last_pass = ~later_enabled[pass_index];

  // Form the lane offsets, stride multiples or gather indices
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [PASS_SLOTS-1:0] enable_by_pass;
    logic [47:0]           index_by_pass [PASS_SLOTS];
    logic [47:0]           stride_multiple;

    for (genvar p = 0; p < PASS_SLOTS; p++) begin : g_pass
      localparam int ELEMENT = LANES * p + l;
      if (ELEMENT < 8) begin : g_wide
        assign enable_by_pass[p] = load_mask[ELEMENT];
        assign index_by_pass[p]  = load_ew64 ? load_index[64*ELEMENT +: 48] : {16'b0, load_index[32*ELEMENT +: 32]};
      end else if (ELEMENT < 16) begin : g_narrow
        assign enable_by_pass[p] = load_mask[ELEMENT];
        assign index_by_pass[p]  = {16'b0, load_index[32*ELEMENT +: 32]};
      end else begin : g_none
        assign enable_by_pass[p] = 1'b0;
        assign index_by_pass[p]  = '0;
      end
    end

    // Multiply the stride by the lane number with shifts and one adder
    case (l)
      0: begin : g_times0
        assign stride_multiple = '0;
      end
      1: begin : g_times1
        assign stride_multiple = load_stride;
      end
      2: begin : g_times2
        assign stride_multiple = load_stride << 1;
      end
      3: begin : g_times3
        assign stride_multiple = (load_stride << 1) + load_stride;
      end
      4: begin : g_times4
        assign stride_multiple = load_stride << 2;
      end
      5: begin : g_times5
        assign stride_multiple = (load_stride << 2) + load_stride;
      end
      6: begin : g_times6
        assign stride_multiple = (load_stride << 2) + (load_stride << 1);
      end
      default: begin : g_times7
        assign stride_multiple = (load_stride << 3) - load_stride;
      end
    endcase

    assign lane_enable[l] = enable_by_pass[pass_index];
    assign lane_offset[l] = load_gather ? index_by_pass[pass_index] : stride_multiple;
  end

  assign lane_any = |lane_enable;

  // Step the pass base by LANES strides
  case (LANES)
    4: begin : g_step4
      assign pass_step = load_stride << 2;
    end
    5: begin : g_step5
      assign pass_step = (load_stride << 2) + load_stride;
    end
    6: begin : g_step6
      assign pass_step = (load_stride << 2) + (load_stride << 1);
    end
    7: begin : g_step7
      assign pass_step = (load_stride << 3) - load_stride;
    end
    default: begin : g_step8
      assign pass_step = load_stride << 3;
    end
  endcase

  assign pass_base = ((pass_index == 2'd0) | load_gather) ? load_base : a1_base + pass_step;

  // Advance the two stages under backpressure
  assign a2_load  = a1_valid & (~pass_valid | pass_ready);
  assign a1_free  = ~a1_valid | a2_load;
  assign a1_take  = load_valid & a1_free;
  assign load_pop = a1_take & last_pass;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_index <= '0;
      a1_valid   <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      if (a1_take) begin
        pass_index <= last_pass ? 2'd0 : pass_index + 2'd1;
      end
      if (a1_take) begin
        a1_valid <= lane_any;
      end else if (a2_load) begin
        a1_valid <= 1'b0;
      end
      if (a2_load) begin
        pass_valid <= 1'b1;
      end else if (pass_ready) begin
        pass_valid <= 1'b0;
      end
    end
  end

  // A1: register the pass base and lane offsets
  assign a1_enable = a1_take | core_reset;

  vlu_clock_gate u_a1_gate (
    .clk       (clk),
    .enable    (a1_enable),
    .scan_en   (scan_en),
    .gated_clk (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    if (core_reset) begin
      a1_slot       <= '0;
      a1_ew64       <= 1'b0;
      a1_pass       <= '0;
      a1_lane_valid <= '0;
      a1_base       <= '0;
      for (int l = 0; l < LANES; l++) begin
        a1_offset[l] <= '0;
      end
    end else begin
      a1_slot       <= load_slot;
      a1_ew64       <= load_ew64;
      a1_pass       <= pass_index;
      a1_lane_valid <= lane_enable;
      a1_base       <= pass_base;
      for (int l = 0; l < LANES; l++) begin
        a1_offset[l] <= lane_offset[l];
      end
    end
  end

  // A2: add the pass base to every lane
  assign a2_enable = a2_load | core_reset;

  vlu_clock_gate u_a2_gate (
    .clk       (clk),
    .enable    (a2_enable),
    .scan_en   (scan_en),
    .gated_clk (a2_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_add
    logic [45:0] element_word;
    logic [3:0]  element_dest;

    assign element_word = 46'((a1_base + a1_offset[l]) >> 2);
    assign element_dest = 4'(LANES * a1_pass + l);

    always_ff @(posedge a2_clk) begin
      if (core_reset) begin
        pass_lane_address[46*l +: 46] <= '0;
        pass_lane_dest[4*l +: 4]      <= '0;
      end else begin
        pass_lane_address[46*l +: 46] <= element_word;
        pass_lane_dest[4*l +: 4]      <= element_dest;
      end
    end
  end

  always_ff @(posedge a2_clk) begin
    if (core_reset) begin
      pass_slot       <= '0;
      pass_ew64       <= 1'b0;
      pass_lane_valid <= '0;
    end else begin
      pass_slot       <= a1_slot;
      pass_ew64       <= a1_ew64;
      pass_lane_valid <= a1_lane_valid;
    end
  end

endmodule
