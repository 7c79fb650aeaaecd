// 64x64 register file macro

module vlu_sram_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .rclk      (clk),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .wclk      (clk),
    .wdata_in  (wdata),
    .wen_in    (wen),
    .wmask_in  (wmask)
  );

endmodule
