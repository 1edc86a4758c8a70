// Checks a bank's free-page pool against the counting rules of its page choice.
module hsr_pool_check (
  input logic            clk,
  input logic            rst_n,
  input logic            take_soon,
  input logic            take,
  input logic            take_alt,
  input logic [2:0]      second_q,
  input logic [7:0]      take_bank,
  input logic [7:0]      prefetch_valid,
  input logic [7:0][6:0] count
);

  logic            released_q;       // rst_n was high in the cycle before
  logic            appended_q;       // an append has been in P1 since the reset
  logic [7:0][6:0] ranked_q;         // the free counts that the ranking in force was made from
  int              checked = 0;
  bit              full_seen = 1'b0;
  bit              second_seen = 1'b0;
  bit              first_seen = 1'b0;
  bit              deep_seen = 1'b0;

  always @(posedge clk) begin
    released_q <= (rst_n === 1'b1);
    ranked_q <= count;
    if (rst_n !== 1'b1)
      appended_q <= 1'b0;
    else if (take_soon === 1'b1)
      appended_q <= 1'b1;
  end

  // Each rule reports its first miss and lets the run go on, so a run shows every rule it breaks.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && released_q === 1'b1) begin
      checked++;

      // FULL REGISTERS
      // Every register loads in the first cycle after a reset, and no page bank is ever
      // drawn down to its last page, so from the second cycle on every register holds a page.
      if (prefetch_valid !== 8'hff && !full_seen) begin
        full_seen = 1'b1;
        $error("pool check: %m: prefetch registers %b, not all full", prefetch_valid);
      end

      // SECOND BANK
      // While a bank ranks first, the others' free pages fall only by takes that follow a
      // tail page in it, which bounds its lead over the rest. With 65 free pages the bank
      // ranked second therefore holds at least three whenever P1 takes a page.
      if (take === 1'b1 && ranked_q[second_q] < 7'd3 && !second_seen) begin
        second_seen = 1'b1;
        $error("pool check: %m: page bank %0d ranked second with %0d free pages at a take",
               second_q, ranked_q[second_q]);
      end

      // DEEP DRAWS
      // The counting of the pool guarantees three free pages to a bank drawn as the
      // alternative. This rule asks for four, the depth below which a bank's last three
      // pages would decide its reloads.
      if (take === 1'b1 && take_alt === 1'b1 && ranked_q[second_q] < 7'd4 && !deep_seen) begin
        deep_seen = 1'b1;
        $error("pool check: %m: page bank %0d drawn as the alternative with %0d free pages ranked",
               second_q, ranked_q[second_q]);
      end
    end

    // FIRST DRAW
    // Up to and including the cycle of the first append in P1 after a reset, pages come
    // from page bank 0 alone.
    if (rst_n === 1'b1 && appended_q === 1'b0 && (take_bank & 8'hfe) !== 8'h00 && !first_seen) begin
      first_seen = 1'b1;
      $error("pool check: %m: page banks %b drawn before the first append after reset", take_bank);
    end
  end

  final
    $display("pool check: %m: %0d cycles checked", checked);

endmodule

bind hsr_bank_pool hsr_pool_check u_pool_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .take_soon      (take_soon),
  .take           (take),
  .take_alt       (take_alt),
  .second_q       (second_q),
  .take_bank      (take_bank),
  .prefetch_valid (prefetch_valid),
  .count          (count)
);
