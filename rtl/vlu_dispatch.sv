// Dispatch skid buffer and slot allocation

module vlu_dispatch (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         dsp_valid,
  output logic         dsp_ready,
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

  output logic         alloc_valid,
  output logic [5:0]   alloc_slot,
  output logic [4:0]   alloc_vd,
  output logic         alloc_ew64,
  output logic [15:0]  alloc_mask,
  output logic [4:0]   alloc_count,
  input  logic         retire_done,
  output logic [6:0]   loads_in_flight,
  output logic         ev_load,

  output logic         load_valid,
  output logic [5:0]   load_slot,
  output logic [47:0]  load_base,
  output logic [47:0]  load_stride,
  output logic         load_ew64,
  output logic         load_gather,
  output logic [15:0]  load_mask,
  output logic [511:0] load_index,
  input  logic         load_pop
);

  logic         capture_valid;
  logic         capture_select;
  logic         read_select;
  logic [1:0]   entry_held;
  logic [1:0]   entry_valid;
  logic         write_select;
  logic [1:0]   entry_enable;
  logic [1:0]   entry_clk;
  logic [1:0]   skid_after;
  logic         skid_room;
  logic [7:0]   loads_after;
  logic         loads_room;
  logic [5:0]   slot_counter;
  logic [5:0]   head_slot;
  logic [15:0]  captured_mask;
  logic [4:0]   captured_count;

  logic [47:0]  entry_base   [2];
  logic [47:0]  entry_stride [2];
  logic         entry_ew64   [2];
  logic         entry_gather [2];
  logic [15:0]  entry_mask   [2];
  logic [4:0]   entry_vd     [2];
  logic [511:0] entry_index  [2];

  // Mark the entry written by last cycle's transfer as valid
  assign entry_valid[0] = entry_held[0] | (capture_valid & ~capture_select);
  assign entry_valid[1] = entry_held[1] | (capture_valid & capture_select);

  // Fill the free entry, or the head entry when both are free
  assign write_select = entry_valid[read_select] ? ~read_select : read_select;

  // Capture the pins straight into the skid entries
  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [47:0]  base_q;
    logic [47:0]  stride_q;
    logic         ew64_q;
    logic         gather_q;
    logic [15:0]  mask_q;
    logic [4:0]   vd_q;
    logic [511:0] index_q;

    assign entry_enable[k] = (dsp_ready & (write_select == 1'(k))) | core_reset;

    vlu_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      if (core_reset) begin
        base_q   <= '0;
        stride_q <= '0;
        ew64_q   <= 1'b0;
        gather_q <= 1'b0;
        mask_q   <= '0;
        vd_q     <= '0;
        index_q  <= '0;
      end else begin
        base_q   <= dsp_base;
        stride_q <= dsp_stride;
        ew64_q   <= dsp_ew64;
        gather_q <= dsp_gather;
        mask_q   <= dsp_mask;
        vd_q     <= dsp_vd;
        index_q  <= dsp_index;
      end
    end

    assign entry_base[k]   = base_q;
    assign entry_stride[k] = stride_q;
    assign entry_ew64[k]   = ew64_q;
    assign entry_gather[k] = gather_q;
    assign entry_mask[k]   = mask_q;
    assign entry_vd[k]     = vd_q;
    assign entry_index[k]  = index_q;
  end

  // Track entry state and pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      capture_valid  <= 1'b0;
      capture_select <= 1'b0;
      read_select    <= 1'b0;
      entry_held     <= '0;
    end else begin
      capture_valid  <= dsp_valid & dsp_ready;
      capture_select <= write_select;
      read_select    <= read_select ^ load_pop;
      for (int k = 0; k < 2; k++) begin
        entry_held[k] <= entry_valid[k] & ~(load_pop & (read_select == 1'(k)));
      end
    end
  end

  // Present the head entry to address generation
  assign load_valid  = entry_valid[read_select];
  assign load_slot   = head_slot;
  assign load_base   = entry_base[read_select];
  assign load_stride = entry_stride[read_select];
  assign load_ew64   = entry_ew64[read_select];
  assign load_gather = entry_gather[read_select];
  assign load_mask   = {entry_mask[read_select][15:8] & {8{~entry_ew64[read_select]}}, entry_mask[read_select][7:0]};
  assign load_index  = entry_index[read_select];

  // Count the skid as if this cycle's transfer happens, because dsp_valid is not decoded before its flop
  assign skid_after = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, dsp_ready} - {1'b0, load_pop};
  assign skid_room  = skid_after <= 2'd1;

  // Count loads in flight the same way against the watermark
  assign loads_after = {1'b0, loads_in_flight} + {7'b0, capture_valid} + {7'b0, dsp_ready} - {7'b0, retire_done};
  assign loads_room  = loads_after < {1'b0, cfg_wmark_loads};

  // Register the ready
  always_ff @(posedge clk) begin
    if (core_reset) begin
      dsp_ready <= 1'b0;
    end else begin
      dsp_ready <= cfg_valid & cfg_dsp_en & skid_room & loads_room;
    end
  end

  // Count loads in flight and advance the slot counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      loads_in_flight <= '0;
      slot_counter    <= '0;
      head_slot       <= '0;
    end else begin
      loads_in_flight <= loads_in_flight + {6'b0, capture_valid} - {6'b0, retire_done};
      slot_counter    <= slot_counter + {5'b0, capture_valid};
      head_slot       <= head_slot + {5'b0, load_pop};
    end
  end

  // Count the enabled elements of the captured load
  assign captured_mask = {entry_mask[capture_select][15:8] & {8{~entry_ew64[capture_select]}}, entry_mask[capture_select][7:0]};

  always_comb begin
    captured_count = '0;
    for (int e = 0; e < 16; e++) begin
      captured_count = captured_count + {4'b0, captured_mask[e]};
    end
  end

  // Allocate the slot of the captured load
  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_valid <= 1'b0;
      alloc_slot  <= '0;
      alloc_vd    <= '0;
      alloc_ew64  <= 1'b0;
      alloc_mask  <= '0;
      alloc_count <= '0;
    end else begin
      alloc_valid <= capture_valid;
      alloc_slot  <= slot_counter;
      alloc_vd    <= entry_vd[capture_select];
      alloc_ew64  <= entry_ew64[capture_select];
      alloc_mask  <= captured_mask;
      alloc_count <= captured_count;
    end
  end

  assign ev_load = capture_valid;

endmodule
