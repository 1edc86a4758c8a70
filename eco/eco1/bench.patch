--- a/tb/hsr_ref_model.sv
+++ b/tb/hsr_ref_model.sv
@@ -37,6 +37,21 @@
   localparam bit [1:0] RESP_OKAY   = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
+  // STALL CYCLE VERDICTS
+  localparam int STALL_NO    = 0;
+  localparam int STALL_YES   = 1;
+  localparam int STALL_MAYBE = 2;
+
+  localparam int FLUSH_NONE    = 0;
+  localparam int FLUSH_RUNNING = 1;
+  localparam int FLUSH_MAYBE   = 2;
+
+  // what the hit lanes can show of a CONTROL write's edge
+  localparam int EDGE_HIDDEN       = 0;
+  localparam int EDGE_ENABLE_CLEAR = 1;
+  localparam int EDGE_FLUSH        = 2;
+  localparam int EDGE_ENABLE_SET   = 3;
+
   // ERROR LOG
   int     error_count = 0;
   string  first_error = "";
@@ -153,6 +168,23 @@
     bit        timeout_reason;
     bit        evict_reason;
 
+    // STALL MODEL
+    int        lane_fill [LANES];     // most records the lane's skid buffer can hold this cycle
+    bit        stall_enable;
+    int        stall_flush;
+    bit        window_open;
+    bit        window_settled;
+    int        window_kind;
+    bit        window_enable;
+    bit        window_flush;
+    bit        window_clear;
+    bit        window_first;
+    bit        window_all_low;
+    int        window_last_old;
+    int        window_old [$];
+    int        window_early [$];
+    int        window_late [$];
+
     // OBSERVED WARPS
     warp_entry_t warp_log [$];
     int          freed [$];
