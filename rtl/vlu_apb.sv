// APB registers, counters and clock-domain crossings

module vlu_apb (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_running,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        cfg_valid,
  output logic        cfg_dsp_en,
  output logic        cfg_cnt_en,
  output logic [6:0]  cfg_wmark_loads,
  output logic [7:0]  cfg_wmark_replay,
  input  logic [6:0]  loads_in_flight,
  input  logic [7:0]  replay_occupancy,
  input  logic        ev_load,
  input  logic        ev_probe,
  input  logic        ev_replay,
  input  logic        ev_hit,
  input  logic        ev_miss,
  input  logic        ev_fill,
  input  logic        ev_orphan
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_WMARK = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_LOADS = 10'h004;
  localparam logic [9:0] WORD_PROBES = 10'h005;
  localparam logic [9:0] WORD_HITS = 10'h006;
  localparam logic [9:0] WORD_MISSES = 10'h007;
  localparam logic [9:0] WORD_REPLAYS = 10'h008;
  localparam logic [9:0] WORD_FILLS = 10'h009;

  localparam logic [6:0] LOADS_MAX = 7'd64;
  localparam logic [7:0] REPLAY_MAX = 8'd128;

  localparam int COUNTERS = 6;

  // APB domain
  logic                            bus_select;
  logic                            bus_enable;
  logic                            bus_write;
  logic [9:0]                      bus_word;
  logic [6:0]                      bus_wdata_low;
  logic [7:0]                      bus_wdata_high;
  logic                            unused_bus_bits;
  logic                            access;
  logic                            ctrl_word;
  logic                            wmark_word;
  logic                            status_word;
  logic                            wmark_in_range;
  logic                            read_only_error;
  logic                            wmark_error;
  logic                            write_ctrl;
  logic                            write_wmark;
  logic                            clear_orphan;
  logic                            loads_in_range;
  logic                            replay_in_range;
  logic                            counter_word;
  logic                            mapped;
  logic                            error;
  logic [31:0]                     read_value;
  logic [2:0]                      counter_index;
  logic [31:0]                     counter_value;
  logic                            ctrl_dsp_en;
  logic                            ctrl_cnt_en;
  logic [6:0]                      wmark_loads;
  logic [7:0]                      wmark_replay;
  logic                            err_orphan;
  logic                            cfg_request;
  logic                            cfg_ack_seen;
  logic                            cfg_launch;
  logic                            cfg_held_dsp_en;
  logic                            cfg_held_cnt_en;
  logic [6:0]                      cfg_held_loads;
  logic [7:0]                      cfg_held_replay;
  logic                            status_request;
  logic                            status_ack_seen;
  logic                            status_commit;
  logic [6:0]                      status_loads;
  logic [7:0]                      status_replay;
  logic [COUNTERS-1:0][31:0]       status_counter;

  // Core domain
  logic [2:0]                      settle;
  logic                            cfg_request_seen;
  logic                            cfg_ack;
  logic                            cfg_capture;
  logic                            status_request_seen;
  logic                            status_ack;
  logic                            status_capture;
  logic [COUNTERS-1:0]             event_q;
  logic                            orphan_q;
  logic                            orphan_pending;
  logic [COUNTERS-1:0][31:0]       counter;
  logic [6:0]                      loads_q;
  logic [7:0]                      replay_q;
  logic [6:0]                      held_loads;
  logic [7:0]                      held_replay;
  logic [COUNTERS-1:0][31:0]       held_counter;
  logic                            held_orphan;

  // Register the bus at the pins
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      bus_select <= 1'b0;
      bus_enable <= 1'b0;
      bus_write <= 1'b0;
      bus_word <= '0;
      bus_wdata_low <= '0;
      bus_wdata_high <= '0;
    end else begin
      bus_select <= apb_psel;
      bus_enable <= apb_penable;
      bus_write <= apb_pwrite;
      bus_word <= apb_paddr[11:2];
      bus_wdata_low <= apb_pwdata[6:0];
      bus_wdata_high <= apb_pwdata[23:16];
    end
  end

  // Gather the bits that the register map ignores
  assign unused_bus_bits = ^{apb_paddr[1:0], apb_pwdata[31:24], apb_pwdata[15:7]};

  // Decode in the first access cycle
  // The registered setup phase marks that cycle, and the reply is ready in the second.
  assign access = bus_select & ~bus_enable;
  assign ctrl_word = bus_word == WORD_CTRL;
  assign wmark_word = bus_word == WORD_WMARK;
  assign status_word = bus_word == WORD_STATUS;
  assign counter_word = (bus_word >= WORD_LOADS) & (bus_word <= WORD_FILLS);
  assign mapped = ctrl_word | wmark_word | status_word | counter_word;

  // Check the write
  assign loads_in_range = (bus_wdata_low != 7'd0) & (bus_wdata_low <= LOADS_MAX);
  assign replay_in_range = (bus_wdata_high != 8'd0) & (bus_wdata_high <= REPLAY_MAX);
  assign wmark_in_range = loads_in_range & replay_in_range;
  assign read_only_error = bus_write & counter_word;
  assign wmark_error = bus_write & wmark_word & ~wmark_in_range;
  assign error = ~mapped | read_only_error | wmark_error;
  assign write_ctrl = access & bus_write & ctrl_word;
  assign write_wmark = access & bus_write & wmark_word & wmark_in_range;
  assign clear_orphan = access & bus_write & status_word & bus_wdata_high[0];

  // Select the read data
  assign counter_index = 3'(bus_word - WORD_LOADS);
  assign counter_value = status_counter[counter_index];

  always_comb begin
    case (bus_word)
      WORD_CTRL: read_value = {30'b0, ctrl_cnt_en, ctrl_dsp_en};
      WORD_WMARK: read_value = {8'b0, wmark_replay, 9'b0, wmark_loads};
      WORD_STATUS: read_value = {15'b0, err_orphan, status_replay, 1'b0, status_loads};
      WORD_LOADS, WORD_PROBES, WORD_HITS, WORD_MISSES, WORD_REPLAYS, WORD_FILLS: read_value = counter_value;
      default: read_value = '0;
    endcase
  end

  // Reply from flops
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access & error;
      apb_prdata <= (access & ~bus_write) ? read_value : 32'd0;
    end
  end

  // Hold the control registers
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ctrl_dsp_en <= 1'b1;
      ctrl_cnt_en <= 1'b1;
      wmark_loads <= LOADS_MAX;
      wmark_replay <= REPLAY_MAX;
    end else begin
      if (write_ctrl) begin
        ctrl_dsp_en <= bus_wdata_low[0];
        ctrl_cnt_en <= bus_wdata_low[1];
      end
      if (write_wmark) begin
        wmark_loads <= bus_wdata_low;
        wmark_replay <= bus_wdata_high;
      end
    end
  end

  // Launch the configuration whenever the last transfer is acknowledged
  assign cfg_launch = cfg_ack_seen == cfg_request;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      cfg_request <= 1'b0;
    end else if (cfg_launch) begin
      cfg_request <= ~cfg_request;
    end
  end

  // Hold the launched configuration
  // The held copy has no reset, so that an APB reset never changes it under a capture. Each
  // launch loads it, and the core takes no copy before the first launch after a reset.
  always_ff @(posedge pclk) begin
    if (~apb_reset & cfg_launch) begin
      cfg_held_dsp_en <= ctrl_dsp_en;
      cfg_held_cnt_en <= ctrl_cnt_en;
      cfg_held_loads <= wmark_loads;
      cfg_held_replay <= wmark_replay;
    end
  end

  vlu_sync u_cfg_ack_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  // Take each snapshot when it is acknowledged and request the next
  assign status_commit = status_ack_seen == status_request;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      status_request <= 1'b0;
      status_loads <= '0;
      status_replay <= '0;
      status_counter <= '0;
    end else if (status_commit) begin
      status_request <= ~status_request;
      status_loads <= held_loads;
      status_replay <= held_replay;
      status_counter <= held_counter;
    end
  end

  vlu_sync u_status_ack_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  // Set the orphan error from a snapshot, and clear it on a write of 1
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      err_orphan <= 1'b0;
    end else if (status_commit & held_orphan) begin
      err_orphan <= 1'b1;
    end else if (clear_orphan) begin
      err_orphan <= 1'b0;
    end
  end

  // Synchronize the request toggles
  vlu_sync u_cfg_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (cfg_request),
    .q     (cfg_request_seen)
  );

  vlu_sync u_status_request_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (status_request),
    .q     (status_request_seen)
  );

  // Ignore toggles until the synchronizers have settled after a core reset
  // The acknowledges follow the requests through those cycles without a capture, so the APB side
  // moves on to a fresh transfer whose held data is stable.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle <= '0;
      cfg_ack <= 1'b0;
      status_ack <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      cfg_ack <= cfg_request_seen;
      status_ack <= status_request_seen;
    end
  end

  // Take no transfer while the APB domain is in reset
  // The reset clears the request toggle, and the core must not read that change as a launch.
  // apb_running falls a pclk cycle before the toggle can change and rises a pclk cycle before
  // the first launch after the reset.
  assign cfg_capture = settle[2] & apb_running & (cfg_request_seen != cfg_ack);
  assign status_capture = settle[2] & (status_request_seen != status_ack);

  // Take the configuration into the core
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_valid <= 1'b0;
      cfg_dsp_en <= 1'b0;
      cfg_cnt_en <= 1'b0;
      cfg_wmark_loads <= '0;
      cfg_wmark_replay <= '0;
    end else if (cfg_capture) begin
      cfg_valid <= 1'b1;
      cfg_dsp_en <= cfg_held_dsp_en;
      cfg_cnt_en <= cfg_held_cnt_en;
      cfg_wmark_loads <= cfg_held_loads;
      cfg_wmark_replay <= cfg_held_replay;
    end
  end

  // Register the enabled events and the levels
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_q <= '0;
      orphan_q <= 1'b0;
      loads_q <= '0;
      replay_q <= '0;
    end else begin
      event_q <= {ev_fill, ev_replay, ev_miss, ev_hit, ev_probe, ev_load} & {COUNTERS{cfg_cnt_en}};
      orphan_q <= ev_orphan;
      loads_q <= loads_in_flight;
      replay_q <= replay_occupancy;
    end
  end

  // Count the events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (event_q[index]) begin
          counter[index] <= counter[index] + 32'd1;
        end
      end
    end
  end

  // Remember an orphan until a snapshot carries it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      orphan_pending <= 1'b0;
    end else if (status_capture) begin
      orphan_pending <= 1'b0;
    end else if (orphan_q) begin
      orphan_pending <= 1'b1;
    end
  end

  // Capture every status field in one cycle
  // Keep the snapshot out of the core reset. pclk may be copying it at the edge where a reset
  // begins, and a reset there would give a copy of mixed old and cleared bits. The first capture
  // after the reset takes the cleared counters.
  always_ff @(posedge clk) begin
    if (status_capture) begin
      held_loads <= loads_q;
      held_replay <= replay_q;
      held_counter <= counter;
    end
  end

  // Capture the orphan flag with the snapshot
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_orphan <= 1'b0;
    end else if (status_capture) begin
      held_orphan <= orphan_pending | orphan_q;
    end
  end

endmodule
