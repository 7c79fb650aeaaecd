// Dispatch driver

module vlu_tb_dispatch (
  output logic         dsp_valid,
  input  logic         dsp_ready,
  output logic [47:0]  dsp_base,
  output logic [47:0]  dsp_stride,
  output logic         dsp_ew64,
  output logic         dsp_gather,
  output logic [15:0]  dsp_mask,
  output logic [4:0]   dsp_vd,
  output logic [511:0] dsp_index
);

  localparam int MAX_LOADS = 512;

  logic [695:0] loads [0:MAX_LOADS-1];
  int load_count = 0;
  int lanes = 8;

  int next_load = 0;
  int limit = 0;
  int valid_percent = 100;
  bit hold = 0;
  bit presenting = 0;

  initial begin
    dsp_valid = 0;
    dsp_base = '0;
    dsp_stride = '0;
    dsp_ew64 = 0;
    dsp_gather = 0;
    dsp_mask = '0;
    dsp_vd = '0;
    dsp_index = '0;
  end

  // Record fields
  function automatic logic [511:0] field_index(int i);
    return loads[i][695:184];
  endfunction

  function automatic logic [47:0] field_base(int i);
    return loads[i][183:136];
  endfunction

  function automatic logic [47:0] field_stride(int i);
    return loads[i][135:88];
  endfunction

  function automatic logic [15:0] field_mask(int i);
    return loads[i][87:72];
  endfunction

  function automatic int field_groups(int i);
    return int'(loads[i][32 + 8 * (lanes - 4) +: 8]);
  endfunction

  function automatic logic [4:0] field_vd(int i);
    return loads[i][20:16];
  endfunction

  function automatic bit field_ew64(int i);
    return loads[i][0];
  endfunction

  function automatic bit field_gather(int i);
    return loads[i][1];
  endfunction

  function automatic int effective_elements(int i);
    int count = 0;
    int total = field_ew64(i) ? 8 : 16;
    for (int e = 0; e < total; e++)
      count += int'(field_mask(i)[e]);
    return count;
  endfunction

  // Read one case set
  function automatic void load_set(string name);
    string path = $sformatf("tests/cases/%s_loads.hex", name);
    for (int i = 0; i < MAX_LOADS; i++)
      loads[i] = '0;
    loads[MAX_LOADS-1][7] = 1'b1;
    $readmemh(path, loads);
    load_count = 0;
    while (!loads[load_count][7])
      load_count++;
    next_load = 0;
    limit = load_count;
    presenting = 0;
  endfunction

  function automatic bit finished();
    return next_load >= limit && !presenting;
  endfunction

  // Drive one cycle
  function automatic void drive();
    if (!presenting && !hold && next_load < limit && $urandom_range(99) < valid_percent)
      presenting = 1;
    if (presenting) begin
      dsp_valid = 1;
      dsp_base = field_base(next_load);
      dsp_stride = field_stride(next_load);
      dsp_ew64 = field_ew64(next_load);
      dsp_gather = field_gather(next_load);
      dsp_mask = field_mask(next_load);
      dsp_vd = field_vd(next_load);
      dsp_index = field_index(next_load);
    end else begin
      dsp_valid = 0;
      dsp_base = 48'({$urandom, $urandom});
      dsp_stride = 48'({$urandom, $urandom});
      dsp_ew64 = 1'($urandom);
      dsp_gather = 1'($urandom);
      dsp_mask = 16'($urandom);
      dsp_vd = 5'($urandom);
      for (int w = 0; w < 16; w++)
        dsp_index[32*w +: 32] = $urandom;
    end
  endfunction

  // Sample one cycle, return the accepted load or -1
  function automatic int sample(bit in_reset);
    int accepted = -1;
    if (!in_reset && dsp_valid && dsp_ready) begin
      accepted = next_load;
      next_load++;
      presenting = 0;
    end
    return accepted;
  endfunction

endmodule
