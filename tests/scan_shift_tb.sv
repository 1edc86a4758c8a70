`timescale 1ns/1ps

module scan_shift_tb;

  localparam int WIDTH = 40;

  // SHIFT MODE
  real              period_ns = 10.0;
  logic             clk = 1'b0;
  logic             axi_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  scan_shift_dut dut (.*);

  // CHAIN MAP
  // One line per chain shifted at this level: port bit, flop count, parity
  // (1 where the output is the complement) and clock.
  bit    listed[WIDTH];
  int    length[WIDTH];
  bit    parity[WIDTH];
  string clock_name[WIDTH];
  int    chain_count = 0;
  int    longest = 0;

  task automatic read_map();
    string path;
    int    file;
    int    bit_index;
    int    flops;
    int    inverts;
    string clock;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan-shift: FAIL no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan-shift: FAIL can't read %s", path);
    end
    while ($fscanf(file, "%d %d %d %s", bit_index, flops, inverts, clock) == 4) begin
      if (bit_index < 0 || bit_index >= WIDTH || flops < 1 || listed[bit_index]) begin
        $fatal(1, "scan-shift: FAIL bad line for chain %0d in %s", bit_index, path);
      end
      listed[bit_index]     = 1'b1;
      length[bit_index]     = flops;
      parity[bit_index]     = inverts[0];
      clock_name[bit_index] = clock;
      chain_count++;
      if (flops > longest) longest = flops;
    end
    if (!$feof(file)) begin
      $fatal(1, "scan-shift: FAIL unreadable line in %s", path);
    end
    $fclose(file);
    if (chain_count == 0) begin
      $fatal(1, "scan-shift: FAIL %s lists no chain", path);
    end
  endtask

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so that a chain wired into
  // another one, a lost or an extra flop, or an inversion shows at its output.
  function automatic bit pattern_bit(int chain, int step);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (chain * 32'h85EB_CA6B) ^ (step * 32'hC2B2_AE35);
    state ^= state >> 16;
    state *= 32'h7FEB_352D;
    state ^= state >> 15;
    state *= 32'h846C_A68B;
    state ^= state >> 16;
    return state[0];
  endfunction

  // CLOCK GATE LATCHES
  // With scan_en high every gate's latch takes ENA | SE = 1 in the first low phase, so
  // every latch must be known in the high phase of each shift, where it is sampled.
  // +gates=FILE names the gates of this level.
  string gate_list;
  int    gate_problems = 0;

  initial begin
    gate_latches::label = "scan-shift";
    gate_latches::dut_scope = "scan_shift_tb.dut.u_dut.";
    gate_latches::moment_name = "shift";
    if (!$value$plusargs("gates=%s", gate_list)) begin
      $fatal(1, "scan-shift: FAIL no +gates=FILE");
    end
  end

  // SHIFT AND COMPARE
  // Both clocks run at 10 ns with aligned rising edges, as in the shift constraints.
  // Inputs change and outputs are sampled in the middle of the low phase. Sample m
  // shows the chain after m rising edges: unknown while the start state is still
  // inside (m below the length), then the bit sent at sample m - length.
  int failures = 0;

  initial begin
    int   shifts;
    int   compared[WIDTH];
    int   errors[WIDTH];
    logic value;
    bit   expected;

    void'($value$plusargs("period_ns=%f", period_ns));
    read_map();
    shifts = 2 * longest + 32;

    #(period_ns / 4.0);
    for (int sample = 0; sample < shifts; sample++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (!listed[chain]) continue;
        value = scan_out[chain];
        if (sample < length[chain]) begin
          if (value !== 1'bx) begin
            if (errors[chain]++ == 0) begin
              $display("scan-shift: FAIL chain %0d shows %b at shift %0d, before its start state can have left",
                       chain, value, sample);
            end
          end
        end else begin
          expected = pattern_bit(chain, sample - length[chain]) ^ parity[chain];
          compared[chain]++;
          if (value !== expected) begin
            if (errors[chain]++ == 0) begin
              $display("scan-shift: FAIL chain %0d shows %b at shift %0d, expected %b", chain, value, sample, expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, sample);
      end

      #(period_ns / 4.0);
      clk     = 1'b1;
      axi_clk = 1'b1;
      #(period_ns / 4.0);
      gate_latches::take_sample(sample);
      #(period_ns / 4.0);
      clk     = 1'b0;
      axi_clk = 1'b0;
      #(period_ns / 4.0);
    end

    $display("chain  length    clock      output  compared  errors");
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!listed[chain]) continue;
      $display("%5d  %6d  %7s  %10s  %8d  %6d", chain, length[chain], clock_name[chain],
               parity[chain] ? "complement" : "pattern", compared[chain], errors[chain]);
      failures += errors[chain];
    end

    gate_problems = gate_latches::verdict(gate_list);
    if (failures == 0 && gate_problems == 0) begin
      $display("scan-shift: PASS, %0d chains, %0d shifts, %0d clock gate latches known from the first shift",
               chain_count, shifts, gate_latches::watched());
    end else begin
      $display("scan-shift: FAIL, %0d bad samples, %0d clock gate problems", failures, gate_problems);
      $error("scan-shift: chains do not shift or clock gates are not open");
    end
    $finish;
  end

endmodule
