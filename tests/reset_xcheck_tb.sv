`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES  = 2;
  localparam int IDLE_CYCLES       = 16;

  // CLOCKS AND RESETS
  real          period_ns = 1.176;
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  // IDLE INPUTS
  logic [3:0]   hit_valid = '0;
  logic [127:0] hit_key = '0;
  logic [31:0]  hit_hint = '0;
  logic [47:0]  hit_tid = '0;
  logic         warp_ready = 1'b0;
  logic [255:0] l1_in_data = '0;
  logic [30:0]  l1_in_tag = '0;
  logic         l1_in_valid = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;

  // OUTPUTS
  logic [3:0]   hit_ready;
  logic         warp_valid;
  logic [31:0]  warp_key;
  logic [383:0] warp_tid;
  logic [31:0]  warp_mask;
  logic [255:0] l1_out_data;
  logic [30:0]  l1_out_tag;
  logic         l1_out_valid;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [39:0]  scan_out;

  hsr_top dut (.*);

  // CLOCK GENERATION
  // Both clocks change in one blocking step, so that the axi_clk flops sample clk
  // flops before those update, as the aligned edges do in the chip.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  typedef struct {
    string name;
    int    from_edge;   // first clk edge after which the output must be known
  } watch_t;

  // The AXI readies come from flops on the falling edge of axi_clk, which the clock
  // generation below makes clk edge 2, and must be known before the first rising edge
  // of axi_clk after the first reset edge, clk edge 3, on which a transfer could be taken.
  watch_t watched[11] = '{
    '{"hit_ready[0]", 1}, '{"hit_ready[1]", 1}, '{"hit_ready[2]", 1}, '{"hit_ready[3]", 1},
    '{"warp_valid", 1},
    '{"s_axi_awready", 2}, '{"s_axi_wready", 2}, '{"s_axi_bvalid", 1},
    '{"s_axi_arready", 2}, '{"s_axi_rvalid", 1},
    '{"l1_out_valid", 2}
  };

  function automatic logic [10:0] control_outputs();
    return {l1_out_valid, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
            s_axi_awready, warp_valid, hit_ready};
  endfunction

  // SAMPLING
  // Every output is judged at the falling edge, half a cycle after the edge that drives it.
  int edge_count = 0;
  int failures = 0;
  bit reported[11];

  always @(posedge clk) edge_count <= edge_count + 1;

  always @(negedge clk) begin
    logic [10:0] values;
    values = control_outputs();
    foreach (watched[index]) begin
      if (edge_count >= watched[index].from_edge && $isunknown(values[index])) begin
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("reset-xcheck: FAIL %s is %b after clk edge %0d (%s)", watched[index].name,
                   values[index], edge_count, edge_count <= CORE_RESET_CYCLES ? "in reset" : "after reset");
        end
        failures++;
      end
    end
  end

  // CLOCK GATE LATCHES
  // A gate's latch is open while clk is low, and only the value it holds through the
  // high phase reaches GCLK. Every latch is sampled in the middle of each high phase,
  // from the first one after rst_n rose, which follows one whole low phase with the
  // reset released. A netlist run names its gates in +gates=FILE.
  string gate_list = "";
  int    gate_problems = 0;

  initial begin
    gate_latches::label = "reset-xcheck";
    gate_latches::dut_scope = "reset_xcheck_tb.dut.";
    gate_latches::moment_name = "clk edge";
    void'($value$plusargs("gates=%s", gate_list));
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      #(period_ns / 4.0);
      gate_latches::take_sample(edge_count);
    end
  end

  // START STATE
  // Every watched output must be unknown before the first edge, or the run did not
  // start from X and proves nothing.
  initial begin
    #(period_ns / 4.0);
    if (control_outputs() !== 11'bx) begin
      $display("reset-xcheck: FAIL the outputs are %b before the first edge, not all unknown", control_outputs());
      failures++;
    end
  end

  // RESET SEQUENCE
  // Each reset is low for exactly its minimum length and rises in the low phase of clk.
  // The design's assertions are held off until then, because the bank reset copies
  // are still unknown at the first edges and unknown is not a disable.
  initial begin
    $assertoff(0, dut);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
    $asserton(0, dut);

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);

    gate_problems = gate_latches::verdict(gate_list);
    if (failures == 0 && gate_problems == 0) begin
      $write("reset-xcheck: PASS, %0d control outputs known from the first reset edge (the AXI readies from the next) through %0d idle cycles",
             $size(watched), IDLE_CYCLES);
      $display(", %0d clock gate latches known after reset", gate_latches::watched());
    end else begin
      $display("reset-xcheck: FAIL, %0d failed samples, %0d clock gate problems", failures, gate_problems);
      $error("reset-xcheck: control outputs or clock gate latches unknown after reset");
    end
    $finish;
  end

endmodule
