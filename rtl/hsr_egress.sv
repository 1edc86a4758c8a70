// Spine egress: receive registers, output arbiter and the warp output register.
module hsr_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,   // clears warp_valid from the first reset edge
  input  logic              scan_en,

  input  logic [3:0]        wrp_valid,
  output logic [3:0]        wrp_ready,
  input  logic [3:0][31:0]  wrp_key,
  input  logic [3:0][5:0]   wrp_count,
  input  logic [3:0][383:0] wrp_tid,

  output logic              warp_valid,
  input  logic              warp_ready,
  output logic [31:0]       warp_key,
  output logic [383:0]      warp_tid,
  output logic [31:0]       warp_mask,

  output logic              empty
);

  // Arbiter inputs in round-robin order: 0 nw, 1 ne, 2 south pair.
  logic [2:0]        offer_valid;
  logic [2:0][31:0]  offer_key;
  logic [2:0][383:0] offer_tid;
  logic [2:0][31:0]  offer_mask;
  logic [2:0]        taken;
  logic [3:0]        held;

  // NORTH RECEIVE REGISTERS
  // A north warp can pass its receive register on the way to the output
  // register, which gives the north banks their one-cycle-shorter path.
  hsr_receive #(
    .BYPASS (1'b1)
  ) u_receive_nw (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wrp_valid   (wrp_valid[0]),
    .wrp_ready   (wrp_ready[0]),
    .wrp_key     (wrp_key[0]),
    .wrp_count   (wrp_count[0]),
    .wrp_tid     (wrp_tid[0]),
    .held        (held[0]),
    .offer_valid (offer_valid[0]),
    .offer_key   (offer_key[0]),
    .offer_tid   (offer_tid[0]),
    .offer_mask  (offer_mask[0]),
    .taken       (taken[0])
  );

  hsr_receive #(
    .BYPASS (1'b1)
  ) u_receive_ne (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wrp_valid   (wrp_valid[1]),
    .wrp_ready   (wrp_ready[1]),
    .wrp_key     (wrp_key[1]),
    .wrp_count   (wrp_count[1]),
    .wrp_tid     (wrp_tid[1]),
    .held        (held[1]),
    .offer_valid (offer_valid[1]),
    .offer_key   (offer_key[1]),
    .offer_tid   (offer_tid[1]),
    .offer_mask  (offer_mask[1]),
    .taken       (taken[1])
  );

  // SOUTH PAIR
  hsr_south_pair u_south_pair (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wrp_valid   (wrp_valid[3:2]),
    .wrp_ready   (wrp_ready[3:2]),
    .wrp_key     (wrp_key[3:2]),
    .wrp_count   (wrp_count[3:2]),
    .wrp_tid     (wrp_tid[3:2]),
    .held        (held[3:2]),
    .offer_valid (offer_valid[2]),
    .offer_key   (offer_key[2]),
    .offer_tid   (offer_tid[2]),
    .offer_mask  (offer_mask[2]),
    .taken       (taken[2])
  );

  // OUTPUT ARBITER
  // The grant is written out as products of the offers so that the late
  // north offers pass few gates before the wide select.
  logic [2:0] first;   // one-hot input with first priority
  logic [2:0] grant;
  logic       load;

  assign grant[0] = offer_valid[0] & (first[0] | (first[1] & ~offer_valid[1] & ~offer_valid[2]) | (first[2] & ~offer_valid[2]));
  assign grant[1] = offer_valid[1] & (first[1] | (first[2] & ~offer_valid[2] & ~offer_valid[0]) | (first[0] & ~offer_valid[0]));
  assign grant[2] = offer_valid[2] & (first[2] | (first[0] & ~offer_valid[0] & ~offer_valid[1]) | (first[1] & ~offer_valid[1]));
  assign load     = (|offer_valid) & (~warp_valid | warp_ready);
  assign taken    = load ? grant : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 3'b001;
    end else if (load) begin
      first <= {grant[1], grant[0], grant[2]};
    end
  end

  // OUTPUT REGISTER
  logic gclk;
  logic [31:0]  next_key;
  logic [383:0] next_tid;
  logic [31:0]  next_mask;

  always_comb begin
    next_key  = '0;
    next_tid  = '0;
    next_mask = '0;
    for (int source = 0; source < 3; source++) begin
      if (grant[source]) begin
        next_key  |= offer_key[source];
        next_tid  |= offer_tid[source];
        next_mask |= offer_mask[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_ready) begin
      warp_valid <= 1'b0;
    end else begin
      warp_valid <= (|offer_valid) | (warp_valid & ~warp_ready);
    end
  end

  hsr_clock_gate u_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    warp_key  <= next_key;
    warp_tid  <= next_tid;
    warp_mask <= next_mask;
  end

  assign empty = ~|held & ~warp_valid;

endmodule
