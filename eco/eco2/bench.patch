--- a/designs/hsr_top.json
+++ b/designs/hsr_top.json
@@ -62,7 +62,7 @@
       "+test=workload +seed=1",
       "+test=latency +seed=2",
       "+test=merge +seed=3",
-      "+test=evict +seed=4",
+      "+test=evict +seed=4 +then=limit_zero",
       "+test=pages +seed=5 +then=page_draws",
       "+test=backpressure +seed=6 +then=stall_edges",
       "+test=flush +seed=7 +then=scan_timing",
--- a/tb/hsr_ref_model.sv
+++ b/tb/hsr_ref_model.sv
@@ -112,7 +112,8 @@
     bit [31:0] hash_seed;
     bit        merge;
     bit        merge_steady;
-    bit        timeout_en;
+    bit        timeout_en;            // TIMEOUT_EN set and LIMIT not 0
+    longint    timeout_off;           // when timeouts last went off
     int        timeout_floor;
     int        floor_limit;
     int        floor_tick;
@@ -256,15 +257,20 @@
       evict_reason = 1'b0;
     endfunction
 
+    // A LIMIT of 0 turns timeouts off, whatever TIMEOUT_EN says.
+    function bit timeouts_on(bit enable, bit [31:0] value);
+      return enable && value[7:0] != 8'h0;
+    endfunction
+
     // The floor is the number of cycles after a record's acceptance during which its bucket cannot time
     // out. Ages tick whether or not timeouts are enabled, so it takes the fastest tick seen and the
