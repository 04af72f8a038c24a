// ============================================================================
// coef_ram.sv -- wrapper of one 64x64 coefficient register file
// ============================================================================

module coef_ram (
  input  logic        clk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in
);

  // Whole words are written, so the bit mask is tied high.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  ({64{1'b1}})
  );

endmodule
