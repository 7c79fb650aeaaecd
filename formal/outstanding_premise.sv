// Allocation ahead of groups check

module outstanding_premise_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         preset_n,
  input  logic         dsp_valid,
  input  logic [47:0]  dsp_base,
  input  logic [47:0]  dsp_stride,
  input  logic         dsp_ew64,
  input  logic         dsp_gather,
  input  logic [15:0]  dsp_mask,
  input  logic [4:0]   dsp_vd,
  input  logic [511:0] dsp_index,
  input  logic         vrf_wr_ready,
  input  logic         l1_req_ready,
  input  logic         l1_rsp_valid,
  input  logic         l1_rsp_hit,
  input  logic [3:0]   l1_rsp_mshr,
  input  logic [511:0] l1_rsp_data,
  input  logic         l1_fill_valid,
  input  logic [3:0]   l1_fill_mshr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata
);

  logic         dsp_ready;
  logic         vrf_wr_valid;
  logic [4:0]   vrf_wr_vd;
  logic [511:0] vrf_wr_data;
  logic [63:0]  vrf_wr_be;
  logic         l1_req_valid;
  logic [41:0]  l1_req_line;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  // Tap the allocation, the merge input and the core reset, connected after flattening
  (* keep *) logic       core_reset_tap;
  (* keep *) logic       alloc_valid_tap;
  (* keep *) logic [5:0] alloc_slot_tap;
  (* keep *) logic       xbar_valid_tap;
  (* keep *) logic [5:0] xbar_slot_tap;

  // Toggle clk in every step, and change the inputs only at its rising edges
  always @($global_clock) begin
    assume (clk != $past(clk));
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable({dsp_valid, dsp_base, dsp_stride, dsp_ew64, dsp_gather, dsp_mask, dsp_vd, dsp_index}));
      assume ($stable({vrf_wr_ready, l1_req_ready, l1_rsp_valid, l1_rsp_hit, l1_rsp_mshr, l1_rsp_data}));
      assume ($stable({l1_fill_valid, l1_fill_mshr}));
    end
  end

  // Hold rst_n low for the first three cycles
  logic [1:0] age = 2'd0;

  always @(posedge clk) begin
    age <= age == 2'd3 ? 2'd3 : age + 2'd1;
  end

  always @* begin
    if (age < 2'd3)
      assume (!rst_n);
  end

  // Note an allocation of slot 19 since the last reset edge
  logic allocated = 1'b0;

  always @(posedge clk) begin
    if (core_reset_tap)
      allocated <= 1'b0;
    else if (alloc_valid_tap && alloc_slot_tap == 6'd19)
      allocated <= 1'b1;
  end

  // Check that a group of slot 19 reaches the merge buffer only at or after its allocation
  always @* begin
    if (age == 2'd3 && !core_reset_tap && xbar_valid_tap && xbar_slot_tap == 6'd19)
      assert (allocated || (alloc_valid_tap && alloc_slot_tap == 6'd19));
  end

  vlu u_vlu (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .preset_n     (preset_n),
    .scan_en      (1'b0),
    .scan_in      (17'd0),
    .scan_out     (scan_out),
    .dsp_valid    (dsp_valid),
    .dsp_ready    (dsp_ready),
    .dsp_base     (dsp_base),
    .dsp_stride   (dsp_stride),
    .dsp_ew64     (dsp_ew64),
    .dsp_gather   (dsp_gather),
    .dsp_mask     (dsp_mask),
    .dsp_vd       (dsp_vd),
    .dsp_index    (dsp_index),
    .vrf_wr_valid (vrf_wr_valid),
    .vrf_wr_ready (vrf_wr_ready),
    .vrf_wr_vd    (vrf_wr_vd),
    .vrf_wr_data  (vrf_wr_data),
    .vrf_wr_be    (vrf_wr_be),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_line  (l1_req_line),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_hit   (l1_rsp_hit),
    .l1_rsp_mshr  (l1_rsp_mshr),
    .l1_rsp_data  (l1_rsp_data),
    .l1_fill_valid(l1_fill_valid),
    .l1_fill_mshr (l1_fill_mshr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

endmodule
