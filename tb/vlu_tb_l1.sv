// L1 data cache model and probe scoreboard

module vlu_tb_l1 (
  input  logic         l1_req_valid,
  output logic         l1_req_ready,
  input  logic [41:0]  l1_req_line,
  output logic         l1_rsp_valid,
  output logic         l1_rsp_hit,
  output logic [3:0]   l1_rsp_mshr,
  output logic [511:0] l1_rsp_data,
  output logic         l1_fill_valid,
  output logic [3:0]   l1_fill_mshr
);

  localparam int MAX_GROUPS = 4096;
  localparam int MAX_LOADS = 512;
  localparam int OUTSTANDING_LIMIT = 8;
  localparam int BANK_ENTRIES = 64;
  localparam int SLOTS = 2 * BANK_ENTRIES;
  localparam int QUEUE_ENTRIES = 3;
  localparam int FROZEN_CYCLES = 8;
  localparam int NEVER = 32'h7FFF_FFFF;

  // Replay-queue entry states
  localparam int FREE = 0;
  localparam int PROBING = 1;
  localparam int PARKED = 2;
  localparam int WOKEN = 3;
  localparam int READY = 4;
  localparam int REPLAYING = 5;

  typedef struct packed {
    logic [41:0] line;
    logic [15:0] load;
    logic        replay;
    logic [31:0] due;
  } request_t;

  typedef struct packed {
    logic [41:0] line;
    logic [15:0] load;
  } group_t;

  typedef struct packed {
    logic [41:0] line;
    logic [31:0] fill_cycle;
    logic [3:0]  expected;
    logic        bounded;
  } wake_t;

  logic [43:0] lines [0:MAX_GROUPS-1];

  // Response timing and miss policy
  int latency_min = 1;
  int latency_max = 1;
  int miss_percent = 0;
  int remiss_percent = 0;
  int fill_zero_percent = 0;
  int fill_min = 1;
  int fill_max = 1;
  int stray_percent = 0;
  bit exact_wake = 0;
  bit calibrating = 0;
  logic [41:0] calibration_line = '0;
  int calibration_load = 0;
  bit orphan_request = 0;
  bit orphan_hit = 0;
  bit orphan_in_reset = 0;
  bit orphan_after_reset = 0;
  bit reset_before = 0;
  int cap_replay = 128;

  // Ready policy: 0 always, 1 random, 2 random stretches
  int ready_mode = 0;
  int ready_percent = 100;
  int long_percent = 30;
  int long_min = 50;
  int long_max = 200;
  bit force_low = 0;
  int stretch_left = 0;
  bit stretch_low = 0;

  request_t requests [$];
  group_t expected_groups [$];
  wake_t wakes [$];
  int eligible [logic [41:0]];
  int eligible_total = 0;
  bit mshr_busy [16];
  logic [41:0] mshr_line [16];
  int mshr_first [16];
  int mshr_due [16];
  int mshr_parked [16];
  int mshr_parked_now [16];
  int parked_total = 0;
  int groups_left [0:MAX_LOADS-1];
  int complete_cycle [0:MAX_LOADS-1];
  int hit_cycles [$];
  realtime hit_times [$];
  int last_due = 0;

  // Replay queue as the reservation, age and turn rules place it. A slot is
  // bank * 64 + entry. A woken entry counts as ready from select number slot_after.
  bit order_mode = 0;
  int slot_state [SLOTS];
  logic [41:0] slot_line [SLOTS];
  int slot_age [SLOTS];
  int slot_mshr [SLOTS];
  int slot_after [SLOTS];
  int slot_plan [SLOTS];
  int slot_of [logic [41:0]];
  logic [41:0] probe_lines [$];
  logic [41:0] replay_lines [$];
  int order_age = 0;
  int order_selects = 0;
  int order_woken = 0;
  int order_fill = -1;
  int last_order_fill = -1000;
  int low_cycles = 0;
  int turn = 0;
  int turn_checks = 0;
  int open_turns = 0;
  int skips = 0;

  // Scripted scenario, in cycles from script_base: ready held low, the MSHR named by
  // each response in order (-1 for a hit) and the fill notices
  bit scripted = 0;
  int script_base = 0;
  bit script_low [int];
  int script_fill [int];
  int script_outcome [$];
  bit script_filled [16];
  logic [45:0] script_parked [$];
  int script_cycles [$];
  logic [41:0] script_lines [$];
  int script_held [$];

  // Event counts since the last core reset
  int accepted = 0;
  int responses = 0;
  int replays = 0;
  int hits = 0;
  int misses = 0;
  int fills = 0;
  int stray_fills = 0;
  int out_of_order_fills = 0;
  int max_in_use = 0;
  int max_outstanding = 0;
  int exact_checks = 0;
  int bound_checks = 0;
  int errors = 0;

  bit response_now = 0;
  bit last_valid = 0;
  bit last_ready = 0;
  logic [41:0] last_line = '0;

  initial begin
    l1_req_ready = 0;
    l1_rsp_valid = 0;
    l1_rsp_hit = 0;
    l1_rsp_mshr = '0;
    l1_rsp_data = '0;
    l1_fill_valid = 0;
    l1_fill_mshr = '0;
    for (int m = 0; m < 16; m++) begin
      mshr_busy[m] = 0;
      mshr_line[m] = '0;
      mshr_first[m] = 0;
      mshr_due[m] = 0;
      mshr_parked[m] = 0;
      mshr_parked_now[m] = 0;
    end
  end

  // Memory image, as in the reference model
  function automatic logic [31:0] memory_word(logic [45:0] address);
    logic [63:0] mixed;
    mixed = {18'b0, address} * 64'h9E3779B97F4A7C15;
    mixed = mixed ^ (mixed >> 29);
    return mixed[31:0] ^ mixed[63:32];
  endfunction

  function automatic logic [511:0] line_data(logic [41:0] line);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = memory_word({line, 4'(w)});
    return data;
  endfunction

  function automatic void fail(int cycle, string text);
    errors++;
    $display("ERROR cycle %0d l1: %s", cycle, text);
  endfunction

  function automatic void load_set(string name, int lanes);
    string path = $sformatf("tests/cases/%s_lines%0d.hex", name, lanes);
    for (int i = 0; i < MAX_GROUPS; i++)
      lines[i] = '1;
    $readmemh(path, lines);
    for (int i = 0; i < MAX_LOADS; i++) begin
      groups_left[i] = 0;
      complete_cycle[i] = -1;
    end
  endfunction

  // Unwritten entries keep their all-ones fill, wider than a line address
  function automatic bit complete(int count);
    return (count == 0 || lines[count-1] !== '1) && lines[count] === '1;
  endfunction

  // Queue the groups of an accepted load
  function automatic void expect_load(int index, int group_count, int first, int cycle);
    group_t group;
    groups_left[index] = group_count;
    complete_cycle[index] = group_count == 0 ? cycle : -1;
    for (int g = 0; g < group_count; g++) begin
      group.line = lines[first + g][41:0];
      group.load = 16'(index);
      expected_groups.push_back(group);
    end
  endfunction

  function automatic int in_use();
    return requests.size() + parked_total + eligible_total;
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && expected_groups.size() == 0 && parked_total == 0 && eligible_total == 0;
  endfunction

  function automatic bit fills_pending();
    for (int m = 0; m < 16; m++)
      if (mshr_busy[m])
        return 1;
    return 0;
  endfunction

  function automatic void clear_counts();
    accepted = 0;
    responses = 0;
    replays = 0;
    hits = 0;
    misses = 0;
    fills = 0;
    stray_fills = 0;
    out_of_order_fills = 0;
  endfunction

  function automatic void reset();
    requests.delete();
    expected_groups.delete();
    wakes.delete();
    eligible.delete();
    eligible_total = 0;
    parked_total = 0;
    for (int m = 0; m < 16; m++) begin
      mshr_busy[m] = 0;
      mshr_parked[m] = 0;
    end
    last_valid = 0;
    last_due = 0;
    orphan_request = 0;
    stretch_left = 0;
    stretch_low = 0;
    clear_counts();
  endfunction

  function automatic int find_mshr(logic [41:0] line);
    for (int m = 0; m < 16; m++)
      if (mshr_busy[m] && mshr_line[m] == line)
        return m;
    return -1;
  endfunction

  function automatic int pick_free_mshr(int avoid);
    int free [$];
    for (int m = 0; m < 16; m++)
      if (!mshr_busy[m] && m != avoid)
        free.push_back(m);
    if (free.size() == 0)
      return -1;
    return free[$urandom_range(free.size() - 1)];
  endfunction

  function automatic int fill_delay();
    if ($urandom_range(99) < fill_zero_percent)
      return 0;
    return $urandom_range(fill_max, fill_min);
  endfunction

  function automatic bit ready_policy();
    bit ready = 1;
    case (ready_mode)
      1: ready = $urandom_range(99) < ready_percent;
      2: begin
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          if (!stretch_low)
            stretch_left = $urandom_range(40, 1);
          else if ($urandom_range(99) < long_percent)
            stretch_left = $urandom_range(long_max, long_min);
          else
            stretch_left = $urandom_range(3, 1);
        end
        stretch_left--;
        ready = !stretch_low;
      end
      default: ready = 1;
    endcase
    return ready && !force_low;
  endfunction

  // Start the order run from a core reset with no replay since
  function automatic void order_start();
    order_mode = 1;
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[s] = FREE;
      slot_plan[s] = 0;
    end
    slot_of.delete();
    probe_lines.delete();
    replay_lines.delete();
    order_age = 0;
    order_selects = 0;
    order_woken = 0;
    turn = 0;
  endfunction

  function automatic int slot_count(int bank, int state);
    int count = 0;
    for (int e = 0; e < BANK_ENTRIES; e++)
      count += int'(slot_state[bank * BANK_ENTRIES + e] == state);
    return count;
  endfunction

  function automatic bit order_settled();
    return order_selects == order_woken && slot_count(0, REPLAYING) + slot_count(1, REPLAYING) == 0;
  endfunction

  // Place a new probe in the lowest free entry of the bank with more free entries
  function automatic void order_claim(int cycle, logic [41:0] line);
    int bank = slot_count(1, FREE) > slot_count(0, FREE) ? 1 : 0;
    int slot = -1;
    for (int e = BANK_ENTRIES - 1; e >= 0; e--)
      if (slot_state[bank * BANK_ENTRIES + e] == FREE)
        slot = bank * BANK_ENTRIES + e;
    if (slot < 0) begin
      fail(cycle, $sformatf("new probe for line %h with every entry in use", line));
      return;
    end
    slot_state[slot] = PROBING;
    slot_line[slot] = line;
    slot_age[slot] = order_age++;
    slot_of[line] = slot;
    probe_lines.push_back(line);
  endfunction

  // Park a missed new probe on the MSHR planned for its entry
  function automatic int order_park(int cycle, logic [41:0] line);
    int slot = slot_of.exists(line) ? slot_of[line] : -1;
    int m;
    if (slot < 0 || slot_state[slot] != PROBING) begin
      fail(cycle, $sformatf("miss for line %h, which has no probing entry", line));
      return 0;
    end
    m = slot_plan[slot];
    if (!mshr_busy[m]) begin
      mshr_busy[m] = 1;
      mshr_line[m] = line;
      mshr_first[m] = cycle;
      mshr_due[m] = NEVER;
    end
    slot_state[slot] = PARKED;
    slot_mshr[slot] = m;
    return m;
  endfunction

  // Wake the entries parked on m. Replays already selected are the ones accepted
  // so far, plus a full request queue while l1_req_ready has been held low.
  function automatic void order_wake(int cycle, int m);
    int after = order_selects + QUEUE_ENTRIES < order_woken ? order_selects + QUEUE_ENTRIES : order_woken;
    int count = 0;
    if (!mshr_busy[m] || mshr_first[m] > cycle)
      fail(cycle, $sformatf("fill notice for MSHR %0d before any miss naming it", m));
    if (order_selects != order_woken && (low_cycles < FROZEN_CYCLES || cycle - last_order_fill < FROZEN_CYCLES))
      fail(cycle, $sformatf("fill notice for MSHR %0d sent while replays were under way", m));
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[s] == PARKED && slot_mshr[s] == m) begin
        slot_state[s] = WOKEN;
        slot_after[s] = after;
        if (eligible.exists(slot_line[s]))
          eligible[slot_line[s]]++;
        else
          eligible[slot_line[s]] = 1;
        count++;
      end
    if (count != mshr_parked[m])
      fail(cycle, $sformatf("fill notice for MSHR %0d wakes %0d entries, %0d groups parked on it", m, count,
                            mshr_parked[m]));
    order_woken += count;
    eligible_total += count;
    parked_total -= mshr_parked[m];
    mshr_parked[m] = 0;
    mshr_busy[m] = 0;
    last_order_fill = cycle;
    l1_fill_valid = 1;
    l1_fill_mshr = 4'(m);
    fills++;
  endfunction

  // Check a replay against the oldest ready entry of each bank and the turn. After a
  // select in a bank whose turn it was not, the rules leave the next turn open.
  function automatic void order_replay(int cycle, logic [41:0] line);
    int slot = slot_of.exists(line) ? slot_of[line] : -1;
    int oldest [2] = '{-1, -1};
    int bank;
    int other;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == WOKEN && slot_after[s] <= order_selects)
        slot_state[s] = READY;
      if (slot_state[s] == READY && (oldest[s / BANK_ENTRIES] < 0 || slot_age[s] < slot_age[oldest[s / BANK_ENTRIES]]))
        oldest[s / BANK_ENTRIES] = s;
    end
    order_selects++;
    replay_lines.push_back(line);
    if (slot < 0 || slot_state[slot] != READY) begin
      fail(cycle, $sformatf("replay of line %h, which has no ready entry", line));
      return;
    end
    bank = slot / BANK_ENTRIES;
    other = 1 - bank;
    slot_state[slot] = REPLAYING;
    if (slot != oldest[bank])
      fail(cycle, $sformatf("replay %0d from bank %0d entry %0d, the oldest ready entry there is %0d", order_selects,
                            bank, slot % BANK_ENTRIES, oldest[bank] % BANK_ENTRIES));
    if (oldest[other] >= 0) begin
      if (turn == other)
        fail(cycle, $sformatf("replay %0d from bank %0d while bank %0d held the turn with a ready entry",
                              order_selects, bank, other));
      else if (turn < 0)
        open_turns++;
      else
        turn_checks++;
      turn = other;
    end else begin
      skips++;
      turn = turn == bank ? other : -1;
    end
  endfunction

  // Wake every scripted group parked on m, whatever its line
  function automatic void script_wake(int cycle, int m);
    logic [41:0] line;
    if (!mshr_busy[m] || mshr_first[m] > cycle)
      fail(cycle, $sformatf("scripted fill notice for MSHR %0d before any miss naming it", m));
    for (int k = script_parked.size() - 1; k >= 0; k--)
      if (int'(script_parked[k][45:42]) == m) begin
        line = script_parked[k][41:0];
        if (eligible.exists(line))
          eligible[line]++;
        else
          eligible[line] = 1;
        eligible_total++;
        script_parked.delete(k);
      end
    parked_total -= mshr_parked[m];
    mshr_parked[m] = 0;
    mshr_busy[m] = 0;
    script_filled[m] = 1;
    l1_fill_valid = 1;
    l1_fill_mshr = 4'(m);
    fills++;
  endfunction

  function automatic void order_free(int cycle, logic [41:0] line);
    int slot = slot_of.exists(line) ? slot_of[line] : -1;
    if (slot < 0 || slot_state[slot] != REPLAYING) begin
      fail(cycle, $sformatf("hit for replayed line %h, which has no replaying entry", line));
      return;
    end
    slot_state[slot] = FREE;
    slot_of.delete(line);
  endfunction

  // Answer the oldest request, deciding hit or miss now
  function automatic int respond(int cycle);
    request_t request = requests.pop_front();
    int m = find_mshr(request.line);
    int allocated = -1;
    int load;
    bit miss = 0;

    // Name the planned MSHR for a new probe of the order run, and hit every replay
    if (order_mode) begin
      m = -1;
      if (request.replay) begin
        order_free(cycle, request.line);
      end else begin
        m = order_park(cycle, request.line);
        miss = 1;
      end

    // Name the MSHR that the script gives, and never one already filled
    end else if (scripted) begin
      m = script_outcome.size() > 0 ? script_outcome.pop_front() : -1;
      if (m >= 0) begin
        miss = 1;
        if (script_filled[m])
          fail(cycle, $sformatf("script names MSHR %0d in a miss after its fill notice", m));
        if (!mshr_busy[m]) begin
          mshr_busy[m] = 1;
          mshr_line[m] = request.line;
          mshr_first[m] = cycle;
          mshr_due[m] = NEVER;
        end
        script_parked.push_back({4'(m), request.line});
      end

    // Name a pending MSHR only before its fill notice
    end else if (m >= 0) begin
      miss = 1;
      if (!mshr_busy[m])
        fail(cycle, $sformatf("model named MSHR %0d in a miss after its fill notice", m));
    end else if ($urandom_range(99) < (request.replay ? remiss_percent : miss_percent)) begin
      m = pick_free_mshr(-1);
      if (m >= 0) begin
        if (mshr_busy[m] || mshr_parked[m] != 0)
          fail(cycle, $sformatf("model reused MSHR %0d before its fill notice", m));
        miss = 1;
        allocated = m;
        mshr_busy[m] = 1;
        mshr_line[m] = request.line;
        mshr_first[m] = cycle;
        mshr_due[m] = cycle + fill_delay();
        mshr_parked_now[m] = 0;
      end
    end

    l1_rsp_valid = 1;
    l1_rsp_hit = !miss;
    responses++;
    if (miss) begin
      l1_rsp_mshr = 4'(m);
      for (int w = 0; w < 16; w++)
        l1_rsp_data[32*w +: 32] = $urandom;
      mshr_parked[m]++;
      mshr_parked_now[m]++;
      parked_total++;
      misses++;
    end else begin
      l1_rsp_mshr = 4'($urandom);
      l1_rsp_data = line_data(request.line);
      hits++;
      hit_cycles.push_back(cycle);
      hit_times.push_back($realtime);
      if (!request.replay) begin
        load = int'(request.load);
        if (calibrating)
          complete_cycle[load] = cycle;
        if (groups_left[load] > 0) begin
          groups_left[load]--;
          if (groups_left[load] == 0)
            complete_cycle[load] = cycle;
        end
      end
    end
    return allocated;
  endfunction

  // Send the fill notice that is due first, or a stray one
  function automatic void send_fill(int cycle, int allocated);
    int m = -1;
    wake_t wake;
    if (order_fill >= 0) begin
      order_wake(cycle, order_fill);
      order_fill = -1;
      return;
    end
    if (scripted) begin
      if (script_fill.exists(cycle - script_base))
        script_wake(cycle, script_fill[cycle - script_base]);
      else
        l1_fill_valid = 0;
      return;
    end

    for (int k = 0; k < 16; k++)
      if (mshr_busy[k] && mshr_due[k] <= cycle && (m < 0 || mshr_due[k] < mshr_due[m]))
        m = k;

    if (m >= 0) begin
      if (mshr_first[m] > cycle)
        fail(cycle, $sformatf("model sent the fill for MSHR %0d before its first miss", m));
      l1_fill_valid = 1;
      l1_fill_mshr = 4'(m);
      fills++;
      for (int k = 0; k < 16; k++)
        if (mshr_busy[k] && mshr_first[k] < mshr_first[m]) begin
          out_of_order_fills++;
          break;
        end
      if (mshr_parked[m] > 0) begin
        wake.line = mshr_line[m];
        wake.fill_cycle = 32'(cycle);
        wake.expected = mshr_parked[m] == mshr_parked_now[m] ? 4'd4 : 4'd3;
        wake.bounded = eligible_total == 0 && wakes.size() == 0;
        for (int w = 0; w < wakes.size(); w++)
          wakes[w].bounded = 0;
        wakes.push_back(wake);
        if (eligible.exists(mshr_line[m]))
          eligible[mshr_line[m]] += mshr_parked[m];
        else
          eligible[mshr_line[m]] = mshr_parked[m];
        eligible_total += mshr_parked[m];
        parked_total -= mshr_parked[m];
        mshr_parked[m] = 0;
      end
      mshr_busy[m] = 0;
    end else if (stray_percent > 0 && $urandom_range(99) < stray_percent) begin
      m = pick_free_mshr(allocated);
      l1_fill_valid = m >= 0;
      l1_fill_mshr = 4'(m);
      if (m >= 0) begin
        fills++;
        stray_fills++;
      end
    end else begin
      l1_fill_valid = 0;
      l1_fill_mshr = 4'($urandom);
    end
  endfunction

  // Drive one cycle
  function automatic void drive(int cycle, bit in_reset, bit reset_entry);
    int allocated = -1;
    response_now = 0;
    for (int m = 0; m < 16; m++)
      mshr_parked_now[m] = 0;

    // Take requests up to the third edge after rst_n falls, and answer none of them
    // A response asked for in reset is sent once the domain's registers are in reset.
    if (in_reset) begin
      l1_req_ready = reset_entry && ready_policy();
      l1_rsp_valid = orphan_in_reset && !reset_entry;
      l1_rsp_hit = orphan_hit;
      l1_fill_valid = 0;
      if (l1_rsp_valid)
        orphan_in_reset = 0;
      reset_before = 1;
      return;
    end

    // Send a response in the first cycle after the reset when asked
    if (reset_before && orphan_after_reset) begin
      orphan_request = 1;
      orphan_after_reset = 0;
    end
    reset_before = 0;

    l1_req_ready = scripted ? !script_low.exists(cycle - script_base) && !force_low : ready_policy();
    low_cycles = l1_req_ready ? 0 : low_cycles + 1;
    if (orphan_request && requests.size() == 0) begin
      l1_req_ready = 0;
      l1_rsp_valid = 1;
      l1_rsp_hit = orphan_hit;
      l1_rsp_mshr = 4'($urandom);
      l1_rsp_data = line_data(42'($urandom));
      orphan_request = 0;
    end else if (requests.size() > 0 && int'(requests[0].due) <= cycle) begin
      allocated = respond(cycle);
      response_now = 1;
    end else begin
      l1_rsp_valid = 0;
      l1_rsp_hit = 1'($urandom);
      l1_rsp_mshr = 4'($urandom);
      for (int w = 0; w < 16; w++)
        l1_rsp_data[32*w +: 32] = $urandom;
    end
    send_fill(cycle, allocated);
  endfunction

  // Watch woken groups reach the request port. The bound holds only while the
  // request queue is empty, the cache is ready and the outstanding limit is far.
  function automatic void check_wakes(int cycle);
    int outstanding = accepted - (responses - int'(response_now));
    for (int w = wakes.size() - 1; w >= 0; w--) begin
      int age = cycle - int'(wakes[w].fill_cycle);
      if (!l1_req_ready || outstanding >= OUTSTANDING_LIMIT - 2)
        wakes[w].bounded = 0;
      if (age == 0) begin
        if (l1_req_valid)
          wakes[w].bounded = 0;
        continue;
      end
      if (l1_req_valid && l1_req_line == wakes[w].line) begin
        if (exact_wake) begin
          exact_checks++;
          if (age != int'(wakes[w].expected))
            fail(cycle, $sformatf("replay of line %h at the port %0d cycles after its fill notice, expected %0d",
                                  wakes[w].line, age, wakes[w].expected));
        end else if (wakes[w].bounded) begin
          bound_checks++;
        end
        wakes.delete(w);
      end else if (age > 5 && (wakes[w].bounded || exact_wake)) begin
        fail(cycle, $sformatf("no replay of line %h within 5 cycles of its fill notice", wakes[w].line));
        wakes.delete(w);
      end else if (age > 5) begin
        wakes.delete(w);
      end
    end
  endfunction

  // Sample one cycle, return the load of an accepted new probe or -1
  function automatic int sample(int cycle, bit in_reset);
    request_t request;
    int latency;
    int outstanding;
    int load = -1;
    if (in_reset) begin
      reset();
      return -1;
    end

    // Check that an offered request holds until taken
    if (last_valid && !last_ready) begin
      if (!l1_req_valid)
        fail(cycle, "l1_req_valid dropped before it was accepted");
      else if (l1_req_line !== last_line)
        fail(cycle, $sformatf("l1_req_line changed from %h to %h while waiting", last_line, l1_req_line));
    end
    last_valid = l1_req_valid;
    last_ready = l1_req_ready;
    last_line = l1_req_line;

    check_wakes(cycle);
    if (scripted && l1_req_valid && !l1_req_ready)
      script_held.push_back(cycle - script_base);
    if (!(l1_req_valid && l1_req_ready))
      return -1;
    if (scripted) begin
      script_cycles.push_back(cycle - script_base);
      script_lines.push_back(l1_req_line);
    end

    // Count outstanding requests, the one answered now included
    outstanding = accepted + 1 - (responses - int'(response_now));
    if (outstanding > OUTSTANDING_LIMIT)
      fail(cycle, $sformatf("%0d requests outstanding", outstanding));
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;

    // Match the request to the next group or a woken one
    request.line = l1_req_line;
    if (calibrating) begin
      request.load = 16'(calibration_load);
      request.replay = 0;
      if (l1_req_line !== calibration_line)
        fail(cycle, $sformatf("request for line %h, expected line %h", l1_req_line, calibration_line));
    end else if (expected_groups.size() > 0 && expected_groups[0].line == l1_req_line) begin
      request.load = expected_groups[0].load;
      request.replay = 0;
      load = int'(expected_groups[0].load);
      expected_groups.pop_front();
      if (order_mode)
        order_claim(cycle, l1_req_line);
      if (in_use() + 1 > cap_replay && !(eligible.exists(l1_req_line) && eligible[l1_req_line] > 0))
        fail(cycle, $sformatf("new probe sent with %0d replay entries in use, watermark %0d", in_use(), cap_replay));
    end else if (eligible.exists(l1_req_line) && eligible[l1_req_line] > 0) begin
      request.load = '1;
      request.replay = 1;
      eligible[l1_req_line]--;
      eligible_total--;
      replays++;
      if (order_mode)
        order_replay(cycle, l1_req_line);
    end else begin
      if (expected_groups.size() > 0)
        fail(cycle, $sformatf("request for line %h, expected line %h of load %0d", l1_req_line,
                              expected_groups[0].line, expected_groups[0].load));
      else
        fail(cycle, $sformatf("request for line %h with no group pending", l1_req_line));
      request.load = '1;
      request.replay = 1;
    end

    latency = $urandom_range(latency_max, latency_min);
    last_due = cycle + latency > last_due ? cycle + latency : last_due + 1;
    request.due = 32'(last_due);
    requests.push_back(request);
    accepted++;
    if (in_use() > max_in_use)
      max_in_use = in_use();
    return load;
  endfunction

endmodule