@@ -206,12 +238,12 @@
       set_timeout(1'b1, TIMEOUT_RESET);
       flush_active = 1'b0;
       clear_counters();
+      reset_stalls();
     endfunction
 
+    // STALL_CYCLES follows a CLEAR through the write's window, so it is left out here.
     function void clear_counters();
       records = 0;
-      stall_low = 0;
-      stall_high = 0;
       appends_known = 0;
       merges_known = 0;
       loose_records = 0;
@@ -297,6 +329,7 @@
       if (pre_flush_count != 0)
         bench_error($sformatf("FLUSH_BUSY read 0 with %0d records accepted before the flush still held", pre_flush_count));
       flush_active = 1'b0;
+      stall_flush = FLUSH_NONE;
     endfunction
 
     // BANK EXACTNESS
@@ -358,10 +391,212 @@
       cycle_tids.push_back(tid);
     endfunction
 
-    function void stall(bit certain);
-      stall_high++;
-      if (certain)
+    // STALL CYCLES
+
+    function void reset_stalls();
+      foreach (lane_fill[i])
+        lane_fill[i] = 0;
+      stall_low = 0;
+      stall_high = 0;
+      stall_enable = 1'b1;
+      stall_flush = FLUSH_NONE;
+      // A write still in flight lands against the reset values, and no lane can place its edge then.
+      if (window_open && !window_settled) begin
+        window_kind = EDGE_HIDDEN;
+        window_first = 1'b0;
+        window_last_old = -1;
+        window_old.delete();
+        window_early.delete();
+        window_late.delete();
+      end
+    endfunction
+
+    function int stall_verdict(bit held, bit enable, int flush);
+      if (!held || !enable || flush == FLUSH_RUNNING)
+        return STALL_NO;
+      return (flush == FLUSH_MAYBE) ? STALL_MAYBE : STALL_YES;
+    endfunction
+
+    function void stall_count(int verdict);
+      if (verdict == STALL_YES)
         stall_low++;
+      if (verdict != STALL_NO)
+        stall_high++;
+    endfunction
+
+    // A CONTROL write takes effect on one edge between its request and its response. The cycles of
+    // that window wait until a lane with room shows the edge on hit_ready; otherwise the response
+    // settles them over every edge still possible.
+    function void control_write(bit enable, bit flush, bit clear);
+      if (enable == stall_enable && !flush && !clear)
+        return;
+      if (window_open && !window_settled)
+        bench_error("bench: a CONTROL write began while the last one was still open");
+      window_open = 1'b1;
+      window_settled = 1'b0;
+      window_enable = enable;
+      window_flush = flush;
+      window_clear = clear;
+      window_first = 1'b1;
+      window_all_low = 1'b0;
+      window_last_old = -1;
+      window_old.delete();
+      window_early.delete();
+      window_late.delete();
+      if (stall_enable && !enable && stall_flush == FLUSH_NONE)
+        window_kind = EDGE_ENABLE_CLEAR;
+      else if (stall_enable && flush && stall_flush == FLUSH_NONE)
+        window_kind = EDGE_FLUSH;
+      else if (!stall_enable && enable && !flush)
+        window_kind = EDGE_ENABLE_SET;
+      else
+        window_kind = EDGE_HIDDEN;
+    endfunction
+
+    function void control_done();
+      if (window_open && !window_settled)
+        settle_window(1'b0);
+      window_open = 1'b0;
+    endfunction
+
+    // Takes the fewest and the most stall cycles over the edges left: the cycles up to the edge keep
+    // the old setting and the later ones the new. A CLEAR keeps only the cycle that ends on its edge.
+    function void settle_window(bit shown);
+      longint fewest;
+      longint most;
+      fewest = 64'h7FFF_FFFF_FFFF_FFFF;
+      most = 0;
+      for (int last = window_last_old; last < window_old.size(); last++) begin
+        longint low;
+        longint high;
+        int     verdict;
+        low = 0;
+        high = 0;
+        foreach (window_old[c]) begin
+          if (c > last)
+            verdict = shown ? window_early[c] : window_late[c];
+          else if (window_clear && c < last)
+            verdict = STALL_NO;
+          else
+            verdict = window_old[c];
+          if (verdict == STALL_YES)
+            low++;
+          if (verdict != STALL_NO)
+            high++;
+        end
+        if (low < fewest)
+          fewest = low;
+        if (high > most)
+          most = high;
+      end
+      if (window_clear) begin
+        stall_low = 0;
+        stall_high = 0;
+      end
+      stall_low += fewest;
+      stall_high += most;
+      stall_enable = window_enable;
+      if (window_flush)
+        stall_flush = shown ? FLUSH_RUNNING : FLUSH_MAYBE;
+      window_settled = 1'b1;
+    endfunction
+
+    // One clk cycle at the hit ports, judged on the edge that ends it. The fill bound is zero after a
+    // reset, one in a cycle with hit_ready high, and rises by one for each record taken. While ENABLE
+    // is set, no flush runs and the core is out of reset, hit_ready low on a lane that can be full
+    // means that it is full. Settled is false until hit_ready no longer follows the reset.
+    function void hit_cycle(bit in_reset, bit settled, bit [3:0] valid, bit [3:0] ready);
+      bit held;
+      bit any_ready;
+      bit room_low;
+      bit must_old;
+      bit must_new;
+
+      if (in_reset) begin
+        foreach (lane_fill[i])
+          lane_fill[i] = 0;
+        if (window_open && !window_settled) begin
+          window_old.push_back(STALL_NO);
+          window_early.push_back(STALL_NO);
+          window_late.push_back(STALL_NO);
+        end
+        return;
+      end
+
+      held = 1'b0;
+      room_low = 1'b0;
+      for (int i = 0; i < LANES; i++) begin
+        if (ready[i] && lane_fill[i] > 1)
+          lane_fill[i] = 1;
+        if (valid[i] && !ready[i] && lane_fill[i] == 2)
+          held = 1'b1;
+        if (settled && !ready[i] && lane_fill[i] < 2)
+          room_low = 1'b1;
+      end
+      any_ready = settled && ready != 4'h0;
+      if (any_ready)
+        stall_flush = FLUSH_NONE;
+
+      if (window_open && !window_settled) begin
+        case (window_kind)
+          EDGE_ENABLE_CLEAR: begin
+            must_old = any_ready;
+            must_new = room_low;
+          end
+          // After a cycle with every lane low the flush may already be over, so a high lane proves nothing.
+          EDGE_FLUSH: begin
+            must_old = any_ready && !window_all_low;
+            must_new = room_low;
+          end
+          EDGE_ENABLE_SET: begin
+            must_old = room_low && stall_flush == FLUSH_NONE;
+            must_new = any_ready;
+          end
+          default: begin
+            must_old = 1'b0;
+            must_new = 1'b0;
+          end
+        endcase
+        if (window_first)
+          must_old = 1'b1;
+        window_first = 1'b0;
+        if (settled && ready == 4'h0)
+          window_all_low = 1'b1;
+
+        if (must_new) begin
+          if (must_old)
+            bench_error($sformatf("hit_ready %b fits no single edge of the CONTROL write in flight", ready));
+          else
+            settle_window(1'b1);
+          stall_count(stall_verdict(held, stall_enable, stall_flush));
+        end
+        else begin
+          window_old.push_back(stall_verdict(held, stall_enable, stall_flush));
+          window_early.push_back(stall_verdict(held, window_enable, window_flush ? FLUSH_RUNNING : stall_flush));
+          window_late.push_back(stall_verdict(held, window_enable, window_flush ? FLUSH_MAYBE : stall_flush));
+          if (must_old)
+            window_last_old = window_old.size() - 1;
+        end
+      end
+      else
+        stall_count(stall_verdict(held, stall_enable, stall_flush));
+
+      for (int i = 0; i < LANES; i++)
+        if (valid[i] && ready[i] && lane_fill[i] < 2)
+          lane_fill[i]++;
+    endfunction
+
+    // Range that STALL_CYCLES can read while a write's window is still open.
+    function void stall_range(output longint low, output longint high);
+      low = stall_low;
+      high = stall_high;
+      if (window_open && !window_settled) begin
+        if (window_clear)
+          low = 0;
+        foreach (window_old[c])
+          if (window_old[c] != STALL_NO || window_late[c] != STALL_NO)
+            high++;
+      end
     endfunction
 
     function void end_cycle();
@@ -671,6 +906,8 @@
       longint appends_low;
       longint appends_high;
       longint merges_high;
+      longint stalls_low;
+      longint stalls_high;
       if (c.records != records[31:0])
         bench_error($sformatf("%s: RECORDS %0d, expected %0d", where, c.records, records));
       appends_low = appends_known + (loose_records + 3) / 4;
@@ -690,8 +927,9 @@
         bench_error($sformatf("%s: TIMEOUT_WARPS %0d with no bucket old enough to time out", where, c.timeout_warps));
       if (!evict_reason && c.evict_warps != 0)
         bench_error($sformatf("%s: EVICT_WARPS %0d with no full set, low mark or flush", where, c.evict_warps));
-      if (c.stall_cycles < stall_low || c.stall_cycles > stall_high)
-        bench_error($sformatf("%s: STALL_CYCLES %0d, expected %0d to %0d", where, c.stall_cycles, stall_low, stall_high));
+      stall_range(stalls_low, stalls_high);
+      if (c.stall_cycles < stalls_low || c.stall_cycles > stalls_high)
+        bench_error($sformatf("%s: STALL_CYCLES %0d, expected %0d to %0d", where, c.stall_cycles, stalls_low, stalls_high));
     endfunction
 
   endclass
--- a/tb/hsr_tb.sv
+++ b/tb/hsr_tb.sv
@@ -225,6 +225,15 @@
   int           l1_samples = 0;
   logic [287:0] l1_history [2];
 
+  // hit_ready edges for the stall cases
+  logic [3:0]   ready_before = 4'h0;
+  longint       ready_rose [LANES];
+  longint       ready_fell [LANES];
+  int           taken_since_reset [LANES];
+  bit           stall_watch = 1'b0;
+  bit           stall_tally_on = 1'b0;
+  longint       stall_tally [$];
+
   // CLOCKS
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -325,12 +334,33 @@
         lane_accept_cycle[i] = cycle;
         accepted_total++;
       end
+    model.hit_cycle(!rst_n || core_high < 2, core_high >= 3, hit_valid, hit_ready);
+    watch_lanes();
+  endfunction
 
-    if ((hit_valid & ~hit_ready) != 4'h0) begin
-      if (rst_n && core_high >= 2)
-        model.stall(1'b1);
-      else if (rst_n && core_high == 1)
-        model.stall(1'b0);
+  // An edge is named by the cycle that ends on it. The tally holds each cycle in which a lane that
+  // has taken two records since the last core reset offers one against a low hit_ready.
+  function automatic void watch_lanes();
+    if (stall_tally_on && rst_n)
+      for (int i = 0; i < LANES; i++)
+        if (hit_valid[i] && hit_ready[i] === 1'b0 && taken_since_reset[i] >= 2) begin
+          stall_tally.push_back(cycle);
+          break;
+        end
+    for (int i = 0; i < LANES; i++) begin
+      if (!rst_n)
+        taken_since_reset[i] = 0;
+      else if (hit_valid[i] && hit_ready[i])
+        taken_since_reset[i]++;
+      if (ready_before[i] === 1'b1 && hit_ready[i] === 1'b0)
+        ready_fell[i] = cycle - 1;
+      if (ready_before[i] === 1'b0 && hit_ready[i] === 1'b1)
+        ready_rose[i] = cycle - 1;
+    end
+    ready_before = hit_ready;
+    if (stall_watch && rst_n && (hit_valid[0] !== 1'b1 || hit_ready[0] !== 1'b0)) begin
+      bench_error($sformatf("stall edges: lane 0 no longer held off (hit_valid %b, hit_ready %b)", hit_valid, hit_ready));
+      stall_watch = 1'b0;
     end
   endfunction
 
@@ -800,6 +830,8 @@
     case (addr[7:2])
       6'd0: begin
         next = strobe_merge(mirror_control, data, strb) & 32'h7;
+        if (strb[0])
+          model.control_write(next[0], data[3], data[4]);
         if (strb[0] && data[3])
           model.flush_begin();
         if (next[2] != mirror_control[2])
@@ -828,6 +860,8 @@
         end
         if (strb[0] && data[4])
           model.clear_counters();
+        if (strb[0])
+          model.control_done();
       end
       6'd2: begin
         mirror_seed = strobe_merge(mirror_seed, data, strb);
@@ -1854,6 +1888,150 @@
     drain_and_check("random warp_ready");
   endtask
 
+  // STALL CYCLES
+  // Lanes 0 to 2 send merged appends to bank 3 with warp_ready low until their buffers stay full, and
+  // lane 0 then offers one more record against its full buffer. Lane 3 stays idle with room, so its
+  // hit_ready shows the edge of every CONTROL write that clears ENABLE, sets it or starts a flush.
+  task automatic hold_stall(input string where);
+    stream_t s;
+    int      low_run;
+    warp_ready_mode = 0;
+    s = new_stream(3, 9);
+    for (int n = 0; n < 400; n++)
+      send_group(4'h7, s);
+    low_run = 0;
+    for (int n = 0; n < 2000 && low_run < 30; n++) begin
+      @(negedge clk);
+      low_run = (hit_ready[2:0] == 3'b000) ? low_run + 1 : 0;
+    end
+    if (low_run < 30)
+      bench_error($sformatf("%s: lanes 0 to 2 were not held off with warp_ready low", where));
+    for (int i = 0; i < 3; i++)
+      lane_queue[i].delete();
+    send(0, new_stream(3, 10));
+    wait_cycles(2);
+    if (hit_valid[0] !== 1'b1 || hit_ready[0] !== 1'b0 || hit_ready[3] !== 1'b1)
+      bench_error($sformatf("%s: hit_valid %b and hit_ready %b, expected lane 0 held off and lane 3 ready", where, hit_valid, hit_ready));
+  endtask
+
+  // Writes CONTROL and gives the edge on which lane 3's hit_ready rose or fell for it.
+  task automatic control_edge(input bit [31:0] value, input bit rise, input string where, output longint write_edge);
+    longint start;
+    start = cycle;
+    reg_write(REG_CONTROL, value);
+    write_edge = rise ? ready_rose[3] : ready_fell[3];
+    if (write_edge < start)
+      bench_error($sformatf("%s: lane 3 hit_ready did not %s after the write", where, rise ? "rise" : "fall"));
+  endtask
+
+  task automatic expect_stalls(input longint expected, input string where);
+    bit [31:0] value;
+    reg_read(REG_STALL_CYCLES, value);
+    if (value != expected)
+      bench_error($sformatf("%s: STALL_CYCLES %0d, expected %0d", where, value, expected));
+    if (model.stall_low != expected || model.stall_high != expected)
+      bench_error($sformatf("%s: the model gives %0d to %0d stall cycles, expected exactly %0d", where, model.stall_low, model.stall_high, expected));
+  endtask
+
+  // Each case reads STALL_CYCLES while nothing can count, with ENABLE clear, in a flush or after the
+  // lanes have gone idle, so the figure is exact.
+  task automatic test_stall_edges();
+    longint    expected;
+    longint    set_edge;
+    longint    clear_edge;
+    longint    flush_edge;
+    longint    enabled [2];
+    int        counted;
+    bit [31:0] value;
+    cycle_limit = cycle + 20000;
+    traffic_on = 1'b0;
+    warp_ready_mode = 1;
+
+    // core reset, so that every counter starts from zero
+    rst_n = 1'b0;
+    wait_cycles(4);
+    rst_n = 1'b1;
+    wait_cycles(4);
+    settle(4);
+
+    // CLEAR with ENABLE clear leaves only the cycle that ends on its edge
+    hold_stall("stall edges");
+    stall_watch = 1'b1;
+    wait_cycles(20);
+    control_edge(CONTROL_CLEAR | 32'h6, 1'b0, "CLEAR in a stall", clear_edge);
+    expected = 1;
+    expect_stalls(expected, "CLEAR in a stall");
+    wait_cycles(30);
+    expect_stalls(expected, "ENABLE clear in a stall");
+
+    // ENABLE set again counts from the next cycle, and cleared again up to its edge
+    control_edge(32'h7, 1'b1, "ENABLE set in a stall", set_edge);
+    wait_cycles(25);
+    control_edge(32'h6, 1'b0, "ENABLE cleared in a stall", clear_edge);
+    enabled[0] = clear_edge - set_edge;
+    expected += enabled[0];
+    wait_cycles(10);
+    expect_stalls(expected, "ENABLE set and cleared in a stall");
+
+    // a flush that interrupts the stall, and its end with lane 0 still offering
+    control_edge(32'h7, 1'b1, "ENABLE set before a flush", set_edge);
+    wait_cycles(25);
+    control_edge(32'h7 | CONTROL_FLUSH, 1'b0, "flush in a stall", flush_edge);
+    enabled[1] = flush_edge - set_edge;
+    expected += enabled[1];
+    wait_cycles(30);
+    reg_read(REG_STATUS, value);
+    if (value[1] !== 1'b1)
+      bench_error("flush in a stall: FLUSH_BUSY clear with warp_ready low");
+    expect_stalls(expected, "flush in a stall");
+    stall_watch = 1'b0;
+    warp_ready_mode = 1;
+    value = STATUS_FLUSH_BUSY;
+    for (int polls = 0; polls < 600 && value[1]; polls++)
+      reg_read(REG_STATUS, value);
+    if (value[1])
+      bench_error("flush in a stall: FLUSH_BUSY never cleared");
+    wait_lanes_idle(100);
+    expect_stalls(expected, "end of a flush");
+
+    // core reset in a stall, with every lane offering through it and in the first cycles after it
+    hold_stall("stall across a core reset");
+    wait_cycles(10);
+    rst_n = 1'b0;
+    send(1, new_stream(1, 11));
+    send(2, new_stream(2, 12));
+    send(3, new_stream(0, 13));
+    wait_cycles(4);
+    rst_n = 1'b1;
+    warp_ready_mode = 1;
+    wait_lanes_idle(100);
+    wait_cycles(10);
+    expect_stalls(0, "after a core reset");
+
+    // lanes 0 and 1 share bank 2 after the reset, and each is held off while the other goes first
+    stall_tally.delete();
+    stall_tally_on = 1'b1;
+    for (int n = 0; n < 32; n++) begin
+      send(0, new_stream(2, n));
+      send(1, new_stream(2, 32 + n));
+    end
+    wait_cycles(30);
+    control_edge(32'h6, 1'b0, "ENABLE cleared in a shared bank", clear_edge);
+    stall_tally_on = 1'b0;
+    counted = 0;
+    foreach (stall_tally[i])
+      if (stall_tally[i] <= clear_edge)
+        counted++;
+    if (counted == 0)
+      bench_error("shared bank: no lane was held off");
+    expect_stalls(counted, "shared bank");
+    $display("stall edges: %0d cycles counted up to ENABLE cleared and %0d up to the flush, %0d in all; %0d in the shared bank",
+             enabled[0], enabled[1], expected, counted);
+    set_control(1'b1, 1'b1, 1'b1);
+    wait_lanes_idle(200);
+    drain_and_check("stall edges");
+  endtask
+
   // TIMEOUTS AND FLUSH
   task automatic timeout_window(input int tick, input int limit, input int streams, input string where);
     stream_t s [$];
@@ -2783,6 +2961,7 @@
       "pages":        test_pages();
       "page_draws":   test_page_draws();
       "backpressure": test_backpressure();
+      "stall_edges":  test_stall_edges();
       "flush":        test_flush();
       "scan_timing":  test_scan_timing();
       "random":       test_random();
--- a/designs/hsr_top.json
+++ b/designs/hsr_top.json
@@ -64,7 +64,7 @@
       "+test=merge +seed=3",
       "+test=evict +seed=4",
       "+test=pages +seed=5 +then=page_draws",
-      "+test=backpressure +seed=6",
+      "+test=backpressure +seed=6 +then=stall_edges",
       "+test=flush +seed=7 +then=scan_timing",
       "+test=random +seed=8",
       "+test=axi +seed=9",
