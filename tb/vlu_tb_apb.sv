// APB master and protocol checks

module vlu_tb_apb (
  input  logic        pclk,
  input  logic        preset_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  typedef enum int {IDLE, SETUP, ACCESS} phase_t;

  phase_t phase = IDLE;
  bit sync_first = 1;
  bit sync_second = 1;
  bit sync_third = 1;
  bit in_reset = 0;
  bit bus_reset = 0;
  int cycle = 0;
  int reset_start_cycle = -1;
  int reset_end_cycle = -1;
  realtime reset_edge_time = 0;
  realtime reset_end_time = 0;
  int done_cycle = -1;
  int setup_cycle = -1;
  int restarts = 0;
  int errors = 0;
  int accesses = 0;

  // Request from the test sequence
  bit request = 0;
  bit request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  int done_count = 0;
  logic [31:0] result_data = '0;
  bit result_error = 0;

  int access_cycles = 0;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR pclk cycle %0d apb: %s", cycle, text);
  endfunction

  // Drive one pclk cycle
  function automatic void drive();

    // Drop an access cut off by the reset and repeat it with a new setup phase
    if (bus_reset && phase != IDLE) begin
      phase = IDLE;
      request = 1;
      restarts++;
    end

    case (phase)
      SETUP: begin
        apb_penable = 1;
        phase = ACCESS;
        access_cycles = 0;
      end
      ACCESS: ;
      default: begin
        if (request && !in_reset) begin
          setup_cycle = cycle;
          apb_psel = 1;
          apb_penable = 0;
          apb_pwrite = request_write;
          apb_paddr = request_address;
          apb_pwdata = request_data;
          request = 0;
          phase = SETUP;
        end else begin
          apb_psel = 0;
          apb_penable = 0;
          apb_pwrite = 1'($urandom);
          apb_paddr = 12'($urandom);
          apb_pwdata = $urandom;
        end
      end
    endcase
  endfunction

  // Sample one pclk cycle
  function automatic void sample();
    if (bus_reset && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0))
      fail("apb_pready, apb_pslverr or apb_prdata not low in reset");
    if (phase == SETUP && apb_pready)
      fail($sformatf("apb_pready high in the setup phase of an access to %h", apb_paddr));

    // Count the access cycles out of reset, which must be exactly two
    if (phase != ACCESS || bus_reset)
      return;
    access_cycles++;
    if (apb_pready) begin
      if (access_cycles != 2)
        fail($sformatf("access to %h took %0d wait states", apb_paddr, access_cycles - 1));
      result_data = apb_prdata;
      result_error = apb_pslverr;
      phase = IDLE;
      done_cycle = cycle;
      accesses++;
      done_count++;
    end else if (access_cycles == 2) begin
      fail($sformatf("no apb_pready in the second access cycle to %h", apb_paddr));
    end else if (access_cycles > 16) begin
      fail($sformatf("access to %h never completed", apb_paddr));
      phase = IDLE;
      done_count++;
    end
  endfunction

  // Run the pclk side. The domain's registers take the reset at the closing edge
  // of an in_reset cycle, and a bus_reset cycle begins at such an edge.
  initial begin
    forever begin
      @(posedge pclk);
      cycle++;
      sync_third = sync_second;
      sync_second = sync_first;
      sync_first = preset_n;
      if (!in_reset && !sync_second)
        reset_start_cycle = cycle;
      if (in_reset && sync_second) begin
        reset_end_cycle = cycle;
        reset_end_time = $realtime;
      end
      if (!bus_reset && !sync_third)
        reset_edge_time = $realtime;
      in_reset = !sync_second;
      bus_reset = !sync_third;
      #2.5;
      drive();
      #5;
      sample();
    end
  end

  // Accesses for the test sequence
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int count = done_count;
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1;
    wait (done_count != count);
    read_data = result_data;
    error = result_error;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    access(1, address, data, unused, error);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h gave pslverr %0d", data, address, error));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                             input bit expect_error);
    logic [31:0] value;
    bit error;
    access(0, address, 0, value, error);
    if (error !== expect_error)
      fail($sformatf("read of %h gave pslverr %0d", address, error));
    if ((value & mask) !== (data & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, value, data, mask));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    access(0, address, 0, value, error);
    if (error)
      fail($sformatf("read of %h gave pslverr", address));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

endmodule
