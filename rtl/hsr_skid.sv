// Two-entry skid buffer whose ready comes from a flop.
module hsr_skid #(
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             allow,      // may take a record next cycle
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic             full        // both entries hold records
);

  // The entries stay in place and two pointers move, so the late pop
  // reaches a few control flops and no data select.
  logic [1:0]             filled;
  logic [1:0][WIDTH-1:0]  entry;
  logic                   read_pointer;
  logic                   write_pointer;
  logic                   push;
  logic                   pop;
  logic [1:0]             filled_next;

  assign push      = in_valid & in_ready;
  assign pop       = out_pop & out_valid;
  assign out_valid = |filled;
  assign out_data  = entry[read_pointer];
  assign full      = &filled;

  // OCCUPANCY
  always_comb begin
    filled_next = filled;
    if (pop) begin
      filled_next[read_pointer] = 1'b0;
    end
    if (push) begin
      filled_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled        <= 2'b00;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      filled        <= filled_next;
      read_pointer  <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      in_ready      <= allow & ~(&filled_next);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

  // CHECKS
  full_push : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && (&filled)));

endmodule
