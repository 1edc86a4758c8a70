// Clock gate on the kit's integrated gating cell, with a test enable for scan shift.
module hsr_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule

// Clock gate of one register file clock pin. The flop gates' cell can't drive a macro
// clock pin within the clock slew limit, so the strong gating cell is chosen here, in
// the RTL, and the layout allows it for this use alone.
module hsr_macro_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
