// Register-file sink and retire scoreboard

module vlu_tb_vrf (
  input  logic         vrf_wr_valid,
  output logic         vrf_wr_ready,
  input  logic [4:0]   vrf_wr_vd,
  input  logic [511:0] vrf_wr_data,
  input  logic [63:0]  vrf_wr_be
);

  localparam int MAX_LOADS = 512;

  logic [575:0] expected [0:MAX_LOADS-1];

  // Ready policy: 0 always, 1 random, 2 random stretches
  int ready_mode = 0;
  int ready_percent = 100;
  int long_percent = 30;
  int long_min = 50;
  int long_max = 200;
  bit force_low = 0;
  int stretch_left = 0;
  bit stretch_low = 0;

  int pending_load [$];
  logic [4:0] pending_vd [$];
  int retired = 0;
  int errors = 0;
  int low_since = 0;

  bit last_valid = 0;
  bit last_ready = 0;
  logic [4:0] last_vd = '0;
  logic [511:0] last_data = '0;
  logic [63:0] last_be = '0;

  initial vrf_wr_ready = 0;

  function automatic void load_set(string name);
    string path = $sformatf("tests/cases/%s_retire.hex", name);
    for (int i = 0; i < MAX_LOADS; i++)
      expected[i] = '1;
    $readmemh(path, expected);
  endfunction

  // Unwritten entries keep their all-ones fill, which no byte-enable pattern matches
  function automatic bit complete(int count);
    return count > 0 && expected[count-1] !== '1 && (count == MAX_LOADS || expected[count] === '1);
  endfunction

  function automatic void expect_load(int index, logic [4:0] vd);
    pending_load.push_back(index);
    pending_vd.push_back(vd);
  endfunction

  function automatic void reset();
    pending_load.delete();
    pending_vd.delete();
    last_valid = 0;
  endfunction

  function automatic void fail(int cycle, string text);
    errors++;
    $display("ERROR cycle %0d vrf: %s", cycle, text);
  endfunction

  // Drive one cycle
  function automatic void drive(int cycle);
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
    if (force_low)
      ready = 0;
    vrf_wr_ready = ready;
    if (!ready)
      low_since = cycle;
  endfunction

  // Sample one cycle, return the retired load or -1
  function automatic int sample(int cycle, bit in_reset);
    int index = -1;
    logic [575:0] want;
    if (in_reset) begin
      last_valid = 0;
      return -1;
    end

    // Check that an offered transfer holds until taken
    if (last_valid && !last_ready) begin
      if (!vrf_wr_valid)
        fail(cycle, "vrf_wr_valid dropped before it was accepted");
      else if (vrf_wr_vd !== last_vd || vrf_wr_data !== last_data || vrf_wr_be !== last_be)
        fail(cycle, "vrf_wr_vd, vrf_wr_data or vrf_wr_be changed while waiting");
    end
    last_valid = vrf_wr_valid;
    last_ready = vrf_wr_ready;
    last_vd = vrf_wr_vd;
    last_data = vrf_wr_data;
    last_be = vrf_wr_be;

    // Compare a retired load with the model
    if (vrf_wr_valid && vrf_wr_ready) begin
      if (pending_load.size() == 0) begin
        fail(cycle, "retire with no load in flight");
        return -1;
      end
      index = pending_load.pop_front();
      want = expected[index];
      if (vrf_wr_vd !== pending_vd.pop_front())
        fail(cycle, $sformatf("load %0d retired to v%0d", index, vrf_wr_vd));
      if (vrf_wr_be !== want[575:512])
        fail(cycle, $sformatf("load %0d byte enables %h, expected %h", index, vrf_wr_be, want[575:512]));
      for (int b = 0; b < 64; b++)
        if (vrf_wr_data[8*b +: 8] !== want[8*b +: 8])
          fail(cycle, $sformatf("load %0d byte %0d is %h, expected %h", index, b, vrf_wr_data[8*b +: 8], want[8*b +: 8]));
      retired++;
    end
    return index;
  endfunction

endmodule
