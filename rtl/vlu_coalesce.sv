// Line coalescer

module vlu_coalesce #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 pass_valid,
  input  logic [5:0]           pass_slot,
  input  logic                 pass_ew64,
  input  logic [LANES-1:0]     pass_lane_valid,
  input  logic [46*LANES-1:0]  pass_lane_address,
  input  logic [4*LANES-1:0]   pass_lane_dest,
  output logic                 pass_ready,

  output logic                 group_valid,
  output logic [41:0]          group_line,
  output logic [5:0]           group_slot,
  output logic                 group_ew64,
  output logic [LANES-1:0]     group_lane_valid,
  output logic [4*LANES-1:0]   group_lane_offset,
  output logic [4*LANES-1:0]   group_lane_dest,
  input  logic                 group_ready
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Place lane pair (low, high) in a flat vector
  function automatic int pair_index(int low, int high);
    return low * (2 * LANES - low - 1) / 2 + (high - low - 1);
  endfunction

  logic [41:0]        pass_line [LANES];
  logic [PAIRS-1:0]   pass_same_line;

  logic [LANES-1:0]   pending;
  logic [41:0]        pending_line [LANES];
  logic [PAIRS-1:0]   pending_same_line;
  logic [4*LANES-1:0] pending_offset;
  logic [4*LANES-1:0] pending_dest;
  logic [5:0]         pending_slot;
  logic               pending_ew64;

  logic               c1_valid;
  logic [LANES-1:0]   leader;
  logic [LANES-1:0]   member;
  logic [41:0]        leader_line;
  logic [LANES-1:0]   remaining;
  logic               last_group;
  logic               c1_advance;
  logic               c1_load;
  logic               c1_enable;
  logic               c1_clk;
  logic               group_enable;
  logic               group_clk;

  // Compare the incoming lines pairwise a stage ahead of the select
  for (genvar i = 0; i < LANES; i++) begin : g_line
    assign pass_line[i] = pass_lane_address[46*i+4 +: 42];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_row
    for (genvar j = i + 1; j < LANES; j++) begin : g_column
      assign pass_same_line[pair_index(i, j)] = pass_line[i] == pass_line[j];
    end
  end

  // Pick the lowest pending lane as leader and gather its line
  assign c1_valid = |pending;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      leader[i] = pending[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          leader[i] = leader[i] & ~pending[j];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      member[j] = leader[j];
      for (int i = 0; i < LANES; i++) begin
        if (i < j) begin
          member[j] = member[j] | (leader[i] & pending_same_line[pair_index(i, j)]);
        end else if (i > j) begin
          member[j] = member[j] | (leader[i] & pending_same_line[pair_index(j, i)]);
        end
      end
      member[j] = member[j] & pending[j];
    end
  end

  always_comb begin
    leader_line = '0;
    for (int i = 0; i < LANES; i++) begin
      leader_line = leader_line | (pending_line[i] & {42{leader[i]}});
    end
  end

  assign remaining  = pending & ~member;
  assign last_group = ~|remaining;

  // Send one group a cycle and load the next pass after the last group
  assign c1_advance = c1_valid & (~group_valid | group_ready);
  assign c1_load    = pass_valid & (~c1_valid | (c1_advance & last_group));
  assign pass_ready = c1_load;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending     <= '0;
      group_valid <= 1'b0;
    end else begin
      if (c1_load) begin
        pending <= pass_lane_valid;
      end else if (c1_advance) begin
        pending <= remaining;
      end
      if (c1_advance) begin
        group_valid <= 1'b1;
      end else if (group_ready) begin
        group_valid <= 1'b0;
      end
    end
  end

  // C1: hold the pass with its equality matrix
  assign c1_enable = c1_load | core_reset;

  vlu_clock_gate u_c1_gate (
    .clk       (clk),
    .enable    (c1_enable),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    if (core_reset) begin
      pending_offset    <= '0;
      pending_dest      <= '0;
      pending_slot      <= '0;
      pending_ew64      <= 1'b0;
      pending_same_line <= '0;
      for (int i = 0; i < LANES; i++) begin
        pending_line[i] <= '0;
      end
    end else begin
      pending_dest      <= pass_lane_dest;
      pending_slot      <= pass_slot;
      pending_ew64      <= pass_ew64;
      pending_same_line <= pass_same_line;
      for (int i = 0; i < LANES; i++) begin
        pending_offset[4*i +: 4] <= pass_lane_address[46*i +: 4];
        pending_line[i]          <= pass_line[i];
      end
    end
  end

  // Register the group record
  assign group_enable = c1_advance | core_reset;

  vlu_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (group_enable),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (core_reset) begin
      group_line        <= '0;
      group_slot        <= '0;
      group_ew64        <= 1'b0;
      group_lane_valid  <= '0;
      group_lane_offset <= '0;
      group_lane_dest   <= '0;
    end else begin
      group_line        <= leader_line;
      group_slot        <= pending_slot;
      group_ew64        <= pending_ew64;
      group_lane_valid  <= member;
      group_lane_offset <= pending_offset;
      group_lane_dest   <= pending_dest;
    end
  end

endmodule
