// Four-state reset testbench

`timescale 1ns/1ps

module vlu_reset_x_tb;

  localparam int LOADS = 10;
  localparam int IDLE_CYCLES = 120;
  localparam int RUN_CYCLES = 600;
  localparam int LATENCY = 3;
  localparam int FILL_DELAY = 4;
  localparam int QUEUE = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         preset_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  logic         dsp_valid = 1'b0;
  logic         dsp_ready;
  logic [47:0]  dsp_base = '0;
  logic [47:0]  dsp_stride = '0;
  logic         dsp_ew64 = 1'b0;
  logic         dsp_gather = 1'b0;
  logic [15:0]  dsp_mask = '0;
  logic [4:0]   dsp_vd = '0;
  logic [511:0] dsp_index = '0;

  logic         vrf_wr_valid;
  logic         vrf_wr_ready = 1'b0;
  logic [4:0]   vrf_wr_vd;
  logic [511:0] vrf_wr_data;
  logic [63:0]  vrf_wr_be;

  logic         l1_req_valid;
  logic         l1_req_ready = 1'b0;
  logic [41:0]  l1_req_line;
  logic         l1_rsp_valid = 1'b0;
  logic         l1_rsp_hit = 1'b0;
  logic [3:0]   l1_rsp_mshr = '0;
  logic [511:0] l1_rsp_data = '0;
  logic         l1_fill_valid = 1'b0;
  logic [3:0]   l1_fill_mshr = '0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  vlu dut (.*);

  // Clocks with unrelated phases
  always #0.625 clk = ~clk;

  initial begin
    #3.1;
    forever #5 pclk = ~pclk;
  end

  // Count edges after each reset pin rises
  // The first cycle after a reset begins at the second edge after its pin rises.
  int core_edges = 0;
  int apb_edges = 0;
  int cycle = 0;
  logic core_checked = 1'b0;
  logic apb_checked = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      core_edges <= core_edges + 1;
    end
    if (rst_n && core_edges == 1) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (preset_n) begin
      apb_edges <= apb_edges + 1;
    end
    if (preset_n && apb_edges == 1) begin
      apb_checked <= 1'b1;
    end
  end

  // Check the control outputs in the middle of each cycle
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown_samples++;
    if (unknown_samples <= 10) begin
      $display("X or Z on %s in cycle %0d: %0b", name, cycle, value);
    end
  endtask

  int reset_unknown_samples = 0;

  always @(negedge clk) begin
    if (!core_checked && (^{dsp_ready, l1_req_valid, vrf_wr_valid}) === 1'bx) begin
      reset_unknown_samples++;
    end
    if (core_checked) begin
      core_samples++;
      if ((^dsp_ready) === 1'bx) report_unknown("dsp_ready", 64'(dsp_ready));
      if ((^l1_req_valid) === 1'bx) report_unknown("l1_req_valid", 64'(l1_req_valid));
      if ((^l1_req_line) === 1'bx) report_unknown("l1_req_line", 64'(l1_req_line));
      if ((^vrf_wr_valid) === 1'bx) report_unknown("vrf_wr_valid", 64'(vrf_wr_valid));
      if ((^vrf_wr_vd) === 1'bx) report_unknown("vrf_wr_vd", 64'(vrf_wr_vd));
      if ((^vrf_wr_be) === 1'bx) report_unknown("vrf_wr_be", vrf_wr_be);
      if ((^scan_out[15:0]) === 1'bx) report_unknown("scan_out[15:0]", 64'(scan_out[15:0]));
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ((^apb_pready) === 1'bx) report_unknown("apb_pready", 64'(apb_pready));
      if ((^apb_pslverr) === 1'bx) report_unknown("apb_pslverr", 64'(apb_pslverr));
      if ((^scan_out[16]) === 1'bx) report_unknown("scan_out[16]", 64'(scan_out[16]));
    end
  end

  // Cache model with in-order responses after a fixed latency
  // A line is missed on its first request when its low bit is set, and hit from then on. The
  // fill notice follows the miss response, so no miss can name an MSHR after its fill.
  logic [41:0] queue_line [QUEUE];
  int          queue_due [QUEUE];
  int          queue_head = 0;
  int          queue_tail = 0;
  logic [41:0] missed_line [QUEUE];
  logic        mshr_busy [16];
  int          fill_due [16];
  int          requests = 0;
  int          misses = 0;
  int          fills = 0;
  logic        traffic = 1'b0;

  function automatic logic seen(input logic [41:0] line);
    for (int index = 0; index < misses; index++) begin
      if (missed_line[index] === line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    for (int mshr = 0; mshr < 16; mshr++) begin
      mshr_busy[mshr] = 1'b0;
      fill_due[mshr] = 0;
    end
  end

  always @(posedge clk) begin
    if (core_checked && l1_req_valid && l1_req_ready) begin
      queue_line[queue_tail % QUEUE] = l1_req_line;
      queue_due[queue_tail % QUEUE] = cycle + LATENCY;
      queue_tail++;
      requests++;
    end
  end

  always @(negedge clk) begin
    logic        fill_sent;
    logic [41:0] line;
    int          free;

    l1_rsp_valid <= 1'b0;
    l1_rsp_hit <= 1'b0;
    l1_rsp_mshr <= '0;
    l1_rsp_data <= '0;
    l1_fill_valid <= 1'b0;
    l1_fill_mshr <= '0;
    l1_req_ready <= traffic && (cycle % 7 != 3);

    // Send one due fill notice
    fill_sent = 1'b0;
    for (int mshr = 0; mshr < 16; mshr++) begin
      if (!fill_sent && mshr_busy[mshr] && fill_due[mshr] <= cycle) begin
        l1_fill_valid <= 1'b1;
        l1_fill_mshr <= 4'(mshr);
        mshr_busy[mshr] = 1'b0;
        fill_sent = 1'b1;
        fills++;
      end
    end

    // Answer the oldest request when it is due
    if (queue_head != queue_tail && queue_due[queue_head % QUEUE] <= cycle) begin
      line = queue_line[queue_head % QUEUE];
      queue_head++;
      free = -1;
      for (int mshr = 15; mshr >= 0; mshr--) begin
        if (!mshr_busy[mshr]) begin
          free = mshr;
        end
      end
      l1_rsp_valid <= 1'b1;
      if (line[0] && !seen(line) && free >= 0) begin
        missed_line[misses] = line;
        mshr_busy[free] = 1'b1;
        fill_due[free] = cycle + FILL_DELAY;
        l1_rsp_mshr <= 4'(free);
        misses++;
      end else begin
        l1_rsp_hit <= 1'b1;
        for (int word = 0; word < 8; word++) begin
          l1_rsp_data[64*word +: 64] <= {line, 3'(word), 19'h5a5a5};
        end
      end
    end
  end

  // Register-file model, with a short stall every 11 cycles
  int retired = 0;

  always @(negedge clk) begin
    vrf_wr_ready <= traffic && (cycle % 11 != 5);
  end

  always @(posedge clk) begin
    if (core_checked && vrf_wr_valid && vrf_wr_ready) begin
      retired++;
    end
  end

  // One APB access with its wait state
  int apb_errors = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // Offer one load and hold it until it is taken
  int dispatched = 0;

  task automatic dispatch(input logic [47:0] base, input logic [47:0] stride, input logic ew64,
                          input logic gather, input logic [15:0] mask);
    @(negedge clk);
    dsp_valid <= 1'b1;
    dsp_base <= base;
    dsp_stride <= stride;
    dsp_ew64 <= ew64;
    dsp_gather <= gather;
    dsp_mask <= mask;
    dsp_vd <= 5'(dispatched);
    for (int element = 0; element < 16; element++) begin
      dsp_index[32*element +: 32] <= 32'(element * 32'h48);
    end
    do begin
      @(posedge clk);
    end while (dsp_ready !== 1'b1);
    dispatched++;
    @(negedge clk);
    dsp_valid <= 1'b0;
  endtask

  // Reset, idle, traffic and idle again
  initial begin
    logic [31:0] value;
    logic        error;

    $display("Holding rst_n and preset_n low");
    repeat (8) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    #1.7 preset_n = 1'b1;
    wait (core_checked && apb_checked);
    $display("Both resets over by cycle %0d, valid or ready unknown in %0d cycles before", cycle,
             reset_unknown_samples);

    // Configure and read back over APB
    apb_access(1'b1, 12'h000, 32'h3, value, error);
    apb_access(1'b1, 12'h004, 32'h0080_0040, value, error);
    apb_access(1'b1, 12'h004, 32'h0000_0000, value, error);
    if (error !== 1'b1) begin
      $display("WMARK write of 0 gave no error");
      apb_errors++;
    end
    apb_access(1'b0, 12'h004, 32'h0, value, error);
    if (value !== 32'h0080_0040 || error !== 1'b0) begin
      $display("WMARK reads %h, error %b", value, error);
      apb_errors++;
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    // Send a little traffic
    $display("Idle until cycle %0d, sending %0d loads", cycle, LOADS);
    traffic = 1'b1;
    dispatch(48'h0_0001_0000, 48'd8, 1'b1, 1'b0, 16'h00ff);
    dispatch(48'h0_0001_0040, 48'd4, 1'b0, 1'b0, 16'hffff);
    dispatch(48'h0_0002_0000, 48'h40, 1'b1, 1'b0, 16'h00aa);
    dispatch(48'h0_0003_0000, 48'd0, 1'b0, 1'b1, 16'hf0f0);
    dispatch(48'h0_0004_0000, 48'd8, 1'b1, 1'b0, 16'h0000);
    dispatch(48'h0_0004_0038, -48'sd8, 1'b1, 1'b0, 16'h00ff);
    dispatch(48'h0_0005_0040, 48'h44, 1'b0, 1'b0, 16'h0f0f);
    dispatch(48'h0_0006_0000, 48'd0, 1'b1, 1'b1, 16'h0033);
    dispatch(48'h0_0001_0040, 48'd4, 1'b0, 1'b0, 16'h00ff);
    dispatch(48'h0_0007_0000, 48'd8, 1'b1, 1'b0, 16'h0081);

    // Drain, then idle to the end
    wait (cycle >= RUN_CYCLES);
    apb_access(1'b0, 12'h010, 32'h0, value, error);
    $display("LOADS counter %0d", value);
    if (value !== 32'(LOADS)) begin
      apb_errors++;
    end
    apb_access(1'b0, 12'h008, 32'h0, value, error);
    $display("STATUS %h", value);
    if (value !== 32'h0) begin
      apb_errors++;
    end

    $display("FIGURE reset_x_unknown_samples %0d", unknown_samples);
    $display("Sampled %0d clk and %0d pclk cycles after reset, %0d requests, %0d misses, %0d fills, %0d of %0d loads retired",
             core_samples, apb_samples, requests, misses, fills, retired, dispatched);
    // Require unknowns before the reset, or the simulation was not four-state
    if (unknown_samples == 0 && reset_unknown_samples > 0 && apb_errors == 0 && retired == LOADS
        && misses > 0 && fills == misses && core_samples >= RUN_CYCLES - 100) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("Watchdog expired at cycle %0d with %0d of %0d loads retired", cycle, retired, dispatched);
    $display("FIGURE reset_x_unknown_samples %0d", unknown_samples);
    $display("RESET X FAIL");
    $finish;
  end

endmodule
