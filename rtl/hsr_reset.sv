// Core reset registers for the spine and the four banks.
module hsr_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_rst_n,
  output logic       core_ready,   // out of reset and not entering it
  output logic [3:0] bank_rst_n
);

  // The reset registers take no reset of their own.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    bank_rst_n <= {4{core_rst_n}};
  end

  // The pin term drops the port readies one edge before the copy does.
  assign core_ready = core_rst_n & rst_n;

endmodule
