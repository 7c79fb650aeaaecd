// In-order retire to the register file

module vlu_retire (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         alloc_valid,
  input  logic [5:0]   alloc_slot,
  input  logic [4:0]   alloc_vd,
  input  logic         alloc_ew64,
  input  logic [15:0]  alloc_mask,
  input  logic [63:0]  slot_done,
  output logic         rd_en,
  output logic [5:0]   rd_slot,
  input  logic [511:0] rd_data,
  output logic         vrf_wr_valid,
  input  logic         vrf_wr_ready,
  output logic [4:0]   vrf_wr_vd,
  output logic [511:0] vrf_wr_data,
  output logic [63:0]  vrf_wr_be,
  output logic         retire_done
);

  localparam int DEPTH = 3;

  logic [63:0]             slot_valid;
  logic [4:0]              slot_vd [64];
  logic [63:0]             slot_ew64;
  logic [15:0]             slot_mask [64];
  logic [5:0]              head;
  logic [63:0]             head_select;
  logic [63:0]             read_select;
  logic                    head_ready;
  logic [4:0]              head_vd;
  logic                    head_ew64;
  logic [15:0]             head_mask;
  logic                    room;
  logic                    issue;
  logic                    read_valid;
  logic [4:0]              read_vd;
  logic                    read_ew64;
  logic [15:0]             read_mask;
  logic [63:0]             incoming_be;
  logic [511:0]            incoming_data;
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_valid_next;
  logic [4:0]              entry_vd [DEPTH];
  logic [DEPTH-1:0][63:0]  entry_be;
  logic [DEPTH-1:0][511:0] entry_data;
  logic                    pop;

  // Record each load at allocation
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_valid <= '0;
      slot_ew64 <= '0;
      for (int slot = 0; slot < 64; slot++) begin
        slot_vd[slot] <= '0;
        slot_mask[slot] <= '0;
      end
    end else begin
      slot_valid <= slot_valid & ~(read_select & {64{read_valid}});
      if (alloc_valid) begin
        slot_valid[alloc_slot] <= 1'b1;
        slot_vd[alloc_slot] <= alloc_vd;
        slot_ew64[alloc_slot] <= alloc_ew64;
        slot_mask[alloc_slot] <= alloc_mask;
      end
    end
  end

  // Issue the head row read
  // A one-hot copy of the head selects the slot, which keeps the head flops out of a 64:1 mux on
  // the way to the macro read enables. The credit counts queued entries and the read in flight but
  // not the entry leaving this cycle, so vrf_wr_ready stays off this path and one load a cycle
  // still issues.
  assign head_ready = |(head_select & slot_valid & slot_done);
  assign room = ~entry_valid[1] | (~entry_valid[2] & ~read_valid);
  assign issue = head_ready & room;
  assign rd_en = issue;
  assign rd_slot = head;

  // Advance the head and carry the slot fields with the read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      head_select <= 64'd1;
      read_valid <= 1'b0;
      read_vd <= '0;
      read_ew64 <= 1'b0;
      read_mask <= '0;
    end else begin
      read_valid <= issue;
      read_vd <= head_vd;
      read_ew64 <= head_ew64;
      read_mask <= head_mask;
      if (issue) begin
        head <= head + 6'd1;
        head_select <= {head_select[62:0], head_select[63]};
      end
    end
  end

  // Free the slot one cycle after its read, with the head already past it
  // The delay keeps the slot flags off the issue fan-out. An allocation in that cycle wins.
  assign read_select = {head_select[0], head_select[63:1]};

  // Read the head slot fields
  always_comb begin
    head_vd = '0;
    head_ew64 = 1'b0;
    head_mask = '0;
    for (int slot = 0; slot < 64; slot++) begin
      head_vd = head_vd | (slot_vd[slot] & {5{head_select[slot]}});
      head_ew64 = head_ew64 | (slot_ew64[slot] & head_select[slot]);
      head_mask = head_mask | (slot_mask[slot] & {16{head_select[slot]}});
    end
  end

  // Expand the mask to byte enables and clear the other bytes
  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      if (read_ew64) begin
        incoming_be[byte_index] = read_mask[byte_index/8];
      end else begin
        incoming_be[byte_index] = read_mask[byte_index/4];
      end
      incoming_data[8*byte_index +: 8] = rd_data[8*byte_index +: 8] & {8{incoming_be[byte_index]}};
    end
  end

  // Queue the rows for the register file
  // Entry i takes entry i+1 when the head leaves, else the incoming row at the first free place.
  assign pop = entry_valid[0] & vrf_wr_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         above_valid;
    logic         below_valid;
    logic         shift;
    logic         fill;
    logic [4:0]   source_vd;
    logic [63:0]  source_be;
    logic [511:0] source_data;

    if (entry == DEPTH - 1) begin : g_top
      assign above_valid = 1'b0;
      assign source_vd = read_vd;
      assign source_be = incoming_be;
      assign source_data = incoming_data;
    end else begin : g_inner
      assign above_valid = entry_valid[entry+1];
      assign source_vd = above_valid ? entry_vd[entry+1] : read_vd;
      assign source_be = above_valid ? entry_be[entry+1] : incoming_be;
      assign source_data = above_valid ? entry_data[entry+1] : incoming_data;
    end

    if (entry == 0) begin : g_bottom
      assign below_valid = 1'b1;
    end else begin : g_upper
      assign below_valid = entry_valid[entry-1];
    end

    // Shift on a pop, else fill the first free entry
    assign shift = above_valid | (read_valid & entry_valid[entry]);
    assign fill = read_valid & ~entry_valid[entry] & below_valid;
    assign entry_load[entry] = pop ? shift : fill;
    assign entry_valid_next[entry] = pop ? shift : (entry_valid[entry] | fill);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid[entry] <= 1'b0;
        entry_vd[entry] <= '0;
      end else begin
        entry_valid[entry] <= entry_valid_next[entry];
        if (entry_load[entry]) begin
          entry_vd[entry] <= source_vd;
        end
      end
    end

    // Gate each 64-bit slice beside its merge bank
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      logic        load;
      logic        gated_clk;
      logic [7:0]  be_q;
      logic [63:0] data_q;

      assign load = entry_load[entry] | core_reset;

      vlu_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (core_reset) begin
          be_q <= '0;
          data_q <= '0;
        end else begin
          be_q <= source_be[8*slice +: 8];
          data_q <= source_data[64*slice +: 64];
        end
      end

      assign entry_be[entry][8*slice +: 8] = be_q;
      assign entry_data[entry][64*slice +: 64] = data_q;
    end
  end

  // Report each load as it leaves through the port
  // A load stays in flight, and keeps its slot, until its register-file transfer.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      retire_done <= 1'b0;
    end else begin
      retire_done <= pop;
    end
  end

  // Drive the port from the head entry
  assign vrf_wr_valid = entry_valid[0];
  assign vrf_wr_vd = entry_vd[0];
  assign vrf_wr_be = entry_be[0];
  assign vrf_wr_data = entry_data[0];

endmodule
