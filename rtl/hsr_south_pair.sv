// South pair register: the receive registers of banks sw and se and their 2-to-1 choice.
module hsr_south_pair (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        wrp_valid,   // 0 sw, 1 se
  output logic [1:0]        wrp_ready,
  input  logic [1:0][31:0]  wrp_key,
  input  logic [1:0][5:0]   wrp_count,
  input  logic [1:0][383:0] wrp_tid,

  output logic [1:0]        held,
  output logic              offer_valid,
  output logic [31:0]       offer_key,
  output logic [383:0]      offer_tid,
  output logic [31:0]       offer_mask,
  input  logic              taken
);

  logic [1:0]        bank_valid;
  logic [1:0][31:0]  bank_key;
  logic [1:0][383:0] bank_tid;
  logic [1:0][31:0]  bank_mask;
  logic [1:0]        bank_taken;
  logic              favour_se;   // se goes first on a tie
  logic              pick_se;

  // RECEIVE REGISTERS
  hsr_receive #(
    .BYPASS (1'b0)
  ) u_receive_sw (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wrp_valid   (wrp_valid[0]),
    .wrp_ready   (wrp_ready[0]),
    .wrp_key     (wrp_key[0]),
    .wrp_count   (wrp_count[0]),
    .wrp_tid     (wrp_tid[0]),
    .held        (held[0]),
    .offer_valid (bank_valid[0]),
    .offer_key   (bank_key[0]),
    .offer_tid   (bank_tid[0]),
    .offer_mask  (bank_mask[0]),
    .taken       (bank_taken[0])
  );

  hsr_receive #(
    .BYPASS (1'b0)
  ) u_receive_se (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wrp_valid   (wrp_valid[1]),
    .wrp_ready   (wrp_ready[1]),
    .wrp_key     (wrp_key[1]),
    .wrp_count   (wrp_count[1]),
    .wrp_tid     (wrp_tid[1]),
    .held        (held[1]),
    .offer_valid (bank_valid[1]),
    .offer_key   (bank_key[1]),
    .offer_tid   (bank_tid[1]),
    .offer_mask  (bank_mask[1]),
    .taken       (bank_taken[1])
  );

  // CHOICE
  assign pick_se     = bank_valid[1] & (~bank_valid[0] | favour_se);
  assign offer_valid = |bank_valid;
  assign offer_key   = pick_se ? bank_key[1] : bank_key[0];
  assign offer_tid   = pick_se ? bank_tid[1] : bank_tid[0];
  assign offer_mask  = pick_se ? bank_mask[1] : bank_mask[0];
  assign bank_taken  = {taken & pick_se, taken & ~pick_se};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favour_se <= 1'b0;
    end else if (taken && offer_valid) begin
      favour_se <= ~pick_se;
    end
  end

endmodule
