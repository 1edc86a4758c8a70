// Receive register for one bank's warp, with warp_ready from a flop.
module hsr_receive #(
  parameter bit BYPASS = 1'b0  // offer an arriving warp straight to the arbiter
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wrp_valid,
  output logic         wrp_ready,
  input  logic [31:0]  wrp_key,
  input  logic [5:0]   wrp_count,
  input  logic [383:0] wrp_tid,

  output logic         held,
  output logic         offer_valid,
  output logic [31:0]  offer_key,
  output logic [383:0] offer_tid,
  output logic [31:0]  offer_mask,
  input  logic         taken
);

  logic         arrive;
  logic         held_next;
  logic [31:0]  mask;
  logic         gclk;
  logic [31:0]  held_key;
  logic [383:0] held_tid;
  logic [31:0]  held_mask;

  assign arrive = wrp_valid & wrp_ready;

  // LANE MASK
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      mask[lane] = wrp_count > 6'(lane);
    end
  end

  // OFFER
  if (BYPASS) begin : g_bypass
    assign offer_valid = held | arrive;
    assign offer_key   = held ? held_key : wrp_key;
    assign offer_tid   = held ? held_tid : wrp_tid;
    assign offer_mask  = held ? held_mask : mask;
    assign held_next   = offer_valid & ~taken;
  end else begin : g_hold
    assign offer_valid = held;
    assign offer_key   = held_key;
    assign offer_tid   = held_tid;
    assign offer_mask  = held_mask;
    assign held_next   = (held & ~taken) | arrive;
  end

  // VALID AND READY
  // The bank sees wrp_ready through a register and still shows a taken warp in
  // the cycle after the take, so ready stays low in that cycle even when the
  // warp went straight on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held      <= 1'b0;
      wrp_ready <= 1'b0;
    end else begin
      held      <= held_next;
      wrp_ready <= ~held_next & ~arrive;
    end
  end

  // HELD WARP
  // The register loads on every arrival, also when the warp goes straight on,
  // so that warp_ready stays out of the gate enable.
  hsr_clock_gate u_gate (
    .clk     (clk),
    .en      (arrive),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    held_key  <= wrp_key;
    held_tid  <= wrp_tid;
    held_mask <= mask;
  end

  // CHECKS
  no_overwrite : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(arrive && held && !taken));

endmodule