-    // smallest limit seen while enabled.
+    // smallest limit seen while timeouts were on.
     function void update_floor(bit enable, bit [31:0] value);
       if (int'(value[11:8]) < floor_tick)
         floor_tick = int'(value[11:8]);
-      if (enable && int'(value[7:0]) < floor_limit)
+      if (timeouts_on(enable, value) && int'(value[7:0]) < floor_limit)
         floor_limit = int'(value[7:0]);
-      timeout_floor = (floor_limit == 0) ? 0 : (floor_limit - 1) * (1 << floor_tick);
+      timeout_floor = (floor_limit - 1) * (1 << floor_tick);
     endfunction
 
     function void restart_floor(bit [31:0] value);
@@ -275,8 +281,12 @@
         timeout_floor = 32'h7fff_ffff;
     endfunction
 
+    // The write has landed by its response, so a bucket opened from then on can't time out until
+    // timeouts are on again.
     function void set_timeout(bit enable, bit [31:0] value);
-      timeout_en = enable;
+      if (timeout_en && !timeouts_on(enable, value))
+        timeout_off = cycle;
+      timeout_en = timeouts_on(enable, value);
       timeout_value = value;
       update_floor(enable, value);
     endfunction
@@ -284,8 +294,10 @@
     // While a register write is in flight the looser of the two settings applies.
     function void relax_timeout(bit enable, bit [31:0] value);
       update_floor(enable, value);
-      if (enable)
+      if (timeouts_on(enable, value)) begin
         timeout_en = 1'b1;
+        reach_timeouts();
+      end
     endfunction
 
     function void set_merge(bit value);
@@ -719,13 +731,19 @@
         if ((bank_live[i] + 3 * bank_open[i]) / 4 > PAGES - LOW_MARK - 12)
           allow_partial(i, 1'b1);
 
-      // timeouts within reach
-      if (timeout_en && cycle % 8 == 0)
+      if (cycle % 8 == 0)
+        reach_timeouts();
+
+      cycle_tids.delete();
+    endfunction
+
+    // Timeouts within reach of the next eight cycles. A write that turns timeouts on calls it at
+    // once, since its buckets may already be old enough.
+    function void reach_timeouts();
+      if (timeout_en)
         foreach (open_count[k])
           if (open_count[k] > 0 && cycle - open_since[k] + 8 >= timeout_floor)
             allow_partial(open_bank[k], 1'b0);
-
-      cycle_tids.delete();
     endfunction
 
     // WARPS
@@ -854,6 +872,8 @@
           bench_error($sformatf("bank %0d sent a partial warp of %0d records (key %08h) with no timeout, eviction, low mark or flush due", b, n, key));
         else if (!may_evict[b] && !flush_active && cycle - record_cycle[tids[0]] <= timeout_floor)
           bench_error($sformatf("bank %0d timed out a bucket of key %08h %0d cycles after its first record, limit allows %0d", b, key, cycle - record_cycle[tids[0]], timeout_floor + 1));
+        else if (!may_evict[b] && !flush_active && !timeout_en && record_cycle[tids[0]] >= timeout_off)
+          bench_error($sformatf("bank %0d timed out a bucket of key %08h opened %0d cycles after timeouts went off", b, key, record_cycle[tids[0]] - timeout_off));
         else if (usable && closes_exact(b)) begin
           if (full_fifo[b].size() > 0)
             bench_error($sformatf("bank %0d sent a partial warp before the full warp of an earlier bucket", b));
--- a/tb/hsr_tb.sv
+++ b/tb/hsr_tb.sv
@@ -2047,8 +2047,23 @@
       send_many(i % BANKS, s[i], 1 + i % 5);
     end
     wait_lanes_idle();
+
+    // LIMIT 0 turns timeouts off, so the buckets stay until the flush
+    if (limit == 0) begin
+      wait_cycles(400);
+      if (model.warp_log.size() != mark)
+        bench_error($sformatf("%s: %0d buckets left with timeouts off", where, model.warp_log.size() - mark));
+      drain_and_check(where);
+      for (int i = 0; i < streams; i++) begin
+        int_queue_t expected;
+        expected = '{1 + i % 5};
+        expect_counts(s[i], mark, expected, where);
+      end
+      return;
+    end
+
     wait_warps(mark + streams, limit * (1 << tick) + 400, where);
-    low = (limit == 0) ? 0 : (limit - 1) * (1 << tick);
+    low = (limit - 1) * (1 << tick);
     high = limit * (1 << tick) + 64 + 48;
     for (int i = mark; i < model.warp_log.size(); i++) begin
       longint age;
@@ -2341,6 +2356,201 @@
     set_timeout(4, 64);
   endtask
 
+  // LIMIT 0
+  typedef struct {
+    longint    offset;
+    bit [31:0] key;
+    int        count;
+  } sweep_warp_t;
+
+  // Buckets in every set of every bank age with timeouts off, then a write turns timeouts on and a
+  // second one turns them off again while the scanners are still draining and records still arrive.
+  // Every step is on a fixed edge after a core reset released on an even edge, so the scanners, the
+  // tick and axi_clk start in the same phase in every sweep. Timeouts are turned off by LIMIT or by
+  // TIMEOUT_EN, which gives the same warps on the same edges if both act from the same cycle.
+  task automatic limit_sweep(input bit by_limit, ref stream_t held [BANKS][SETS], ref stream_t full [BANKS],
+                             ref stream_t late [BANKS][16], output sweep_warp_t taken [$], output int on_mark);
+    longint    start;
+    int        mark;
+    bit [31:0] value [4];
+    string     where;
+    where = by_limit ? "LIMIT sweep" : "TIMEOUT_EN sweep";
+    taken.delete();
+
+    // core reset
+    rst_n = 1'b0;
+    wait_cycles(4);
+    if (cycle % 2 != 0)
+      wait_cycles(1);
+    rst_n = 1'b1;
+    start = cycle;
+    mark = model.warp_log.size();
+
+    // timeouts off
+    wait_before_edge(start + 4);
+    set_timeout(0, by_limit ? 0 : 1);
+    set_control(1'b1, by_limit, 1'b1);
+
+    // partial buckets in every set, and one full warp a bank
+    wait_before_edge(start + 60);
+    for (int b = 0; b < BANKS; b++) begin
+      for (int set = 0; set < SETS; set++)
+        send_many(b, held[b][set], 1 + (set + b) % 3);
+      send_many(b, full[b], WARP_SIZE + 4);
+    end
+
+    // ages at 255, and only the full warps gone
+    wait_before_edge(start + 500);
+    reg_read(REG_CONTROL, value[0]);
+    reg_read(REG_TIMEOUT, value[1]);
+    reg_read(REG_TIMEOUT_WARPS, value[2]);
+    reg_read(REG_EVICT_WARPS, value[3]);
+    if (value[0] !== (by_limit ? 32'h7 : 32'h5) || value[1] !== (by_limit ? 32'h0 : 32'h1))
+      bench_error($sformatf("%s: CONTROL %08h and TIMEOUT %08h, written %08h and %08h", where, value[0], value[1],
+                            by_limit ? 32'h7 : 32'h5, by_limit ? 32'h0 : 32'h1));
+    if (value[2] != 0 || value[3] != 0)
+      bench_error($sformatf("%s: TIMEOUT_WARPS %0d and EVICT_WARPS %0d with timeouts off", where, value[2], value[3]));
+    for (int i = mark; i < model.warp_log.size(); i++)
+      if (model.warp_log[i].count != WARP_SIZE)
+        bench_error($sformatf("%s: bank %0d sent a warp of %0d records with timeouts off", where, model.warp_log[i].bank, model.warp_log[i].count));
+    if (model.warp_log.size() != mark + BANKS)
+      bench_error($sformatf("%s: %0d warps left with timeouts off, expected the %0d full ones", where, model.warp_log.size() - mark, BANKS));
+
+    // timeouts on, new records, and timeouts off again in mid-sweep
+    on_mark = model.warp_log.size();
+    wait_before_edge(start + 600);
+    for (int k = 0; k < 16; k++)
+      for (int b = 0; b < BANKS; b++)
+        send(b, late[b][k]);
+    if (by_limit)
+      set_timeout(0, 1);
+    else
+      set_control(1'b1, 1'b1, 1'b1);
+    wait_before_edge(start + 660);
+    if (by_limit)
+      set_timeout(0, 0);
+    else
+      set_control(1'b1, 1'b0, 1'b1);
+
+    wait_before_edge(start + 1100);
+    for (int i = on_mark; i < model.warp_log.size(); i++) begin
+      sweep_warp_t w;
+      w.offset = model.warp_log[i].cycle - start;
+      w.key = model.warp_log[i].key;
+      w.count = model.warp_log[i].count;
+      taken.push_back(w);
+    end
+    if (taken.size() == 0 || taken[0].offset > 640)
+      bench_error($sformatf("%s: no bucket timed out within 40 cycles of the write that turned timeouts on", where));
+  endtask
+
+  task automatic test_limit_zero();
+    stream_t     held [BANKS][SETS];
+    stream_t     full [BANKS];
+    stream_t     late [BANKS][16];
+    sweep_warp_t reference [$];
+    sweep_warp_t taken [$];
+    int          on_mark;
+    int          mark;
+    int          buckets;
+    bit [31:0]   value;
+    cycle_limit = cycle + 20000;
+    traffic_on = 1'b0;
+    warp_ready_mode = 1;
+
+    // The streams are made for the reset HASH_SEED, since each sweep starts from a core reset.
+    for (int b = 0; b < BANKS; b++) begin
+      for (int set = 0; set < SETS; set++) begin
+        held[b][set].key = $urandom;
+        held[b][set].hint = hint_for(held[b][set].key, b, set, 32'h0);
+      end
+      full[b].key = $urandom;
+      full[b].hint = hint_for(full[b].key, b, 8 * b + 5, 32'h0);
+      for (int k = 0; k < 16; k++) begin
+        late[b][k].key = $urandom;
+        late[b][k].hint = hint_for(late[b][k].key, b, 4 * k + b, 32'h0);
+      end
+    end
+
+    // the same sweep, turned on and off by TIMEOUT_EN and then by LIMIT
+    limit_sweep(1'b0, held, full, late, reference, on_mark);
+    drain_and_check("TIMEOUT_EN sweep");
+    limit_sweep(1'b1, held, full, late, taken, on_mark);
+    if (taken.size() != reference.size())
+      bench_error($sformatf("LIMIT sweep: %0d warps left, %0d in the same sweep by TIMEOUT_EN", taken.size(), reference.size()));
+    foreach (taken[i])
+      if (i < reference.size() && (taken[i].offset != reference[i].offset || taken[i].key != reference[i].key || taken[i].count != reference[i].count)) begin
+        bench_error($sformatf("LIMIT sweep: warp %0d key %08h of %0d records on edge %0d, by TIMEOUT_EN key %08h of %0d on edge %0d",
+                              i, taken[i].key, taken[i].count, taken[i].offset, reference[i].key, reference[i].count, reference[i].offset));
+        break;
+      end
+
+    // the sweep stopped part way, and nothing leaves while LIMIT stays 0
+    buckets = BANKS * (SETS + 1) + BANKS * 16;
+    foreach (taken[i])
+      if (taken[i].count == WARP_SIZE)
+        bench_error($sformatf("LIMIT sweep: a full warp of key %08h in a sweep of partial buckets", taken[i].key));
+    if (taken.size() == 0 || taken.size() >= buckets)
+      bench_error($sformatf("LIMIT sweep: %0d of %0d buckets timed out, expected LIMIT 0 to stop the sweep part way", taken.size(), buckets));
+    else
+      $display("LIMIT sweep: %0d of %0d buckets timed out, the first on edge %0d and the last on edge %0d after the reset",
+               taken.size(), buckets, taken[0].offset, taken[$].offset);
+    reg_read(REG_TIMEOUT_WARPS, value);
+    if (value != taken.size())
+      bench_error($sformatf("LIMIT sweep: TIMEOUT_WARPS %0d, %0d buckets timed out", value, taken.size()));
+    mark = model.warp_log.size();
+    wait_cycles(300);
+    set_control(1'b1, 1'b0, 1'b1);
+    wait_cycles(20);
+    set_control(1'b1, 1'b1, 1'b1);
+    reg_expect(REG_CONTROL, 32'h7, "TIMEOUT_EN set again with LIMIT 0");
+    wait_cycles(300);
+    if (model.warp_log.size() != mark)
+      bench_error($sformatf("LIMIT sweep: %0d buckets left after LIMIT 0 was written", model.warp_log.size() - mark));
+    reg_expect(REG_TIMEOUT_WARPS, taken.size(), "LIMIT 0 after the sweep");
+    reg_expect(REG_EVICT_WARPS, 32'h0, "LIMIT 0 after the sweep");
+
+    // the flush sends the rest, and every bucket leaves once with all its records
+    drain_and_check("LIMIT sweep");
+    reg_expect(REG_TIMEOUT_WARPS, taken.size(), "LIMIT sweep flush");
+    reg_expect(REG_EVICT_WARPS, buckets - taken.size(), "LIMIT sweep flush");
+    for (int b = 0; b < BANKS; b++) begin
+      int_queue_t expected;
+      for (int set = 0; set < SETS; set++) begin
+        expected = '{1 + (set + b) % 3};
+        expect_counts(held[b][set], on_mark, expected, $sformatf("LIMIT sweep bank %0d set %0d", b, set));
+      end
+      expected = '{4};
+      expect_counts(full[b], on_mark, expected, $sformatf("LIMIT sweep bank %0d full stream", b));
+      expected = '{1};
+      for (int k = 0; k < 16; k++)
+        expect_counts(late[b][k], on_mark, expected, $sformatf("LIMIT sweep bank %0d late stream %0d", b, k));
+    end
+
+    // a core reset with LIMIT 0 brings back the reset LIMIT of 64 ticks
+    rst_n = 1'b0;
+    wait_cycles(4);
+    rst_n = 1'b1;
+    wait_cycles(4);
+    reg_expect(REG_TIMEOUT, TIMEOUT_RESET, "LIMIT 0 across a core reset");
+    reg_expect(REG_CONTROL, CONTROL_RESET, "LIMIT 0 across a core reset");
+    reg_write(REG_TIMEOUT, 32'h0, 4'h2);
+    reg_expect(REG_TIMEOUT, 32'h40, "TICK alone after a core reset");
+    settle(4);
+    mark = model.warp_log.size();
+    for (int b = 0; b < BANKS; b++)
+      send_many(b, new_stream(b, 6 * b + 3), 2 + b);
+    wait_lanes_idle();
+    wait_drained(64 + SETS + 48, "LIMIT 0 across a core reset");
+    for (int i = mark; i < model.warp_log.size(); i++)
+      if (model.warp_log[i].cycle - model.warp_log[i].first_accept <= 63)
+        bench_error($sformatf("LIMIT 0 across a core reset: bank %0d bucket left %0d cycles after its first record, LIMIT is 64",
+                              model.warp_log[i].bank, model.warp_log[i].cycle - model.warp_log[i].first_accept));
+    reg_expect(REG_TIMEOUT_WARPS, BANKS, "LIMIT 0 across a core reset");
+    set_timeout(4, 64);
+    drain_and_check("LIMIT 0 across a core reset");
+  endtask
+
   // RANDOM TRAFFIC WITH REGISTER ACCESS
   // The first eight streams take half the records, so they fill buckets.
   task automatic random_streams();
@@ -3007,6 +3217,7 @@
       "stall_edges":  test_stall_edges();
       "flush":        test_flush();
       "scan_timing":  test_scan_timing();
+      "limit_zero":   test_limit_zero();
       "random":       test_random();
       "axi":          test_axi();
       "reset_core":   test_reset_core();
