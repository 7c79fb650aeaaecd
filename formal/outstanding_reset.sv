// Outstanding count reset check

module outstanding_reset_merge #(
  parameter bit EARLY_GROUP = 0
) (
  input  logic         clk,
  input  logic         core_reset,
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
  output logic [63:0]  slot_done,
  output logic [4:0]   allocated_count
);

  logic [511:0] rd_data;

  // Tap the count and the group decode of slot 19, connected inside the merge buffer after
  // flattening (outstanding_reset.tcl)
  (* keep *) logic [4:0]  count_tap;
  (* keep *) logic [63:0] group_select_tap;

  // Note an allocation of slot 19 since the last reset edge
  logic allocated = 1'b0;

  always @(posedge clk) begin
    if (core_reset)
      allocated <= 1'b0;
    else if (alloc_valid && alloc_slot == 6'd19)
      allocated <= 1'b1;
  end

  // Let a group of slot 19 arrive only at or after the allocation of its slot
  always @* begin
    if (!EARLY_GROUP && !core_reset && xbar_valid && xbar_slot == 6'd19)
      assume (allocated || (alloc_valid && alloc_slot == 6'd19));
  end

  // Check that a decoded group of slot 19 follows its allocation, a step that the induction needs
  always @* begin
    if (!EARLY_GROUP)
      assert (!group_select_tap[19] || allocated);
  end

  // Compare the count of slot 19 between the copies only once the slot is allocated
  assign allocated_count = allocated ? count_tap : 5'd0;

  // Leave the row read unconnected, because no bank write depends on the counts
  vlu_merge u_merge (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (1'b0),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_count  (alloc_count),
    .xbar_valid   (xbar_valid),
    .xbar_slot    (xbar_slot),
    .xbar_bank_en (xbar_bank_en),
    .xbar_data    (xbar_data),
    .xbar_mask    (xbar_mask),
    .xbar_count   (xbar_count),
    .rd_en        (rd_en),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data),
    .slot_done    (slot_done)
  );

endmodule
