// Probe issue, request queue and probe FIFO

module vlu_probe #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 cfg_valid,
  input  logic [7:0]           cfg_wmark_replay,

  input  logic                 group_valid,
  input  logic [41:0]          group_line,
  input  logic [5:0]           group_slot,
  input  logic                 group_ew64,
  input  logic [LANES-1:0]     group_lane_valid,
  input  logic [4*LANES-1:0]   group_lane_offset,
  input  logic [4*LANES-1:0]   group_lane_dest,
  output logic                 group_ready,

  input  logic                 reserve_valid,
  input  logic [6:0]           reserve_entry,
  input  logic [7:0]           replay_occupancy,
  output logic                 claim,
  output logic [6:0]           claim_entry,
  output logic [127:0]         claim_record,

  input  logic                 replay_valid,
  input  logic [6:0]           replay_entry,
  input  logic [127:0]         replay_record,
  input  logic                 replay_waiting,
  output logic                 replay_room,

  output logic                 l1_req_valid,
  input  logic                 l1_req_ready,
  output logic [41:0]          l1_req_line,

  output logic                 meta_valid,
  output logic [5:0]           meta_slot,
  output logic                 meta_ew64,
  output logic [LANES-1:0]     meta_lane_valid,
  output logic [4*LANES-1:0]   meta_lane_offset,
  output logic [4*LANES-1:0]   meta_lane_dest,
  output logic [6:0]           meta_entry,
  input  logic                 meta_pop,

  output logic                 ev_probe,
  output logic                 ev_replay
);

  // Group record: line, slot, width, then per lane valid, word offset and destination element
  localparam int RECORD_BITS = 49 + 9 * LANES;
  localparam int META_BITS   = RECORD_BITS - 42;
  localparam int FIFO_DEPTH  = 8;

  logic [RECORD_BITS-1:0] group_record;
  logic                   watermark_room;
  logic                   queue_room;
  logic                   new_probe;
  logic                   enqueue;
  logic [RECORD_BITS-1:0] enqueue_record;
  logic [6:0]             enqueue_entry;
  logic                   enqueue_replay;
  logic                   accept;

  logic [2:0]             queue_valid;
  logic [RECORD_BITS-1:0] queue_record [3];
  logic [6:0]             queue_entry  [3];
  logic [2:0]             queue_replay;
  logic [RECORD_BITS-1:0] hold_record  [3];
  logic [6:0]             hold_entry   [3];
  logic [2:0]             hold_replay;
  logic [RECORD_BITS-1:0] shift_record [3];
  logic [6:0]             shift_entry  [3];
  logic [2:0]             shift_replay;
  logic [2:0]             hold_valid;
  logic [2:0]             shift_valid;
  logic [2:0]             next_valid;

  logic [3:0]             fifo_count;
  logic [3:0]             fifo_drained;
  logic [3:0]             fifo_count_next;
  logic                   fifo_room;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [META_BITS-1:0]   fifo_meta  [FIFO_DEPTH];
  logic [6:0]             fifo_entry [FIFO_DEPTH];
  logic [META_BITS-1:0]   head_meta;

  // Pack the new group's record
  assign group_record = {group_lane_dest, group_lane_offset, group_lane_valid, group_ew64, group_slot, group_line};
  assign claim_record = {{(128 - RECORD_BITS){1'b0}}, group_record};
  assign claim_entry  = reserve_entry;

  // Send a new group only in a cycle with no replay data and with a replay entry reserved
  // With two queue entries taken, a new group also yields the last place to a replay that
  // waits or may be woken in this cycle.
  assign watermark_room = replay_occupancy < cfg_wmark_replay;
  assign queue_room     = ~queue_valid[2] & ~(queue_valid[1] & replay_waiting);
  assign new_probe      = group_valid & ~replay_valid & queue_room & cfg_valid & reserve_valid & watermark_room;
  assign group_ready    = new_probe;
  assign claim          = new_probe;

  // Choose the request-queue input, replay data first
  assign enqueue        = replay_valid | new_probe;
  assign enqueue_record = replay_valid ? replay_record[RECORD_BITS-1:0] : group_record;
  assign enqueue_entry  = replay_valid ? replay_entry : reserve_entry;
  assign enqueue_replay = replay_valid;

  // Let a replay read go only if the queue can take its data next cycle, whatever enters it now
  assign replay_room = replay_valid ? ~queue_valid[1] : (~queue_valid[2] & (~queue_valid[1] | ~group_valid | replay_waiting));

  // Shift the request queue on acceptance at the port
  assign accept = l1_req_valid & l1_req_ready;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      hold_valid[i] = queue_valid[i] | (enqueue & ((i == 0) | queue_valid[(i + 2) % 3]));
      if (i < 2) begin
        shift_valid[i] = queue_valid[i + 1] | (enqueue & queue_valid[i]);
      end else begin
        shift_valid[i] = enqueue & queue_valid[i];
      end
    end
    next_valid = accept ? shift_valid : hold_valid;
  end

  // Prepare both candidates of every place so that the ready input only steers the last mux
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (queue_valid[i]) begin
        hold_record[i] = queue_record[i];
        hold_entry[i]  = queue_entry[i];
        hold_replay[i] = queue_replay[i];
      end else begin
        hold_record[i] = enqueue_record;
        hold_entry[i]  = enqueue_entry;
        hold_replay[i] = enqueue_replay;
      end
      if ((i < 2) && queue_valid[(i + 1) % 3]) begin
        shift_record[i] = queue_record[(i + 1) % 3];
        shift_entry[i]  = queue_entry[(i + 1) % 3];
        shift_replay[i] = queue_replay[(i + 1) % 3];
      end else begin
        shift_record[i] = enqueue_record;
        shift_entry[i]  = enqueue_entry;
        shift_replay[i] = enqueue_replay;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        queue_record[i] <= '0;
        queue_entry[i]  <= '0;
        queue_replay[i] <= 1'b0;
      end
    end else begin
      queue_valid <= next_valid;
      for (int i = 0; i < 3; i++) begin
        queue_record[i] <= accept ? shift_record[i] : hold_record[i];
        queue_entry[i]  <= accept ? shift_entry[i] : hold_entry[i];
        queue_replay[i] <= accept ? shift_replay[i] : hold_replay[i];
      end
    end
  end

  // Present the head while the probe FIFO has room, counting the entry that R1 frees now.
  // This AND of flops sits between the head flop and the pin on purpose: a registered valid
  // cannot see the pop of its own cycle, and would sustain one request a cycle only up to a
  // cache latency of 6.
  assign fifo_drained    = fifo_count - {3'b0, meta_pop};
  assign fifo_count_next = accept ? fifo_drained + 4'd1 : fifo_drained;
  assign fifo_room       = (fifo_count < 4'(FIFO_DEPTH)) | meta_pop;
  assign l1_req_valid    = queue_valid[0] & fifo_room;

  assign l1_req_line = queue_record[0][41:0];

  // Count accepted requests
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ev_probe  <= 1'b0;
      ev_replay <= 1'b0;
    end else begin
      ev_probe  <= accept;
      ev_replay <= accept & queue_replay[0];
    end
  end

  // Track the probe FIFO
  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_count    <= '0;
      meta_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      fifo_count    <= fifo_count_next;
      meta_valid    <= fifo_count_next != 4'd0;
      write_pointer <= write_pointer + {2'b0, accept};
      read_pointer  <= read_pointer + {2'b0, meta_pop};
    end
  end

  // Write the presented head into the free FIFO entry, so it has landed when accepted
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    logic                 fifo_enable;
    logic                 fifo_clk;
    logic [META_BITS-1:0] meta_q;
    logic [6:0]           entry_q;

    assign fifo_enable = (l1_req_valid & (write_pointer == 3'(k))) | core_reset;

    vlu_clock_gate u_gate (
      .clk       (clk),
      .enable    (fifo_enable),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      if (core_reset) begin
        meta_q  <= '0;
        entry_q <= '0;
      end else begin
        meta_q  <= queue_record[0][RECORD_BITS-1:42];
        entry_q <= queue_entry[0];
      end
    end

    assign fifo_meta[k]  = meta_q;
    assign fifo_entry[k] = entry_q;
  end

  // Export the FIFO head
  assign head_meta        = fifo_meta[read_pointer];
  assign meta_slot        = head_meta[5:0];
  assign meta_ew64        = head_meta[6];
  assign meta_lane_valid  = head_meta[7 +: LANES];
  assign meta_lane_offset = head_meta[7 + LANES +: 4*LANES];
  assign meta_lane_dest   = head_meta[7 + 5*LANES +: 4*LANES];
  assign meta_entry       = fifo_entry[read_pointer];

endmodule
