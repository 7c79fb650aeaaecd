// Allocation ahead of groups check

module outstanding_premise_unit #(
  parameter bit BACK = 1
) (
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

  // Tap every register that carries a slot or marks it valid, connected by
  // outstanding_premise.tcl. Vectors hold one field per entry, entry 0 in the low bits, and
  // the replay entries of bank 1 above those of bank 0.
  (* keep *) logic          core_reset_tap;
  (* keep *) logic          alloc_valid_tap;
  (* keep *) logic [5:0]    alloc_slot_tap;

  (* keep *) logic          capture_valid_tap;
  (* keep *) logic          capture_select_tap;
  (* keep *) logic          read_select_tap;
  (* keep *) logic [1:0]    entry_held_tap;
  (* keep *) logic [5:0]    slot_counter_tap;
  (* keep *) logic [5:0]    head_slot_tap;

  (* keep *) logic          a1_valid_tap;
  (* keep *) logic [5:0]    a1_slot_tap;
  (* keep *) logic          pass_valid_tap;
  (* keep *) logic [5:0]    pass_slot_tap;

  (* keep *) logic [3:0]    pending_tap;
  (* keep *) logic [5:0]    pending_slot_tap;
  (* keep *) logic          group_valid_tap;
  (* keep *) logic [5:0]    group_slot_tap;

  (* keep *) logic [2:0]    queue_valid_tap;
  (* keep *) logic [17:0]   queue_slot_tap;
  (* keep *) logic [20:0]   queue_entry_tap;
  (* keep *) logic [3:0]    fifo_count_tap;
  (* keep *) logic [2:0]    write_pointer_tap;
  (* keep *) logic [2:0]    read_pointer_tap;
  (* keep *) logic          meta_valid_tap;
  (* keep *) logic [47:0]   fifo_slot_tap;
  (* keep *) logic [55:0]   fifo_entry_tap;

  (* keep *) logic [127:0]  entry_valid_tap;
  (* keep *) logic [127:0]  entry_ready_tap;
  (* keep *) logic [127:0]  ready_now_tap;
  (* keep *) logic [11:0]   read_address_tap;
  (* keep *) logic [767:0]  row_slot_tap;
  (* keep *) logic          replay_valid_tap;
  (* keep *) logic          read_bank_tap;
  (* keep *) logic [5:0]    read_index_tap;
  (* keep *) logic [11:0]   read_slot_tap;

  (* keep *) logic          ext_valid_tap;
  (* keep *) logic [5:0]    ext_slot_tap;
  (* keep *) logic          xbar_valid_tap;
  (* keep *) logic [5:0]    xbar_slot_tap;

  // Note every slot allocated since the last reset edge
  logic [63:0] allocated = 64'd0;
  logic [63:0] known;
  logic [63:0] captured;

  always @(posedge clk) begin
    if (core_reset_tap)
      allocated <= 64'd0;
    else
      allocated <= known;
  end

  // Count the allocation of this edge as made, and a captured load as allocated at the next edge
  assign known    = allocated | ({63'd0, alloc_valid_tap} << alloc_slot_tap);
  assign captured = known | ({63'd0, capture_valid_tap} << slot_counter_tap);

  // Check the premise of the merge proof: a group of slot 19 reaches the merge buffer only at
  // or after the edge that allocates slot 19 since the last reset edge
  always @* begin
    if (BACK && !core_reset_tap && xbar_valid_tap && xbar_slot_tap == 6'd19)
      assert (known[19]);
  end

  // Check the invariants of dispatch, the address lanes and the coalescer in the front task, and
  // take them as proved in the back task
  `define FRONT_CHECK(condition) if (!BACK) assert (condition); else assume (condition);

  // Check the dispatch skid. Its entries hold slots head_slot and head_slot + 1, and a captured
  // load is the last of them and takes the slot that slot_counter allocates at the next edge.
  logic [1:0] skid_valid;
  logic [1:0] skid_count;
  logic [5:0] skid_end;
  logic [5:0] counter_end;
  logic [5:0] second_slot;

  assign skid_valid  = entry_held_tap | ({1'b0, capture_valid_tap} << capture_select_tap);
  assign skid_count  = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign skid_end    = head_slot_tap + {4'd0, skid_count};
  assign counter_end = slot_counter_tap + {5'd0, capture_valid_tap};
  assign second_slot = head_slot_tap + 6'd1;

  always @* begin
    if (dsp_ready)
      `FRONT_CHECK(skid_count <= 2'd1)
    if (skid_valid[!read_select_tap])
      `FRONT_CHECK(skid_valid[read_select_tap])
    if (capture_valid_tap)
      `FRONT_CHECK(!entry_held_tap[capture_select_tap])
    if (capture_valid_tap && skid_count == 2'd2)
      `FRONT_CHECK(capture_select_tap != read_select_tap)
    `FRONT_CHECK(skid_end == counter_end)
    if (skid_valid[read_select_tap])
      `FRONT_CHECK(captured[head_slot_tap])
    if (skid_count == 2'd2)
      `FRONT_CHECK(captured[second_slot])
  end

  // Check the address lanes and the coalescer
  always @* begin
    if (a1_valid_tap)
      `FRONT_CHECK(known[a1_slot_tap])
    if (pass_valid_tap)
      `FRONT_CHECK(known[pass_slot_tap])
    if (pending_tap != 4'd0)
      `FRONT_CHECK(known[pending_slot_tap])
    if (group_valid_tap)
      `FRONT_CHECK(known[group_slot_tap])
  end

  // Mark each replay entry whose record in the macro holds an allocated slot. The macros keep
  // their rows through a reset, so every check below rests on the valid and ready flops and on
  // the entries that the request queue and probe FIFO refer to.
  logic [127:0] row_known;

  for (genvar e = 0; e < 128; e++) begin : g_row
    assign row_known[e] = known[row_slot_tap[6*e +: 6]];
  end

  // Check the request queue and the probe FIFO
  logic [7:0] fifo_held;

  for (genvar i = 0; i < 3; i++) begin : g_queue
    always @* begin
      if (queue_valid_tap[i])
        assert (!BACK || known[queue_slot_tap[6*i +: 6]] && row_known[queue_entry_tap[7*i +: 7]]);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_fifo
    logic [2:0] distance;

    assign distance     = 3'(k) - read_pointer_tap;
    assign fifo_held[k] = {1'b0, distance} < fifo_count_tap;

    always @* begin
      if (fifo_held[k])
        assert (!BACK || known[fifo_slot_tap[6*k +: 6]] && row_known[fifo_entry_tap[7*k +: 7]]);
    end
  end

  always @* begin
    if (BACK) begin
      assert (fifo_count_tap <= 4'd8);
      assert (write_pointer_tap == read_pointer_tap + fifo_count_tap[2:0]);
      assert (meta_valid_tap == (fifo_count_tap != 4'd0));
    end
  end

  // Check the replay entries and the replay read
  always @* begin
    assert (!BACK || ((entry_valid_tap | entry_ready_tap) & ~row_known) == 128'd0);
    if (BACK && replay_valid_tap)
      assert (known[read_slot_tap[6*read_bank_tap +: 6]] && row_known[{read_bank_tap, read_index_tap}]);
  end

  // Let each bank read any ready entry. outstanding_premise.tcl cuts the read index loose from
  // the age matrix and the select, so this stands for the rule that the select of the RTL names
  // a ready entry, which rests on the age matrix being a total order.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [63:0] ready_now;
    logic [5:0]  read_index;

    assign ready_now  = ready_now_tap[64*b +: 64];
    assign read_index = read_address_tap[6*b +: 6];

    always @* begin
      if (BACK && ready_now != 64'd0)
        assume (ready_now[read_index]);
    end
  end

  // Check the extract and crossbar registers
  always @* begin
    if (BACK && ext_valid_tap)
      assert (known[ext_slot_tap]);
    if (BACK && xbar_valid_tap)
      assert (known[xbar_slot_tap]);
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
