// Replay select check

module age_select_replay (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         l1_fill_valid,
  input  logic [3:0]   l1_fill_mshr,
  input  logic         rsp_valid,
  input  logic         rsp_hit,
  input  logic [3:0]   rsp_mshr,
  input  logic [6:0]   rsp_entry,
  input  logic         claim,
  input  logic [6:0]   claim_entry,
  input  logic [127:0] claim_record,
  input  logic         replay_room
);

  // Tap the older_than vectors as in age_order.sv, and the bank's select, ready bits and read
  // index. age_order.tcl cuts ready_now loose from the entry flops.
  (* keep *) logic [4095:0] older_than_tap;
  (* keep *) logic [63:0]   select_tap;
  (* keep *) logic [63:0]   ready_now_tap;
  (* keep *) logic [5:0]    read_index_tap;

  // Hold the ready bits and the matrix still. With no claim and no reset the age clock gate
  // keeps the matrix, whatever value it starts from.
  (* anyconst *) logic [63:0] ready;

  always @* begin
    assume (ready_now_tap == ready);
    assume (!claim && !core_reset);
  end

  // Check that two distinct entries are never selected together
  (* anyconst *) logic [5:0] entry;
  (* anyconst *) logic [5:0] other;

  always @* begin
    if (entry != other)
      assert (!(select_tap[entry] && select_tap[other]));
  end

  // Scan the entries in index order, one a cycle, and keep an oldest ready entry so far
  logic [6:0]  position = 7'd0;
  logic [5:0]  oldest = 6'd0;
  logic        found = 1'b0;
  logic [5:0]  step;
  logic [63:0] scanned;
  logic [63:0] step_onehot;
  logic [63:0] oldest_onehot;

  assign step          = position[5:0];
  assign scanned       = position[6] ? {64{1'b1}} : (64'd1 << position) - 64'd1;
  assign step_onehot   = 64'd1 << step;
  assign oldest_onehot = 64'd1 << oldest;

  // Pick the rows of the scanned and the kept entry, and the column of the kept entry
  logic [63:0] step_row;
  logic [63:0] oldest_row;
  logic [63:0] oldest_column;
  logic        step_older;

  always @* begin
    step_row   = 64'd0;
    oldest_row = 64'd0;
    for (integer i = 0; i < 64; i = i + 1) begin
      step_row         = step_row | (older_than_tap[64*i +: 64] & {64{step_onehot[i]}});
      oldest_row       = oldest_row | (older_than_tap[64*i +: 64] & {64{oldest_onehot[i]}});
      oldest_column[i] = |(older_than_tap[64*i +: 64] & oldest_onehot);
    end
  end

  assign step_older = |(oldest_row & step_onehot);

  always @(posedge clk) begin
    if (position != 7'd64)
      position <= position + 7'd1;
    if (!position[6] && ready[step] && (!found || step_older)) begin
      oldest <= step;
      found  <= 1'b1;
    end
  end

  // Take every triple through the scanned entry and the kept one as free of cycles, as
  // age_order.sv proves for every triple in every reachable state
  always @* begin
    if (!position[6])
      assume ((step_row & {64{step_older}} & oldest_column) == 64'd0);
  end

  // Check the scan, then the select and the read index once every ready entry is scanned
  always @* begin
    assert (position <= 7'd64);
    assert (found == |(ready & scanned));
    if (found) begin
      assert (ready[oldest] && scanned[oldest]);
      assert ((ready & scanned & oldest_row) == 64'd0);
    end
    if (position[6])
      assert ((ready & ~scanned) == 64'd0);
    if (found && (ready & ~scanned) == 64'd0) begin
      assert (select_tap[oldest]);
      assert (ready[read_index_tap]);
    end
  end

  vlu_replay u_replay (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .l1_fill_valid    (l1_fill_valid),
    .l1_fill_mshr     (l1_fill_mshr),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_mshr         (rsp_mshr),
    .rsp_entry        (rsp_entry),
    .claim            (claim),
    .claim_entry      (claim_entry),
    .claim_record     (claim_record),
    .reserve_valid    (),
    .reserve_entry    (),
    .replay_room      (replay_room),
    .replay_valid     (),
    .replay_entry     (),
    .replay_record    (),
    .replay_waiting   (),
    .replay_occupancy (),
    .ev_fill          ()
  );

endmodule
