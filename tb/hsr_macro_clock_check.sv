// Checks that a gated register file clock rises only in a cycle that uses its port.
module hsr_macro_clock_check (
  input logic rclk,
  input logic wclk,
  input logic ren_in,
  input logic wen_in
);

  // A rise out of an unknown gate latch is not judged, since the latch only settles
  // after reset. The testbench holds scan_en low, so no gate is opened for shift.
  always @(posedge rclk) begin
    if (rclk === 1'b1 && ren_in === 1'b0) begin
      $fatal(1, "macro clock: %m: rclk rose with ren_in low");
    end
  end

  always @(posedge wclk) begin
    if (wclk === 1'b1 && wen_in === 1'b0) begin
      $fatal(1, "macro clock: %m: wclk rose with wen_in low");
    end
  end

endmodule

bind fakeregfile_64x64 hsr_macro_clock_check u_clock_check (
  .rclk   (rclk),
  .wclk   (wclk),
  .ren_in (ren_in),
  .wen_in (wen_in)
);
