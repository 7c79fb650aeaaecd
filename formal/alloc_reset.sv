// Allocation reset check

module alloc_reset_system #(
  parameter int RESET_CYCLES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dsp_valid,
  input  logic [47:0]  dsp_base,
  input  logic [47:0]  dsp_stride,
  input  logic         dsp_ew64,
  input  logic         dsp_gather,
  input  logic [15:0]  dsp_mask,
  input  logic [4:0]   dsp_vd,
  input  logic [511:0] dsp_index,
  input  logic         cfg_valid,
  input  logic         cfg_dsp_en,
  input  logic [6:0]   cfg_wmark_loads,
  input  logic         load_pop,
  input  logic         xbar_valid,
  input  logic [5:0]   xbar_slot,
  input  logic [7:0]   xbar_bank_en,
  input  logic [511:0] xbar_data,
  input  logic [511:0] xbar_mask,
  input  logic [4:0]   xbar_count,
  input  logic [511:0] rd_data,
  input  logic         vrf_wr_ready,
  output logic         dsp_ready,
  output logic         load_valid,
  output logic [5:0]   load_slot,
  output logic [47:0]  load_base,
  output logic [47:0]  load_stride,
  output logic         load_ew64,
  output logic         load_gather,
  output logic [15:0]  load_mask,
  output logic [511:0] load_index,
  output logic [6:0]   loads_in_flight,
  output logic         ev_load,
  output logic         rd_en,
  output logic [5:0]   rd_slot,
  output logic         vrf_wr_valid,
  output logic [4:0]   vrf_wr_vd,
  output logic [511:0] vrf_wr_data,
  output logic [63:0]  vrf_wr_be
);

  logic         core_reset_n;
  logic         core_reset;
  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic [4:0]   alloc_vd;
  logic         alloc_ew64;
  logic [15:0]  alloc_mask;
  logic [4:0]   alloc_count;
  logic         retire_done;
  logic [63:0]  slot_done;
  logic [511:0] merge_rd_data;

  // Keep the last three samples of rst_n and the cycles since power-on, up to 3
  logic [2:0] rst_n_history = 3'b000;
  logic [1:0] age = 2'd0;

  always @(posedge clk) begin
    rst_n_history <= {rst_n_history[1:0], rst_n};
    age <= age == 2'd3 ? 2'd3 : age + 2'd1;
  end

  // Hold rst_n low at power-on, and let it rise only after RESET_CYCLES low samples
  always @* begin
    if (age < 2'd3)
      assume (!rst_n);
    if (rst_n && !rst_n_history[0])
      assume ((RESET_CYCLES < 2 || !rst_n_history[1]) && (RESET_CYCLES < 3 || !rst_n_history[2]));
  end

  // Check that the synchronizer output is rst_n two edges late, a step that the induction needs
  always @* begin
    if (age == 2'd3)
      assert (core_reset_n == rst_n_history[1]);
  end

  // Elaborated on its own, so it takes its default width of 1
  vlu_sync u_core_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  vlu_dispatch u_dispatch (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (1'b0),
    .dsp_valid       (dsp_valid),
    .dsp_ready       (dsp_ready),
    .dsp_base        (dsp_base),
    .dsp_stride      (dsp_stride),
    .dsp_ew64        (dsp_ew64),
    .dsp_gather      (dsp_gather),
    .dsp_mask        (dsp_mask),
    .dsp_vd          (dsp_vd),
    .dsp_index       (dsp_index),
    .cfg_valid       (cfg_valid),
    .cfg_dsp_en      (cfg_dsp_en),
    .cfg_wmark_loads (cfg_wmark_loads),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_vd        (alloc_vd),
    .alloc_ew64      (alloc_ew64),
    .alloc_mask      (alloc_mask),
    .alloc_count     (alloc_count),
    .retire_done     (retire_done),
    .loads_in_flight (loads_in_flight),
    .ev_load         (ev_load),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_base       (load_base),
    .load_stride     (load_stride),
    .load_ew64       (load_ew64),
    .load_gather     (load_gather),
    .load_mask       (load_mask),
    .load_index      (load_index),
    .load_pop        (load_pop)
  );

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
    .rd_data      (merge_rd_data),
    .slot_done    (slot_done)
  );

  // Take the row read from an input, which both copies share
  vlu_retire u_retire (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (1'b0),
    .alloc_valid  (alloc_valid),
    .alloc_slot   (alloc_slot),
    .alloc_vd     (alloc_vd),
    .alloc_ew64   (alloc_ew64),
    .alloc_mask   (alloc_mask),
    .slot_done    (slot_done),
    .rd_en        (rd_en),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data),
    .vrf_wr_valid (vrf_wr_valid),
    .vrf_wr_ready (vrf_wr_ready),
    .vrf_wr_vd    (vrf_wr_vd),
    .vrf_wr_data  (vrf_wr_data),
    .vrf_wr_be    (vrf_wr_be),
    .retire_done  (retire_done)
  );

endmodule
