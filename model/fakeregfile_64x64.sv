// Simulation model of the fakeregfile_64x64 macro

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Read the row and hold it until the next read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write the masked bits of the row
  // A read of the same row at the same edge returns the old row, as the macro does.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
