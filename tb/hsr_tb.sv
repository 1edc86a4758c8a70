`timescale 1ns/1ps

module hsr_tb;
  import hsr_ref_pkg::*;

  // CLOCKS AND RESETS
  real          period_ns = 1.176;
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  // HIT RECORDS
  logic [3:0]   hit_valid = 4'h0;
  logic [3:0]   hit_ready;
  logic [127:0] hit_key = '0;
  logic [31:0]  hit_hint = '0;
  logic [47:0]  hit_tid = '0;

  // WARPS
  logic         warp_valid;
  logic         warp_ready = 1'b0;
  logic [31:0]  warp_key;
  logic [383:0] warp_tid;
  logic [31:0]  warp_mask;

  // L1 FILL BUS
  logic [255:0] l1_in_data = '0;
  logic [30:0]  l1_in_tag = '0;
  logic         l1_in_valid = 1'b0;
  logic [255:0] l1_out_data;
  logic [30:0]  l1_out_tag;
  logic         l1_out_valid;

  // AXI4-LITE
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = 8'h0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 32'h0;
  logic [3:0]   s_axi_wstrb = 4'h0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = 8'h0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // TEST
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  hsr_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .hit_valid     (hit_valid),
    .hit_ready     (hit_ready),
    .hit_key       (hit_key),
    .hit_hint      (hit_hint),
    .hit_tid       (hit_tid),
    .warp_valid    (warp_valid),
    .warp_ready    (warp_ready),
    .warp_key      (warp_key),
    .warp_tid      (warp_tid),
    .warp_mask     (warp_mask),
    .l1_in_data    (l1_in_data),
    .l1_in_tag     (l1_in_tag),
    .l1_in_valid   (l1_in_valid),
    .l1_out_data   (l1_out_data),
    .l1_out_tag    (l1_out_tag),
    .l1_out_valid  (l1_out_valid),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH TYPES
  typedef struct {
    bit [31:0] key;
    bit [7:0]  hint;
  } stream_t;

  typedef struct {
    bit [31:0] key;
    bit [7:0]  hint;
    int        group;
    int        group_size;
  } offer_t;

  typedef int int_queue_t [$];

  typedef struct {
    bit [7:0]  addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        aw_delay;
    int        w_delay;
    int        response_delay;
  } axi_request_t;

  // BENCH STATE
  hsr_ref_model model;
  string        test_name = "workload";
  int           seed = 1;
  longint       cycle = 0;
  longint       cycle_limit = 60000;
  longint       accepted_total = 0;
  bit           armed = 1'b0;

  // lane drivers
  offer_t       lane_queue [LANES][$];
  bit           lane_busy [LANES];
  bit           lane_taken [LANES];
  longint       lane_accept_cycle [LANES];
  int           free_tids [$];
  int           next_group = 1;

  // warp side and L1 bus
  int           warp_ready_mode = 1;
  int           warp_ready_percent = 100;

  // random traffic
  bit           traffic_on = 1'b0;
  int           traffic_percent = 80;
  stream_t      traffic_streams [$];

  // register mirror
  bit [31:0]    mirror_control = CONTROL_RESET;
  bit [31:0]    mirror_seed = 32'h0;
  bit [31:0]    mirror_timeout = TIMEOUT_RESET;
  bit           flush_hold = 1'b0;
  bit           expect_ready_low = 1'b0;

  // reset tracking
  int           core_low = 0;
  int           core_high = 0;
  int           core_last_low = 0;
  longint       core_rise = 0;
  int           axi_low = 0;
  int           axi_high = 0;
  int           axi_last_low = 0;
  bit [2:0]     rst_history = 3'b0;

  // AXI4-Lite tracking
  int           aw_count = 0;
  int           w_count = 0;
  int           b_count = 0;
  int           ar_count = 0;
  int           r_count = 0;
  int           axi_generation = 0;
  bit           aw_open = 1'b0;
  bit           w_open = 1'b0;
  bit           ar_open = 1'b0;
  bit           b_hold = 1'b0;
  bit           r_hold = 1'b0;
  bit [1:0]     b_resp_seen = 2'b0;
  bit [1:0]     r_resp_seen = 2'b0;
  bit [1:0]     b_hold_resp = 2'b0;
  bit [1:0]     r_hold_resp = 2'b0;
  bit [31:0]    r_data_seen = 32'h0;
  bit [31:0]    r_hold_data = 32'h0;
  longint       aw_cycle = 0;
  longint       w_cycle = 0;
  longint       ar_cycle = 0;

  // register agents
  axi_request_t write_requests [$];
  axi_request_t read_requests [$];
  int           writes_queued = 0;
  int           writes_done = 0;
  int           reads_queued = 0;
  int           reads_done = 0;
  bit [1:0]     agent_write_resp = 2'b0;
  bit           agent_write_done = 1'b0;
  bit [31:0]    agent_read_data = 32'h0;
  bit [1:0]     agent_read_resp = 2'b0;
  bit           agent_read_done = 1'b0;

  // composite steps
  int           service_kinds [$];
  string        service_wheres [$];
  int           service_limits [$];
  int           services_queued = 0;
  int           services_done = 0;
  counters_t    service_counters;

  // stability between edges
  bit           snapshot_valid = 1'b0;
  logic [3:0]   snapshot_hit_ready = 4'h0;
  logic         snapshot_warp_valid = 1'b0;
  logic [2:0]   snapshot_axi_ready = 3'h0;

  // warp held without warp_ready
  bit           warp_hold = 1'b0;
  logic [31:0]  hold_key = 32'h0;
  logic [383:0] hold_tid = '0;
  logic [31:0]  hold_mask = 32'h0;

  // L1 history
  int           l1_samples = 0;
  logic [287:0] l1_history [2];

  // hit_ready edges for the stall cases
  logic [3:0]   ready_before = 4'h0;
  longint       ready_rose [LANES];
  longint       ready_fell [LANES];
  int           taken_since_reset [LANES];
  bit           stall_watch = 1'b0;
  bit           stall_tally_on = 1'b0;
  longint       stall_tally [$];

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // END OF RUN
  function automatic void end_bench(string reason);
    if (reason != "")
      bench_error(reason);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL test=%s seed=%0d: %0d errors, first: %s", test_name, seed, error_count, first_error);
      $error("hsr_tb: %0d errors", error_count);
    end
    $finish;
  endfunction

  // EDGE MONITOR
  always @(posedge clk)
    sample_edge();

  function automatic void sample_edge();
    cycle++;
    now_cycle = cycle;
    model.cycle = cycle;
    rst_history = {rst_history[1:0], rst_n};
    if (!rst_n) begin
      core_low++;
      core_high = 0;
    end
    else begin
      if (core_low > 0)
        core_last_low = core_low;
      core_low = 0;
      core_high++;
      if (core_high == 1)
        core_rise = cycle;
    end

    check_stability();
    if (axi_clk)
      sample_axi();
    sample_warp();
    sample_hits();
    check_l1();
    model.end_cycle();

    // The spine registers rst_n once, so the core is cleared on the second low edge.
    if (core_low == 2)
      core_reset_seen();
    while (model.freed.size() > 0)
      free_tids.push_back(model.freed.pop_front());

    if (flush_hold && model.pre_flush_count > 0 && hit_ready != 4'h0)
      bench_error($sformatf("hit_ready %b during a flush with %0d records still held", hit_ready, model.pre_flush_count));
    if (cycle >= cycle_limit)
      end_bench($sformatf("watchdog: no verdict after %0d cycles", cycle));
    if (error_count >= 12)
      end_bench("");
  endfunction

  function automatic void check_stability();
    if (armed && $isunknown({hit_ready, warp_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      bench_error("a port handshake signal is unknown after reset");
    if (snapshot_valid) begin
      if (hit_ready !== snapshot_hit_ready)
        bench_error($sformatf("hit_ready changed from %b to %b between clock edges", snapshot_hit_ready, hit_ready));
      if (warp_valid !== snapshot_warp_valid)
        bench_error("warp_valid changed between clock edges");
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== snapshot_axi_ready)
        bench_error("an AXI4-Lite ready changed between clock edges");
    end
    snapshot_valid = 1'b0;
  endfunction

  function automatic void sample_hits();
    bit in_reset;
    in_reset = (core_low >= 2) || (core_high == 1 && core_last_low >= 2);
    if (in_reset && hit_ready !== 4'h0)
      bench_error($sformatf("hit_ready %b while the core is in reset", hit_ready));
    if (core_high == 3 && core_last_low >= 4 && hit_ready !== 4'hF)
      bench_error($sformatf("hit_ready %b in the second cycle after rst_n rose", hit_ready));
    if (expect_ready_low && hit_ready !== 4'h0)
      bench_error($sformatf("hit_ready %b while CONTROL.ENABLE is clear", hit_ready));

    for (int i = 0; i < LANES; i++)
      if (hit_valid[i] && hit_ready[i]) begin
        model.accept(i, hit_key[32 * i +: 32], hit_hint[8 * i +: 8], hit_tid[12 * i +: 12]);
        lane_taken[i] = 1'b1;
        lane_accept_cycle[i] = cycle;
        accepted_total++;
      end
    model.hit_cycle(!rst_n || core_high < 2, core_high >= 3, hit_valid, hit_ready);
    watch_lanes();
  endfunction

  // An edge is named by the cycle that ends on it. The tally holds each cycle in which a lane that
  // has taken two records since the last core reset offers one against a low hit_ready.
  function automatic void watch_lanes();
    if (stall_tally_on && rst_n)
      for (int i = 0; i < LANES; i++)
        if (hit_valid[i] && hit_ready[i] === 1'b0 && taken_since_reset[i] >= 2) begin
          stall_tally.push_back(cycle);
          break;
        end
    for (int i = 0; i < LANES; i++) begin
      if (!rst_n)
        taken_since_reset[i] = 0;
      else if (hit_valid[i] && hit_ready[i])
        taken_since_reset[i]++;
      if (ready_before[i] === 1'b1 && hit_ready[i] === 1'b0)
        ready_fell[i] = cycle - 1;
      if (ready_before[i] === 1'b0 && hit_ready[i] === 1'b1)
        ready_rose[i] = cycle - 1;
    end
    ready_before = hit_ready;
    if (stall_watch && rst_n && (hit_valid[0] !== 1'b1 || hit_ready[0] !== 1'b0)) begin
      bench_error($sformatf("stall edges: lane 0 no longer held off (hit_valid %b, hit_ready %b)", hit_valid, hit_ready));
      stall_watch = 1'b0;
    end
  endfunction

  function automatic void sample_warp();
    bit in_reset;
    in_reset = (core_low >= 2) || ((core_high == 1 || core_high == 2) && core_last_low >= 2);
    if (in_reset && warp_valid !== 1'b0)
      bench_error("warp_valid high while the core is in reset");
    if (warp_hold && rst_history[1] && rst_history[2])
      if (warp_valid !== 1'b1 || warp_key !== hold_key || warp_tid !== hold_tid || warp_mask !== hold_mask)
        bench_error("warp withdrawn or changed before warp_ready");
    warp_hold = 1'b0;
    if (warp_valid === 1'b1 && warp_ready)
      model.warp(warp_key, warp_tid, warp_mask);
    else if (warp_valid === 1'b1 && rst_n) begin
      warp_hold = 1'b1;
      hold_key = warp_key;
      hold_tid = warp_tid;
      hold_mask = warp_mask;
    end
  endfunction

  function automatic void check_l1();
    logic [287:0] bus_in;
    bus_in = {l1_in_valid, l1_in_tag, l1_in_data};
    if (l1_samples >= 2 && {l1_out_valid, l1_out_tag, l1_out_data} !== l1_history[1])
      bench_error("l1_out differs from l1_in two clk edges earlier");
    l1_history[1] = l1_history[0];
    l1_history[0] = bus_in;
    l1_samples++;
  endfunction

  function automatic void sample_axi();
    bit channel_reset;
    bit core_reset;
    string late;
    if (!axi_rst_n) begin
      if (axi_low == 0) begin
        axi_generation++;
        aw_open = 1'b0;
        w_open = 1'b0;
        ar_open = 1'b0;
      end
      axi_low++;
      axi_high = 0;
    end
    else begin
      if (axi_low > 0)
        axi_last_low = axi_low;
      axi_low = 0;
      axi_high++;
    end

    // no transfer while the logic behind the port is in reset
    channel_reset = (axi_low >= 3) || (axi_high == 1 && axi_last_low >= 2);
    if (channel_reset && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
      bench_error("AXI4-Lite ready or response valid high during axi_rst_n");
    core_reset = (core_low >= 3) || ((core_high == 1 || core_high == 2) && core_last_low >= 2);
    if (core_reset && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0)
      bench_error("AXI4-Lite slave ready while the core is in reset");

    // The core registers are reset on every edge after one that sampled rst_n low, whatever the
    // axi_clk phase, so no AW, W or AR may be taken on such an edge.
    late = "";
    if (!rst_history[1]) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        late = {late, " AW"};
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        late = {late, " W"};
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        late = {late, " AR"};
    end
    if (late != "")
      bench_error({"AXI4-Lite", late, " taken on the edge after one that sampled rst_n low"});

    if (axi_low > 0) begin
      b_hold = 1'b0;
      r_hold = 1'b0;
      return;
    end

    // write channels
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      if (aw_open)
        bench_error("a second write address was taken before the write response");
      aw_open = 1'b1;
      aw_count++;
      aw_cycle = cycle;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) begin
      if (w_open)
        bench_error("a second write data beat was taken before the write response");
      w_open = 1'b1;
      w_count++;
      w_cycle = cycle;
    end
    if (b_hold && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_hold_resp))
      bench_error("write response withdrawn or changed before bready");
    b_hold = 1'b0;
    if (s_axi_bvalid === 1'b1) begin
      if (!(aw_open && w_open))
        bench_error("write response with no write pending");
      if (s_axi_bready) begin
        b_count++;
        b_resp_seen = s_axi_bresp;
        aw_open = 1'b0;
        w_open = 1'b0;
      end
      else begin
        b_hold = 1'b1;
        b_hold_resp = s_axi_bresp;
      end
    end

    // read channels
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      if (ar_open)
        bench_error("a second read address was taken before the read response");
      ar_open = 1'b1;
      ar_count++;
      ar_cycle = cycle;
    end
    if (r_hold && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_hold_resp || s_axi_rdata !== r_hold_data))
      bench_error("read response withdrawn or changed before rready");
    r_hold = 1'b0;
    if (s_axi_rvalid === 1'b1) begin
      if (!ar_open)
        bench_error("read response with no read pending");
      if (s_axi_rready) begin
        r_count++;
        r_resp_seen = s_axi_rresp;
        r_data_seen = s_axi_rdata;
        ar_open = 1'b0;
      end
      else begin
        r_hold = 1'b1;
        r_hold_resp = s_axi_rresp;
        r_hold_data = s_axi_rdata;
      end
    end
  endfunction

  function automatic void core_reset_seen();
    model.core_reset();
    mirror_control = CONTROL_RESET;
    mirror_seed = 32'h0;
    mirror_timeout = TIMEOUT_RESET;
    flush_hold = 1'b0;
    expect_ready_low = 1'b0;
    warp_hold = 1'b0;
  endfunction

  // INPUT DRIVERS
  task automatic drive_inputs();
    forever begin
      @(negedge clk);
      snapshot_hit_ready = hit_ready;
      snapshot_warp_valid = warp_valid;
      snapshot_axi_ready = {s_axi_awready, s_axi_wready, s_axi_arready};
      snapshot_valid = armed;
      drive_lanes();
      case (warp_ready_mode)
        0:       warp_ready = 1'b0;
        1:       warp_ready = 1'b1;
        default: warp_ready = ($urandom_range(99) < warp_ready_percent);
      endcase
      l1_in_valid = $urandom_range(1);
      if (l1_in_valid) begin
        for (int k = 0; k < 8; k++)
          l1_in_data[32 * k +: 32] = $urandom;
        l1_in_tag = $urandom;
      end
    end
  endtask

  // Grouped records go out on all their lanes in one cycle, and only when every one of those lanes is ready.
  function automatic void drive_lanes();
    bit [3:0] offer;
    offer = 4'h0;
    for (int i = 0; i < LANES; i++)
      if (lane_taken[i]) begin
        lane_taken[i] = 1'b0;
        lane_busy[i] = 1'b0;
      end
    for (int i = 0; i < LANES; i++) begin
      if (lane_busy[i] || lane_queue[i].size() == 0)
        continue;
      if (lane_queue[i][0].group == 0)
        offer[i] = 1'b1;
      else begin
        int  members;
        bit  all_ready;
        members = 0;
        all_ready = 1'b1;
        for (int j = 0; j < LANES; j++)
          if (!lane_busy[j] && lane_queue[j].size() > 0 && lane_queue[j][0].group == lane_queue[i][0].group) begin
            members++;
            if (hit_ready[j] !== 1'b1)
              all_ready = 1'b0;
          end
        offer[i] = (members == lane_queue[i][0].group_size) && all_ready;
      end
    end
    if (free_tids.size() < LANES)
      offer = 4'h0;
    for (int i = 0; i < LANES; i++) begin
      if (offer[i]) begin
        offer_t o;
        int     tid;
        o = lane_queue[i].pop_front();
        tid = free_tids.pop_front();
        hit_key[32 * i +: 32] = o.key;
        hit_hint[8 * i +: 8] = o.hint;
        hit_tid[12 * i +: 12] = tid;
        lane_busy[i] = 1'b1;
      end
      hit_valid[i] = lane_busy[i];
    end
  endfunction

  task automatic drive_traffic();
    forever begin
      @(negedge clk);
      if (traffic_on && traffic_streams.size() > 0)
        for (int i = 0; i < LANES; i++)
          if (lane_queue[i].size() < 2 && $urandom_range(99) < traffic_percent) begin
            int pick;
            pick = $urandom_range(traffic_streams.size() - 1);
            if ($urandom_range(1) == 1)
              pick = pick % 8;
            send(i, traffic_streams[pick]);
          end
    end
  endtask

  // STIMULUS HELPERS
  function automatic stream_t new_stream(int bank, int set);
    stream_t s;
    s.key = $urandom;
    s.hint = hint_for(s.key, bank, set, mirror_seed);
    return s;
  endfunction

  function automatic stream_t random_stream();
    stream_t s;
    s.key = $urandom;
    s.hint = $urandom;
    return s;
  endfunction

  function automatic void send(int lane, stream_t s);
    offer_t o;
    o.key = s.key;
    o.hint = s.hint;
    o.group = 0;
    o.group_size = 1;
    lane_queue[lane].push_back(o);
  endfunction

  function automatic void send_group(bit [3:0] lanes, stream_t s);
    offer_t o;
    o.key = s.key;
    o.hint = s.hint;
    o.group = next_group;
    o.group_size = $countones(lanes);
    next_group++;
    for (int i = 0; i < LANES; i++)
      if (lanes[i])
        lane_queue[i].push_back(o);
  endfunction

  function automatic void send_many(int lane, stream_t s, int count);
    for (int n = 0; n < count; n++)
      send(lane, s);
  endfunction

  // Offers on the negative edge before the given edge, so the record is taken on that edge while the
  // lane is idle and hit_ready is high. The wait ends a quarter period after a rising edge to stay
  // clear of the lane driver, which runs on the negative edge.
  task automatic wait_before_edge(longint target);
    if (cycle > target - 1 || (cycle == target - 1 && clk !== 1'b1))
      bench_error($sformatf("bench: an offer planned for edge %0d came too late", target));
    while (cycle < target - 1) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic send_on_edge(int lane, stream_t s, longint target);
    wait_before_edge(target);
    send(lane, s);
  endtask

  task automatic send_group_on_edge(bit [3:0] lanes, stream_t s, longint target);
    wait_before_edge(target);
    send_group(lanes, s);
  endtask

  function automatic bit lanes_pending();
    for (int i = 0; i < LANES; i++)
      if (lane_queue[i].size() > 0 || lane_busy[i])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_lanes_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (lanes_pending() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (lanes_pending())
      bench_error($sformatf("records still waiting on the hit lanes after %0d cycles", limit));
  endtask

  // Lets every accepted record pass the grouping stage before the next phase of a directed case.
  task automatic settle(int gap = 12);
    wait_lanes_idle();
    wait_cycles(gap);
    model.sync();
  endtask

  task automatic wait_drained(int limit, string where);
    int waited;
    waited = 0;
    while (model.live_count > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (model.live_count > 0)
      bench_error($sformatf("%s: %0d records still held after %0d cycles", where, model.live_count, limit));
  endtask

  task automatic wait_warps(int count, int limit, string where);
    int waited;
    waited = 0;
    while (model.warp_log.size() < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (model.warp_log.size() < count)
      bench_error($sformatf("%s: expected warp did not leave within %0d cycles", where, limit));
  endtask

  function automatic int_queue_t warp_counts(stream_t s, int from);
    int_queue_t counts;
    for (int i = from; i < model.warp_log.size(); i++)
      if (model.warp_log[i].key == s.key && model.warp_log[i].hint == s.hint)
        counts.push_back(model.warp_log[i].count);
    return counts;
  endfunction

  function automatic string counts_text(int_queue_t counts);
    string text;
    text = "";
    foreach (counts[i])
      text = {text, $sformatf(" %0d", counts[i])};
    return (text == "") ? " none" : text;
  endfunction

  function automatic void expect_counts(stream_t s, int from, int_queue_t expected, string where);
    int_queue_t counts;
    counts = warp_counts(s, from);
    if (counts != expected)
      bench_error($sformatf("%s: key %08h left in warps of%s records, expected%s", where, s.key, counts_text(counts), counts_text(expected)));
  endfunction

  // AXI4-LITE MASTER
  task automatic send_aw(input bit [7:0] addr, input int delay, input int generation);
    int count_before;
    repeat (delay) @(posedge axi_clk);
    @(negedge clk);
    if (generation != axi_generation)
      return;
    count_before = aw_count;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    while (aw_count == count_before && generation == axi_generation)
      @(negedge clk);
    s_axi_awvalid = 1'b0;
  endtask

  task automatic send_w(input bit [31:0] data, input bit [3:0] strb, input int delay, input int generation);
    int count_before;
    repeat (delay) @(posedge axi_clk);
    @(negedge clk);
    if (generation != axi_generation)
      return;
    count_before = w_count;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_wvalid = 1'b1;
    while (w_count == count_before && generation == axi_generation)
      @(negedge clk);
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_write(input bit [7:0] addr, input bit [31:0] data, input bit [3:0] strb,
                           output bit [1:0] resp, output bit done,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int generation;
    int count_before;
    generation = axi_generation;
    done = 1'b0;
    resp = 2'b11;
    fork
      send_aw(addr, aw_delay, generation);
      send_w(data, strb, w_delay, generation);
    join
    count_before = b_count;
    if (b_delay > 0) begin
      while (s_axi_bvalid !== 1'b1 && generation == axi_generation)
        @(negedge clk);
      repeat (b_delay) @(negedge clk);
    end
    s_axi_bready = 1'b1;
    while (b_count == count_before && generation == axi_generation)
      @(negedge clk);
    s_axi_bready = 1'b0;
    if (generation == axi_generation) begin
      done = 1'b1;
      resp = b_resp_seen;
    end
  endtask

  task automatic axi_read(input bit [7:0] addr, output bit [31:0] data, output bit [1:0] resp,
                          output bit done, input int r_delay = 0);
    int generation;
    int before_ar;
    int before_r;
    generation = axi_generation;
    done = 1'b0;
    data = 32'h0;
    resp = 2'b11;
    @(negedge clk);
    if (generation == axi_generation) begin
      before_ar = ar_count;
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
      while (ar_count == before_ar && generation == axi_generation)
        @(negedge clk);
      s_axi_arvalid = 1'b0;
    end
    before_r = r_count;
    if (r_delay > 0) begin
      while (s_axi_rvalid !== 1'b1 && generation == axi_generation)
        @(negedge clk);
      repeat (r_delay) @(negedge clk);
    end
    s_axi_rready = 1'b1;
    while (r_count == before_r && generation == axi_generation)
      @(negedge clk);
    s_axi_rready = 1'b0;
    if (generation == axi_generation) begin
      done = 1'b1;
      data = r_data_seen;
      resp = r_resp_seen;
    end
  endtask

  // REGISTERS
  function automatic bit [31:0] strobe_merge(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
    bit [31:0] merged;
    merged = old;
    for (int k = 0; k < 4; k++)
      if (strb[k])
        merged[8 * k +: 8] = data[8 * k +: 8];
    return merged;
  endfunction

  function automatic bit reg_mapped(bit [7:0] addr);
    return addr[7:2] <= 6'd10;
  endfunction

  // Model settings that a write can loosen take effect before the write, and the rest after its response.
  function automatic void before_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] next;
    case (addr[7:2])
      6'd0: begin
        next = strobe_merge(mirror_control, data, strb) & 32'h7;
        if (strb[0])
          model.control_write(next[0], data[3], data[4]);
        if (strb[0] && data[3])
          model.flush_begin();
        if (next[2] != mirror_control[2])
          model.set_merge(next[2]);
        model.relax_timeout(next[1], mirror_timeout);
        if (next[0])
          expect_ready_low = 1'b0;
      end
      6'd3: begin
        next = strobe_merge(mirror_timeout, data, strb) & 32'hFFF;
        model.relax_timeout(mirror_control[1], next);
      end
      default: ;
    endcase
  endfunction

  function automatic void after_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb);
    case (addr[7:2])
      6'd0: begin
        mirror_control = strobe_merge(mirror_control, data, strb) & 32'h7;
        model.set_merge(mirror_control[2]);
        model.set_timeout(mirror_control[1], mirror_timeout);
        if (strb[0] && data[3]) begin
          model.flush_mark();
          flush_hold = 1'b1;
        end
        if (strb[0] && data[4])
          model.clear_counters();
        if (strb[0])
          model.control_done();
      end
      6'd2: begin
        mirror_seed = strobe_merge(mirror_seed, data, strb);
        model.hash_seed = mirror_seed;
      end
      6'd3: begin
        mirror_timeout = strobe_merge(mirror_timeout, data, strb) & 32'hFFF;
        model.set_timeout(mirror_control[1], mirror_timeout);
      end
      default: ;
    endcase
  endfunction

  // Register accesses go through one agent per direction and composite steps through a third, which
  // keeps one copy of the AXI code however many places use it.
  task automatic write_agent();
    forever begin
      @(negedge clk);
      if (write_requests.size() > 0) begin
        axi_request_t request;
        request = write_requests[0];
        before_write(request.addr, request.data, request.strb);
        axi_write(request.addr, request.data, request.strb, agent_write_resp, agent_write_done, request.aw_delay, request.w_delay, request.response_delay);
        if (!agent_write_done)
          bench_error($sformatf("write to %02h lost without an AXI reset", request.addr));
        else begin
          if (agent_write_resp !== (reg_mapped(request.addr) ? RESP_OKAY : RESP_SLVERR))
            bench_error($sformatf("write to %02h answered %b", request.addr, agent_write_resp));
          after_write(request.addr, request.data, request.strb);
          if (request.addr[7:2] == 6'd0 && !mirror_control[0])
            expect_ready_low = 1'b1;
        end
        void'(write_requests.pop_front());
        writes_done++;
      end
    end
  endtask

  task automatic read_agent();
    forever begin
      @(negedge clk);
      if (read_requests.size() > 0) begin
        axi_request_t request;
        request = read_requests[0];
        axi_read(request.addr, agent_read_data, agent_read_resp, agent_read_done, request.response_delay);
        if (!agent_read_done)
          bench_error($sformatf("read of %02h lost without an AXI reset", request.addr));
        else if (reg_mapped(request.addr) && agent_read_resp !== RESP_OKAY)
          bench_error($sformatf("read of %02h answered %b", request.addr, agent_read_resp));
        else if (!reg_mapped(request.addr) && (agent_read_resp !== RESP_SLVERR || agent_read_data !== 32'h0))
          bench_error($sformatf("read of unmapped %02h answered %b with %08h, expected SLVERR and zero", request.addr, agent_read_resp, agent_read_data));
        if (agent_read_done && model.flush_active && flush_hold)
          if ((request.addr[7:2] == 6'd1 && !agent_read_data[1]) || (request.addr[7:2] == 6'd0 && !agent_read_data[3])) begin
            model.flush_end();
            flush_hold = 1'b0;
          end
        void'(read_requests.pop_front());
        reads_done++;
      end
    end
  endtask

  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    axi_request_t request;
    int           ticket;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.aw_delay = aw_delay;
    request.w_delay = w_delay;
    request.response_delay = b_delay;
    write_requests.push_back(request);
    writes_queued++;
    ticket = writes_queued;
    while (writes_done < ticket)
      @(negedge clk);
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data, input int r_delay = 0);
    axi_request_t request;
    int           ticket;
    request.addr = addr;
    request.data = 32'h0;
    request.strb = 4'h0;
    request.aw_delay = 0;
    request.w_delay = 0;
    request.response_delay = r_delay;
    read_requests.push_back(request);
    reads_queued++;
    ticket = reads_queued;
    while (reads_done < ticket)
      @(negedge clk);
    data = agent_read_data;
  endtask

  task automatic reg_expect(input bit [7:0] addr, input bit [31:0] expected, input string where);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      bench_error($sformatf("%s: register %02h reads %08h, expected %08h", where, addr, value, expected));
  endtask

  task automatic set_control(input bit enable, input bit timeout_enable, input bit merge);
    reg_write(REG_CONTROL, {29'h0, merge, timeout_enable, enable});
  endtask

  task automatic set_timeout(input int tick, input int limit);
    reg_write(REG_TIMEOUT, {20'h0, tick[3:0], limit[7:0]});
  endtask

  task automatic clear_counters();
    reg_write(REG_CONTROL, mirror_control | CONTROL_CLEAR);
  endtask

  // COMPOSITE STEPS
  task automatic counters_body(output counters_t c);
    bit [31:0] value [7];
    for (int k = 0; k < 7; k++)
      reg_read(REG_RECORDS + 8'(4 * k), value[k]);
    c.records = value[0];
    c.appends = value[1];
    c.merges = value[2];
    c.full_warps = value[3];
    c.timeout_warps = value[4];
    c.evict_warps = value[5];
    c.stall_cycles = value[6];
  endtask

  task automatic flush_body(input string where, input int poll_limit);
    bit [31:0] status;
    int        polls;
    reg_write(REG_CONTROL, mirror_control | CONTROL_FLUSH);
    polls = 0;
    status = STATUS_FLUSH_BUSY;
    while (status[1] && polls < poll_limit) begin
      reg_read(REG_STATUS, status);
      polls++;
    end
    if (status[1])
      bench_error($sformatf("%s: FLUSH_BUSY still set after %0d reads", where, polls));
  endtask

  // Flushes with warps taken and checks that every record left once and that the counters agree.
  task automatic drain_body(input string where);
    counters_t c;
    traffic_on = 1'b0;
    warp_ready_mode = 1;
    wait_lanes_idle();
    flush_body(where, 600);
    if (model.live_count != 0)
      bench_error($sformatf("%s: %0d accepted records never left", where, model.live_count));
    counters_body(c);
    model.check_counters(c, where);
    reg_expect(REG_STATUS, STATUS_IDLE, where);
    model.sync();
  endtask

  task automatic service_agent();
    forever begin
      @(negedge clk);
      if (service_kinds.size() > 0) begin
        case (service_kinds[0])
          0: flush_body(service_wheres[0], service_limits[0]);
          1: drain_body(service_wheres[0]);
          2: counters_body(service_counters);
          default: begin
            counters_body(service_counters);
            model.check_counters(service_counters, service_wheres[0]);
          end
        endcase
        void'(service_kinds.pop_front());
        void'(service_wheres.pop_front());
        void'(service_limits.pop_front());
        services_done++;
      end
    end
  endtask

  task automatic service(input int kind, input string where, input int limit);
    int ticket;
    service_kinds.push_back(kind);
    service_wheres.push_back(where);
    service_limits.push_back(limit);
    services_queued++;
    ticket = services_queued;
    while (services_done < ticket)
      @(negedge clk);
  endtask

  task automatic flush_unit(input string where, input int poll_limit = 600);
    service(0, where, poll_limit);
  endtask

  task automatic drain_and_check(input string where);
    service(1, where, 0);
  endtask

  task automatic read_counters(output counters_t c);
    service(2, "", 0);
    c = service_counters;
  endtask

  task automatic check_counters(input string where);
    service(3, where, 0);
  endtask

  // POWER-UP
  // The design's own assertions start once the first reset has reached every
  // register, since before it their state and their reset copies are unknown.
  task automatic power_up();
    $assertoff;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $asserton;
    armed = 1'b1;
    wait_cycles(4);
  endtask

  // WORKLOAD
  // Lane i feeds bank i with eight keys in different sets, so each bank sees one append per cycle.
  task automatic test_workload();
    stream_t streams [LANES][8];
    int      warmup;
    int      window;
    longint  start_count;
    real     rate;
    cycle_limit = 20000;
    reg_write(REG_HASH_SEED, $urandom);
    settle(4);

    for (int lane = 0; lane < LANES; lane++) begin
      int sets [$];
      for (int s = 0; s < SETS; s++)
        sets.push_back(s);
      sets.shuffle();
      for (int k = 0; k < 8; k++)
        streams[lane][k] = new_stream(lane, sets[k]);
    end

    warmup = 600;
    window = 3000;
    for (int n = 0; n < warmup + window + 200; n++)
      for (int lane = 0; lane < LANES; lane++)
        send(lane, streams[lane][$urandom_range(7)]);

    wait_cycles(warmup);
    start_count = accepted_total;
    wait_cycles(window);
    rate = real'(accepted_total - start_count) / real'(window);
    $display("FIGURE sustained_records_per_cycle %0.3f", rate);
    if (rate < 4.0)
      bench_error($sformatf("sustained rate %0.3f records per cycle, 4.0 required", rate));
    wait_lanes_idle();
    drain_and_check("workload");
  endtask

  // LATENCY
  task automatic test_latency();
    int       expected [BANKS];
    int       worst;
    int       latency;
    int       mark;
    stream_t  s;
    string    names [BANKS];
    cycle_limit = 8000;
    expected = '{15, 15, 16, 16};
    names = '{"nw", "ne", "sw", "se"};
    worst = 0;

    for (int pass = 0; pass < 2; pass++)
      for (int b = 0; b < BANKS; b++) begin
        s = new_stream(b, $urandom_range(SETS - 1));
        if (pass == 0)
          send_many(0, s, 31);
        else
          send_many(b, s, 28);
        settle(30);
        mark = model.warp_log.size();
        if (pass == 0)
          send(0, s);
        else
          send_group(4'hF, s);
        wait_lanes_idle();
        wait_warps(mark + 1, 100, "latency");
        if (model.warp_log.size() <= mark)
          continue;
        latency = int'(model.warp_log[mark].cycle - lane_accept_cycle[pass == 0 ? 0 : 3]);
        $display("latency bank %s %s: %0d cycles", names[b], pass == 0 ? "single" : "merged", latency);
        if (model.warp_log[mark].count != WARP_SIZE)
          bench_error($sformatf("bank %s: the filling record left in a warp of %0d", names[b], model.warp_log[mark].count));
        if (latency != expected[b])
          bench_error($sformatf("bank %s: warp handshake %0d cycles after the filling record, the interface gives %0d", names[b], latency, expected[b]));
        if (latency > worst)
          worst = latency;
        settle(4);
      end

    $display("FIGURE fill_to_warp_cycles %0d", worst);
    if (worst > 18)
      bench_error($sformatf("fill to warp %0d cycles, limit 18", worst));
    drain_and_check("latency");
  endtask

  // WARP TURNS
  // warp_ready high for one edge
  task automatic pulse_warp_ready();
    @(posedge clk);
    #(period_ns / 4.0);
    warp_ready_mode = 1;
    @(posedge clk);
    #(period_ns / 4.0);
    warp_ready_mode = 0;
  endtask

  // With warp_ready low, three full buckets in every bank fill the output register, the four
  // receive registers and the banks' warp registers. Single warp_ready pulses far apart then find
  // every source with warps left offering at each load, so each load takes the next such source
  // after the last one in the order nw, ne, south pair, and the south pair the other south bank
  // when both offer.
  task automatic test_warp_turns();
    stream_t s [BANKS][3];
    int      left [BANKS];
    int      mark;
    int      last_source;
    int      last_south;
    int      bank;
    int      source;
    int      expected;
    bit      pending [3];
    string   names [BANKS];
    string   sources [3];
    string   order;
    cycle_limit = cycle + 8000;
    names = '{"nw", "ne", "sw", "se"};
    sources = '{"nw", "ne", "the south pair"};
    traffic_on = 1'b0;
    warp_ready_mode = 0;

    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 3; k++) begin
        s[b][k] = new_stream(b, 16 * k + $urandom_range(15));
        for (int g = 0; g < WARP_SIZE / LANES; g++)
          send_group(4'hF, s[b][k]);
      end
      left[b] = 3;
      settle();
    end
    wait_cycles(40);
    mark = model.warp_log.size();

    for (int n = 0; n < 3 * BANKS; n++) begin
      pulse_warp_ready();
      wait_cycles(24);
    end
    if (model.warp_log.size() != mark + 3 * BANKS)
      bench_error($sformatf("warp turns: %0d warps left for %0d warp_ready pulses", model.warp_log.size() - mark, 3 * BANKS));

    // The first warp was loaded before the pulses, each later one at a pulse.
    last_source = -1;
    last_south = -1;
    order = "";
    for (int i = mark; i < model.warp_log.size(); i++) begin
      bank = model.warp_log[i].bank;
      source = (bank < 2) ? bank : 2;
      order = {order, " ", names[bank]};
      if (last_source >= 0) begin
        pending[0] = left[0] > 0;
        pending[1] = left[1] > 0;
        pending[2] = left[2] > 0 || left[3] > 0;
        expected = -1;
        for (int step = 1; step <= 3 && expected < 0; step++)
          if (pending[(last_source + step) % 3])
            expected = (last_source + step) % 3;
        if (source != expected)
          bench_error($sformatf("warp turns: warp %0d came from bank %s after a warp from %s, the round robin gives %s (order%s)",
                                i - mark, names[bank], sources[last_source], sources[expected], order));
        else if (source == 2 && last_south >= 0 && left[5 - last_south] > 0 && bank == last_south)
          bench_error($sformatf("warp turns: warp %0d came from bank %s again while bank %s offered (order%s)",
                                i - mark, names[bank], names[5 - last_south], order));
      end
      left[bank]--;
      last_source = source;
      if (source == 2)
        last_south = bank;
    end
    $display("warp turns: order%s", order);

    warp_ready_mode = 1;
    drain_and_check("warp turns");
  endtask

  // MERGES
  task automatic merge_case(input int bank, input int start, input bit [3:0] lanes, input int groups, input string where);
    stream_t s;
    s = new_stream(bank, $urandom_range(SETS - 1));
    if (start > 0) begin
      send_many($clog2(lanes & -lanes), s, start);
      settle();
    end
    for (int g = 0; g < groups; g++)
      send_group(lanes, s);
    settle();
    if (!model.exact[bank])
      bench_error($sformatf("%s: grouped records were not taken in one cycle", where));
  endtask

  task automatic test_merge();
    stream_t s;
    stream_t t;
    cycle_limit = 20000;

    // merges across pages and past 32
    merge_case(0, 1, 4'hF, 8, "merge 1+32");
    merge_case(1, 2, 4'hF, 8, "merge 2+32");
    merge_case(2, 3, 4'hF, 8, "merge 3+32");
    merge_case(3, 0, 4'hF, 8, "merge 0+32");
    merge_case(0, 1, 4'h5, 16, "merge 1+2x16");
    merge_case(1, 2, 4'hE, 10, "merge 2+3x10");
    merge_case(2, 0, 4'hB, 11, "merge 0+3x11");
    merge_case(3, 31, 4'hF, 2, "merge 31+4x2");
    merge_case(0, 30, 4'h6, 3, "merge 30+2x3");
    merge_case(1, 29, 4'hF, 12, "merge 29+4x12");
    drain_and_check("merges in lane order");

    // merges with a new hash seed
    reg_write(REG_HASH_SEED, $urandom);
    settle(4);
    merge_case(2, 5, 4'hF, 9, "merge with seed");
    merge_case(3, 7, 4'h3, 20, "merge with seed 2");
    drain_and_check("merges with a hash seed");

    // MERGE clear
    set_control(1'b1, 1'b1, 1'b0);
    settle(4);
    s = new_stream(1, 9);
    for (int g = 0; g < 20; g++)
      send_group(4'hF, s);
    settle();
    drain_and_check("MERGE clear");
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);

    // same key with another hint, and four keys on one bank
    s = new_stream(0, 12);
    t.key = s.key;
    t.hint = hint_for(s.key, 0, 13, mirror_seed);
    for (int g = 0; g < 40; g++) begin
      send(0, s);
      send(1, t);
      send(2, s);
      send(3, t);
    end
    settle();
    for (int g = 0; g < 60; g++)
      for (int lane = 0; lane < LANES; lane++)
        send(lane, new_stream(2, (lane * 7 + g) % SETS));
    wait_lanes_idle();
    drain_and_check("merge");
    merge_reseed_open();
  endtask

  // A new HASH_SEED while buckets are open sends the same key to the same set with another hint, and
  // the two buckets must stay apart.
  task automatic merge_reseed_open();
    stream_t   old_streams [$];
    stream_t   new_streams [$];
    int        sets [$];
    bit [31:0] next_seed;
    int        mark;
    int_queue_t three;
    int_queue_t two;
    three = '{3};
    two = '{2};
    set_control(1'b1, 1'b0, 1'b1);
    settle(4);
    mark = model.warp_log.size();
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 4; k++) begin
        int set;
        set = (16 * k + 5 * b + $urandom_range(3)) % SETS;
        for (int w = 0; w < WAYS; w++) begin
          sets.push_back(set);
          old_streams.push_back(new_stream(b, set));
          send_many(b, old_streams[$], 3);
        end
      end
    settle();

    // The byte XOR of the seed must change, or the hint would stay the same.
    do
      next_seed = $urandom;
    while (bucket_hash(32'h0, 8'h0, next_seed) == bucket_hash(32'h0, 8'h0, mirror_seed));
    reg_write(REG_HASH_SEED, next_seed);
    settle(4);
    foreach (old_streams[i]) begin
      stream_t s;
      s.key = old_streams[i].key;
      s.hint = hint_for(s.key, i / (4 * WAYS), sets[i], mirror_seed);
      new_streams.push_back(s);
      send_many(i / (4 * WAYS), s, 2);
    end
    settle();
    drain_and_check("reseed with open buckets");
    foreach (old_streams[i]) begin
      expect_counts(old_streams[i], mark, three, "reseed with open buckets, old hint");
      expect_counts(new_streams[i], mark, two, "reseed with open buckets, new hint");
    end
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);
  endtask

  // EVICTION
  task automatic evict_equal_ages();
    stream_t w [WAYS];
    stream_t m [2];
    int      mark;
    bit [31:0] value;
    set_timeout(15, 255);
    set_control(1'b1, 1'b0, 1'b1);
    settle(4);
    clear_counters();
    mark = model.warp_log.size();
    for (int i = 0; i < WAYS; i++) begin
      w[i] = new_stream(3, 17);
      send(0, w[i]);
    end
    for (int i = 0; i < 2; i++) begin
      m[i] = new_stream(3, 17);
      send(0, m[i]);
    end
    wait_lanes_idle();
    wait_cycles(60);
    if (model.warp_log.size() != mark + 2)
      bench_error($sformatf("equal ages: %0d warps left, expected 2", model.warp_log.size() - mark));
    else if (model.warp_log[mark].key != w[0].key || model.warp_log[mark + 1].key != m[0].key)
      bench_error("equal ages: the lowest-numbered way did not leave");
    reg_read(REG_EVICT_WARPS, value);
    if (value != 2)
      bench_error($sformatf("equal ages: EVICT_WARPS %0d, expected 2", value));
    drain_and_check("equal ages");
  endtask

  task automatic evict_consecutive_misses();
    stream_t   w [WAYS];
    stream_t   m [WAYS + 1];
    int        mark;
    int        seen [$];
    bit [31:0] value;
    set_timeout(0, 255);
    set_control(1'b1, 1'b0, 1'b1);
    settle(4);
    clear_counters();
    mark = model.warp_log.size();
    for (int i = 0; i < WAYS; i++) begin
      w[i] = new_stream(1, 5);
      send_many(0, w[i], 2);
      wait_lanes_idle();
      wait_cycles(10);
    end
    for (int i = 0; i < WAYS + 1; i++) begin
      m[i] = new_stream(1, 5);
      send(0, m[i]);
    end
    wait_lanes_idle();
    wait_cycles(80);
    if (model.warp_log.size() != mark + WAYS + 1)
      bench_error($sformatf("consecutive misses: %0d warps left, expected %0d", model.warp_log.size() - mark, WAYS + 1));
    else begin
      bit [31:0] order [WAYS + 1];
      foreach (w[i])
        order[i] = w[i].key;
      order[WAYS] = m[0].key;
      for (int i = 0; i < WAYS + 1; i++)
        if (model.warp_log[mark + i].bank != 1 || model.warp_log[mark + i].key != order[i])
          bench_error($sformatf("consecutive misses: eviction %0d took key %08h, expected the oldest %08h", i, model.warp_log[mark + i].key, order[i]));
    end
    reg_read(REG_EVICT_WARPS, value);
    if (value != WAYS + 1)
      bench_error($sformatf("consecutive misses: EVICT_WARPS %0d, expected %0d", value, WAYS + 1));
    reg_read(REG_TIMEOUT_WARPS, value);
    if (value != 0)
      bench_error($sformatf("consecutive misses: TIMEOUT_WARPS %0d, expected 0", value));
    drain_and_check("consecutive misses");
  endtask

  // Four banks race a timeout against the miss that evicts the same way, one cycle apart per bank.
  task automatic evict_timeout_race();
    stream_t   x [BANKS];
    stream_t   y [BANKS];
    longint    start;
    int        mark;
    int        timeouts;
    int        rounds;
    bit [31:0] last_timeout;
    bit [31:0] last_evict;
    bit [31:0] value_timeout;
    bit [31:0] value_evict;
    set_timeout(0, 140);
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);
    clear_counters();
    last_timeout = 0;
    last_evict = 0;
    timeouts = 0;
    rounds = 25;
    for (int r = 0; r < rounds; r++) begin
      mark = model.warp_log.size();
      start = cycle;
      for (int b = 0; b < BANKS; b++) begin
        x[b] = new_stream(b, 9);
        send_many(b, x[b], 2);
      end
      // The other ways of the set start early enough that the last is taken before the first miss.
      while (cycle < start + 124 - WAYS)
        @(negedge clk);
      for (int k = 0; k < WAYS - 1; k++)
        for (int b = 0; b < BANKS; b++)
          send(b, new_stream(b, 9));
      for (int b = 0; b < BANKS; b++)
        y[b] = new_stream(b, 9);
      for (int d = 0; d < 4; d++) begin
        while (cycle < start + 125 + 4 * r + d)
          @(negedge clk);
        send_many(d, y[d], 8);
      end
      wait_lanes_idle();
      wait_cycles(6);
      flush_unit("timeout race");
      reg_read(REG_TIMEOUT_WARPS, value_timeout);
      reg_read(REG_EVICT_WARPS, value_evict);
      if ((value_timeout - last_timeout) + (value_evict - last_evict) != BANKS * (WAYS + 1))
        bench_error($sformatf("timeout race round %0d: %0d timeout and %0d evicted warps, expected %0d together", r, value_timeout - last_timeout, value_evict - last_evict, BANKS * (WAYS + 1)));
      timeouts += value_timeout - last_timeout;
      last_timeout = value_timeout;
      last_evict = value_evict;
      for (int b = 0; b < BANKS; b++) begin
        int_queue_t two;
        int_queue_t eight;
        two = '{2};
        eight = '{8};
        expect_counts(x[b], mark, two, $sformatf("timeout race round %0d bank %0d old bucket", r, b));
        expect_counts(y[b], mark, eight, $sformatf("timeout race round %0d bank %0d new bucket", r, b));
      end
      settle(4);
    end
    $display("timeout race: %0d of %0d old buckets timed out", timeouts, rounds * BANKS);
    if (timeouts == 0 || timeouts == rounds * BANKS)
      bench_error("timeout race: the sweep did not cross the timeout");
    drain_and_check("timeout race");
  endtask

  // A merged append completes a bucket and restarts it while the old bucket's timeout falls due.
  task automatic evict_restart_race();
    stream_t   z [2];
    int        banks [2];
    bit [3:0]  pairs [2];
    longint    start;
    int        mark;
    int        rounds;
    int        timeouts;
    int        fills;
    bit [31:0] last [3];
    bit [31:0] now [3];
    banks = '{0, 3};
    pairs = '{4'h3, 4'hC};
    set_timeout(0, 40);
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);
    clear_counters();
    last = '{0, 0, 0};
    timeouts = 0;
    fills = 0;
    rounds = 40;
    for (int r = 0; r < rounds; r++) begin
      mark = model.warp_log.size();
      start = cycle;
      for (int k = 0; k < 2; k++) begin
        z[k] = new_stream(banks[k], 20);
        send_many(2 * k, z[k], 31);
      end
      wait_lanes_idle();
      wait_cycles(3);
      model.sync();
      for (int k = 0; k < 2; k++) begin
        while (cycle < start + 34 + 2 * r + k)
          @(negedge clk);
        for (int g = 0; g < 4; g++)
          send_group(pairs[k], z[k]);
      end
      wait_lanes_idle();
      wait_cycles(4);
      flush_unit("restart race");
      reg_read(REG_FULL_WARPS, now[0]);
      reg_read(REG_TIMEOUT_WARPS, now[1]);
      reg_read(REG_EVICT_WARPS, now[2]);
      if ((now[0] - last[0]) + (now[1] - last[1]) != 2 || now[2] - last[2] != 2)
        bench_error($sformatf("restart race round %0d: %0d full, %0d timeout and %0d evicted warps, expected 2, 0 to 2 and 2", r, now[0] - last[0], now[1] - last[1], now[2] - last[2]));
      timeouts += now[1] - last[1];
      fills += now[0] - last[0];
      last = now;
      for (int k = 0; k < 2; k++) begin
        int_queue_t counts;
        int_queue_t filled;
        int_queue_t timed_out;
        filled = '{32, 7};
        timed_out = '{31, 8};
        counts = warp_counts(z[k], mark);
        if (counts != filled && counts != timed_out)
          bench_error($sformatf("restart race round %0d bank %0d: warps of%s records, expected 32 7 or 31 8", r, banks[k], counts_text(counts)));
      end
      settle(4);
    end
    $display("restart race: %0d buckets filled and %0d timed out first", fills, timeouts);
    if (timeouts == 0 || fills == 0)
      bench_error("restart race: the sweep did not cross the timeout");
    drain_and_check("restart race");
  endtask

  // Sixteen sets of every bank fill all their ways in about one tick interval, so the way 0 buckets
  // fall due together and the scanner drains them one set after another. A miss reaches set j at
  // offset 3j from a start that moves with each pass, so in some set it evicts way 0 just as the
  // drain for that way reaches P1. The step of three cycles keeps the offsets apart whether a drain
  // holds the scanner for one cycle or two. The new bucket must stay until its own LIMIT ticks have
  // passed.
  task automatic evict_drain_race(input int tick, input int limit, input int passes, input string where);
    stream_t   miss [BANKS][16];
    longint    start;
    longint    low;
    longint    age;
    int        mark;
    int        base;
    int_queue_t one;
    one = '{1};
    set_timeout(tick, limit);
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);
    low = longint'(limit - 1) << tick;
    for (int pass = 0; pass < passes; pass++) begin
      mark = model.warp_log.size();
      base = 16 * (pass % 4);
      start = cycle;
      for (int j = 0; j < 16; j++)
        for (int b = 0; b < BANKS; b++)
          for (int w = 0; w < WAYS; w++)
            send(b, new_stream(b, base + j));
      for (int j = 0; j < 16; j++) begin
        while (cycle < start + low + 16 * pass + 3 * j)
          @(negedge clk);
        for (int b = 0; b < BANKS; b++) begin
          miss[b][j] = new_stream(b, base + j);
          send(b, miss[b][j]);
        end
      end
      wait_lanes_idle();
      wait_drained(4 * (limit << tick) + WAYS * SETS, where);
      for (int b = 0; b < BANKS; b++)
        for (int j = 0; j < 16; j++) begin
          expect_counts(miss[b][j], mark, one, $sformatf("%s pass %0d bank %0d set %0d", where, pass, b, base + j));
          for (int i = mark; i < model.warp_log.size(); i++)
            if (model.warp_log[i].key == miss[b][j].key && model.warp_log[i].hint == miss[b][j].hint) begin
              age = model.warp_log[i].cycle - model.warp_log[i].first_accept;
              if (age <= low)
                bench_error($sformatf("%s pass %0d bank %0d set %0d: the new bucket left %0d cycles after its first record, LIMIT is %0d cycles", where, pass, b, base + j, age, low + 1));
            end
        end
    end
    drain_and_check(where);
  endtask

  // With a tick in every cycle a way's age is the cycles since its bucket opened. For each way s below
  // the highest, every bank builds one set in which a chain of misses evicts way s first and the
  // highest way last, when its bucket is one cycle older than the one that took way s. Buckets filled
  // to 32 records clear the ways below s beforehand, so that way s holds the oldest bucket.
  task automatic evict_highest_way();
    stream_t   first [BANKS][WAYS];
    stream_t   refill [BANKS][WAYS];
    stream_t   upper [BANKS][WAYS];
    bit [31:0] expected [BANKS][$];
    bit [31:0] seen [BANKS][$];
    int        mark;
    int        set;
    longint    start;
    bit [31:0] last;
    bit [31:0] value;
    set_timeout(0, 255);
    set_control(1'b1, 1'b0, 1'b1);
    settle(4);
    clear_counters();
    last = 0;
    for (int s = 0; s < WAYS - 1; s++) begin
      set = 40 + s;

      // ways 0 to s, then the ways below s filled and opened again
      mark = model.warp_log.size();
      for (int b = 0; b < BANKS; b++) begin
        for (int w = 0; w <= s; w++) begin
          first[b][w] = new_stream(b, set);
          send(b, first[b][w]);
        end
        for (int w = 0; w < s; w++) begin
          send_many(b, first[b][w], WARP_SIZE - 1);
          refill[b][w] = new_stream(b, set);
          send(b, refill[b][w]);
        end
      end
      wait_lanes_idle();
      wait_warps(mark + BANKS * s, 400, "highest way");
      settle();

      // the ways above s, the highest last and one edge before the first miss
      mark = model.warp_log.size();
      for (int b = 0; b < BANKS; b++) begin
        expected[b].delete();
        expected[b].push_back(first[b][s].key);
        for (int w = 0; w < s; w++)
          expected[b].push_back(refill[b][w].key);
        for (int w = s + 1; w < WAYS; w++) begin
          upper[b][w] = new_stream(b, set);
          expected[b].push_back(upper[b][w].key);
        end
        for (int w = s + 1; w < WAYS - 1; w++)
          send(b, upper[b][w]);
      end
      wait_lanes_idle();
      wait_cycles(8);
      start = cycle + 2;
      wait_before_edge(start);
      for (int b = 0; b < BANKS; b++)
        send(b, upper[b][WAYS - 1]);
      wait_before_edge(start + 1);
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < WAYS - 1; w++)
          send(b, new_stream(b, set));

      // The last miss reaches P1 when the highest way's age is 39 and way s's is 38.
      wait_before_edge(start + 41);
      for (int b = 0; b < BANKS; b++)
        send(b, new_stream(b, set));
      wait_lanes_idle();
      wait_warps(mark + BANKS * WAYS, 200, "highest way");
      wait_cycles(20);

      for (int b = 0; b < BANKS; b++)
        seen[b].delete();
      for (int i = mark; i < model.warp_log.size(); i++) begin
        seen[model.warp_log[i].bank].push_back(model.warp_log[i].key);
        if (model.warp_log[i].count != 1)
          bench_error($sformatf("highest way: bank %0d set %0d evicted a warp of %0d records, expected 1", model.warp_log[i].bank, set, model.warp_log[i].count));
      end
      for (int b = 0; b < BANKS; b++)
        if (seen[b] != expected[b]) begin
          int i;
          i = 0;
          while (i < seen[b].size() && i < WAYS && seen[b][i] == expected[b][i])
            i++;
          if (i < seen[b].size() && i < WAYS)
            bench_error($sformatf("highest way: bank %0d set %0d, eviction %0d took key %08h, expected the oldest %08h", b, set, i, seen[b][i], expected[b][i]));
          else
            bench_error($sformatf("highest way: bank %0d set %0d, %0d warps left, expected %0d", b, set, seen[b].size(), WAYS));
        end
      reg_read(REG_EVICT_WARPS, value);
      if (value - last != BANKS * WAYS)
        bench_error($sformatf("highest way: set %0d, EVICT_WARPS rose by %0d, expected %0d", set, value - last, BANKS * WAYS));
      last = value;
    end
    drain_and_check("highest way");
  endtask

  task automatic test_evict();
    cycle_limit = 60000;
    evict_equal_ages();
    evict_consecutive_misses();
    evict_timeout_race();
    evict_restart_race();
    evict_drain_race(7, 2, 16, "drain race");
    evict_highest_way();
    set_timeout(4, 64);
    set_control(1'b1, 1'b1, 1'b1);
  endtask

  // PAGES
  // Buckets of 28 records in every set overrun the pages, so the low mark drains them in set order
  // while new buckets take the freed pages.
  task automatic page_pressure(input int bank, input int rounds, input string where);
    stream_t   many [$];
    int        mark;
    int        partial;
    bit [31:0] value;
    set_control(1'b1, 1'b0, 1'b1);
    clear_counters();
    settle(4);
    for (int i = 0; i < 100; i++)
      many.push_back(new_stream(bank, i % SETS));
    mark = model.warp_log.size();
    for (int r = 0; r < rounds; r++)
      foreach (many[i])
        send_group(4'hF, many[i]);
    wait_lanes_idle(12000);
    if (model.partial_seen == 0)
      bench_error($sformatf("%s: no bucket left at the low mark", where));
    partial = 0;
    for (int i = mark; i < model.warp_log.size(); i++)
      if (model.warp_log[i].bank == bank && model.warp_log[i].count < WARP_SIZE)
        partial++;
    if (partial == 0)
      bench_error($sformatf("%s: no bucket of the bank left at the low mark", where));
    reg_read(REG_TIMEOUT_WARPS, value);
    if (value != 0)
      bench_error($sformatf("%s: TIMEOUT_WARPS %0d with timeouts disabled", where, value));
    drain_and_check(where);
    set_control(1'b1, 1'b1, 1'b1);
  endtask

  // Every append of four records takes a new page. The buckets sit in every way of a quarter of
  // the sets, so the low mark drains leave most cycles to appends, and warp_ready is taken rarely,
  // so pages come back slowly. The free count then falls to where P0 holds appends back, which
  // draws the pages of every page bank deep, and they are handed out again many times over.
  task automatic page_churn(input int bank, input int rounds, input int percent, input string where);
    stream_t many [$];
    int      offset;
    set_control(1'b1, 1'b0, 1'b1);
    settle(4);
    offset = $urandom_range(3);
    for (int i = 0; i < WAYS * SETS / 4; i++)
      many.push_back(new_stream(bank, 4 * (i % (SETS / 4)) + offset));
    warp_ready_mode = 2;
    warp_ready_percent = percent;
    for (int r = 0; r < rounds; r++)
      foreach (many[i])
        send_group(4'hF, many[i]);
    wait_lanes_idle(40000);
    if (model.partial_seen == 0)
      bench_error($sformatf("%s: no bucket left at the low mark", where));
    warp_ready_mode = 1;
    drain_and_check(where);
    set_control(1'b1, 1'b1, 1'b1);
  endtask

  // Merged appends of four records to 128 buckets of the bank with warp_ready low, until hit_ready
  // stays low. Records not yet offered are dropped from the lanes.
  task automatic fill_until_stall(input int bank, input string where, output longint taken);
    stream_t many [$];
    longint  start;
    int      low_run;
    for (int i = 0; i < 128; i++)
      many.push_back(new_stream(bank, i % SETS));
    warp_ready_mode = 0;
    start = accepted_total;
    for (int r = 0; r < 5; r++)
      foreach (many[i])
        send_group(4'hF, many[i]);
    low_run = 0;
    for (int n = 0; n < 4000 && low_run < 60; n++) begin
      @(negedge clk);
      low_run = (hit_ready == 4'h0) ? low_run + 1 : 0;
    end
    if (low_run < 60)
      bench_error($sformatf("%s: hit_ready never held low with warp_ready low", where));
    taken = accepted_total - start;
    for (int i = 0; i < LANES; i++)
      lane_queue[i].delete();
  endtask

  // The fill starts with every page free, so each page bank hands out its pages from the lowest index
  // up. Appends stop only below the low mark, and each page then holds four records.
  task automatic page_fill(input int bank, input string where);
    longint taken;
    set_control(1'b1, 1'b0, 1'b1);
    settle(4);
    fill_until_stall(bank, where, taken);
    if (taken < 4 * (PAGES - LOW_MARK))
      bench_error($sformatf("%s: hit_ready fell after %0d records, the pages hold %0d", where, taken, 4 * (PAGES - LOW_MARK)));
    warp_ready_mode = 1;
    wait_lanes_idle();
    drain_and_check(where);
    set_control(1'b1, 1'b1, 1'b1);
  endtask

  task automatic test_pages();
    stream_t   d;
    stream_t   a;
    stream_t   fresh [$];
    stream_t   many [$];
    int        mark;

    // The page churn keeps a bucket in every way of its sets, so the run grows with the way count.
    cycle_limit = 15000 * WAYS;

    // One page bank gains a page over all others, then two new buckets take it back to back.
    d = new_stream(0, 1);
    a = new_stream(0, 2);
    send(0, d);
    settle();
    send_many(0, a, 25);
    settle();
    mark = model.warp_log.size();
    send_many(0, d, 31);
    settle();
    wait_warps(mark + 1, 100, "page pair");
    wait_cycles(20);
    for (int i = 0; i < 5; i++)
      fresh.push_back(new_stream(0, 3 + i));
    foreach (fresh[i])
      send(0, fresh[i]);
    for (int n = 0; n < 4; n++)
      foreach (fresh[i])
        send(0, fresh[i]);
    settle();
    drain_and_check("page pairs");

    // back-to-back new pages for buckets whose tails sit in different page banks
    for (int i = 0; i < 16; i++)
      many.push_back(new_stream(1, 10 + i));
    foreach (many[i])
      send_group(4'hF, many[i]);
    settle();
    foreach (many[i])
      send(2, many[i]);
    settle();
    foreach (many[i])
      send_group(4'hF, many[i]);
    settle();
    drain_and_check("back-to-back pages");

    // page pressure with timeouts disabled, in every bank
    for (int b = 0; b < BANKS; b++)
      page_pressure(b, 12, $sformatf("page pressure bank %0d", b));

    // page churn with warp_ready at random, in every bank
    for (int b = 0; b < BANKS; b++)
      page_churn(b, 24, 10, $sformatf("page churn bank %0d", b));

    // fills from a full pool with warp_ready low, in every bank
    for (int n = 0; n < 2; n++)
      for (int b = 0; b < BANKS; b++)
        page_fill(b, $sformatf("page fill %0d bank %0d", n, b));
  endtask

  // PAGE BANK DRAWS
  // Page bank with the most free pages, the lowest number among equals, other than skip.
  function automatic int best_page_bank(int free_pages [8], int skip);
    int best;
    best = -1;
    for (int b = 0; b < 8; b++)
      if (b != skip && (best < 0 || free_pages[b] > free_pages[best]))
        best = b;
    return best;
  endfunction

  // From a full pool, 440 merged appends of four records, three or more cycles apart, draw every
  // page bank of one bank down to 9 free pages. The 63 buckets take the appends in turn, so no tail
  // sits in the page bank ranked first and every new page comes from that bank. While the scanner
  // passes sets 32 to 63, which hold no bucket, six new buckets take page banks 0 to 5 down to 8,
  // which leaves 66 free pages with banks 6 and 7 at 9. Two new buckets on consecutive edges then
  // both see bank 6 ranked first, so the second takes the page that its register reloaded from
  // the last free pages of that bank, and the new buckets that follow draw it once more. The low
  // mark drains everything after that.
  //
  // A warm-up first sends two full warps back to back, so the walker holds the first page of the
  // second while the first is still offered, and that page is one of the later pages of its bank.
  // One-page buckets around them keep the page number high and are then flushed, one set in three,
  // so that no drain waits for room and the scanners keep their phase.
  task automatic test_page_draws();
    stream_t held [63];
    int      tail [63];
    int      free_pages [8];
    stream_t fresh [8];
    stream_t filler [$];
    stream_t pair [2];
    longint  window;
    int      bank;
    int      pair_bank;
    int      mark;
    cycle_limit = cycle + 20000;
    traffic_on = 1'b0;
    warp_ready_mode = 1;
    bank = 1;

    // core reset, so the pool is full and the scanner starts from set 0
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    set_control(1'b1, 1'b0, 1'b1);
    settle(4);

    // warm-up
    for (int j = 0; j < 20; j++)
      for (int w = 0; w < WAYS; w++) begin
        filler.push_back(new_stream(bank, 3 * j));
        send_group(4'hF, filler[$]);
      end
    settle();
    foreach (pair[k]) begin
      pair[k] = new_stream(bank, 3 * k + 1);
      for (int n = 0; n < 7; n++)
        send_group(4'hF, pair[k]);
    end
    settle();
    mark = model.warp_log.size();
    foreach (pair[k])
      send_group(4'hF, pair[k]);
    wait_warps(mark + 2, 100, "page draws warm-up");
    drain_and_check("page draws warm-up");

    foreach (free_pages[b])
      free_pages[b] = PAGES / 8;
    foreach (held[i]) begin
      held[i] = new_stream(bank, i % (SETS / 2));
      tail[i] = -1;
    end

    // every page bank down to 9, with the pool at the low mark
    for (int k = 0; k < 440; k++) begin
      int i;
      int best;
      i = k % 63;
      best = best_page_bank(free_pages, -1);
      if (tail[i] == best)
        bench_error($sformatf("page draws: append %0d has its tail in the page bank ranked first", k));
      free_pages[best]--;
      tail[i] = best;
      send_group(4'hF, held[i]);
      wait_lanes_idle();
      wait_cycles(2);
    end
    foreach (free_pages[b])
      if (free_pages[b] != 9)
        bench_error($sformatf("page draws: the plan leaves page bank %0d with %0d free pages, not 9", b, free_pages[b]));

    // the last draws, over the empty sets
    window = scan_visit(SETS / 2, cycle + 8);
    for (int n = 0; n < 8; n++) begin
      fresh[n] = new_stream(bank, n);
      if (n < 7)
        pair_bank = best_page_bank(free_pages, -1);
      free_pages[pair_bank]--;
      send_group_on_edge(4'hF, fresh[n], (n < 6) ? window + 3 * n : window + 12 + n);
    end
    if (pair_bank != 6 || free_pages[pair_bank] != 7)
      bench_error($sformatf("page draws: the last pair comes from page bank %0d, which keeps %0d free pages", pair_bank, free_pages[pair_bank]));

    // new buckets in the empty sets, so that bank 6 is drawn again while the pair is still held
    for (int j = 0; j < WAYS * SETS / 2; j++)
      send(j % LANES, new_stream(bank, SETS / 2 + j % (SETS / 2)));
    wait_lanes_idle();
    wait_cycles(40);
    drain_and_check("page draws");
  endtask

  // BACK-PRESSURE
  task automatic fill_in_a_row(input int bank, input string where);
    stream_t   s [$];
    for (int i = 0; i < 8; i++)
      s.push_back(new_stream(bank, 8 * i + 3));
    for (int g = 0; g < 7; g++)
      foreach (s[i])
        send_group(4'hF, s[i]);
    settle();
    foreach (s[i])
      send_group(4'hF, s[i]);
    settle();
    if (!model.exact[bank])
      bench_error($sformatf("%s: grouped records were not taken in one cycle", where));
  endtask

  task automatic test_backpressure();
    int     low_cycles;
    longint taken;
    cycle_limit = 30000;

    // eight buckets fill in consecutive cycles with warps taken
    fill_in_a_row(2, "fills in a row");
    wait_drained(200, "fills in a row");
    drain_and_check("fills in a row");

    // the same with warp_ready low, then every lane keeps sending
    warp_ready_mode = 0;
    fill_in_a_row(3, "fills in a row, warp_ready low");
    traffic_streams.delete();
    for (int i = 0; i < 16; i++)
      traffic_streams.push_back(new_stream(i % BANKS, 2 * i + 1));
    traffic_percent = 100;
    traffic_on = 1'b1;
    low_cycles = 0;
    taken = accepted_total;
    for (int n = 0; n < 600; n++) begin
      @(negedge clk);
      if (hit_ready == 4'h0)
        low_cycles++;
      else
        low_cycles = 0;
    end
    if (low_cycles < 50)
      bench_error($sformatf("warp_ready low for 600 cycles: hit_ready not held low (low for the last %0d)", low_cycles));
    if (accepted_total - taken < 256)
      bench_error($sformatf("warp_ready low: only %0d records taken before hit_ready fell", accepted_total - taken));
    traffic_on = 1'b0;
    warp_ready_mode = 1;
    wait_lanes_idle();
    drain_and_check("warp_ready low");

    // random warp_ready under full traffic
    warp_ready_mode = 2;
    warp_ready_percent = 40;
    traffic_streams.delete();
    for (int i = 0; i < 24; i++)
      traffic_streams.push_back(new_stream(i % BANKS, (5 * i) % SETS));
    traffic_on = 1'b1;
    wait_cycles(1500);
    warp_ready_percent = 90;
    wait_cycles(1000);
    traffic_on = 1'b0;
    drain_and_check("random warp_ready");
  endtask

  // STALL CYCLES
  // Lanes 0 to 2 send merged appends to bank 3 with warp_ready low until their buffers stay full, and
  // lane 0 then offers one more record against its full buffer. Lane 3 stays idle with room, so its
  // hit_ready shows the edge of every CONTROL write that clears ENABLE, sets it or starts a flush.
  task automatic hold_stall(input string where);
    stream_t s;
    int      low_run;
    warp_ready_mode = 0;
    s = new_stream(3, 9);
    for (int n = 0; n < 400; n++)
      send_group(4'h7, s);
    low_run = 0;
    for (int n = 0; n < 2000 && low_run < 30; n++) begin
      @(negedge clk);
      low_run = (hit_ready[2:0] == 3'b000) ? low_run + 1 : 0;
    end
    if (low_run < 30)
      bench_error($sformatf("%s: lanes 0 to 2 were not held off with warp_ready low", where));
    for (int i = 0; i < 3; i++)
      lane_queue[i].delete();
    send(0, new_stream(3, 10));
    wait_cycles(2);
    if (hit_valid[0] !== 1'b1 || hit_ready[0] !== 1'b0 || hit_ready[3] !== 1'b1)
      bench_error($sformatf("%s: hit_valid %b and hit_ready %b, expected lane 0 held off and lane 3 ready", where, hit_valid, hit_ready));
  endtask

  // Writes CONTROL and gives the edge on which lane 3's hit_ready rose or fell for it.
  task automatic control_edge(input bit [31:0] value, input bit rise, input string where, output longint write_edge);
    longint start;
    start = cycle;
    reg_write(REG_CONTROL, value);
    write_edge = rise ? ready_rose[3] : ready_fell[3];
    if (write_edge < start)
      bench_error($sformatf("%s: lane 3 hit_ready did not %s after the write", where, rise ? "rise" : "fall"));
  endtask

  task automatic expect_stalls(input longint expected, input string where);
    bit [31:0] value;
    reg_read(REG_STALL_CYCLES, value);
    if (value != expected)
      bench_error($sformatf("%s: STALL_CYCLES %0d, expected %0d", where, value, expected));
    if (model.stall_low != expected || model.stall_high != expected)
      bench_error($sformatf("%s: the model gives %0d to %0d stall cycles, expected exactly %0d", where, model.stall_low, model.stall_high, expected));
  endtask

  // Each case reads STALL_CYCLES while nothing can count, with ENABLE clear, in a flush or after the
  // lanes have gone idle, so the figure is exact.
  task automatic test_stall_edges();
    longint    expected;
    longint    set_edge;
    longint    clear_edge;
    longint    flush_edge;
    longint    enabled [2];
    int        counted;
    bit [31:0] value;
    cycle_limit = cycle + 20000;
    traffic_on = 1'b0;
    warp_ready_mode = 1;

    // core reset, so that every counter starts from zero
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    settle(4);

    // CLEAR with ENABLE clear leaves only the cycle that ends on its edge
    hold_stall("stall edges");
    stall_watch = 1'b1;
    wait_cycles(20);
    control_edge(CONTROL_CLEAR | 32'h6, 1'b0, "CLEAR in a stall", clear_edge);
    expected = 1;
    expect_stalls(expected, "CLEAR in a stall");
    wait_cycles(30);
    expect_stalls(expected, "ENABLE clear in a stall");

    // ENABLE set again counts from the next cycle, and cleared again up to its edge
    control_edge(32'h7, 1'b1, "ENABLE set in a stall", set_edge);
    wait_cycles(25);
    control_edge(32'h6, 1'b0, "ENABLE cleared in a stall", clear_edge);
    enabled[0] = clear_edge - set_edge;
    expected += enabled[0];
    wait_cycles(10);
    expect_stalls(expected, "ENABLE set and cleared in a stall");

    // a flush that interrupts the stall, and its end with lane 0 still offering
    control_edge(32'h7, 1'b1, "ENABLE set before a flush", set_edge);
    wait_cycles(25);
    control_edge(32'h7 | CONTROL_FLUSH, 1'b0, "flush in a stall", flush_edge);
    enabled[1] = flush_edge - set_edge;
    expected += enabled[1];
    wait_cycles(30);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1)
      bench_error("flush in a stall: FLUSH_BUSY clear with warp_ready low");
    expect_stalls(expected, "flush in a stall");
    stall_watch = 1'b0;
    warp_ready_mode = 1;
    value = STATUS_FLUSH_BUSY;
    for (int polls = 0; polls < 600 && value[1]; polls++)
      reg_read(REG_STATUS, value);
    if (value[1])
      bench_error("flush in a stall: FLUSH_BUSY never cleared");
    wait_lanes_idle(100);
    expect_stalls(expected, "end of a flush");

    // core reset in a stall, with every lane offering through it and in the first cycles after it
    hold_stall("stall across a core reset");
    wait_cycles(10);
    rst_n = 1'b0;
    send(1, new_stream(1, 11));
    send(2, new_stream(2, 12));
    send(3, new_stream(0, 13));
    wait_cycles(4);
    rst_n = 1'b1;
    warp_ready_mode = 1;
    wait_lanes_idle(100);
    wait_cycles(10);
    expect_stalls(0, "after a core reset");

    // lanes 0 and 1 share bank 2 after the reset, and each is held off while the other goes first
    stall_tally.delete();
    stall_tally_on = 1'b1;
    for (int n = 0; n < 32; n++) begin
      send(0, new_stream(2, n));
      send(1, new_stream(2, 32 + n));
    end
    wait_cycles(30);
    control_edge(32'h6, 1'b0, "ENABLE cleared in a shared bank", clear_edge);
    stall_tally_on = 1'b0;
    counted = 0;
    foreach (stall_tally[i])
      if (stall_tally[i] <= clear_edge)
        counted++;
    if (counted == 0)
      bench_error("shared bank: no lane was held off");
    expect_stalls(counted, "shared bank");
    $display("stall edges: %0d cycles counted up to ENABLE cleared and %0d up to the flush, %0d in all; %0d in the shared bank",
             enabled[0], enabled[1], expected, counted);
    set_control(1'b1, 1'b1, 1'b1);
    wait_lanes_idle(200);
    drain_and_check("stall edges");
  endtask

  // TIMEOUTS AND FLUSH
  task automatic timeout_window(input int tick, input int limit, input int streams, input string where);
    stream_t s [$];
    int      mark;
    int      low;
    int      high;
    set_timeout(tick, limit);
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);
    mark = model.warp_log.size();
    for (int i = 0; i < streams; i++) begin
      s.push_back(new_stream(i % BANKS, 4 * i + 1));
      send_many(i % BANKS, s[i], 1 + i % 5);
    end
    wait_lanes_idle();

    // LIMIT 0 turns timeouts off, so the buckets stay until the flush
    if (limit == 0) begin
      wait_cycles(400);
      if (model.warp_log.size() != mark)
        bench_error($sformatf("%s: %0d buckets left with timeouts off", where, model.warp_log.size() - mark));
      drain_and_check(where);
      for (int i = 0; i < streams; i++) begin
        int_queue_t expected;
        expected = '{1 + i % 5};
        expect_counts(s[i], mark, expected, where);
      end
      return;
    end

    wait_warps(mark + streams, limit * (1 << tick) + 400, where);
    low = (limit - 1) * (1 << tick);
    high = limit * (1 << tick) + 64 + 48;
    for (int i = mark; i < model.warp_log.size(); i++) begin
      longint age;
      age = model.warp_log[i].cycle - model.warp_log[i].first_accept;
      if (age <= low || age > high)
        bench_error($sformatf("%s: bucket left %0d cycles after its first record, expected %0d to %0d", where, age, low + 1, high));
    end
    drain_and_check(where);
  endtask

  // Each partial warp since mark is a timeout, taken no sooner than LIMIT ticks after its first record
  // and no later than LIMIT ticks plus one scanner pass for each way and the walk. A record held in
  // the bank's queue while drains go first can miss its bucket and open a new one, so there can be
  // more timeouts than buckets started.
  task automatic timeout_ages(input int mark, input int tick, input int limit, input int buckets, input string where);
    int        low;
    int        high;
    int        timeouts;
    bit [31:0] value;
    high = limit * (1 << tick) + WAYS * SETS + 48;
    wait_drained(high, where);
    low = (limit == 0) ? 0 : (limit - 1) * (1 << tick);
    timeouts = 0;
    for (int i = mark; i < model.warp_log.size(); i++) begin
      longint age;
      if (model.warp_log[i].count == WARP_SIZE)
        continue;
      timeouts++;
      age = model.warp_log[i].cycle - model.warp_log[i].first_accept;
      if (age <= low || age > high)
        bench_error($sformatf("%s: bank %0d bucket left %0d cycles after its first record, expected %0d to %0d", where, model.warp_log[i].bank, age, low + 1, high));
    end
    if (timeouts < buckets)
      bench_error($sformatf("%s: %0d buckets timed out, %0d were started", where, timeouts, buckets));
    reg_read(REG_TIMEOUT_WARPS, value);
    if (value != timeouts)
      bench_error($sformatf("%s: TIMEOUT_WARPS %0d, %0d buckets timed out", where, value, timeouts));
    reg_read(REG_EVICT_WARPS, value);
    if (value != 0)
      bench_error($sformatf("%s: EVICT_WARPS %0d with no set over its ways", where, value));
  endtask

  // Every way of every set in every bank holds a bucket. The sets start a few cycles apart, so the
  // warps that fall due in one scanner pass stay within what the output can take, and LIMIT is long
  // enough that the buckets of a set are open together.
  task automatic timeout_every_set(input int tick, input int limit, input string where);
    int mark;
    set_timeout(tick, limit);
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);
    clear_counters();
    mark = model.warp_log.size();
    for (int set = 0; set < SETS; set++) begin
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < WAYS; w++)
          send_many(b, new_stream(b, set), 1 + (set + b + w) % 3);
      wait_cycles(5 * WAYS);
    end
    wait_lanes_idle();
    timeout_ages(mark, tick, limit, BANKS * SETS * WAYS, where);
    drain_and_check(where);
  endtask

  // A held bucket in every set sees another bucket of the set open and fill twice while its own age
  // is below LIMIT, which times it out early if a way update of the set counts as a tick.
  task automatic timeout_beside_fills(input int tick, input int limit, input string where);
    int mark;
    set_timeout(tick, limit);
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);
    clear_counters();
    mark = model.warp_log.size();
    for (int set = 0; set < SETS; set++)
      for (int b = 0; b < BANKS; b++) begin
        send_many(b, new_stream(b, set), 1 + (set + b) % 3);
        send_many(b, new_stream(b, set), 2 * WARP_SIZE);
      end
    wait_lanes_idle();
    timeout_ages(mark, tick, limit, BANKS * SETS, where);
    drain_and_check(where);
  endtask

  task automatic test_flush();
    stream_t   s [$];
    int        mark;
    int        low_run;
    bit [31:0] value;
    cycle_limit = 40000;

    // timeouts
    timeout_window(2, 20, 12, "timeout 20 ticks of 4");
    timeout_window(0, 0, 8, "timeout limit 0");
    timeout_window(5, 3, 8, "timeout 3 ticks of 32");
    timeout_every_set(1, 20, "timeout in every way");
    timeout_beside_fills(6, 2, "timeout beside full buckets");
    timeout_every_set(0, 130, "timeout 130 ticks in every way");
    timeout_every_set(1, 200, "timeout 200 ticks of 2 in every way");

    // ages stop at 255
    set_timeout(0, 200);
    set_control(1'b1, 1'b0, 1'b1);
    settle(4);
    clear_counters();
    mark = model.warp_log.size();
    for (int i = 0; i < 8; i++) begin
      s.push_back(new_stream(i % BANKS, 3 * i + 2));
      send_many(i % BANKS, s[i], 3);
    end
    wait_lanes_idle();
    wait_cycles(300);
    if (model.warp_log.size() != mark)
      bench_error("timeouts disabled: a bucket left");
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0)
      bench_error("STATUS.IDLE set while buckets are held");
    set_control(1'b1, 1'b1, 1'b1);
    wait_warps(mark + 8, 64 + 48, "ages stop at 255");
    reg_read(REG_TIMEOUT_WARPS, value);
    if (value != 8)
      bench_error($sformatf("ages stop at 255: TIMEOUT_WARPS %0d, expected 8", value));
    drain_and_check("ages stop at 255");
    set_timeout(4, 64);

    // flush with records queued behind warp_ready low
    traffic_streams.delete();
    for (int i = 0; i < 20; i++)
      traffic_streams.push_back(new_stream(i % BANKS, (3 * i + 7) % SETS));
    warp_ready_mode = 0;
    traffic_percent = 100;
    traffic_on = 1'b1;
    low_run = 0;
    for (int n = 0; n < 800 && low_run < 20; n++) begin
      @(negedge clk);
      low_run = (hit_ready == 4'h0) ? low_run + 1 : 0;
    end
    reg_write(REG_CONTROL, mirror_control | CONTROL_FLUSH);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1)
      bench_error("flush with warp_ready low: FLUSH_BUSY clear");
    reg_read(REG_CONTROL, value);
    if (value !== (mirror_control | CONTROL_FLUSH))
      bench_error($sformatf("flush with warp_ready low: CONTROL reads %08h", value));
    wait_cycles(100);
    reg_write(REG_CONTROL, mirror_control | CONTROL_FLUSH);
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b1)
      bench_error("flush with warp_ready low: FLUSH_BUSY cleared before the warps were taken");
    warp_ready_mode = 1;
    value = STATUS_FLUSH_BUSY;
    for (int polls = 0; polls < 600 && value[1]; polls++)
      reg_read(REG_STATUS, value);
    if (value[1])
      bench_error("flush with warp_ready low: FLUSH_BUSY never cleared");
    wait_cycles(200);
    if (accepted_total == 0 || hit_ready == 4'h0)
      bench_error("hit_ready did not rise after the flush");
    traffic_on = 1'b0;
    drain_and_check("flush behind back-pressure");

    // ENABLE clear holds hit_ready low, also through a flush
    set_control(1'b0, 1'b1, 1'b1);
    s.delete();
    for (int i = 0; i < 4; i++) begin
      s.push_back(new_stream(i, 40 + i));
      send_many(i, s[i], 3);
    end
    wait_cycles(60);
    flush_unit("ENABLE clear");
    wait_cycles(10);
    set_control(1'b1, 1'b1, 1'b1);
    wait_lanes_idle(100);

    // flush with nothing held
    drain_and_check("flush when idle");
    flush_unit("second flush when idle", 8);
  endtask

  // SCANNER TIMING
  typedef struct {
    stream_t s;
    int      lane;
    int      bank;
    int      set;
    longint  target;
  } planned_t;

  // First cycle from the given one in which the scanners judge the set, counted from the last core
  // reset. It holds while no drain has waited for room in P0.
  function automatic longint scan_visit(int set, longint from);
    longint offset;
    offset = (from - core_rise - 2 - longint'(set)) % 64;
    if (offset < 0)
      offset += 64;
    return (offset == 0) ? from : from + 64 - offset;
  endfunction

  // Handshake edge of the timeout warp of a lone bucket of one page, with a tick in every cycle.
  function automatic longint timeout_edge(int bank, int set, longint accept, int limit);
    return scan_visit(set, accept + 5 + longint'(limit)) + 7 + ((bank >= 2) ? 1 : 0);
  endfunction

  task automatic send_plan(ref planned_t plan [$]);
    longint first;
    longint last;
    first = plan[0].target;
    last = plan[0].target;
    foreach (plan[i]) begin
      if (plan[i].target < first)
        first = plan[i].target;
      if (plan[i].target > last)
        last = plan[i].target;
    end
    for (longint e = first; e <= last; e++)
      foreach (plan[i])
        if (plan[i].target == e)
          send_on_edge(plan[i].lane, plan[i].s, e);
  endtask

  // Lone buckets of one record in every set of every bank, each allocated so that it reaches LIMIT
  // either in the cycle of a scanner visit or one cycle after it, when it must wait a whole pass.
  // Within a pass the banks' sets are two cycles apart, so no two warps meet at the output. A bank's
  // appends and drains reach P0 eight cycles apart in a fixed phase, and LIMIT 18 keeps that phase
  // off zero, since a drain would hold the append back by a cycle.
  task automatic test_scan_timing();
    planned_t plan [$];
    int       limit;
    int       late_seen;
    int       mark;
    cycle_limit = cycle + 20000;
    traffic_on = 1'b0;
    warp_ready_mode = 1;
    limit = 18;

    // core reset, so the scanners start together from set 0
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    set_timeout(0, limit);
    set_control(1'b1, 1'b1, 1'b1);
    settle(4);

    late_seen = 0;
    for (int late = 0; late < 2; late++)
      for (int pass = 0; pass < 8; pass++) begin
        longint base;
        mark = model.warp_log.size();
        plan.delete();
        base = cycle + 16;
        for (int b = 0; b < BANKS; b++)
          for (int j = 0; j < 8; j++) begin
            planned_t p;
            p.lane = b;
            p.bank = b;
            p.set = 8 * j + (2 * b + pass) % 8;
            p.s = new_stream(b, p.set);
            p.target = scan_visit(p.set, base + 5 + limit) - 5 - limit + late;
            plan.push_back(p);
          end
        send_plan(plan);
        wait_warps(mark + plan.size(), 2 * SETS + limit + 40, "scan timing");

        foreach (plan[i]) begin
          int     found;
          longint accept;
          longint taken;
          found = 0;
          for (int k = mark; k < model.warp_log.size(); k++)
            if (model.warp_log[k].key == plan[i].s.key && model.warp_log[k].hint == plan[i].s.hint) begin
              found++;
              accept = model.warp_log[k].first_accept;
              taken = model.warp_log[k].cycle;
            end
          if (found != 1) begin
            bench_error($sformatf("scan timing: bank %0d set %0d left in %0d warps, expected 1", plan[i].bank, plan[i].set, found));
            continue;
          end
          if (accept != plan[i].target)
            bench_error($sformatf("scan timing: bank %0d set %0d record taken on edge %0d, planned for %0d", plan[i].bank, plan[i].set, accept, plan[i].target));
          if (taken != timeout_edge(plan[i].bank, plan[i].set, accept, limit))
            bench_error($sformatf("scan timing: bank %0d set %0d timed out on edge %0d, %0d after its record, expected %0d",
                                  plan[i].bank, plan[i].set, taken, taken - accept, timeout_edge(plan[i].bank, plan[i].set, accept, limit) - accept));
          if (scan_visit(plan[i].set, accept + 4 + limit) == accept + 4 + limit)
            late_seen++;
        end
      end
    if (late_seen != BANKS * SETS)
      bench_error($sformatf("scan timing: %0d buckets reached LIMIT one cycle after a visit, expected %0d", late_seen, BANKS * SETS));
    drain_and_check("scan timing");
    set_timeout(4, 64);
  endtask

  // LIMIT 0
  typedef struct {
    longint    offset;
    bit [31:0] key;
    int        count;
  } sweep_warp_t;

  // Buckets in every set of every bank age with timeouts off, then a write turns timeouts on and a
  // second one turns them off again while the scanners are still draining and records still arrive.
  // Every step is on a fixed edge after a core reset released on an even edge, so the scanners, the
  // tick and axi_clk start in the same phase in every sweep. Timeouts are turned off by LIMIT or by
  // TIMEOUT_EN, which gives the same warps on the same edges if both act from the same cycle.
  task automatic limit_sweep(input bit by_limit, ref stream_t held [BANKS][SETS], ref stream_t full [BANKS],
                             ref stream_t late [BANKS][16], output sweep_warp_t taken [$], output int on_mark);
    longint    start;
    int        mark;
    bit [31:0] value [4];
    string     where;
    where = by_limit ? "LIMIT sweep" : "TIMEOUT_EN sweep";
    taken.delete();

    // core reset
    rst_n = 1'b0;
    wait_cycles(4);
    if (cycle % 2 != 0)
      wait_cycles(1);
    rst_n = 1'b1;
    start = cycle;
    mark = model.warp_log.size();

    // timeouts off
    wait_before_edge(start + 4);
    set_timeout(0, by_limit ? 0 : 1);
    set_control(1'b1, by_limit, 1'b1);

    // partial buckets in every set, and one full warp a bank
    wait_before_edge(start + 60);
    for (int b = 0; b < BANKS; b++) begin
      for (int set = 0; set < SETS; set++)
        send_many(b, held[b][set], 1 + (set + b) % 3);
      send_many(b, full[b], WARP_SIZE + 4);
    end

    // ages at 255, and only the full warps gone
    wait_before_edge(start + 500);
    reg_read(REG_CONTROL, value[0]);
    reg_read(REG_TIMEOUT, value[1]);
    reg_read(REG_TIMEOUT_WARPS, value[2]);
    reg_read(REG_EVICT_WARPS, value[3]);
    if (value[0] !== (by_limit ? 32'h7 : 32'h5) || value[1] !== (by_limit ? 32'h0 : 32'h1))
      bench_error($sformatf("%s: CONTROL %08h and TIMEOUT %08h, written %08h and %08h", where, value[0], value[1],
                            by_limit ? 32'h7 : 32'h5, by_limit ? 32'h0 : 32'h1));
    if (value[2] != 0 || value[3] != 0)
      bench_error($sformatf("%s: TIMEOUT_WARPS %0d and EVICT_WARPS %0d with timeouts off", where, value[2], value[3]));
    for (int i = mark; i < model.warp_log.size(); i++)
      if (model.warp_log[i].count != WARP_SIZE)
        bench_error($sformatf("%s: bank %0d sent a warp of %0d records with timeouts off", where, model.warp_log[i].bank, model.warp_log[i].count));
    if (model.warp_log.size() != mark + BANKS)
      bench_error($sformatf("%s: %0d warps left with timeouts off, expected the %0d full ones", where, model.warp_log.size() - mark, BANKS));

    // timeouts on, new records, and timeouts off again in mid-sweep
    on_mark = model.warp_log.size();
    wait_before_edge(start + 600);
    for (int k = 0; k < 16; k++)
      for (int b = 0; b < BANKS; b++)
        send(b, late[b][k]);
    if (by_limit)
      set_timeout(0, 1);
    else
      set_control(1'b1, 1'b1, 1'b1);
    wait_before_edge(start + 660);
    if (by_limit)
      set_timeout(0, 0);
    else
      set_control(1'b1, 1'b0, 1'b1);

    wait_before_edge(start + 1100);
    for (int i = on_mark; i < model.warp_log.size(); i++) begin
      sweep_warp_t w;
      w.offset = model.warp_log[i].cycle - start;
      w.key = model.warp_log[i].key;
      w.count = model.warp_log[i].count;
      taken.push_back(w);
    end
    if (taken.size() == 0 || taken[0].offset > 640)
      bench_error($sformatf("%s: no bucket timed out within 40 cycles of the write that turned timeouts on", where));
  endtask

  task automatic test_limit_zero();
    stream_t     held [BANKS][SETS];
    stream_t     full [BANKS];
    stream_t     late [BANKS][16];
    sweep_warp_t reference [$];
    sweep_warp_t taken [$];
    int          on_mark;
    int          mark;
    int          buckets;
    bit [31:0]   value;
    cycle_limit = cycle + 20000;
    traffic_on = 1'b0;
    warp_ready_mode = 1;

    // The streams are made for the reset HASH_SEED, since each sweep starts from a core reset.
    for (int b = 0; b < BANKS; b++) begin
      for (int set = 0; set < SETS; set++) begin
        held[b][set].key = $urandom;
        held[b][set].hint = hint_for(held[b][set].key, b, set, 32'h0);
      end
      full[b].key = $urandom;
      full[b].hint = hint_for(full[b].key, b, 8 * b + 5, 32'h0);
      for (int k = 0; k < 16; k++) begin
        late[b][k].key = $urandom;
        late[b][k].hint = hint_for(late[b][k].key, b, 4 * k + b, 32'h0);
      end
    end

    // the same sweep, turned on and off by TIMEOUT_EN and then by LIMIT
    limit_sweep(1'b0, held, full, late, reference, on_mark);
    drain_and_check("TIMEOUT_EN sweep");
    limit_sweep(1'b1, held, full, late, taken, on_mark);
    if (taken.size() != reference.size())
      bench_error($sformatf("LIMIT sweep: %0d warps left, %0d in the same sweep by TIMEOUT_EN", taken.size(), reference.size()));
    foreach (taken[i])
      if (i < reference.size() && (taken[i].offset != reference[i].offset || taken[i].key != reference[i].key || taken[i].count != reference[i].count)) begin
        bench_error($sformatf("LIMIT sweep: warp %0d key %08h of %0d records on edge %0d, by TIMEOUT_EN key %08h of %0d on edge %0d",
                              i, taken[i].key, taken[i].count, taken[i].offset, reference[i].key, reference[i].count, reference[i].offset));
        break;
      end

    // the sweep stopped part way, and nothing leaves while LIMIT stays 0
    buckets = BANKS * (SETS + 1) + BANKS * 16;
    foreach (taken[i])
      if (taken[i].count == WARP_SIZE)
        bench_error($sformatf("LIMIT sweep: a full warp of key %08h in a sweep of partial buckets", taken[i].key));
    if (taken.size() == 0 || taken.size() >= buckets)
      bench_error($sformatf("LIMIT sweep: %0d of %0d buckets timed out, expected LIMIT 0 to stop the sweep part way", taken.size(), buckets));
    else
      $display("LIMIT sweep: %0d of %0d buckets timed out, the first on edge %0d and the last on edge %0d after the reset",
               taken.size(), buckets, taken[0].offset, taken[$].offset);
    reg_read(REG_TIMEOUT_WARPS, value);
    if (value != taken.size())
      bench_error($sformatf("LIMIT sweep: TIMEOUT_WARPS %0d, %0d buckets timed out", value, taken.size()));
    mark = model.warp_log.size();
    wait_cycles(300);
    set_control(1'b1, 1'b0, 1'b1);
    wait_cycles(20);
    set_control(1'b1, 1'b1, 1'b1);
    reg_expect(REG_CONTROL, 32'h7, "TIMEOUT_EN set again with LIMIT 0");
    wait_cycles(300);
    if (model.warp_log.size() != mark)
      bench_error($sformatf("LIMIT sweep: %0d buckets left after LIMIT 0 was written", model.warp_log.size() - mark));
    reg_expect(REG_TIMEOUT_WARPS, taken.size(), "LIMIT 0 after the sweep");
    reg_expect(REG_EVICT_WARPS, 32'h0, "LIMIT 0 after the sweep");

    // the flush sends the rest, and every bucket leaves once with all its records
    drain_and_check("LIMIT sweep");
    reg_expect(REG_TIMEOUT_WARPS, taken.size(), "LIMIT sweep flush");
    reg_expect(REG_EVICT_WARPS, buckets - taken.size(), "LIMIT sweep flush");
    for (int b = 0; b < BANKS; b++) begin
      int_queue_t expected;
      for (int set = 0; set < SETS; set++) begin
        expected = '{1 + (set + b) % 3};
        expect_counts(held[b][set], on_mark, expected, $sformatf("LIMIT sweep bank %0d set %0d", b, set));
      end
      expected = '{4};
      expect_counts(full[b], on_mark, expected, $sformatf("LIMIT sweep bank %0d full stream", b));
      expected = '{1};
      for (int k = 0; k < 16; k++)
        expect_counts(late[b][k], on_mark, expected, $sformatf("LIMIT sweep bank %0d late stream %0d", b, k));
    end

    // a core reset with LIMIT 0 brings back the reset LIMIT of 64 ticks
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, "LIMIT 0 across a core reset");
    reg_expect(REG_CONTROL, CONTROL_RESET, "LIMIT 0 across a core reset");
    reg_write(REG_TIMEOUT, 32'h0, 4'h2);
    reg_expect(REG_TIMEOUT, 32'h40, "TICK alone after a core reset");
    settle(4);
    mark = model.warp_log.size();
    for (int b = 0; b < BANKS; b++)
      send_many(b, new_stream(b, 6 * b + 3), 2 + b);
    wait_lanes_idle();
    wait_drained(64 + SETS + 48, "LIMIT 0 across a core reset");
    for (int i = mark; i < model.warp_log.size(); i++)
      if (model.warp_log[i].cycle - model.warp_log[i].first_accept <= 63)
        bench_error($sformatf("LIMIT 0 across a core reset: bank %0d bucket left %0d cycles after its first record, LIMIT is 64",
                              model.warp_log[i].bank, model.warp_log[i].cycle - model.warp_log[i].first_accept));
    reg_expect(REG_TIMEOUT_WARPS, BANKS, "LIMIT 0 across a core reset");
    set_timeout(4, 64);
    drain_and_check("LIMIT 0 across a core reset");
  endtask

  // RANDOM TRAFFIC WITH REGISTER ACCESS
  // The first eight streams take half the records, so they fill buckets. Set 33 of bank 2 gets
  // twice as many streams as it has ways, so it keeps evicting.
  task automatic random_streams();
    stream_t s;
    traffic_streams.delete();
    for (int i = 0; i < 16; i++)
      traffic_streams.push_back(new_stream(i % BANKS, $urandom_range(SETS - 1)));
    for (int i = 0; i < 2 * WAYS; i++)
      traffic_streams.push_back(new_stream(2, 33));
    s = random_stream();
    for (int i = 0; i < 8; i++) begin
      s.hint = $urandom;
      traffic_streams.push_back(s);
    end
    for (int i = 0; i < 16; i++)
      traffic_streams.push_back(random_stream());
  endtask

  task automatic random_counter_read(input bit [7:0] addr, inout bit [31:0] last [11]);
    longint    low;
    longint    high;
    bit [31:0] value;
    low = 0;
    high = 64'hFFFF_FFFF;
    case (addr)
      REG_RECORDS: low = model.records;
      REG_STALL_CYCLES: low = model.stall_low;
      REG_FULL_WARPS: low = model.full_seen;
      default: ;
    endcase
    reg_read(addr, value);
    case (addr)
      REG_RECORDS: high = model.records;
      REG_APPENDS: high = model.records;
      REG_MERGES: high = model.records / 2;
      REG_STALL_CYCLES: high = model.stall_high;
      default: ;
    endcase
    if (value < low || value > high)
      bench_error($sformatf("counter %02h reads %0d during traffic, expected %0d to %0d", addr, value, low, high));
    if (value < last[addr[5:2]])
      bench_error($sformatf("counter %02h fell from %0d to %0d", addr, last[addr[5:2]], value));
    last[addr[5:2]] = value;
  endtask

  task automatic test_random();
    bit [31:0] last [11];
    bit [31:0] value;
    longint    phase_end;
    cycle_limit = 40000;
    foreach (last[i])
      last[i] = 0;
    reg_write(REG_HASH_SEED, $urandom);
    settle(4);
    random_streams();

    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: begin traffic_percent = 50; warp_ready_mode = 1; end
        1: begin traffic_percent = 100; warp_ready_mode = 2; warp_ready_percent = 70; end
        2: begin traffic_percent = 80; warp_ready_mode = 2; warp_ready_percent = 25; end
        default: begin traffic_percent = 100; warp_ready_mode = 2; warp_ready_percent = 95; end
      endcase
      traffic_on = 1'b1;
      phase_end = cycle + 1800;
      while (cycle < phase_end) begin
        case ($urandom_range(11))
          0, 1, 2: random_counter_read(REG_RECORDS + 4 * $urandom_range(6), last);
          3: begin
            reg_read(REG_STATUS, value);
            if (value[31:2] != 0 || value[1])
              bench_error($sformatf("STATUS %08h with no flush", value));
          end
          4: set_timeout($urandom_range(6), $urandom_range(16, 255));
          5: set_control(1'b1, $urandom_range(1), mirror_control[2]);
          6: set_control(1'b1, mirror_control[1], $urandom_range(1));
          7: begin
            reg_expect(REG_HASH_SEED, mirror_seed, "random");
            reg_expect(REG_TIMEOUT, mirror_timeout, "random");
            reg_expect(REG_CONTROL, mirror_control, "random");
          end
          8: begin
            bit [7:0] addr;
            addr = {6'($urandom_range(11, 63)), 2'b00};
            reg_read(addr, value);
            reg_write(addr, $urandom);
          end
          9: if (phase == 3) flush_unit("random flush");
          default: begin
            warp_ready_mode = (phase == 0) ? 1 : 2;
            wait_cycles($urandom_range(20, 120));
          end
        endcase
      end

      // new hash seed while idle
      if (phase == 1) begin
        traffic_on = 1'b0;
        warp_ready_mode = 1;
        wait_lanes_idle();
        flush_unit("random reseed");
        reg_expect(REG_STATUS, STATUS_IDLE, "random reseed");
        reg_write(REG_HASH_SEED, $urandom);
        model.sync();
        random_streams();
      end
    end
    traffic_on = 1'b0;
    set_control(1'b1, 1'b1, 1'b1);
    drain_and_check("random");
  endtask

  // AXI4-LITE
  task automatic test_axi();
    bit [31:0] value;
    bit [31:0] expected;
    bit [1:0]  resp;
    bit        done;
    bit [31:0] data;
    stream_t   s;
    counters_t c;
    int        together;
    cycle_limit = 60000;

    // reset values and the unmapped range
    for (int a = 0; a < 64; a++) begin
      case (a)
        0: expected = CONTROL_RESET;
        1: expected = STATUS_RESET;
        3: expected = TIMEOUT_RESET;
        default: expected = 32'h0;
      endcase
      reg_read(a * 4, value);
      if (value !== expected)
        bench_error($sformatf("register %02h reads %08h after reset, expected %08h", a * 4, value, expected));
    end
    for (int a = 0; a < 16; a++) begin
      reg_read({6'($urandom_range(63)), a[1:0]}, value);
    end

    // strobes on HASH_SEED and TIMEOUT, byte addresses
    reg_write(REG_HASH_SEED, 32'hFFFF_FFFF);
    for (int strb = 0; strb < 16; strb++) begin
      data = $urandom;
      reg_write(REG_HASH_SEED | strb[1:0], data, strb[3:0]);
      reg_expect(REG_HASH_SEED | ($urandom_range(3)), mirror_seed, "HASH_SEED strobes");
    end
    for (int strb = 0; strb < 16; strb++) begin
      data = $urandom;
      reg_write(REG_TIMEOUT, data, strb[3:0]);
      reg_expect(REG_TIMEOUT, mirror_timeout, "TIMEOUT strobes");
    end
    set_timeout(4, 64);
    reg_write(REG_HASH_SEED, 32'h0);

    // CONTROL fields
    reg_write(REG_CONTROL, 32'hFFFF_FFE7);
    reg_expect(REG_CONTROL, 32'h7, "CONTROL unused bits");
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL clear");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, 4'hE);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL upper strobes");
    reg_write(REG_CONTROL, 32'h7);

    // flush needs strobe 0, and FLUSH reads as FLUSH_BUSY
    set_control(1'b1, 1'b0, 1'b1);
    s = new_stream(2, 21);
    send_many(2, s, 5);
    settle();
    warp_ready_mode = 0;
    reg_write(REG_CONTROL, 32'h0000_0F0F, 4'h2);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0, "flush without strobe 0");
    reg_write(REG_CONTROL, mirror_control | CONTROL_FLUSH);
    reg_expect(REG_STATUS, STATUS_FLUSH_BUSY, "flush with warp_ready low");
    reg_expect(REG_CONTROL, mirror_control | CONTROL_FLUSH, "flush with warp_ready low");
    warp_ready_mode = 1;
    flush_unit("flush after release");
    set_control(1'b1, 1'b1, 1'b1);

    // read-only and unmapped writes
    read_counters(c);
    for (int a = 1; a < 64; a++)
      if (a != 2 && a != 3)
        reg_write(a * 4, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h7, "after read-only writes");
    reg_expect(REG_HASH_SEED, 32'h0, "after read-only writes");
    reg_expect(REG_TIMEOUT, 32'h440, "after read-only writes");
    check_counters("after read-only writes");

    // channel order
    for (int k = 0; k < 6; k++) begin
      data = $urandom;
      reg_write(REG_HASH_SEED, data, 4'hF, k % 3 == 1 ? k : 0, k % 3 == 2 ? k : 0, k);
      reg_expect(REG_HASH_SEED, data, "AW and W order");
      reg_read(REG_HASH_SEED, value, k + 1);
      if (value !== data)
        bench_error("read with rready held low returned a wrong value");
    end

    // one transfer per direction
    data = $urandom;
    fork
      reg_write(REG_HASH_SEED, data, 4'hF, 0, 0, 12);
      begin
        int first_aw;
        int first_w;
        int first_b;
        first_aw = aw_count;
        first_w = w_count;
        while (aw_count == first_aw || w_count == first_w)
          @(negedge clk);
        @(negedge clk);
        s_axi_awaddr = REG_TIMEOUT;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = 32'h0000_0480;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        while (aw_count == first_aw + 1 || w_count == first_w + 1) begin
          @(negedge clk);
          if (aw_count != first_aw + 1)
            s_axi_awvalid = 1'b0;
          if (w_count != first_w + 1)
            s_axi_wvalid = 1'b0;
        end
        first_b = b_count;
        s_axi_bready = 1'b1;
        while (b_count == first_b)
          @(negedge clk);
        s_axi_bready = 1'b0;
        after_write(REG_TIMEOUT, 32'h0000_0480, 4'hF);
      end
    join
    reg_expect(REG_HASH_SEED, data, "one write at a time");
    reg_expect(REG_TIMEOUT, 32'h0000_0480, "one write at a time");
    fork
      begin
        reg_read(REG_HASH_SEED, value, 12);
        if (value !== data)
          bench_error("one read at a time: the first read returned a wrong value");
      end
      begin
        int first_ar;
        int first_r;
        first_ar = ar_count;
        while (ar_count == first_ar)
          @(negedge clk);
        @(negedge clk);
        s_axi_araddr = REG_TIMEOUT;
        s_axi_arvalid = 1'b1;
        while (ar_count == first_ar + 1)
          @(negedge clk);
        s_axi_arvalid = 1'b0;
        first_r = r_count;
        s_axi_rready = 1'b1;
        while (r_count == first_r)
          @(negedge clk);
        s_axi_rready = 1'b0;
        if (r_data_seen !== 32'h0000_0480)
          bench_error("one read at a time: the second read returned a wrong value");
      end
    join

    // a read and a write together
    together = 0;
    for (int k = 0; k < 4; k++) begin
      bit [1:0]  write_answer;
      bit        write_finished;
      bit        read_finished;
      data = $urandom;
      before_write(REG_HASH_SEED, data, 4'hF);
      fork
        axi_write(REG_HASH_SEED, data, 4'hF, write_answer, write_finished);
        axi_read(REG_HASH_SEED, value, resp, read_finished);
      join
      after_write(REG_HASH_SEED, data, 4'hF);
      if (!write_finished || !read_finished || write_answer !== RESP_OKAY || resp !== RESP_OKAY)
        bench_error("read and write together: a transfer did not complete with OKAY");
      if (ar_cycle == aw_cycle && ar_cycle == w_cycle) begin
        together++;
        if (value !== data)
          bench_error($sformatf("read and write together: read %08h, expected the written %08h", value, data));
      end
    end
    $display("read and write taken on the same edge %0d of 4 times", together);
    reg_write(REG_HASH_SEED, 32'h0);
    settle(4);

    // counters by event
    clear_counters();
    check_counters("after CLEAR");
    s = new_stream(0, 4);
    send_many(0, s, 40);
    settle();
    s = new_stream(1, 5);
    send_group(4'hF, s);
    send_group(4'hF, s);
    settle();
    set_control(1'b0, 1'b1, 1'b1);
    send_many(3, new_stream(3, 6), 2);
    wait_cycles(30);
    set_control(1'b1, 1'b1, 1'b1);
    settle();
    set_timeout(0, 10);
    wait_cycles(200);
    read_counters(c);
    model.check_counters(c, "counters by event");
    if (c.records != 50 || c.appends != 44 || c.merges != 2 || c.full_warps != 1 || c.timeout_warps != 3 || c.evict_warps != 0)
      bench_error($sformatf("counters by event: %0d %0d %0d %0d %0d %0d, expected 50 44 2 1 3 0",
                            c.records, c.appends, c.merges, c.full_warps, c.timeout_warps, c.evict_warps));
    set_timeout(4, 64);
    clear_counters();
    reg_expect(REG_CONTROL, 32'h7, "CLEAR reads 0");
    check_counters("after the second CLEAR");
    counter_halves();
  endtask

  // Counters are read while their low half carries into the high half.
  task automatic counter_halves();
    stream_t   streams [LANES][4];
    bit [31:0] last [11];
    foreach (last[i])
      last[i] = 0;
    settle(4);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 4; k++)
        streams[lane][k] = new_stream(lane, 16 * k + lane);
    for (int n = 0; n < 16700; n++)
      for (int lane = 0; lane < LANES; lane++)
        send(lane, streams[lane][$urandom_range(3)]);
    while (model.records < 65536 - 600)
      @(negedge clk);
    while (model.records < 65536 + 600) begin
      random_counter_read(REG_RECORDS, last);
      random_counter_read(REG_APPENDS, last);
    end
    drain_and_check("records past 2^16");
  endtask

  // RESETS

  task automatic test_reset_core();
    int        lengths [6];
    bit [31:0] value;
    bit [31:0] written;
    bit [1:0]  resp;
    bit        done;
    cycle_limit = 30000;
    lengths = '{4, 4, 5, 8, 16, 30};
    random_streams();
    warp_ready_mode = 2;
    warp_ready_percent = 85;

    for (int n = 0; n < 6; n++) begin
      traffic_percent = 80;
      traffic_on = 1'b1;
      wait_cycles($urandom_range(200, 500));
      written = {20'h0, 4'($urandom_range(3, 6)), 8'($urandom_range(100, 255))};
      model.relax_timeout(1'b1, written);
      fork
        begin
          bit [1:0] write_answer;
          bit       write_finished;
          axi_write(REG_TIMEOUT, written, 4'hF, write_answer, write_finished);
          if (!write_finished || write_answer !== RESP_OKAY)
            bench_error("write across a core reset did not complete");
        end
        begin
          wait_cycles($urandom_range(0, 6));
          rst_n = 1'b0;
          if (lengths[n] > 8)
            fork
              begin
                wait_cycles(lengths[n]);
                rst_n = 1'b1;
              end
              begin
                wait_cycles(4);
                axi_read(REG_CONTROL, value, resp, done);
                if (!done || resp !== RESP_OKAY || value !== CONTROL_RESET)
                  bench_error($sformatf("read offered during a core reset: %08h %b", value, resp));
              end
            join
          else begin
            wait_cycles(lengths[n]);
            rst_n = 1'b1;
            axi_read(REG_HASH_SEED, value, resp, done);
            if (!done || resp !== RESP_OKAY || value !== 32'h0)
              bench_error($sformatf("read in the first cycle after a core reset: %08h %b", value, resp));
          end
        end
      join
      model.relax_timeout(1'b1, written);
      reg_read(REG_TIMEOUT, value);
      if (value !== TIMEOUT_RESET && value !== written)
        bench_error($sformatf("TIMEOUT %08h after a write across a core reset, expected %08h or %08h", value, TIMEOUT_RESET, written));
      mirror_timeout = value;
      model.set_timeout(mirror_control[1], value);
      reg_expect(REG_CONTROL, CONTROL_RESET, "after a core reset");
    end
    traffic_on = 1'b0;
    drain_and_check("core resets");

    // core resets with a bank's pages nearly all in use, then every bank's pages in use again
    for (int n = 0; n < 2; n++)
      for (int b = 0; b < BANKS; b++) begin
        longint taken;
        string  where;
        where = $sformatf("core reset %0d in a page fill of bank %0d", n, b);
        set_control(1'b1, 1'b0, 1'b1);
        settle(4);
        fill_until_stall(b, where, taken);
        rst_n = 1'b0;
        wait_cycles(lengths[(n + b) % 6]);
        rst_n = 1'b1;
        warp_ready_mode = 1;
        wait_lanes_idle();
        drain_and_check(where);
      end
    for (int b = 0; b < BANKS; b++)
      page_fill(b, $sformatf("page fill of bank %0d after core resets", b));
  endtask

  // RESET PHASES
  // A core reset of the minimum length starts while the slave is idle, with a transfer offered. The
  // master moves its outputs only after axi_clk edges, so after a clk-only edge the offer follows
  // rst_n by one clk cycle. Either way the first edge that sees the offer lies in the reset, and the
  // transfer must wait for the reset to end.
  task automatic reset_phase_case(input bit after_axi_edge, input bit read);
    string     where;
    longint    fall;
    longint    taken;
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    where = "reset phase, rst_n after a clk-only edge";
    if (after_axi_edge)
      where = "reset phase, rst_n after an axi_clk edge";
    if (read)
      where = {where, ", AR"};
    else
      where = {where, ", AW and W"};
    wait_cycles(4);
    while (axi_clk !== !after_axi_edge)
      @(negedge clk);

    fork
      begin
        if (!after_axi_edge)
          @(negedge clk);
        if (read)
          axi_read(REG_HASH_SEED, value, resp, done);
        else
          axi_write(REG_HASH_SEED, 32'h1234_5678, 4'hF, resp, done);
      end
      begin
        @(negedge clk);
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b111)
          bench_error($sformatf("%s: slave readies %b as rst_n falls", where, {s_axi_awready, s_axi_wready, s_axi_arready}));
        rst_n = 1'b0;
        fall = cycle;
        wait_cycles(4);
        rst_n = 1'b1;
      end
    join

    // rst_n is sampled low on edges fall + 1 to fall + 4
    taken = read ? ar_cycle : ((aw_cycle < w_cycle) ? aw_cycle : w_cycle);
    if (taken <= fall + 5)
      bench_error($sformatf("%s: taken on edge %0d, rst_n sampled low on edges %0d to %0d", where, taken, fall + 1, fall + 4));
    if (!done || resp !== RESP_OKAY)
      bench_error($sformatf("%s: transfer answered %b, done %b", where, resp, done));
    if (read) begin
      if (value !== 32'h0)
        bench_error($sformatf("%s: HASH_SEED read %08h after the reset, expected 0", where, value));
    end
    else begin
      after_write(REG_HASH_SEED, 32'h1234_5678, 4'hF);
      reg_read(REG_HASH_SEED, value);
      if (value !== 32'h1234_5678)
        bench_error($sformatf("%s: HASH_SEED %08h after the write, expected 12345678", where, value));
    end
    $display("%s: rst_n low on edges %0d to %0d, taken on edge %0d, HASH_SEED %08h", where, fall + 1, fall + 4, taken, value);
  endtask

  // Follows reset_core: a write, then a read, across a reset in each clock phase. The read finds
  // the seed that the write left, cleared by its own reset.
  task automatic test_reset_phase();
    for (int phase = 1; phase >= 0; phase--) begin
      reset_phase_case(phase[0], 1'b0);
      reset_phase_case(phase[0], 1'b1);
    end
  endtask

  // Offers a write, then holds axi_rst_n low for two axi_clk cycles from offset clk cycles after the handshake.
  task automatic axi_reset_during_write(input int offset, input bit aw, input bit w, inout bit [31:0] current, inout bit landed);
    bit [31:0] written;
    bit [31:0] value;
    int        b_before;
    int        aw_before;
    int        w_before;
    bit        answered;
    written = {20'h0, 4'($urandom_range(3, 6)), 8'($urandom_range(100, 255))};
    b_before = b_count;
    aw_before = aw_count;
    w_before = w_count;
    @(posedge axi_clk);
    @(negedge clk);
    s_axi_awaddr = REG_TIMEOUT;
    s_axi_awvalid = aw;
    s_axi_wdata = written;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = w;
    s_axi_bready = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(negedge clk);
      if (aw_count != aw_before)
        s_axi_awvalid = 1'b0;
      if (w_count != w_before)
        s_axi_wvalid = 1'b0;
      if (aw != w && (aw_count != aw_before || w_count != w_before))
        break;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_cycles(offset);
    answered = (b_count != b_before);
    axi_rst_n = 1'b0;
    wait_cycles(4);
    axi_rst_n = 1'b1;
    s_axi_bready = 1'b0;
    reg_read(REG_TIMEOUT, value);
    if (!(aw && w) && value !== current)
      bench_error($sformatf("AXI reset: a write with only %s taken changed TIMEOUT to %08h", aw ? "AW" : "W", value));
    else if (answered && value !== written)
      bench_error($sformatf("AXI reset %0d cycles after a write: answered write lost, TIMEOUT %08h", offset, value));
    else if (value !== current && value !== written)
      bench_error($sformatf("AXI reset %0d cycles after a write: TIMEOUT %08h, expected %08h or %08h", offset, value, current, written));
    else if (aw && w && landed && value !== written)
      bench_error($sformatf("AXI reset %0d cycles after a write: the write was lost at a later offset than one that landed", offset));
    if (aw && w && value === written && !landed)
      $display("AXI reset during a write: the write lands from offset %0d", offset);
    if (aw && w && value === written)
      landed = 1'b1;
    current = value;
    mirror_timeout = value;
    model.set_timeout(mirror_control[1], value);
  endtask

  task automatic test_reset_axi();
    bit [31:0] current;
    bit [31:0] value;
    bit        landed;
    bit [1:0]  resp;
    bit        done;
    int        r_before;
    cycle_limit = 30000;

    // a write in every cycle of its crossing
    current = mirror_timeout;
    landed = 1'b0;
    for (int offset = 0; offset < 20; offset++)
      axi_reset_during_write(offset, 1'b1, 1'b1, current, landed);
    if (!landed)
      bench_error("AXI reset: no write landed even after its response");
    axi_reset_during_write(6, 1'b1, 1'b0, current, landed);
    axi_reset_during_write(6, 1'b0, 1'b1, current, landed);

    // a read in every cycle of its crossing
    reg_write(REG_HASH_SEED, 32'h1234_5678);
    for (int offset = 0; offset < 10; offset++) begin
      r_before = r_count;
      @(posedge axi_clk);
      @(negedge clk);
      s_axi_araddr = REG_HASH_SEED;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
      repeat (1 + offset) @(posedge axi_clk);
      @(negedge clk);
      s_axi_arvalid = 1'b0;
      axi_rst_n = 1'b0;
      repeat (2) @(posedge axi_clk);
      @(negedge clk);
      axi_rst_n = 1'b1;
      s_axi_rready = 1'b0;
      if (r_count != r_before && r_data_seen !== 32'h1234_5678)
        bench_error($sformatf("read before an AXI reset returned %08h", r_data_seen));
      axi_read(REG_HASH_SEED, value, resp, done);
      if (!done || resp !== RESP_OKAY || value !== 32'h1234_5678)
        bench_error($sformatf("read in the first cycle after an AXI reset: %08h %b", value, resp));
    end
    reg_write(REG_HASH_SEED, 32'h0);
    settle(4);

    // AXI resets in mid-traffic
    random_streams();
    warp_ready_mode = 2;
    warp_ready_percent = 80;
    traffic_percent = 90;
    traffic_on = 1'b1;
    for (int n = 0; n < 8; n++) begin
      bit [31:0] written;
      int        length;
      written = {20'h0, 4'($urandom_range(3, 6)), 8'($urandom_range(100, 255))};
      length = (n < 4) ? 2 : $urandom_range(3, 6);
      model.relax_timeout(mirror_control[1], written);
      fork
        begin
          bit [1:0] write_answer;
          bit       write_finished;
          axi_write(REG_TIMEOUT, written, 4'hF, write_answer, write_finished);
        end
        begin
          wait_cycles($urandom_range(0, 12));
          @(posedge axi_clk);
          @(negedge clk);
          axi_rst_n = 1'b0;
          repeat (length) @(posedge axi_clk);
          @(negedge clk);
          axi_rst_n = 1'b1;
        end
      join
      reg_read(REG_TIMEOUT, value);
      if (value !== mirror_timeout && value !== written)
        bench_error($sformatf("TIMEOUT %08h after an AXI reset, expected %08h or %08h", value, mirror_timeout, written));
      mirror_timeout = value;
      model.set_timeout(mirror_control[1], value);
      reg_expect(REG_CONTROL, mirror_control, "after an AXI reset");
      reg_expect(REG_HASH_SEED, mirror_seed, "after an AXI reset");
      wait_cycles($urandom_range(100, 300));
    end
    traffic_on = 1'b0;
    drain_and_check("AXI resets");
  endtask

  task automatic test_reset_both();
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    cycle_limit = 30000;
    random_streams();
    warp_ready_mode = 2;
    warp_ready_percent = 80;

    for (int n = 0; n < 5; n++) begin
      set_timeout(5, 200);
      set_control(1'b1, n % 2, 1'b0);
      traffic_percent = 70;
      traffic_on = (n != 2);
      wait_cycles($urandom_range(150, 400));
      traffic_on = 1'b0;

      // both resets at their minimum lengths
      @(posedge axi_clk);
      @(negedge clk);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      if (n == 4) begin
        wait_cycles(2);
        axi_rst_n = 1'b1;
        wait_cycles(2);
        axi_rst_n = 1'b0;
      end
      wait_cycles(4);
      rst_n = 1'b1;
      if (n == 4)
        wait_cycles(4);
      axi_rst_n = 1'b1;
      send(0, new_stream(0, 1));
      axi_read(REG_STATUS, value, resp, done);
      if (!done || resp !== RESP_OKAY || value[1] !== 1'b0)
        bench_error($sformatf("STATUS read in the first cycle after both resets: %08h %b", value, resp));
      wait_lanes_idle(100);
      reg_expect(REG_CONTROL, CONTROL_RESET, "after both resets");
      reg_expect(REG_HASH_SEED, 32'h0, "after both resets");
      reg_expect(REG_TIMEOUT, TIMEOUT_RESET, "after both resets");
      check_counters("after both resets");
    end
    drain_and_check("both resets");
  endtask

  // FURTHER SEEDS
  // A pass at another seed starts as a run of that seed does at time 0: the random stream is seeded,
  // the thread IDs are shuffled, the model is new, the clocks are in their phase of time 0 and both
  // resets are applied for the same cycles. The pass then draws the same stimulus as that run.
  // The agents are started again, since each process draws from a stream seeded when it starts.
  task automatic restart(input int next_seed);
    @(negedge clk);
    while (axi_clk !== 1'b0)
      @(negedge clk);
    #(period_ns / 4.0);
    disable fork;
    seed = next_seed;
    void'($urandom(seed));
    model = new();
    free_tids.delete();
    for (int t = 0; t < TIDS; t++)
      free_tids.push_back(t);
    free_tids.shuffle();
    armed = 1'b0;
    warp_ready_mode = 1;
    warp_ready_percent = 100;
    traffic_on = 1'b0;
    traffic_percent = 80;
    traffic_streams.delete();
    start_agents();
    power_up();
  endtask

  function automatic void run_summary();
    $display("seed %0d: records %0d, warps %0d (partial %0d, checked exactly %0d, full ones in closing order %0d), cycles %0d",
             seed, model.records_total, model.warps_total, model.warps_partial, model.warps_exact, model.warps_in_order, cycle);
  endfunction

  task automatic start_agents();
    fork
      drive_inputs();
      drive_traffic();
      write_agent();
      read_agent();
      service_agent();
    join_none
  endtask

  // MAIN
  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "latency":      test_latency();
      "warp_turns":   test_warp_turns();
      "merge":        test_merge();
      "evict":        test_evict();
      "pages":        test_pages();
      "page_draws":   test_page_draws();
      "backpressure": test_backpressure();
      "stall_edges":  test_stall_edges();
      "flush":        test_flush();
      "scan_timing":  test_scan_timing();
      "limit_zero":   test_limit_zero();
      "random":       test_random();
      "axi":          test_axi();
      "reset_core":   test_reset_core();
      "reset_phase":  test_reset_phase();
      "reset_axi":    test_reset_axi();
      "reset_both":   test_reset_both();
      default:        end_bench($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run can name a second test with +then=NAME, and further seeds of its test with +seeds=A,B.
  // The sign-off takes twelve runs at most, so the directed cases that start from their own core
  // reset follow a related test in its run, and seeds that once found a fault repeat in its run.
  initial begin
    string then_name;
    string seed_list;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int t = 0; t < TIDS; t++)
      free_tids.push_back(t);
    free_tids.shuffle();
    l1_history[0] = '0;
    l1_history[1] = '0;
    $display("FIGURE directory_ways %0d", WAYS);
    start_agents();
    power_up();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      drain_and_check(test_name);
      run_test(then_name);
    end
    if ($value$plusargs("seeds=%s", seed_list)) begin
      int next_seed;
      next_seed = 0;
      for (int i = 0; i <= seed_list.len(); i++) begin
        if (i < seed_list.len() && seed_list[i] != ",") begin
          next_seed = 10 * next_seed + (seed_list[i] - "0");
          continue;
        end
        drain_and_check($sformatf("%s seed %0d", test_name, seed));
        run_summary();
        restart(next_seed);
        run_test(test_name);
        next_seed = 0;
      end
    end
    drain_and_check("end of run");
    run_summary();
    end_bench("");
  end

endmodule
