// Bukoba-VLU testbench

module vlu_tb;

  localparam int MAX_LOADS = 512;
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 3000;
  localparam int SKID_ENTRIES = 2;
  localparam int SETTLE_PCLK = 10;
  localparam int SNAPSHOT_RESET_CYCLES = 240;
  localparam int HOLD_RESETS = 32;
  localparam int HOLD_LOADS = 5;
  localparam int HOLD_RETIRES = 2;
  localparam int LOADS_DEFAULT = 64;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] WMARK = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LOADS = 12'h010;
  localparam logic [11:0] PROBES = 12'h014;
  localparam logic [11:0] HITS = 12'h018;
  localparam logic [11:0] MISSES = 12'h01C;
  localparam logic [11:0] REPLAYS = 12'h020;
  localparam logic [11:0] FILLS = 12'h024;

  real period_ns = 1.25;
  string test = "";
  bit started = 0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic preset_n = 0;

  logic         dsp_valid;
  logic         dsp_ready;
  logic [47:0]  dsp_base;
  logic [47:0]  dsp_stride;
  logic         dsp_ew64;
  logic         dsp_gather;
  logic [15:0]  dsp_mask;
  logic [4:0]   dsp_vd;
  logic [511:0] dsp_index;
  logic         vrf_wr_valid;
  logic         vrf_wr_ready;
  logic [4:0]   vrf_wr_vd;
  logic [511:0] vrf_wr_data;
  logic [63:0]  vrf_wr_be;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [41:0]  l1_req_line;
  logic         l1_rsp_valid;
  logic         l1_rsp_hit;
  logic [3:0]   l1_rsp_mshr;
  logic [511:0] l1_rsp_data;
  logic         l1_fill_valid;
  logic [3:0]   l1_fill_mshr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [16:0]  scan_out;

  vlu dut (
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

  vlu_tb_dispatch u_dispatch (
    .dsp_valid (dsp_valid),
    .dsp_ready (dsp_ready),
    .dsp_base  (dsp_base),
    .dsp_stride(dsp_stride),
    .dsp_ew64  (dsp_ew64),
    .dsp_gather(dsp_gather),
    .dsp_mask  (dsp_mask),
    .dsp_vd    (dsp_vd),
    .dsp_index (dsp_index)
  );

  vlu_tb_vrf u_vrf (
    .vrf_wr_valid(vrf_wr_valid),
    .vrf_wr_ready(vrf_wr_ready),
    .vrf_wr_vd   (vrf_wr_vd),
    .vrf_wr_data (vrf_wr_data),
    .vrf_wr_be   (vrf_wr_be)
  );

  vlu_tb_l1 u_l1 (
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_line  (l1_req_line),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_hit   (l1_rsp_hit),
    .l1_rsp_mshr  (l1_rsp_mshr),
    .l1_rsp_data  (l1_rsp_data),
    .l1_fill_valid(l1_fill_valid),
    .l1_fill_mshr (l1_fill_mshr)
  );

  vlu_tb_apb u_apb (
    .pclk       (pclk),
    .preset_n   (preset_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Scoreboard state of the core domain
  int cycle = 0;
  int errors = 0;
  bit sync_first = 1;
  bit sync_second = 1;
  bit core_in_reset = 0;
  bit reset_entry = 0;
  string entry_transfers = "";
  int entry_retired = -1;
  bit core_judged = 0;
  bit was_in_reset = 0;
  int reset_cycles = 0;
  int reset_end_cycle = -1;
  int first_group [0:MAX_LOADS-1];
  int loads_accepted = 0;
  int loads_in_flight = 0;
  int max_in_flight = 0;
  int last_accept_cycle = -1;
  int last_retire_cycle = -1;
  int last_progress = 0;
  int cap_loads = 64;
  bit dispatch_off = 0;
  bit latency_checks = 0;
  int latency_checked = 0;
  bit stall_allowed = 0;
  int lanes = 8;
  int hits_base = 0;
  int request_delay = -1;
  int hold_limit = -1;
  realtime beyond_times [$];
  int script_release [$];
  int script_dispatched [$];
  typedef int list_t [$];

  // Counter shadows and the events left out while counting was off
  int excluded [6];
  int frozen [6];
  bit counting = 1;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_l1.errors + u_vrf.errors + u_apb.errors;
  endfunction

  function automatic void finish();
    int count = total_errors();
    $display("%s: %0d cycles, %0d loads retired, %0d probes, %0d hits, %0d misses, %0d replays, %0d fills, %0d APB accesses, %0d errors",
             test, cycle, u_vrf.retired, u_l1.accepted, u_l1.hits, u_l1.misses, u_l1.replays, u_l1.fills, u_apb.accesses,
             count);
    if (count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void event_totals(output int totals [6]);
    totals[0] = loads_accepted;
    totals[1] = u_l1.accepted;
    totals[2] = u_l1.hits;
    totals[3] = u_l1.misses;
    totals[4] = u_l1.replays;
    totals[5] = u_l1.fills;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    started = 1;
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #2.1;
    forever #5 pclk = ~pclk;
  end

  // Drive a quarter period after each edge and sample at three quarters
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      cycle++;
      sync_second = sync_first;
      sync_first = rst_n;
      core_in_reset = !sync_second;
      reset_entry = core_in_reset && core_judged && reset_cycles == 0;
      #(period_ns * 0.25);
      u_l1.drive(cycle, core_in_reset, reset_entry);
      release_scripted();
      u_dispatch.drive();
      u_vrf.drive(cycle);
      #(period_ns * 0.5);
      sample_cycle();
      if (total_errors() > ERROR_LIMIT) begin
        $display("ERROR: too many errors, stopping");
        finish();
      end
    end
  end

  function automatic void clear_core_state();
    void'(u_dispatch.sample(1));
    void'(u_l1.sample(cycle, 1));
    void'(u_vrf.sample(cycle, 1));
    u_vrf.reset();
    loads_accepted = 0;
    loads_in_flight = 0;
    last_retire_cycle = -1;
    for (int k = 0; k < 6; k++)
      excluded[k] = 0;
  endfunction

  function automatic void sample_cycle();
    int accepted;
    int retired;
    int head;
    int complete;
    int probes_before = u_l1.accepted;

    // Check the ports while the core is in reset. The first cycle of the window
    // ends at the third edge after rst_n falls, so its transfers take place.
    if (core_in_reset && !reset_entry) begin
      if (core_judged && (dsp_ready || l1_req_valid || vrf_wr_valid))
        fail($sformatf("transfer offered in reset cycle %0d: dsp_ready %0d l1_req_valid %0d vrf_wr_valid %0d",
                       reset_cycles, dsp_ready, l1_req_valid, vrf_wr_valid));
      if (core_judged && (l1_req_line != 0 || vrf_wr_vd != 0 || vrf_wr_data != 0 || vrf_wr_be != 0))
        fail($sformatf("reset cycle %0d: l1_req_line %h, vrf_wr_vd %0d, vrf_wr_be %h, vrf_wr_data %s", reset_cycles,
                       l1_req_line, vrf_wr_vd, vrf_wr_be, vrf_wr_data == 0 ? "zero" : "not zero"));
      reset_cycles++;
      core_judged = 1;
      was_in_reset = 1;
      clear_core_state();
      last_progress = cycle;
      return;
    end
    if (!core_judged)
      return;

    // Check the first cycle after reset
    if (was_in_reset) begin
      was_in_reset = 0;
      reset_cycles = 0;
      reset_end_cycle = cycle;
      if (dsp_ready)
        fail("dsp_ready high in the first cycle after reset, before any configuration landed");
      if (l1_req_valid || vrf_wr_valid)
        fail("request or retire offered in the first cycle after reset");
    end

    // Dispatch
    accepted = u_dispatch.sample(0);
    if (accepted >= 0) begin
      if (dispatch_off)
        fail($sformatf("load %0d accepted while dispatch is disabled", accepted));
      loads_accepted++;
      loads_in_flight++;
      if (hold_limit >= 0 && loads_in_flight > hold_limit)
        beyond_times.push_back($realtime + period_ns * 0.25);
      u_vrf.expect_load(accepted, u_dispatch.field_vd(accepted));
      if (u_l1.scripted)
        script_dispatched.push_back(cycle - u_l1.script_base);
      if (!u_l1.calibrating)
        u_l1.expect_load(accepted, u_dispatch.field_groups(accepted), first_group[accepted], cycle);
      last_accept_cycle = cycle;
      last_progress = cycle;
    end

    // Cache request port
    void'(u_l1.sample(cycle, 0));
    if (u_l1.calibrating && probes_before == 0 && u_l1.accepted == 1)
      request_delay = cycle - last_accept_cycle;
    if (u_l1.accepted != probes_before || l1_rsp_valid)
      last_progress = cycle;

    // Register-file port
    retired = u_vrf.sample(cycle, 0);
    if (retired >= 0) begin
      complete = u_l1.complete_cycle[retired];
      if (latency_checks && u_dispatch.field_groups(retired) > 0 && complete >= 0 && last_retire_cycle < complete
          && u_vrf.low_since < complete)
        latency_checked++;
      loads_in_flight--;
      last_retire_cycle = cycle;
      last_progress = cycle;
      if (u_vrf.retired % 100 == 0)
        $display("%s: cycle %0d, %0d loads retired", test, cycle, u_vrf.retired);
    end

    // Count the loads accepted and not retired after this edge
    if (loads_in_flight > max_in_flight)
      max_in_flight = loads_in_flight;
    if (accepted >= 0 && loads_in_flight > cap_loads + SKID_ENTRIES)
      fail($sformatf("%0d loads accepted and not retired with the watermark at %0d", loads_in_flight, cap_loads));

    // Check that a completed load retires within 10 cycles of its last hit
    if (latency_checks && u_vrf.pending_load.size() > 0) begin
      head = u_vrf.pending_load[0];
      complete = u_l1.complete_cycle[head];
      if (u_dispatch.field_groups(head) > 0 && complete >= 0 && cycle == complete + 10
          && last_retire_cycle < complete && u_vrf.low_since < complete && !vrf_wr_valid)
        fail($sformatf("load %0d not offered 10 cycles after its last hit", head));
    end

    // Drop what the reset takes after the third edge
    if (reset_entry) begin
      entry_retired = retired;
      entry_transfers = $sformatf("dispatch %0d, request %0d, retire %0d", accepted >= 0,
                                  u_l1.accepted != probes_before, retired >= 0);
      reset_cycles++;
      was_in_reset = 1;
      clear_core_state();
      last_progress = cycle;
      return;
    end

    // Stop a run that makes no progress
    if (!stall_allowed && cycle - last_progress > STALL_LIMIT && !idle()) begin
      fail($sformatf("no progress for %0d cycles", STALL_LIMIT));
      finish();
    end
  endfunction

  function automatic void release_scripted();
    if (script_release.size() > 0 && script_release[0] == cycle) begin
      void'(script_release.pop_front());
      u_dispatch.limit++;
    end
  endfunction

  function automatic bit idle();
    return u_dispatch.finished() && u_vrf.pending_load.size() == 0 && u_l1.idle();
  endfunction

  // Sequence helpers
  function automatic void use_set(string name);
    int total = 0;
    u_dispatch.load_set(name);
    u_vrf.load_set(name);
    u_l1.load_set(name, lanes);
    for (int i = 0; i < MAX_LOADS; i++) begin
      first_group[i] = total;
      if (i < u_dispatch.load_count)
        total += u_dispatch.field_groups(i);
    end
    hits_base = u_l1.hit_cycles.size();
    if (u_dispatch.load_count == 0 || !u_vrf.complete(u_dispatch.load_count) || !u_l1.complete(total)) begin
      fail($sformatf("case set %s is missing or incomplete", name));
      finish();
    end
    $display("%s: case set %s, %0d loads, %0d groups", test, name, u_dispatch.load_count, total);
  endfunction

  function automatic void cache(int latency_min, int latency_max, int miss, int remiss, int fill_zero,
                                int fill_min, int fill_max, int stray);
    u_l1.latency_min = latency_min;
    u_l1.latency_max = latency_max;
    u_l1.miss_percent = miss;
    u_l1.remiss_percent = remiss;
    u_l1.fill_zero_percent = fill_zero;
    u_l1.fill_min = fill_min;
    u_l1.fill_max = fill_max;
    u_l1.stray_percent = stray;
  endfunction

  function automatic void cache_ready(int mode, int percent, int long_percent, int long_min, int long_max);
    u_l1.ready_mode = mode;
    u_l1.ready_percent = percent;
    u_l1.long_percent = long_percent;
    u_l1.long_min = long_min;
    u_l1.long_max = long_max;
  endfunction

  function automatic void vrf_ready(int mode, int percent, int long_percent, int long_min, int long_max);
    u_vrf.ready_mode = mode;
    u_vrf.ready_percent = percent;
    u_vrf.long_percent = long_percent;
    u_vrf.long_min = long_min;
    u_vrf.long_max = long_max;
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic settle();
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    clocks(2);
  endtask

  task automatic wait_accepted(int count, int limit);
    int start = cycle;
    while (loads_accepted < count && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic drain(int limit);
    int start = cycle;
    while (!idle() && cycle - start < limit)
      @(posedge clk);
    if (!idle())
      fail($sformatf("not drained after %0d cycles: %0d of %0d loads sent, %0d in flight, %0d groups pending",
                     limit, u_dispatch.next_load, u_dispatch.limit, u_vrf.pending_load.size(),
                     u_l1.expected_groups.size()));
    clocks(4);
  endtask

  task automatic bring_up();
    u_apb.wait_cycles(4);
    #3.3;
    preset_n = 1;
    clocks(6);
    #(period_ns * 0.4);
    rst_n = 1;
    wait (core_judged && !core_in_reset);
    $display("%s: resets released at cycle %0d", test, cycle);
    find_lanes();
  endtask

  // A single-line load that enables elements 0 and k makes two requests only when k
  // starts a new pass, so the first such k is LANES.
  task automatic find_lanes();
    int requests;
    int gap;
    use_set("lanes");
    lanes = 0;
    u_l1.calibrating = 1;
    for (int i = 0; i < u_dispatch.load_count; i++) begin
      gap = int'(u_dispatch.field_vd(i));
      requests = u_l1.accepted;
      u_l1.calibration_line = u_dispatch.field_base(i)[47:6];
      u_l1.calibration_load = i;
      u_dispatch.limit = i + 1;
      drain(400);
      requests = u_l1.accepted - requests;
      if (requests == 2 && lanes == 0)
        lanes = gap;
      else if (requests != 1 && requests != 2)
        fail($sformatf("load with elements 0 and %0d made %0d requests", gap, requests));
    end
    u_l1.calibrating = 0;
    u_dispatch.lanes = lanes;
    if (lanes < 4 || lanes > 8) begin
      fail($sformatf("LANES found as %0d, outside 4 to 8", lanes));
      finish();
    end
    $display("%s: the design has %0d address lanes", test, lanes);
  endtask

  task automatic pulse_core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 0;
    clocks(length);
    #(period_ns * 0.4);
    rst_n = 1;
    $display("%s: core reset pulsed for %0d cycles at cycle %0d, transfers at the third edge: %s", test, length,
             cycle, entry_transfers);
  endtask

  task automatic pulse_apb_reset(int length);
    @(posedge pclk);
    #4;
    preset_n = 0;
    u_apb.wait_cycles(length);
    #4;
    preset_n = 1;
    $display("%s: APB reset pulsed for %0d pclk cycles at cycle %0d", test, length, cycle);
  endtask

  // Change the watermarks, trusting a lower limit only once it has crossed
  task automatic set_wmark(int loads, int replay);
    u_apb.write_expect(WMARK, 32'(loads) | 32'(replay) << 16, 0);
    if (loads > cap_loads)
      cap_loads = loads;
    if (replay > u_l1.cap_replay)
      u_l1.cap_replay = replay;
    settle();
    cap_loads = loads;
    u_l1.cap_replay = replay;
  endtask

  // Counters and status after traffic stops
  task automatic check_counters(logic [31:0] status_expected);
    int totals [6];
    logic [11:0] addresses [6];
    logic [31:0] value;
    int stray = u_l1.stray_percent;
    addresses = '{LOADS, PROBES, HITS, MISSES, REPLAYS, FILLS};

    // Hold stray fill notices until every counter has been read
    u_l1.stray_percent = 0;
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    event_totals(totals);
    if (!counting)
      for (int k = 0; k < 6; k++)
        totals[k] = frozen[k];
    for (int k = 0; k < 6; k++) begin
      u_apb.read(addresses[k], value);
      if (value !== 32'(totals[k] - excluded[k]))
        fail($sformatf("counter at %h reads %0d, expected %0d", addresses[k], value, totals[k] - excluded[k]));
    end
    u_apb.read(STATUS, value);
    u_l1.stray_percent = stray;
    if (value !== status_expected)
      fail($sformatf("STATUS reads %h after traffic stopped, expected %h", value, status_expected));
    $display("%s: counters checked: %0d loads, %0d probes, %0d hits, %0d misses, %0d replays, %0d fills",
             test, totals[0] - excluded[0], totals[1] - excluded[1], totals[2] - excluded[2],
             totals[3] - excluded[3], totals[4] - excluded[4], totals[5] - excluded[5]);
  endtask

  // Read STATUS once the bench's counts have held for a snapshot period
  task automatic check_status_settled(string phase);
    logic [31:0] value;
    logic [31:0] expected;
    int loads;
    int entries;
    int tries = 0;
    do begin
      loads = loads_in_flight;
      entries = u_l1.in_use();
      u_apb.wait_cycles(SETTLE_PCLK + 1);
      tries++;
    end while ((loads != loads_in_flight || entries != u_l1.in_use()) && tries < 20);
    u_apb.read(STATUS, value);
    expected = 32'(entries) << 8 | 32'(loads);
    if (loads != loads_in_flight || entries != u_l1.in_use())
      fail($sformatf("%s: loads in flight and replay entries in use never held still", phase));
    else if (value !== expected)
      fail($sformatf("%s: STATUS reads %h, expected %h (%0d loads in flight, %0d replay entries in use)", phase,
                     value, expected, loads, entries));
    else
      $display("%s: %s: STATUS reads %h, %0d loads in flight, %0d replay entries in use", test, phase, value,
               loads, entries);
  endtask

  task automatic counting_off();
    event_totals(frozen);
    counting = 0;
  endtask

  task automatic counting_on();
    int totals [6];
    event_totals(totals);
    for (int k = 0; k < 6; k++)
      excluded[k] += totals[k] - frozen[k];
    counting = 1;
  endtask

  // Measure hit groups per cycle between two hits of the run
  function automatic real hit_rate(int first, int last);
    if (u_l1.hit_cycles.size() <= hits_base + last)
      return 0.0;
    return real'(last - first) / real'(u_l1.hit_cycles[hits_base + last] - u_l1.hit_cycles[hits_base + first]);
  endfunction

  function automatic void check_in_flight(int low, string phase);
    if (max_in_flight < low)
      fail($sformatf("%s: at most %0d loads in flight, expected at least %0d", phase, max_in_flight, low));
    else
      $display("%s: %s: up to %0d loads in flight", test, phase, max_in_flight);
  endfunction

  // Name the scripted load that owns a line, A for the first
  function automatic string script_name(int first, int count, logic [41:0] line);
    for (int j = 0; j < count; j++)
      if (u_l1.lines[first_group[first + j]][41:0] == line)
        return string'(8'(65 + j));
    return "?";
  endfunction

  // Run a scenario from the replay protocol cycle by cycle, from an idle unit. Each
  // load makes one group, whose new probe enters the request queue in its queued
  // cycle. Responses come one cycle after acceptance, and the accepted requests must
  // match the expected cycles and loads exactly.
  task automatic run_scenario(string name, list_t queued, list_t low, list_t outcomes, list_t fill_cycles,
                              list_t fill_mshrs, list_t accept_cycles, list_t accept_loads);
    int first = u_dispatch.next_load;
    int base;
    int planned;
    int count = queued.size();
    string got = "";
    string want = "";
    bit match;

    // Start with every replay entry free and the port idle
    u_dispatch.limit = first;
    drain(2000);
    if (request_delay < 1 || first + count > u_dispatch.load_count) begin
      fail($sformatf("%s: dispatch-to-request delay %0d, %0d loads left", name, request_delay,
                     u_dispatch.load_count - first));
      return;
    end
    cache(1, 1, 0, 0, 0, 1, 1, 0);
    u_dispatch.valid_percent = 100;

    // Place cycle 0 so that the first load is dispatched four cycles from now
    base = cycle + 4 + request_delay - 1 - queued[0];
    u_l1.script_base = base;
    u_l1.script_low.delete();
    foreach (low[k])
      u_l1.script_low[low[k]] = 1;
    u_l1.script_fill.delete();
    foreach (fill_cycles[k])
      u_l1.script_fill[fill_cycles[k]] = fill_mshrs[k];
    u_l1.script_outcome = outcomes;
    for (int m = 0; m < 16; m++)
      u_l1.script_filled[m] = 0;
    u_l1.script_parked.delete();
    u_l1.script_cycles.delete();
    u_l1.script_lines.delete();
    u_l1.script_held.delete();
    script_dispatched.delete();
    script_release.delete();
    foreach (queued[k])
      script_release.push_back(base + queued[k] + 1 - request_delay);
    u_l1.scripted = 1;

    // Wait for the acceptances and the retirement of every load
    while (u_l1.script_cycles.size() < accept_cycles.size() && cycle < base + accept_cycles[$] + 20)
      @(posedge clk);
    drain(400);
    u_l1.scripted = 0;

    // Check each dispatch cycle, then the accepted requests
    foreach (queued[k]) begin
      planned = queued[k] + 1 - request_delay;
      if (k >= script_dispatched.size() || script_dispatched[k] != planned)
        fail($sformatf("%s: load %s dispatched in cycle %0d, planned %0d", name, string'(8'(65 + k)),
                       k < script_dispatched.size() ? script_dispatched[k] : -1, planned));
    end
    foreach (u_l1.script_cycles[k])
      got = {got, $sformatf(" %s@%0d", script_name(first, count, u_l1.script_lines[k]), u_l1.script_cycles[k])};
    foreach (accept_cycles[k])
      want = {want, $sformatf(" %s@%0d", string'(8'(65 + accept_loads[k])), accept_cycles[k])};
    match = got == want;
    if (!match)
      fail($sformatf("%s: requests accepted%s, expected%s", name, got, want));
    else
      $display("%s: %s: requests accepted%s as expected", test, name, got);
    if (u_dispatch.next_load != first + count || u_vrf.pending_load.size() != 0)
      fail($sformatf("%s: %0d of %0d loads dispatched, %0d not retired", name, u_dispatch.next_load - first, count,
                     u_vrf.pending_load.size()));
  endtask

  // Count the cycles from a fill notice to a request at the port, leaving out the
  // cycles in which the port held the queue head
  function automatic int counted_latency(int fill_cycle, int port_cycle);
    int held = 0;
    foreach (u_l1.script_held[k])
      held += int'(u_l1.script_held[k] >= fill_cycle && u_l1.script_held[k] < port_cycle);
    return port_cycle - fill_cycle - held;
  endfunction

  // Replay credit counts the read in flight (T4), and a new probe's credit counts a
  // replay selected in the same cycle (T5). The port is held low long enough for an
  // overflowing read to land in a full queue. T5 runs twice: A woken by the compare as
  // tabulated, then by the park bypass, which makes A ready a cycle before its select.
  task automatic run_credit_scenarios();
    use_set("isolated");
    run_scenario("T5 new probe credit", '{1, 3, 4, 5}, '{1, 3, 4, 5, 6, 7, 8, 9, 10, 11}, '{6}, '{4}, '{6},
                 '{2, 12, 13, 14, 15}, '{0, 1, 2, 0, 3});
    run_scenario("T5 new probe credit, park bypass", '{1, 3, 4, 5}, '{1, 3, 4, 5, 6, 7, 8, 9, 10, 11}, '{7}, '{3},
                 '{7}, '{2, 12, 13, 14, 15}, '{0, 1, 2, 0, 3});
    run_scenario("T4 replay credit", '{1, 2, 4, 5}, '{1, 4, 5, 6, 7, 8, 9, 10, 11}, '{5, 5}, '{4}, '{5},
                 '{2, 3, 12, 13, 14, 15}, '{0, 1, 2, 3, 0, 1});
  endtask

  // Port holds after a fill notice (T8), then three groups woken by two fills (T7).
  // Both need bank 0 to hold the turn, as it does after reset and after T8.
  task automatic run_latency_scenarios();
    int latency;
    use_set("isolated");
    run_scenario("T8 port holds", '{-3, -2, 1, 2}, '{-3, 0, 1, 2, 4}, '{2, 9}, '{0, 1}, '{9, 2},
                 '{-2, -1, 3, 5, 6, 7}, '{0, 1, 2, 3, 0, 1});
    latency = u_l1.script_cycles.size() == 6 ? counted_latency(0, u_l1.script_cycles[5]) : -1;
    if (latency != 5)
      fail($sformatf("T8 port holds: replay of B %0d counted cycles after its fill notice, expected 5", latency));
    else
      $display("%s: T8 port holds: replay of B 7 cycles after its fill notice, 5 counted", test);
    run_scenario("T7 two fills", '{-5, -3, -2}, '{}, '{3, 3, 12}, '{0, 1}, '{12, 3},
                 '{-4, -2, -1, 4, 5, 6}, '{0, 1, 2, 0, 1, 2});
  endtask

  // Runs
  task automatic run_workload(int latency, bit figure);
    real rate;
    void'($value$plusargs("cache_latency=%d", latency));
    latency_checks = 1;
    bring_up();
    cache(latency, latency, 0, 0, 0, 1, 1, 0);
    use_set("workload");
    drain(5000);
    rate = hit_rate(50, 350);
    if (figure) begin
      $display("FIGURE hit_groups_per_cycle %.3f", rate);
      $display("FIGURE steady_start_ns %.1f", u_l1.hit_times[hits_base + 50] / 1ns);
      $display("FIGURE steady_end_ns %.1f", u_l1.hit_times[hits_base + 350] / 1ns);
    end
    $display("%s: %.3f hit groups per cycle at a cache latency of %0d, up to %0d requests outstanding",
             test, rate, latency, u_l1.max_outstanding);
    $display("%s: %0d retire latencies checked", test, latency_checked);
    if (rate < 0.995)
      fail($sformatf("sustained hit rate %.3f groups per cycle, expected 1", rate));
    check_counters(0);
  endtask

  task automatic run_hits(string name);
    latency_checks = 1;
    bring_up();
    cache(1, 7, 0, 0, 0, 1, 1, 0);
    cache_ready(1, 85, 0, 1, 1);
    vrf_ready(1, 85, 0, 1, 1);
    use_set(name);
    u_dispatch.valid_percent = 80;
    drain(20000);
    $display("%s: %0d retire latencies checked", test, latency_checked);
    check_counters(0);
  endtask

  task automatic run_miss_ooo();
    bring_up();
    cache(1, 7, 60, 20, 10, 1, 60, 5);
    cache_ready(1, 90, 0, 1, 1);
    vrf_ready(1, 90, 0, 1, 1);
    use_set("miss");
    u_dispatch.valid_percent = 90;
    drain(30000);
    $display("%s: %0d fill notices out of order, %0d stray, %0d replay latencies checked", test,
             u_l1.out_of_order_fills, u_l1.stray_fills, u_l1.bound_checks);
    if (u_l1.out_of_order_fills == 0)
      fail("no fill notice came out of order");
    check_counters(0);
  endtask

  task automatic run_fill_same_cycle();
    int delay;
    bring_up();
    run_latency_scenarios();
    use_set("isolated");
    u_l1.exact_wake = 1;

    // Check that every isolated load is one group
    for (int i = 0; i < u_dispatch.load_count; i++)
      if (u_dispatch.field_groups(i) != 1)
        fail($sformatf("isolated load %0d makes %0d groups at %0d lanes", i, u_dispatch.field_groups(i), lanes));

    // Isolated loads, alternating a same-cycle fill with a later one
    for (int i = 0; i < u_dispatch.load_count; i++) begin
      delay = i % 2 == 0 ? 0 : 1 + (i / 2) % 5;
      cache(1 + i % 7, 1 + i % 7, 100, 0, 0, delay, delay, 0);
      u_dispatch.limit = i + 1;
      drain(400);
    end
    if (u_l1.exact_checks != u_dispatch.load_count)
      fail($sformatf("%0d of %0d replay latencies checked", u_l1.exact_checks, u_dispatch.load_count));
    $display("%s: %0d isolated replay latencies checked", test, u_l1.exact_checks);
    check_counters(0);

    // Streaming loads with half of the fills in the miss cycle
    u_l1.exact_wake = 0;
    cache(1, 7, 50, 0, 50, 1, 10, 0);
    vrf_ready(1, 90, 0, 1, 1);
    use_set("stream");
    u_dispatch.valid_percent = 10;
    drain(30000);
    $display("%s: %0d streaming replay latencies checked against 5 cycles", test, u_l1.bound_checks);
    if (u_l1.bound_checks < 10)
      fail("too few replay latencies checked while streaming");
    check_counters(0);
  endtask

  task automatic run_backpressure();
    bring_up();
    run_credit_scenarios();
    cache(1, 7, 15, 0, 10, 1, 30, 0);
    cache_ready(2, 100, 30, 50, 200);
    vrf_ready(2, 100, 30, 50, 200);
    use_set("backpressure");
    drain(40000);
    check_counters(0);
  endtask

  // Hold a core reset in idle at three phases of the snapshot loop and read the counters
  // through it. The reset must leave the snapshot alone, so every read that completes while
  // rst_n is low returns the count from before the reset. A copy that a reset instead of a
  // capture has changed is the copy that can mix old and cleared bits in silicon.
  task automatic check_snapshot_in_reset();
    logic [11:0] addresses [3];
    logic [31:0] earlier [3];
    logic [31:0] value;
    int reads;
    int changed;
    int index;
    bit low;
    addresses = '{LOADS, PROBES, HITS};
    for (int phase = 0; phase < 3; phase++) begin
      use_set("isolated");
      drain(20000);
      u_apb.wait_cycles(SETTLE_PCLK + 1);
      for (int k = 0; k < 3; k++)
        u_apb.read(addresses[k], earlier[k]);
      if (earlier[1] == 0)
        fail("no probes counted before the reset held in idle");

      // Start the reset one pclk cycle and three clk cycles later each time
      u_apb.wait_cycles(phase);
      clocks(3 * phase);
      reads = 0;
      changed = 0;
      low = 1;
      fork
        begin
          pulse_core_reset(SNAPSHOT_RESET_CYCLES);
          low = 0;
        end
        while (low) begin
          index = reads % 3;
          u_apb.read(addresses[index], value);
          if (low && value !== earlier[index]) begin
            changed++;
            if (changed <= 3)
              fail($sformatf("counter at %h reads %0d in pclk cycle %0d with rst_n low, %0d before the reset",
                             addresses[index], value, u_apb.cycle, earlier[index]));
          end
          reads++;
        end
      join
      $display("%s: phase %0d: %0d reads while rst_n was low, %0d changed", test, phase, reads, changed);

      // The first snapshot after the reset carries the cleared counters
      u_apb.wait_cycles(SETTLE_PCLK - 2);
      for (int k = 0; k < 3; k++)
        u_apb.read_expect(addresses[k], 32'h0, 32'hFFFFFFFF, 0);
    end
  endtask

  task automatic run_core_reset();
    int resume;
    int limit = int'(SETTLE_PCLK * 10.0 / period_ns) + 4;
    bring_up();
    cache(1, 7, 30, 10, 10, 1, 40, 0);
    cache_ready(1, 90, 0, 1, 1);
    vrf_ready(1, 90, 0, 1, 1);
    use_set("core_reset");
    wait_accepted(20, 2000);

    // Program a configuration other than the defaults
    set_wmark(3, 12);
    wait_accepted(60, 4000);

    // Leave loads in flight and an orphan error before the reset
    u_vrf.force_low = 1;
    u_apb.write_expect(CTRL, 32'h2, 0);
    settle();
    dispatch_off = 1;
    u_l1.orphan_hit = 0;
    u_l1.orphan_request = 1;
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    u_apb.read_expect(STATUS, 32'h0001_0000, 32'h0001_0000, 0);
    if (loads_in_flight == 0)
      fail("no load in flight before the core reset");
    $display("%s: %0d loads in flight, %0d groups parked before the core reset", test, loads_in_flight,
             u_l1.parked_total);

    // Reset the core alone, reading APB meanwhile, and take the waiting retire at the third edge
    u_vrf.ready_mode = 0;
    fork
      pulse_core_reset(4);
      u_apb.read_expect(WMARK, 32'(3) | 32'(12) << 16, 32'hFFFFFFFF, 0);
      begin
        wait (reset_entry);
        u_vrf.force_low = 0;
      end
    join
    u_vrf.ready_mode = 1;
    if (entry_retired < 0)
      fail("no retire transfer at the third edge after rst_n fell");

    // Dispatch stays disabled as programmed, the core fields clear and ERR_ORPHAN holds
    stall_allowed = 1;
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    u_apb.read_expect(STATUS, 32'h0001_0000, 32'hFFFFFFFF, 0);
    u_apb.write_expect(STATUS, 32'h0001_0000, 0);
    u_apb.read_expect(STATUS, 32'h0, 32'hFFFFFFFF, 0);
    u_apb.wait_cycles(20);
    u_apb.read_expect(CTRL, 32'h2, 32'hFFFFFFFF, 0);
    stall_allowed = 0;
    u_apb.write_expect(CTRL, 32'h3, 0);
    resume = cycle;
    dispatch_off = 0;
    while (last_accept_cycle < resume && cycle - resume < 200)
      @(posedge clk);
    if (last_accept_cycle < resume || last_accept_cycle - resume > limit)
      fail($sformatf("dispatch resumed %0d cycles after the enable", last_accept_cycle - resume));

    // The programmed watermark holds from the first load after reset
    max_in_flight = loads_in_flight;
    u_vrf.force_low = 1;
    clocks(100);
    u_vrf.force_low = 0;
    check_in_flight(3, "after reset");

    // Reset again in the middle of misses, and resume on the programmed values
    wait_accepted(loads_accepted + 40, 4000);
    while ((u_l1.requests.size() == 0 || u_l1.parked_total == 0) && !u_dispatch.finished())
      @(posedge clk);
    pulse_core_reset(3);
    wait (!core_in_reset && !was_in_reset);
    resume = reset_end_cycle;
    while (last_accept_cycle < resume && cycle - resume < 400)
      @(posedge clk);
    if (last_accept_cycle < resume || last_accept_cycle - resume > limit)
      fail($sformatf("dispatch resumed %0d cycles after the reset ended", last_accept_cycle - resume));
    max_in_flight = loads_in_flight;
    u_vrf.force_low = 1;
    clocks(100);
    u_vrf.force_low = 0;
    check_in_flight(3, "after the second reset");

    set_wmark(64, 128);
    drain(40000);
    check_counters(0);
    check_snapshot_in_reset();
    check_counters(0);
    check_orphan_core_reset();
    check_reset_on_capture();
  endtask

  // A response while the core is in reset is ignored. One in the first cycle after the reset
  // has no outstanding request, so it sets ERR_ORPHAN within 10 pclk cycles.
  task automatic check_orphan_core_reset();
    u_l1.orphan_hit = 1;
    u_l1.orphan_in_reset = 1;
    pulse_core_reset(6);
    if (u_l1.orphan_in_reset)
      fail("no response sent while the core was in reset");
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    u_apb.read_expect(STATUS, 32'h0, 32'hFFFFFFFF, 0);
    $display("%s: a response in the core reset left ERR_ORPHAN clear", test);

    u_l1.orphan_hit = 0;
    u_l1.orphan_after_reset = 1;
    pulse_core_reset(3);
    wait (!core_in_reset && !was_in_reset);
    if (u_l1.orphan_after_reset || u_l1.orphan_request)
      fail("no response sent in the first cycle after the core reset");
    u_apb.wait_cycles(SETTLE_PCLK - 2);
    u_apb.read_expect(STATUS, 32'h0001_0000, 32'hFFFFFFFF, 0);
    u_apb.write_expect(STATUS, 32'h0001_0000, 0);
    $display("%s: a response in the first cycle after the core reset set ERR_ORPHAN", test);
  endtask

  // Pulse rst_n for the shortest legal time while loads stream in, at four offsets from the
  // last transfer, so that a load is captured in the cycle that ends at the first reset edge.
  // That load is dropped, and the 24 loads after each reset take slots 0 to 23 again.
  task automatic check_reset_on_capture();
    int captures = 0;
    cache(1, 1, 0, 0, 0, 1, 1, 0);
    cache_ready(0, 100, 0, 1, 1);
    vrf_ready(0, 100, 0, 1, 1);
    u_dispatch.valid_percent = 100;
    use_set("workload");
    for (int delay = 0; delay < 4; delay++) begin
      wait_accepted(loads_accepted + 8, 400);
      clocks(delay);
      fork
        pulse_core_reset(3);
        begin
          wait (reset_entry);
          captures += int'(last_accept_cycle == cycle - 1);
        end
      join
      wait (!core_in_reset && !was_in_reset);
      wait_accepted(24, 400);
      if (loads_accepted < 24)
        fail($sformatf("%0d loads accepted after the reset at offset %0d, expected 24", loads_accepted, delay));
    end
    drain(20000);
    if (captures == 0)
      fail("no load captured in the cycle of the first reset edge");
    $display("%s: %0d of 4 shortest resets began on a captured load", test, captures);
    check_counters(0);
  endtask

  // An access that waits for the end of an APB reset begins its setup phase in the
  // cycle that begins at the second pclk edge after preset_n rises.
  function automatic void check_first_access(int expected_restarts);
    if (u_apb.setup_cycle != u_apb.reset_end_cycle)
      fail($sformatf("APB access began in pclk cycle %0d, the first cycle after the reset is %0d",
                     u_apb.setup_cycle, u_apb.reset_end_cycle));
    else if (u_apb.restarts != expected_restarts)
      fail($sformatf("%0d APB accesses cut off by the reset, expected %0d", u_apb.restarts, expected_restarts));
    else
      $display("%s: APB access began in pclk cycle %0d, the first after the reset, %0d cut off", test,
               u_apb.setup_cycle, u_apb.restarts);
  endfunction

  task automatic run_apb_reset();
    logic [31:0] value;
    int restarts;
    bring_up();
    cache(1, 7, 30, 10, 10, 1, 40, 0);
    cache_ready(1, 90, 0, 1, 1);
    vrf_ready(1, 90, 0, 1, 1);
    use_set("apb_reset");
    wait_accepted(20, 2000);

    // Lower the load watermark and see it hold
    set_wmark(2, 100);
    max_in_flight = loads_in_flight;
    u_vrf.force_low = 1;
    clocks(150);
    u_vrf.force_low = 0;
    check_in_flight(2, "watermark 2");

    // Reset APB alone in mid-traffic, with an access in the first cycle after
    // Keep the programmed watermarks until the reset ends, since the core must hold them
    // until the reset values arrive.
    wait_accepted(loads_accepted + 30, 4000);
    fork
      pulse_apb_reset(4);
      begin
        wait (u_apb.in_reset);
        wait (!u_apb.in_reset);
        cap_loads = 64;
        u_l1.cap_replay = 128;
      end
    join
    u_apb.read_expect(CTRL, 32'h3, 32'hFFFFFFFF, 0);
    check_first_access(0);
    u_apb.read_expect(WMARK, 32'(64) | 32'(128) << 16, 32'hFFFFFFFF, 0);
    settle();

    // The defaults reach the core
    max_in_flight = loads_in_flight;
    u_vrf.force_low = 1;
    clocks(150);
    u_vrf.force_low = 0;
    check_in_flight(8, "defaults after the APB reset");

    // Hold an access on the bus through a second APB reset
    u_apb.write_expect(WMARK, 32'(64) | 32'(100) << 16, 0);
    restarts = u_apb.restarts;
    fork
      pulse_apb_reset(5);
      begin
        u_apb.wait_cycles(2);
        u_apb.read_expect(WMARK, 32'(64) | 32'(128) << 16, 32'hFFFFFFFF, 0);
      end
    join
    check_first_access(restarts + 1);
    settle();

    // Complete a read at the third edge after preset_n falls, before the registers reset
    u_apb.write_expect(WMARK, 32'(64) | 32'(90) << 16, 0);
    restarts = u_apb.restarts;
    @(posedge pclk);
    #3;
    fork
      pulse_apb_reset(3);
      u_apb.read_expect(WMARK, 32'(64) | 32'(90) << 16, 32'hFFFFFFFF, 0);
    join
    if (u_apb.restarts != restarts || u_apb.done_cycle != u_apb.reset_start_cycle)
      fail($sformatf("APB read completed in pclk cycle %0d with %0d cut off, expected cycle %0d with none",
                     u_apb.done_cycle, u_apb.restarts - restarts, u_apb.reset_start_cycle));
    else
      $display("%s: APB read completed in pclk cycle %0d, which ends at the third edge after preset_n fell",
               test, u_apb.done_cycle);
    u_apb.read_expect(WMARK, 32'(64) | 32'(128) << 16, 32'hFFFFFFFF, 0);
    check_first_access(restarts);
    settle();
    drain(40000);
    check_counters(0);
    check_orphan_apb_reset();
    check_apb_reset_hold();
  endtask

  // The APB reset clears ERR_ORPHAN. An orphan response more than 10 pclk cycles before the
  // reset must not set it again afterwards, and one during the reset must set it within 10 pclk
  // cycles of the end of the reset.
  task automatic check_orphan_apb_reset();
    u_l1.orphan_hit = 0;
    u_l1.orphan_request = 1;
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    u_apb.read_expect(STATUS, 32'h0001_0000, 32'hFFFFFFFF, 0);
    pulse_apb_reset(4);
    u_apb.read_expect(STATUS, 32'h0, 32'h0001_0000, 0);
    u_apb.wait_cycles(SETTLE_PCLK);
    u_apb.read_expect(STATUS, 32'h0, 32'hFFFFFFFF, 0);
    $display("%s: an orphan response before the APB reset stayed cleared after it", test);

    fork
      pulse_apb_reset(12);
      begin
        u_apb.wait_cycles(6);
        u_l1.orphan_hit = 1;
        u_l1.orphan_request = 1;
      end
    join
    if (u_l1.orphan_request)
      fail("no response sent during the APB reset");
    u_apb.wait_cycles(SETTLE_PCLK);
    u_apb.read_expect(STATUS, 32'h0001_0000, 32'hFFFFFFFF, 0);
    u_apb.write_expect(STATUS, 32'h0001_0000, 0);
    $display("%s: an orphan response during the APB reset set ERR_ORPHAN after it", test);
  endtask

  // Retire a few loads while the APB domain is in reset
  task automatic retire_in_reset(int count);
    int target = u_vrf.retired + count;
    int start = cycle;
    u_vrf.force_low = 0;
    while (u_vrf.retired < target && cycle - start < 20)
      @(posedge clk);
    u_vrf.force_low = 1;
    if (u_vrf.retired != target)
      fail($sformatf("%0d of %0d loads retired while the APB domain was in reset", count - target + u_vrf.retired,
                     count));
  endtask

  // Hold dispatch at a programmed limit with the register-file port stalled, then reset APB
  // alone. The configuration handshake toggles freely, so each reset starts a different number
  // of clk cycles after a pclk edge to meet it at another phase. Two loads retire during each
  // reset with WMARK.LOADS at 5, and the held watermark must refill exactly those two.
  task automatic check_apb_reset_hold();
    bit watermark;
    int limit;
    int length;
    int offset;
    int refilled;
    int early;
    int held = 0;
    int start;
    realtime fall_time;
    realtime edge_time;
    realtime end_time;
    realtime land_time;
    realtime deadline;
    string field;

    cache(1, 1, 0, 0, 0, 1, 1, 0);
    use_set("workload");
    u_dispatch.limit = 0;
    u_dispatch.valid_percent = 100;

    for (int i = 0; i < HOLD_RESETS; i++) begin
      watermark = i % 2 == 0;
      limit = watermark ? HOLD_LOADS : 0;
      field = watermark ? $sformatf("WMARK.LOADS %0d", HOLD_LOADS) : "CTRL.DSP_EN 0";
      length = 3 + (i / 2) % 8;
      offset = (7 * i) % 48;

      // Take the case set again before it runs out
      if (u_dispatch.load_count - u_dispatch.next_load < 2 * LOADS_DEFAULT) begin
        use_set("workload");
        u_dispatch.limit = 0;
      end

      // Program the limit and let it land
      if (watermark)
        u_apb.write_expect(WMARK, 32'(HOLD_LOADS) | 32'(128) << 16, 0);
      else
        u_apb.write_expect(CTRL, 32'h2, 0);
      settle();

      // Offer a load in every cycle against a stalled register-file port
      u_vrf.force_low = 1;
      u_dispatch.limit = u_dispatch.load_count;
      clocks(60);
      if (loads_in_flight != limit)
        fail($sformatf("reset %0d: dispatch stopped at %0d loads in flight with %s", i, loads_in_flight, field));
      beyond_times.delete();
      hold_limit = limit;

      // Reset the APB domain alone
      $display("%s: reset %0d with %s, preset_n low %0d pclk cycles from %0d clk cycles after a pclk edge", test, i,
               field, length, offset);
      @(posedge pclk);
      clocks(offset);
      #(period_ns * 0.4);
      fall_time = $realtime;
      preset_n = 0;
      fork
        begin
          #(10.0 * length);
          preset_n = 1;
        end
        begin
          wait (u_apb.bus_reset);
          if (watermark)
            retire_in_reset(HOLD_RETIRES);
        end
      join
      wait (!u_apb.in_reset);
      edge_time = u_apb.reset_edge_time;
      end_time = u_apb.reset_end_time;
      if (edge_time < fall_time || end_time < edge_time)
        fail($sformatf("reset %0d: APB reset edges not seen", i));

      // Check that the programmed limit held through the reset
      // A transfer sampled just before the end edge can complete after it, so it is left out.
      early = 0;
      refilled = loads_in_flight;
      foreach (beyond_times[k]) begin
        early += int'(beyond_times[k] < end_time);
        refilled -= int'(beyond_times[k] > end_time);
      end
      if (early > 0)
        fail($sformatf("reset %0d: %0d loads accepted beyond %s before the reset ended, the first %.1f clk cycles after its first edge",
                       i, early, field, (beyond_times[0] - edge_time) / period_ns));
      else if (refilled != limit)
        fail($sformatf("reset %0d: %0d loads in flight at the end of the APB reset with %s and %0d retired in it",
                       i, refilled, field, watermark ? HOLD_RETIRES : 0));

      // Wait out the 10 pclk cycles in which the reset values must land
      deadline = end_time + 10.0 * SETTLE_PCLK;
      while ($realtime < deadline + period_ns)
        @(posedge clk);
      hold_limit = -1;
      land_time = -1;
      foreach (beyond_times[k])
        if (land_time < 0 && beyond_times[k] > end_time)
          land_time = beyond_times[k];
      if (land_time < 0 || land_time > deadline)
        fail($sformatf("reset %0d: no load accepted beyond %s within 10 pclk cycles of the end of the APB reset",
                       i, field));
      else if (early == 0 && refilled == limit) begin
        held++;
        $display("%s: reset %0d held %0d loads in flight, and the reset values reached the port %.1f ns after its end",
                 test, i, refilled, land_time - end_time);
      end

      // Fill to the reset watermark
      max_in_flight = loads_in_flight;
      start = cycle;
      while (loads_in_flight < LOADS_DEFAULT && cycle - start < 2000)
        @(posedge clk);
      clocks(40);
      if (max_in_flight != LOADS_DEFAULT)
        fail($sformatf("reset %0d: up to %0d loads in flight after the APB reset, the reset watermark is %0d", i,
                       max_in_flight, LOADS_DEFAULT));
      u_apb.read_expect(CTRL, 32'h3, 32'hFFFFFFFF, 0);
      u_apb.read_expect(WMARK, 32'(LOADS_DEFAULT) | 32'(128) << 16, 32'hFFFFFFFF, 0);

      // Drain before the next reset
      u_dispatch.limit = u_dispatch.next_load;
      u_vrf.force_low = 0;
      drain(4000);
    end
    $display("%s: %0d of %0d APB resets held the programmed limit and landed the reset values in time", test, held,
             HOLD_RESETS);
    check_counters(0);
  endtask

  task automatic run_apb_regs();
    logic [119:0] script [0:127];
    logic [31:0] value;
    int steps = 0;
    int deadline;
    int resume;
    int limit = int'(SETTLE_PCLK * 10.0 / period_ns) + 4;

    bring_up();
    use_set("traffic");
    u_dispatch.limit = 0;

    // Register map from the reference model
    for (int i = 0; i < 128; i++)
      script[i] = {4'hF, 116'd0};
    $readmemh("tests/cases/apb_regs_script.hex", script);
    for (int i = 0; i < 128 && script[i][119:116] != 4'hF; i++) begin
      if (script[i][116])
        u_apb.write_expect(script[i][107:96], script[i][95:64], script[i][112]);
      else
        u_apb.read_expect(script[i][107:96], script[i][63:32], script[i][31:0], script[i][112]);
      steps++;
    end
    $display("%s: %0d scripted accesses done", test, steps);
    check_counters(0);

    // Load watermark
    set_wmark(2, 128);
    u_vrf.force_low = 1;
    max_in_flight = loads_in_flight;
    u_dispatch.limit = 40;
    clocks(150);
    u_apb.read(STATUS, value);
    if (value[6:0] > 2 || int'(value[6:0]) < loads_in_flight - SKID_ENTRIES)
      fail($sformatf("STATUS shows %0d loads in flight, %0d accepted and not retired", value[6:0], loads_in_flight));
    u_vrf.force_low = 0;
    check_in_flight(2, "load watermark 2");
    drain(20000);

    // Fill up to a watermark of 12 and read the exact count
    set_wmark(12, 128);
    u_vrf.force_low = 1;
    u_dispatch.limit = 60;
    clocks(150);
    check_status_settled("load watermark 12");
    if (loads_in_flight != 12)
      fail($sformatf("%0d loads in flight with 20 offered and the watermark at 12", loads_in_flight));
    u_vrf.force_low = 0;
    drain(20000);

    // Replay watermark
    set_wmark(64, 4);
    cache(1, 7, 100, 0, 0, 300, 400, 0);
    u_l1.max_in_use = 0;
    u_dispatch.limit = 80;
    clocks(200);
    u_apb.read(STATUS, value);
    if (u_l1.max_in_use != 4 || value[15:8] != 4)
      fail($sformatf("replay watermark 4: %0d entries seen in use, STATUS shows %0d", u_l1.max_in_use, value[15:8]));
    else
      $display("%s: replay watermark 4 holds", test);
    cache(1, 7, 0, 0, 0, 300, 400, 0);
    drain(20000);
    set_wmark(64, 128);
    check_counters(0);

    // Counters hold while counting is disabled
    u_apb.write_expect(CTRL, 32'h1, 0);
    settle();
    counting_off();
    cache(1, 7, 30, 0, 10, 1, 20, 3);
    u_dispatch.limit = 120;
    drain(20000);
    check_counters(0);
    u_l1.stray_percent = 0;
    u_apb.write_expect(CTRL, 32'h3, 0);
    settle();
    counting_on();
    u_l1.stray_percent = 3;
    u_dispatch.limit = 160;
    drain(20000);
    check_counters(0);

    // Dispatch enable takes effect within 10 pclk cycles of the write
    u_dispatch.limit = 240;
    wait_accepted(loads_accepted + 5, 1000);
    u_apb.write_expect(CTRL, 32'h2, 0);
    deadline = cycle + limit;
    while (cycle < deadline)
      @(posedge clk);
    dispatch_off = 1;
    stall_allowed = 1;
    clocks(120);
    stall_allowed = 0;
    u_apb.write_expect(CTRL, 32'h3, 0);
    resume = cycle;
    dispatch_off = 0;
    while (last_accept_cycle < resume && cycle - resume < 200)
      @(posedge clk);
    if (last_accept_cycle < resume || last_accept_cycle - resume > limit)
      fail($sformatf("dispatch resumed %0d cycles after the enable", last_accept_cycle - resume));
    drain(20000);

    // Orphan responses set the sticky error, and writing 1 clears it at once
    u_l1.orphan_hit = 0;
    u_l1.orphan_request = 1;
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    u_apb.read_expect(STATUS, 32'h0001_0000, 32'hFFFFFFFF, 0);
    u_apb.write_expect(STATUS, 32'hFFFE_FFFF, 0);
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    u_apb.read_expect(STATUS, 32'h0001_0000, 32'hFFFFFFFF, 0);
    u_apb.write_expect(STATUS, 32'h0001_0000, 0);
    u_apb.read_expect(STATUS, 32'h0, 32'hFFFFFFFF, 0);
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    u_apb.read_expect(STATUS, 32'h0, 32'hFFFFFFFF, 0);
    u_l1.orphan_hit = 1;
    u_l1.orphan_request = 1;
    u_apb.wait_cycles(SETTLE_PCLK + 1);
    u_apb.read_expect(STATUS, 32'h0001_0000, 32'hFFFFFFFF, 0);
    u_apb.write_expect(STATUS, 32'h0001_0000, 0);
    u_apb.read_expect(STATUS, 32'h0, 32'hFFFFFFFF, 0);
    $display("%s: orphan responses flagged and cleared", test);
    check_orphan_after_clear();
    check_counters(0);
    check_status_pairs();
    check_counters(0);
  endtask

  // Poll STATUS while single-group loads miss one at a time from an idle unit. A group holds
  // its replay entry only while its load is in flight, and both fields come from one clk cycle,
  // so no read may show more entries in use than loads in flight. Each load is released one
  // clk cycle later against pclk than the one before, which crosses every phase of the
  // snapshot loop.
  task automatic check_status_pairs();
    logic [31:0] value;
    bit polling = 1;
    int reads = 0;
    int busy = 0;
    use_set("isolated");
    u_dispatch.limit = 0;
    cache(1, 1, 100, 0, 0, 40, 40, 0);
    fork
      begin
        for (int i = 0; i < u_dispatch.load_count; i++) begin
          @(posedge pclk);
          clocks(i);
          u_dispatch.limit = i + 1;
          drain(2000);
        end
        polling = 0;
      end
      while (polling) begin
        u_apb.read(STATUS, value);
        reads++;
        busy += int'(value[15:8] != 0);
        if (value[15:8] > 8'(value[6:0]))
          fail($sformatf("STATUS reads %h: %0d replay entries in use with %0d loads in flight", value,
                         value[15:8], value[6:0]));
      end
    join
    if (busy == 0)
      fail("no STATUS read showed a replay entry in use");
    $display("%s: %0d STATUS reads with single-group loads, %0d showing replay entries in use", test, reads, busy);
  endtask

  // Send an orphan response in the first or second pclk cycle after a clear completes.
  // The clear must not erase it. Shifting the write by 0 to 3 pclk cycles moves it across
  // the phases of the status snapshot loop.
  task automatic check_orphan_after_clear();
    logic [31:0] value;
    int kept = 0;
    for (int shift = 0; shift < 4; shift++)
      for (int lag = 1; lag <= 2; lag++) begin
        u_apb.wait_cycles(shift);
        u_apb.write_expect(STATUS, 32'h0001_0000, 0);
        u_apb.wait_cycles(lag);
        u_l1.orphan_hit = lag == 2;
        u_l1.orphan_request = 1;
        u_apb.wait_cycles(SETTLE_PCLK);
        u_apb.read(STATUS, value);
        if (value !== 32'h0001_0000)
          fail($sformatf("orphan %0d pclk cycles after a clear, shifted by %0d: STATUS reads %h, expected 00010000",
                         lag, shift, value));
        else
          kept++;
        u_apb.write_expect(STATUS, 32'h0001_0000, 0);
        u_apb.read_expect(STATUS, 32'h0, 32'hFFFFFFFF, 0);
      end
    $display("%s: %0d of 8 orphans sent just after a clear kept ERR_ORPHAN set", test, kept);
  endtask

  task automatic run_random();
    bring_up();
    cache(1, 12, 30, 10, 20, 1, 40, 3);
    cache_ready(2, 100, 10, 20, 60);
    vrf_ready(2, 100, 10, 20, 80);
    use_set("random");
    u_dispatch.valid_percent = 70;
    wait_accepted(100, 20000);
    set_wmark($urandom_range(64, 1), $urandom_range(128, 4));
    $display("%s: watermarks %0d loads, %0d replay entries", test, cap_loads, u_l1.cap_replay);
    wait_accepted(250, 40000);
    set_wmark(64, 128);
    drain(40000);
    check_counters(0);
  endtask

  // Replay order run. YOUNG_MSHR reuses ROUND_MSHR after its fill notice.
  localparam int SLOTS = 128;
  localparam int STEPS = 7;
  localparam int ROUND_MSHR = 11;
  localparam int STEP_MSHR [STEPS] = '{3, 12, 5, 10, 6, 9, 14};
  localparam int YOUNG_MSHR = 11;
  localparam int OLD_MSHR = 0;
  localparam int YOUNG_STEP = 5;

  // Bank 0 wakes the entries with bit s clear in steps 0 to 5. Bank 1 wakes every fourth
  // entry in step 0 and then follows bank 0 one step behind, so the banks differ in
  // size at steps 0 and 6. Waking on each address bit in turn reverses the age of
  // every pair of entries at some step.
  function automatic bit step_wakes(int step, int bank, int entry);
    if (bank == 0)
      return step < 6 && !entry[step];
    if (step == 0)
      return entry % 4 == 0;
    return !entry[step - 1];
  endfunction

  // Name the MSHR of the next step that wakes the entry, else one of the last two
  function automatic int claim_mshr(int step, int bank, int entry);
    for (int s = step + 1; s < STEPS; s++)
      if (step_wakes(s, bank, entry))
        return STEP_MSHR[s];
    return step >= YOUNG_STEP ? YOUNG_MSHR : OLD_MSHR;
  endfunction

  // Release the next loads of the case set, which must hold exactly count groups
  task automatic release_groups(int count);
    int total = 0;
    int next = u_dispatch.limit;
    while (total < count && next < u_dispatch.load_count) begin
      total += u_dispatch.field_groups(next);
      next++;
    end
    if (total != count)
      fail($sformatf("case set replay_order has no load boundary %0d groups after load %0d", count,
                     u_dispatch.limit));
    u_dispatch.limit = next;
  endtask

  task automatic wait_parked(int count);
    int start = cycle;
    while (u_l1.parked_total < count && cycle - start < 4000)
      @(posedge clk);
    if (u_l1.parked_total != count)
      fail($sformatf("%0d groups parked, expected %0d", u_l1.parked_total, count));
  endtask

  task automatic send_order_fill(int mshr);
    u_l1.order_fill = mshr;
    clocks(2);
    if (u_l1.order_fill >= 0)
      fail($sformatf("fill notice for MSHR %0d not sent", mshr));
  endtask

  // Wait until every woken group has replayed and hit
  task automatic wait_replays();
    int start = cycle;
    while (!u_l1.order_settled() && cycle - start < 4000)
      @(posedge clk);
    if (!u_l1.order_settled())
      fail($sformatf("%0d of %0d woken groups replayed, not all of them hit", u_l1.order_selects, u_l1.order_woken));
  endtask

  task automatic run_replay_order();
    int woken;
    int mismatches = 0;
    bring_up();
    cache(1, 7, 0, 0, 0, 1, 1, 0);
    cache_ready(1, 85, 0, 1, 1);
    vrf_ready(1, 85, 0, 1, 1);
    use_set("replay_order");
    u_dispatch.limit = 0;
    u_l1.order_start();

    // Fill the queue with misses on one MSHR
    for (int s = 0; s < SLOTS; s++)
      u_l1.slot_plan[s] = ROUND_MSHR;
    release_groups(SLOTS);
    wait_parked(SLOTS);
    if (loads_in_flight < 8)
      fail($sformatf("%0d loads hold the full queue, expected at least 8", loads_in_flight));
    check_status_settled("full queue on one MSHR");

    // Wake it at once and expect the replays in probe order
    send_order_fill(ROUND_MSHR);
    wait_replays();
    for (int k = 0; k < SLOTS; k++)
      if (k >= u_l1.replay_lines.size() || u_l1.replay_lines[k] !== u_l1.probe_lines[k])
        mismatches++;
    if (mismatches != 0)
      fail($sformatf("%0d of %0d replays out of probe order", mismatches, SLOTS));
    $display("%s: %0d replays in probe order, %0d turns checked", test, u_l1.replay_lines.size(),
             u_l1.turn_checks);

    // Fill it again for the steps of the second round
    for (int s = 0; s < SLOTS; s++)
      u_l1.slot_plan[s] = claim_mshr(-1, s / 64, s % 64);
    release_groups(SLOTS);
    wait_parked(SLOTS);
    check_status_settled("second round, full queue");

    // Wake one set per step and refill the entries it frees
    for (int step = 0; step < STEPS; step++) begin
      woken = 0;
      for (int s = 0; s < SLOTS; s++)
        woken += int'(step_wakes(step, s / 64, s % 64));
      send_order_fill(STEP_MSHR[step]);
      wait_replays();
      $display("%s: step %0d woke %0d groups, %0d replays so far, %0d turns checked, %0d open, %0d skips", test,
               step, woken, u_l1.order_selects, u_l1.turn_checks, u_l1.open_turns, u_l1.skips);
      check_status_settled($sformatf("step %0d replayed", step));
      for (int s = 0; s < SLOTS; s++)
        u_l1.slot_plan[s] = claim_mshr(step, s / 64, s % 64);
      release_groups(woken);
      wait_parked(SLOTS);
    end

    // Wake the younger groups behind a held port, then the older ones, which must go first
    u_l1.force_low = 1;
    clocks(u_l1.FROZEN_CYCLES + 2);
    send_order_fill(YOUNG_MSHR);
    clocks(20);
    send_order_fill(OLD_MSHR);
    clocks(20);
    u_l1.force_low = 0;
    wait_replays();
    $display("%s: %0d replays checked, %0d turns checked, %0d open, %0d skips", test, u_l1.order_selects,
             u_l1.turn_checks, u_l1.open_turns, u_l1.skips);
    drain(20000);
    check_counters(0);
  endtask

  // Watchdog
  initial begin
    #100us;
    $display("ERROR: watchdog expired at cycle %0d", cycle);
    errors++;
    finish();
  end

  initial begin
    wait (started);
    $display("%s: clk period %.3f ns, pclk period 10 ns", test, period_ns);
    case (test)
      "workload": run_workload(4, 1);
      "strided": run_hits("strided");
      "gather": run_hits("gather");
      "miss_ooo": run_miss_ooo();
      "fill_same_cycle": run_fill_same_cycle();
      "backpressure": run_backpressure();
      "long_latency": run_workload(7, 0);
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb_regs": run_apb_regs();
      "random": run_random();
      "replay_order": run_replay_order();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
