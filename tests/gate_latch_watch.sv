`timescale 1ns/1ps

package gate_latches;

  localparam int REPORT_LIMIT = 8;

  // RUN SETTINGS
  string label = "gate-latch";           // prefix of every message
  string dut_scope = "";                 // gate list entries are relative to it
  string moment_name = "sample";         // what the sample count counts

  // WATCHED GATES
  bit    seen[string];                   // every watched gate, set once sampled with CLK high
  bit    failed[string];
  int    unknown_samples = 0;
  int    moment = 0;
  event  sample;

  function automatic string relative(string gate);
    int length = dut_scope.len();
    if (length > 0 && gate.len() > length && gate.substr(0, length - 1) == dut_scope) begin
      return gate.substr(length, gate.len() - 1);
    end
    return gate;
  endfunction

  // The gate is the scope the watcher is bound into. The watcher's own name holds no
  // dot, while an escaped gate name can.
  function automatic string gate_of(string watcher);
    int cut = watcher.len() - 1;
    while (cut > 0 && watcher[cut] != ".") cut--;
    return watcher.substr(0, cut - 1);
  endfunction

  function automatic void enrol(string gate);
    seen[gate] = 1'b0;
  endfunction

  function automatic int watched();
    return seen.num();
  endfunction

  // SAMPLING
  // A latch whose CLK is not high at the sample is open and waits for the next one.
  task automatic take_sample(int at);
    moment = at;
    ->sample;
  endtask

  function automatic void judge(string gate, logic clk, logic latch);
    if (clk !== 1'b1) return;
    seen[gate] = 1'b1;
    if (!$isunknown(latch)) return;
    unknown_samples++;
    if (!failed.exists(gate)) begin
      failed[gate] = 1'b1;
      if (failed.num() <= REPORT_LIMIT) begin
        $display("%s: FAIL clock gate latch %s is %b at %s %0d", label, relative(gate), latch, moment_name, moment);
      end
    end
  endfunction

  // VERDICT
  // With a gate list, every listed gate must have a watched latch and every watched
  // latch must be listed, so that a gate cell the binds miss can't go unseen.
  function automatic int verdict(string list_path);
    int    missing = 0;
    int    unlisted = 0;
    int    never = 0;
    int    file;
    string name;
    bit    listed[string];

    if (seen.num() == 0) begin
      $display("%s: FAIL no clock gate latch is watched", label);
      return 1;
    end

    if (list_path != "") begin
      file = $fopen(list_path, "r");
      if (file == 0) begin
        $display("%s: FAIL can't read the gate list %s", label, list_path);
        return 1;
      end
      while ($fscanf(file, "%s", name) == 1) begin
        listed[{dut_scope, name}] = 1'b1;
        if (!seen.exists({dut_scope, name})) begin
          if (missing++ < REPORT_LIMIT) $display("%s: FAIL listed clock gate %s has no watched latch", label, name);
        end
      end
      $fclose(file);
      if (listed.num() == 0) begin
        $display("%s: FAIL the gate list %s is empty", label, list_path);
        return 1;
      end
      foreach (seen[gate]) begin
        if (!listed.exists(gate)) begin
          if (unlisted++ < REPORT_LIMIT) $display("%s: FAIL watched latch %s is not in the gate list", label, relative(gate));
        end
      end
    end

    foreach (seen[gate]) begin
      if (!seen[gate]) begin
        if (never++ < REPORT_LIMIT) $display("%s: FAIL clock gate %s never had CLK high at a sample", label, relative(gate));
      end
    end

    if (failed.num() > 0) begin
      $display("%s: FAIL %0d of %0d clock gate latches unknown in %0d samples", label, failed.num(), seen.num(),
               unknown_samples);
    end
    return missing + unlisted + never + failed.num();
  endfunction

endpackage

// LATCH WATCHER
// Bound into every clock gate cell, with the cell's own name for its latch.
module gate_latch_watch (
  input logic clk,
  input logic latch
);

  string gate;

  initial begin
    gate = gate_latches::gate_of($sformatf("%m"));
    gate_latches::enrol(gate);
  end

  always @(gate_latches::sample) gate_latches::judge(gate, clk, latch);

endmodule
