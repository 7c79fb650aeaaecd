// Replay queue

module vlu_replay (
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
  output logic         reserve_valid,
  output logic [6:0]   reserve_entry,

  input  logic         replay_room,
  output logic         replay_valid,
  output logic [6:0]   replay_entry,
  output logic [127:0] replay_record,

  output logic         replay_waiting,
  output logic [7:0]   replay_occupancy,
  output logic         ev_fill
);

  localparam int ENTRIES = 64;
  localparam int PAIRS   = ENTRIES * (ENTRIES - 1) / 2;

  // Place pair (low, high) of the upper triangle in a flat vector
  function automatic int pair_index(int low, int high);
    return low * (2 * ENTRIES - low - 1) / 2 + (high - low - 1);
  endfunction

  // Keep the lowest set bit, with a prefix OR of logarithmic depth
  function automatic logic [ENTRIES-1:0] lowest_one(logic [ENTRIES-1:0] value);
    logic [ENTRIES-1:0] below;
    below = value << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return value & ~below;
  endfunction

  logic        fill_valid;
  logic [3:0]  fill_mshr;
  logic        bypass;
  logic        turn;
  logic        read_bank;
  logic [5:0]  read_index;
  logic        bank_select_next;

  logic [1:0]  claim_here;
  logic [1:0]  response_here;
  logic [1:0]  any_ready;
  logic [1:0]  any_waiting;
  logic [1:0]  grant;
  logic [5:0]  bank_read_index  [2];
  logic [63:0] bank_rdata_lo    [2];
  logic [63:0] bank_rdata_hi    [2];
  logic [5:0]  candidate_next   [2];
  logic [1:0]  candidate_found_next;
  logic [6:0]  free_count       [2];
  logic [6:0]  free_after_claim [2];
  logic [6:0]  free_count_next  [2];

  // Register the fill notice at the edge
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_valid <= 1'b0;
      fill_mshr  <= '0;
    end else begin
      fill_valid <= l1_fill_valid;
      fill_mshr  <= l1_fill_mshr;
    end
  end

  assign ev_fill = fill_valid;

  // Wake a group whose miss response meets its own fill notice
  assign bypass = fill_valid & (fill_mshr == rsp_mshr);

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic [ENTRIES-1:0] valid;
    logic [ENTRIES-1:0] in_flight;
    logic [ENTRIES-1:0] ready;
    logic [3:0]         mshr [ENTRIES];
    logic [PAIRS-1:0]   older;
    logic [PAIRS-1:0]   older_next;

    logic [ENTRIES-1:0] claim_onehot;
    logic [ENTRIES-1:0] response_onehot;
    logic [ENTRIES-1:0] match;
    logic [ENTRIES-1:0] ready_now;
    logic [ENTRIES-1:0] select;
    logic [ENTRIES-1:0] granted;
    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] reserved_onehot;
    logic [ENTRIES-1:0] free_left;
    logic [ENTRIES-1:0] idle_onehot;
    logic [ENTRIES-1:0] after_claim_onehot;
    logic [5:0]         idle_index;
    logic [5:0]         after_claim_index;
    logic               age_enable;
    logic               age_clk;

    // Decode the claim and the response for this bank
    assign claim_here[k]    = claim & (claim_entry[6] == 1'(k));
    assign response_here[k] = rsp_valid & (rsp_entry[6] == 1'(k));

    for (genvar i = 0; i < ENTRIES; i++) begin : g_decode
      assign reserved_onehot[i] = claim_entry[5:0] == 6'(i);
      assign claim_onehot[i]    = claim_here[k] & reserved_onehot[i];
      assign response_onehot[i] = response_here[k] & (rsp_entry[5:0] == 6'(i));
    end

    // Register a copy of the fill notice for each half of the bank. The copies cut the
    // fan-out of the notice from 512 compare inputs to 128 each, which saves about 150 ps of
    // buffering in the wakeup loop. Synthesis keeps them apart (flow/synth.tcl).
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       fill_copy_valid;
      logic [3:0] fill_copy_mshr;

      always_ff @(posedge clk) begin
        if (core_reset) begin
          fill_copy_valid <= 1'b0;
          fill_copy_mshr  <= '0;
        end else begin
          fill_copy_valid <= l1_fill_valid;
          fill_copy_mshr  <= l1_fill_mshr;
        end
      end

      // Compare the fill notice with every parked group of this half
      for (genvar i = h * ENTRIES / 2; i < (h + 1) * ENTRIES / 2; i++) begin : g_match
        assign match[i] = fill_copy_valid & valid[i] & ~in_flight[i] & (mshr[i] == fill_copy_mshr);
      end
    end

    assign ready_now = ready | match;

    // Select the oldest ready group on the updated ready bits
    for (genvar i = 0; i < ENTRIES; i++) begin : g_select
      logic [ENTRIES-1:0] older_than;

      for (genvar j = 0; j < ENTRIES; j++) begin : g_pair
        if (j < i) begin : g_below
          assign older_than[j] = older[pair_index(j, i)];
        end else if (j > i) begin : g_above
          assign older_than[j] = ~older[pair_index(i, j)];
        end else begin : g_self
          assign older_than[j] = 1'b0;
        end
      end

      assign select[i] = ready_now[i] & ~|(ready_now & older_than);
    end

    assign any_ready[k]   = |ready_now;
    assign any_waiting[k] = |ready;

    always_comb begin
      bank_read_index[k] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        bank_read_index[k] = bank_read_index[k] | (6'(i) & {6{select[i]}});
      end
    end

    assign granted = select & {ENTRIES{grant[k]}};

    // Update the entry flops
    always_ff @(posedge clk) begin
      if (core_reset) begin
        valid     <= '0;
        in_flight <= '0;
        ready     <= '0;
        for (int i = 0; i < ENTRIES; i++) begin
          mshr[i] <= '0;
        end
      end else begin
        valid     <= claim_onehot | (valid & ~(response_onehot & {ENTRIES{rsp_hit}}));
        in_flight <= claim_onehot | granted | (in_flight & ~response_onehot);
        ready     <= (response_onehot & {ENTRIES{~rsp_hit & bypass}}) | (ready_now & ~granted);
        for (int i = 0; i < ENTRIES; i++) begin
          if (response_onehot[i] & ~rsp_hit) begin
            mshr[i] <= rsp_mshr;
          end
        end
      end
    end

    // Make a claimed entry younger than every other entry of the bank
    assign age_enable = claim_here[k] | core_reset;

    vlu_clock_gate u_age_gate (
      .clk       (clk),
      .enable    (age_enable),
      .scan_en   (scan_en),
      .gated_clk (age_clk)
    );

    for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
      for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_column
        assign older_next[pair_index(i, j)] = claim_onehot[j] | (older[pair_index(i, j)] & ~claim_onehot[i]);
      end
    end

    always_ff @(posedge age_clk) begin
      if (core_reset) begin
        older <= '0;
      end else begin
        older <= older_next;
      end
    end

    // Find the lowest free entry for the next reservation, with and without this cycle's claim
    assign free               = ~valid;
    assign free_left          = free & ~reserved_onehot;
    assign idle_onehot        = lowest_one(free);
    assign after_claim_onehot = lowest_one(free_left);

    always_comb begin
      idle_index        = '0;
      after_claim_index = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        idle_index        = idle_index | (6'(i) & {6{idle_onehot[i]}});
        after_claim_index = after_claim_index | (6'(i) & {6{after_claim_onehot[i]}});
      end
    end

    // Skip the entry claimed now, which is the reserved one
    assign candidate_next[k]       = claim_here[k] ? after_claim_index : idle_index;
    assign candidate_found_next[k] = claim_here[k] ? |free_left : |free;
    assign free_after_claim[k]     = free_count[k] - {6'b0, claim_here[k]};
    assign free_count_next[k]      = free_after_claim[k] + {6'b0, response_here[k] & rsp_hit};

    // Hold the records in two macros, bits 63:0 and 127:64
    vlu_sram_64x64 u_sram_lo (
      .clk   (clk),
      .ren   (grant[k]),
      .raddr (bank_read_index[k]),
      .rdata (bank_rdata_lo[k]),
      .wen   (claim_here[k]),
      .waddr (claim_entry[5:0]),
      .wdata (claim_record[63:0]),
      .wmask ({64{1'b1}})
    );

    vlu_sram_64x64 u_sram_hi (
      .clk   (clk),
      .ren   (grant[k]),
      .raddr (bank_read_index[k]),
      .rdata (bank_rdata_hi[k]),
      .wen   (claim_here[k]),
      .waddr (claim_entry[5:0]),
      .wdata (claim_record[127:64]),
      .wmask ({64{1'b1}})
    );
  end

  // Let the banks take turns among those with a ready group
  assign grant[0] = any_ready[0] & replay_room & (~any_ready[1] | ~turn);
  assign grant[1] = any_ready[1] & replay_room & (~any_ready[0] | turn);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn         <= 1'b0;
      replay_valid <= 1'b0;
      read_bank    <= 1'b0;
      read_index   <= '0;
    end else begin
      if (grant[0]) begin
        turn <= 1'b1;
      end else if (grant[1]) begin
        turn <= 1'b0;
      end
      replay_valid <= grant[0] | grant[1];
      read_bank    <= grant[1];
      read_index   <= grant[1] ? bank_read_index[1] : bank_read_index[0];
    end
  end

  // Pass the read record to the request queue
  assign replay_entry  = {read_bank, read_index};
  assign replay_record = read_bank ? {bank_rdata_hi[1], bank_rdata_lo[1]} : {bank_rdata_hi[0], bank_rdata_lo[0]};

  // Tell the probe unit that a woken group may wait, from an earlier cycle or from this
  // cycle's compare. The registered fill notice stands in for the compare, which would put
  // the wakeup loop into the new-probe path.
  assign replay_waiting = (|any_waiting) | fill_valid;

  // Reserve a free entry in the bank with more free entries, bank 0 on a tie
  // Entries freed by this cycle's hit count from the next cycle on, like the candidates.
  assign bank_select_next = free_after_claim[1] > free_after_claim[0];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_count[0]    <= 7'd64;
      free_count[1]    <= 7'd64;
      reserve_valid    <= 1'b0;
      reserve_entry    <= '0;
      replay_occupancy <= '0;
    end else begin
      free_count[0]    <= free_count_next[0];
      free_count[1]    <= free_count_next[1];
      reserve_valid    <= candidate_found_next[bank_select_next];
      reserve_entry    <= {bank_select_next, candidate_next[bank_select_next]};
      replay_occupancy <= replay_occupancy + {7'b0, claim} - {7'b0, rsp_valid & rsp_hit};
    end
  end

endmodule
