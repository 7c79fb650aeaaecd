// Replay age order check

module age_order_replay (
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

  // Tap the older_than vector of every entry of one bank, connected by age_order.tcl. Bit
  // 64 * i + j is set when entry j is older than entry i.
  (* keep *) logic [4095:0] older_than_tap;

  // Pick three entries in index order, the same in every cycle. Every cycle of three entries
  // has a lowest one, so the two directions checked below cover every labelling.
  (* anyconst *) logic [5:0] first;
  (* anyconst *) logic [5:0] second;
  (* anyconst *) logic [5:0] third;

  logic [63:0] first_onehot;
  logic [63:0] second_onehot;
  logic [63:0] third_onehot;

  assign first_onehot  = 64'd1 << first;
  assign second_onehot = 64'd1 << second;
  assign third_onehot  = 64'd1 << third;

  always @* begin
    assume (first < second && second < third);
  end

  // Note the first reset edge. The matrix flops start free, like the silicon.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_reset)
      reset_seen <= 1'b1;
  end

  logic [63:0] first_row;
  logic [63:0] second_row;
  logic [63:0] third_row;
  logic        first_second;
  logic        second_first;
  logic        second_third;
  logic        third_second;
  logic        first_third;
  logic        third_first;

  // Pick the rows of the three entries with an AND-OR, which the solver takes far more
  // easily than a variable index into the tap
  always @* begin
    first_row  = 64'd0;
    second_row = 64'd0;
    third_row  = 64'd0;
    for (integer i = 0; i < 64; i = i + 1) begin
      first_row  = first_row | (older_than_tap[64*i +: 64] & {64{first_onehot[i]}});
      second_row = second_row | (older_than_tap[64*i +: 64] & {64{second_onehot[i]}});
      third_row  = third_row | (older_than_tap[64*i +: 64] & {64{third_onehot[i]}});
    end
  end

  // Read each relation as the row of the younger entry at the column of the older
  assign first_second = |(second_row & first_onehot);
  assign second_first = |(first_row & second_onehot);
  assign second_third = |(third_row & second_onehot);
  assign third_second = |(second_row & third_onehot);
  assign first_third  = |(third_row & first_onehot);
  assign third_first  = |(first_row & third_onehot);

  // Check the relation: irreflexive, one way per pair, and no cycle after a reset
  always @* begin
    assert (!(|(first_row & first_onehot)));
    assert (first_second != second_first);
    assert (second_third != third_second);
    assert (first_third != third_first);
    if (reset_seen) begin
      assert (!(first_second && second_third && third_first));
      assert (!(second_first && third_second && first_third));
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
