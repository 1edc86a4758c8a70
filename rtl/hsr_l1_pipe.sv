// L1 fill bus pass-through, two register stages without reset or enable.
module hsr_l1_pipe (
  input  logic         clk,
  input  logic [255:0] l1_in_data,
  input  logic [30:0]  l1_in_tag,
  input  logic         l1_in_valid,
  output logic [255:0] l1_out_data,
  output logic [30:0]  l1_out_tag,
  output logic         l1_out_valid
);

  logic [287:0] stage1;
  logic [287:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= {l1_in_valid, l1_in_tag, l1_in_data};
    stage2 <= stage1;
  end

  assign {l1_out_valid, l1_out_tag, l1_out_data} = stage2;

endmodule
