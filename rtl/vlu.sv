// Bukoba-VLU vector load unit

module vlu #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         preset_n,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  input  logic         dsp_valid,
  output logic         dsp_ready,
  input  logic [47:0]  dsp_base,
  input  logic [47:0]  dsp_stride,
  input  logic         dsp_ew64,
  input  logic         dsp_gather,
  input  logic [15:0]  dsp_mask,
  input  logic [4:0]   dsp_vd,
  input  logic [511:0] dsp_index,

  output logic         vrf_wr_valid,
  input  logic         vrf_wr_ready,
  output logic [4:0]   vrf_wr_vd,
  output logic [511:0] vrf_wr_data,
  output logic [63:0]  vrf_wr_be,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [41:0]  l1_req_line,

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
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic               core_reset_n;
  logic               core_reset;
  logic               apb_reset_n;
  logic               apb_reset;
  logic               apb_running;

  logic               cfg_valid;
  logic               cfg_dsp_en;
  logic               cfg_cnt_en;
  logic [6:0]         cfg_wmark_loads;
  logic [7:0]         cfg_wmark_replay;

  logic               alloc_valid;
  logic [5:0]         alloc_slot;
  logic [4:0]         alloc_vd;
  logic               alloc_ew64;
  logic [15:0]        alloc_mask;
  logic [4:0]         alloc_count;
  logic               retire_done;
  logic [6:0]         loads_in_flight;

  logic               load_valid;
  logic [5:0]         load_slot;
  logic [47:0]        load_base;
  logic [47:0]        load_stride;
  logic               load_ew64;
  logic               load_gather;
  logic [15:0]        load_mask;
  logic [511:0]       load_index;
  logic               load_pop;

  logic               pass_valid;
  logic [5:0]         pass_slot;
  logic               pass_ew64;
  logic [LANES-1:0]   pass_lane_valid;
  logic [46*LANES-1:0] pass_lane_address;
  logic [4*LANES-1:0] pass_lane_dest;
  logic               pass_ready;

  logic               group_valid;
  logic [41:0]        group_line;
  logic [5:0]         group_slot;
  logic               group_ew64;
  logic [LANES-1:0]   group_lane_valid;
  logic [4*LANES-1:0] group_lane_offset;
  logic [4*LANES-1:0] group_lane_dest;
  logic               group_ready;

  logic               reserve_valid;
  logic [6:0]         reserve_entry;
  logic [7:0]         replay_occupancy;
  logic               claim;
  logic [6:0]         claim_entry;
  logic [127:0]       claim_record;
  logic               replay_valid;
  logic [6:0]         replay_entry;
  logic [127:0]       replay_record;
  logic               replay_waiting;
  logic               replay_room;

  logic               meta_valid;
  logic [5:0]         meta_slot;
  logic               meta_ew64;
  logic [LANES-1:0]   meta_lane_valid;
  logic [4*LANES-1:0] meta_lane_offset;
  logic [4*LANES-1:0] meta_lane_dest;
  logic [6:0]         meta_entry;
  logic               meta_pop;

  logic               rsp_valid;
  logic               rsp_hit;
  logic [3:0]         rsp_mshr;
  logic [6:0]         rsp_entry;

  logic               ext_valid;
  logic [5:0]         ext_slot;
  logic               ext_ew64;
  logic [LANES-1:0]   ext_lane_valid;
  logic [64*LANES-1:0] ext_lane_data;
  logic [4*LANES-1:0] ext_lane_dest;

  logic               xbar_valid;
  logic [5:0]         xbar_slot;
  logic [7:0]         xbar_bank_en;
  logic [511:0]       xbar_data;
  logic [511:0]       xbar_mask;
  logic [4:0]         xbar_count;

  logic               rd_en;
  logic [5:0]         rd_slot;
  logic [511:0]       rd_data;
  logic [63:0]        slot_done;

  logic               ev_load;
  logic               ev_probe;
  logic               ev_replay;
  logic               ev_hit;
  logic               ev_miss;
  logic               ev_fill;
  logic               ev_orphan;

  // Synchronize each reset to its own clock
  vlu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (rst_n),
    .q     (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  vlu_sync #(
    .WIDTH (1)
  ) u_apb_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (preset_n),
    .q     (apb_reset_n)
  );

  assign apb_reset = ~apb_reset_n;

  // Show the core domain when the APB domain is out of reset
  vlu_sync #(
    .WIDTH (1)
  ) u_apb_running_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (apb_reset_n),
    .q     (apb_running)
  );

  // Tie scan outputs low, since the chains are stitched after placement
  assign scan_out = '0;

  // Request side
  vlu_dispatch u_dispatch (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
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

  vlu_agen #(
    .LANES (LANES)
  ) u_agen (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .load_base         (load_base),
    .load_stride       (load_stride),
    .load_ew64         (load_ew64),
    .load_gather       (load_gather),
    .load_mask         (load_mask),
    .load_index        (load_index),
    .load_pop          (load_pop),
    .pass_valid        (pass_valid),
    .pass_slot         (pass_slot),
    .pass_ew64         (pass_ew64),
    .pass_lane_valid   (pass_lane_valid),
    .pass_lane_address (pass_lane_address),
    .pass_lane_dest    (pass_lane_dest),
    .pass_ready        (pass_ready)
  );

  vlu_coalesce #(
    .LANES (LANES)
  ) u_coalesce (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .pass_valid        (pass_valid),
    .pass_slot         (pass_slot),
    .pass_ew64         (pass_ew64),
    .pass_lane_valid   (pass_lane_valid),
    .pass_lane_address (pass_lane_address),
    .pass_lane_dest    (pass_lane_dest),
    .pass_ready        (pass_ready),
    .group_valid       (group_valid),
    .group_line        (group_line),
    .group_slot        (group_slot),
    .group_ew64        (group_ew64),
    .group_lane_valid  (group_lane_valid),
    .group_lane_offset (group_lane_offset),
    .group_lane_dest   (group_lane_dest),
    .group_ready       (group_ready)
  );

  vlu_probe #(
    .LANES (LANES)
  ) u_probe (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_wmark_replay  (cfg_wmark_replay),
    .group_valid       (group_valid),
    .group_line        (group_line),
    .group_slot        (group_slot),
    .group_ew64        (group_ew64),
    .group_lane_valid  (group_lane_valid),
    .group_lane_offset (group_lane_offset),
    .group_lane_dest   (group_lane_dest),
    .group_ready       (group_ready),
    .reserve_valid     (reserve_valid),
    .reserve_entry     (reserve_entry),
    .replay_occupancy  (replay_occupancy),
    .claim             (claim),
    .claim_entry       (claim_entry),
    .claim_record      (claim_record),
    .replay_valid      (replay_valid),
    .replay_entry      (replay_entry),
    .replay_record     (replay_record),
    .replay_waiting    (replay_waiting),
    .replay_room       (replay_room),
    .l1_req_valid      (l1_req_valid),
    .l1_req_ready      (l1_req_ready),
    .l1_req_line       (l1_req_line),
    .meta_valid        (meta_valid),
    .meta_slot         (meta_slot),
    .meta_ew64         (meta_ew64),
    .meta_lane_valid   (meta_lane_valid),
    .meta_lane_offset  (meta_lane_offset),
    .meta_lane_dest    (meta_lane_dest),
    .meta_entry        (meta_entry),
    .meta_pop          (meta_pop),
    .ev_probe          (ev_probe),
    .ev_replay         (ev_replay)
  );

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
    .reserve_valid    (reserve_valid),
    .reserve_entry    (reserve_entry),
    .replay_room      (replay_room),
    .replay_valid     (replay_valid),
    .replay_entry     (replay_entry),
    .replay_record    (replay_record),
    .replay_waiting   (replay_waiting),
    .replay_occupancy (replay_occupancy),
    .ev_fill          (ev_fill)
  );

  // Response side
  vlu_extract #(
    .LANES (LANES)
  ) u_extract (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .l1_rsp_valid     (l1_rsp_valid),
    .l1_rsp_hit       (l1_rsp_hit),
    .l1_rsp_mshr      (l1_rsp_mshr),
    .l1_rsp_data      (l1_rsp_data),
    .meta_valid       (meta_valid),
    .meta_slot        (meta_slot),
    .meta_ew64        (meta_ew64),
    .meta_lane_valid  (meta_lane_valid),
    .meta_lane_offset (meta_lane_offset),
    .meta_lane_dest   (meta_lane_dest),
    .meta_entry       (meta_entry),
    .meta_pop         (meta_pop),
    .rsp_valid        (rsp_valid),
    .rsp_hit          (rsp_hit),
    .rsp_mshr         (rsp_mshr),
    .rsp_entry        (rsp_entry),
    .ev_hit           (ev_hit),
    .ev_miss          (ev_miss),
    .ev_orphan        (ev_orphan),
    .ext_valid        (ext_valid),
    .ext_slot         (ext_slot),
    .ext_ew64         (ext_ew64),
    .ext_lane_valid   (ext_lane_valid),
    .ext_lane_data    (ext_lane_data),
    .ext_lane_dest    (ext_lane_dest)
  );

  vlu_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .ext_valid      (ext_valid),
    .ext_slot       (ext_slot),
    .ext_ew64       (ext_ew64),
    .ext_lane_valid (ext_lane_valid),
    .ext_lane_data  (ext_lane_data),
    .ext_lane_dest  (ext_lane_dest),
    .xbar_valid     (xbar_valid),
    .xbar_slot      (xbar_slot),
    .xbar_bank_en   (xbar_bank_en),
    .xbar_data      (xbar_data),
    .xbar_mask      (xbar_mask),
    .xbar_count     (xbar_count)
  );

  vlu_merge u_merge (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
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

  vlu_retire u_retire (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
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

  // Registers and clock-domain crossings
  vlu_apb u_apb (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .clk              (clk),
    .core_reset       (core_reset),
    .apb_running      (apb_running),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_valid        (cfg_valid),
    .cfg_dsp_en       (cfg_dsp_en),
    .cfg_cnt_en       (cfg_cnt_en),
    .cfg_wmark_loads  (cfg_wmark_loads),
    .cfg_wmark_replay (cfg_wmark_replay),
    .loads_in_flight  (loads_in_flight),
    .replay_occupancy (replay_occupancy),
    .ev_load          (ev_load),
    .ev_probe         (ev_probe),
    .ev_replay        (ev_replay),
    .ev_hit           (ev_hit),
    .ev_miss          (ev_miss),
    .ev_fill          (ev_fill),
    .ev_orphan        (ev_orphan)
  );

endmodule
