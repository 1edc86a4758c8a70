// 64x64 one-read one-write SRAM on the register-file macro, each port's clock gated.
module hsr_sram_64x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  // CLOCK GATES
  // The macro charges its clock pins on every edge, enabled or not, so each port gets
  // an edge only on a cycle that uses it. It holds its read data until the next
  // enabled read, so the gates leave its function unchanged.
  logic rclk;
  logic wclk;

  hsr_macro_clock_gate u_rgate (
    .clk     (clk),
    .en      (ren),
    .test_en (test_en),
    .gclk    (rclk)
  );

  hsr_macro_clock_gate u_wgate (
    .clk     (clk),
    .en      (wen),
    .test_en (test_en),
    .gclk    (wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
