`timescale 1ns/1ps

`ifndef HSR_DIR_WAYS
`define HSR_DIR_WAYS 4
`endif

package hsr_ref_pkg;

  // UNIT SIZES
  localparam int LANES     = 4;
  localparam int BANKS     = 4;
  localparam int SETS      = 64;
  localparam int WAYS      = `HSR_DIR_WAYS;
  localparam int WARP_SIZE = 32;
  localparam int TIDS      = 4096;
  localparam int PAGES     = 512;
  localparam int LOW_MARK  = 72;

  // REGISTER MAP
  localparam bit [7:0] REG_CONTROL       = 8'h00;
  localparam bit [7:0] REG_STATUS        = 8'h04;
  localparam bit [7:0] REG_HASH_SEED     = 8'h08;
  localparam bit [7:0] REG_TIMEOUT       = 8'h0C;
  localparam bit [7:0] REG_RECORDS       = 8'h10;
  localparam bit [7:0] REG_APPENDS       = 8'h14;
  localparam bit [7:0] REG_MERGES        = 8'h18;
  localparam bit [7:0] REG_FULL_WARPS    = 8'h1C;
  localparam bit [7:0] REG_TIMEOUT_WARPS = 8'h20;
  localparam bit [7:0] REG_EVICT_WARPS   = 8'h24;
  localparam bit [7:0] REG_STALL_CYCLES  = 8'h28;

  localparam bit [31:0] CONTROL_FLUSH     = 32'h08;
  localparam bit [31:0] CONTROL_CLEAR     = 32'h10;
  localparam bit [31:0] STATUS_IDLE       = 32'h01;
  localparam bit [31:0] STATUS_FLUSH_BUSY = 32'h02;

  localparam bit [31:0] CONTROL_RESET   = 32'h7;
  localparam bit [31:0] STATUS_RESET    = 32'h1;
  localparam bit [31:0] TIMEOUT_RESET   = 32'h440;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // STALL CYCLE VERDICTS
  localparam int STALL_NO    = 0;
  localparam int STALL_YES   = 1;
  localparam int STALL_MAYBE = 2;

  localparam int FLUSH_NONE    = 0;
  localparam int FLUSH_RUNNING = 1;
  localparam int FLUSH_MAYBE   = 2;

  // what the hit lanes can show of a CONTROL write's edge
  localparam int EDGE_HIDDEN       = 0;
  localparam int EDGE_ENABLE_CLEAR = 1;
  localparam int EDGE_FLUSH        = 2;
  localparam int EDGE_ENABLE_SET   = 3;

  // ERROR LOG
  int     error_count = 0;
  string  first_error = "";
  longint now_cycle = 0;

  function automatic void bench_error(string text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    $display("ERROR cycle %0d: %s", now_cycle, text);
  endfunction

  // HASH
  function automatic bit [7:0] bucket_hash(bit [31:0] key, bit [7:0] hint, bit [31:0] seed);
    bit [31:0] v;
    v = key ^ seed;
    return v[7:0] ^ v[15:8] ^ v[23:16] ^ v[31:24] ^ hint;
  endfunction

  // Gives the hint that sends a key to the chosen bank and set.
  function automatic bit [7:0] hint_for(bit [31:0] key, int bank, int set, bit [31:0] seed);
    bit [7:0] target;
    target = {set[5:0], bank[1:0]};
    return bucket_hash(key, 8'h00, seed) ^ target;
  endfunction

  function automatic longint stream_id(bit [31:0] key, bit [7:0] hint);
    return longint'({key, hint});
  endfunction

  function automatic longint lane_stream_id(bit [31:0] key, bit [7:0] hint, int lane);
    return longint'({key, hint, lane[1:0]});
  endfunction

  typedef struct {
    int        bank;
    bit [31:0] key;
    bit [7:0]  hint;
    int        count;
    longint    cycle;
    longint    first_accept;
  } warp_entry_t;

  // COUNTER SNAPSHOT
  typedef struct {
    bit [31:0] records;
    bit [31:0] appends;
    bit [31:0] merges;
    bit [31:0] full_warps;
    bit [31:0] timeout_warps;
    bit [31:0] evict_warps;
    bit [31:0] stall_cycles;
  } counters_t;

  class hsr_ref_model;

    // CONFIGURATION
    bit [31:0] hash_seed;
    bit        merge;
    bit        merge_steady;
    bit        timeout_en;            // TIMEOUT_EN set and LIMIT not 0
    longint    timeout_off;           // when timeouts last went off
    int        timeout_floor;
    int        floor_limit;
    int        floor_tick;
    bit [31:0] timeout_value;
    bit        flush_active;
    longint    cycle;
    longint    sync_cycle;

    // RECORDS IN FLIGHT
    bit        live [TIDS];
    bit [31:0] record_key [TIDS];
    bit [7:0]  record_hint [TIDS];
    int        record_lane [TIDS];
    int        record_bank [TIDS];
    int        record_set [TIDS];
    longint    record_cycle [TIDS];
    bit        record_exact [TIDS];
    bit        record_pre_flush [TIDS];
    int        live_count;
    int        bank_live [BANKS];
    int        pre_flush_count;

    // ORDER
    int        lane_order [longint][$];
    int        bucket_order [longint][$];

    // BUCKETS BY COUNT
    int        open_count [longint];
    longint    open_since [longint];
    int        open_bank [longint];
    int        set_open [BANKS][SETS];
    int        bank_open [BANKS];

    // BANK STATE
    bit        exact [BANKS];
    bit [3:0]  lane_set [BANKS];
    bit [3:0]  lane_banks [LANES];    // banks each lane has fed since the last sync
    bit        may_partial [BANKS];
    bit        may_evict [BANKS];
    int        full_fifo [BANKS][$];
    int        recent_closes [BANKS][SETS];
    longint    last_close [BANKS][SETS];
    int        cycle_tids [$];

    // COUNTER MODEL
    longint    records;
    longint    stall_low;
    longint    stall_high;
    longint    appends_known;
    longint    merges_known;
    longint    loose_records;
    longint    full_seen;
    longint    partial_seen;
    bit        timeout_reason;
    bit        evict_reason;

    // STALL MODEL
    int        lane_fill [LANES];     // most records the lane's skid buffer can hold this cycle
    bit        stall_enable;
    int        stall_flush;
    bit        window_open;
    bit        window_settled;
    int        window_kind;
    bit        window_enable;
    bit        window_flush;
    bit        window_clear;
    bit        window_first;
    bit        window_all_low;
    int        window_last_old;
    int        window_old [$];
    int        window_early [$];
    int        window_late [$];

    // OBSERVED WARPS
    warp_entry_t warp_log [$];
    int          freed [$];
    longint      warps_total;
    longint      records_total;
    longint      warps_exact;
    longint      warps_in_order;
    longint      warps_partial;

    function new();
      core_reset();
    endfunction

    // RESET AND CONFIGURATION

    function void core_reset();
      foreach (live[t]) begin
        if (live[t])
          freed.push_back(t);
        live[t] = 1'b0;
        record_exact[t] = 1'b0;
        record_pre_flush[t] = 1'b0;
      end
      live_count = 0;
      pre_flush_count = 0;
      foreach (lane_banks[l])
        lane_banks[l] = 4'b0;
      lane_order.delete();
      bucket_order.delete();
      open_count.delete();
      open_since.delete();
      open_bank.delete();
      cycle_tids.delete();
      for (int b = 0; b < BANKS; b++) begin
        bank_live[b] = 0;
        bank_open[b] = 0;
        exact[b] = 1'b1;
        lane_set[b] = 4'b0;
        may_partial[b] = 1'b0;
        may_evict[b] = 1'b0;
        full_fifo[b].delete();
        for (int s = 0; s < SETS; s++) begin
          set_open[b][s] = 0;
          recent_closes[b][s] = 0;
          last_close[b][s] = 0;
        end
      end
      hash_seed = 32'h0;
      merge = 1'b1;
      merge_steady = 1'b1;
      timeout_en = 1'b1;
      restart_floor(TIMEOUT_RESET);
      set_timeout(1'b1, TIMEOUT_RESET);
      flush_active = 1'b0;
      clear_counters();
      reset_stalls();
    endfunction

    // STALL_CYCLES follows a CLEAR through the write's window, so it is left out here.
    function void clear_counters();
      records = 0;
      appends_known = 0;
      merges_known = 0;
      loose_records = 0;
      full_seen = 0;
      partial_seen = 0;
      timeout_reason = 1'b0;
      evict_reason = 1'b0;
    endfunction

    // A LIMIT of 0 turns timeouts off, whatever TIMEOUT_EN says.
    function bit timeouts_on(bit enable, bit [31:0] value);
      return enable && value[7:0] != 8'h0;
    endfunction

    // The floor is the number of cycles after a record's acceptance during which its bucket cannot time
    // out. Ages tick whether or not timeouts are enabled, so it takes the fastest tick seen and the
    // smallest limit seen while timeouts were on.
    function void update_floor(bit enable, bit [31:0] value);
      if (int'(value[11:8]) < floor_tick)
        floor_tick = int'(value[11:8]);
      if (timeouts_on(enable, value) && int'(value[7:0]) < floor_limit)
        floor_limit = int'(value[7:0]);
      timeout_floor = (floor_limit - 1) * (1 << floor_tick);
    endfunction

    function void restart_floor(bit [31:0] value);
      floor_tick = int'(value[11:8]);
      floor_limit = 256;
      update_floor(timeout_en, value);
      if (!timeout_en)
        timeout_floor = 32'h7fff_ffff;
    endfunction

    // The write has landed by its response, so a bucket opened from then on can't time out until
    // timeouts are on again.
    function void set_timeout(bit enable, bit [31:0] value);
      if (timeout_en && !timeouts_on(enable, value))
        timeout_off = cycle;
      timeout_en = timeouts_on(enable, value);
      timeout_value = value;
      update_floor(enable, value);
    endfunction

    // While a register write is in flight the looser of the two settings applies.
    function void relax_timeout(bit enable, bit [31:0] value);
      update_floor(enable, value);
      if (timeouts_on(enable, value)) begin
        timeout_en = 1'b1;
        reach_timeouts();
      end
    endfunction

    function void set_merge(bit value);
      if (value != merge)
        merge_steady = 1'b0;
      merge = value;
    endfunction

    // All records accepted so far have passed the spine's grouping stage.
    function void sync();
      sync_cycle = cycle;
      merge_steady = 1'b1;
      if (live_count == 0)
        restart_floor(timeout_value);
      foreach (lane_banks[l])
        lane_banks[l] = 4'b0;
      for (int b = 0; b < BANKS; b++) begin
        lane_set[b] = 4'b0;
        if (bank_live[b] == 0) begin
          may_partial[b] = 1'b0;
          may_evict[b] = 1'b0;
          full_fifo[b].delete();
          bank_open[b] = 0;
          for (int s = 0; s < SETS; s++)
            set_open[b][s] = 0;
          exact[b] = 1'b1;
        end
      end
    endfunction

    function void flush_begin();
      flush_active = 1'b1;
      evict_reason = 1'b1;
    endfunction

    function void flush_mark();
      pre_flush_count = 0;
      foreach (live[t]) begin
        record_pre_flush[t] = live[t];
        if (live[t])
          pre_flush_count++;
      end
    endfunction

    function void flush_end();
      if (pre_flush_count != 0)
        bench_error($sformatf("FLUSH_BUSY read 0 with %0d records accepted before the flush still held", pre_flush_count));
      flush_active = 1'b0;
      stall_flush = FLUSH_NONE;
    endfunction

    // BANK EXACTNESS

    function bit closes_exact(int b);
      return exact[b] && !may_partial[b];
    endfunction

    function void allow_partial(int b, bit eviction);
      may_partial[b] = 1'b1;
      full_fifo[b].delete();
      if (eviction) begin
        may_evict[b] = 1'b1;
        evict_reason = 1'b1;
      end
      else
        timeout_reason = 1'b1;
    endfunction

    // Records accepted before the last sync were appended in the predicted order and stay exact.
    function void drop_exact(int b);
      if (!exact[b])
        return;
      exact[b] = 1'b0;
      full_fifo[b].delete();
      foreach (live[t])
        if (live[t] && record_bank[t] == b && record_cycle[t] > sync_cycle)
          record_exact[t] = 1'b0;
      foreach (bucket_order[s])
        if (bucket_order[s].size() > 0 && record_bank[bucket_order[s][0]] == b)
          for (int i = bucket_order[s].size() - 1; i >= 0; i--)
            if (!record_exact[bucket_order[s][i]])
              bucket_order[s].delete(i);
    endfunction

    // ACCEPTED RECORDS

    function void accept(int lane, bit [31:0] key, bit [7:0] hint, int tid);
      bit [7:0] h;
      if (live[tid]) begin
        bench_error($sformatf("bench reused thread ID %0d while held", tid));
        return;
      end
      h = bucket_hash(key, hint, hash_seed);
      live[tid] = 1'b1;
      record_key[tid] = key;
      record_hint[tid] = hint;
      record_lane[tid] = lane;
      record_bank[tid] = h[1:0];
      record_set[tid] = h[7:2];
      record_cycle[tid] = cycle;
      record_exact[tid] = 1'b0;
      record_pre_flush[tid] = 1'b0;
      live_count++;
      bank_live[h[1:0]]++;
      records++;
      records_total++;
      lane_order[lane_stream_id(key, hint, lane)].push_back(tid);
      cycle_tids.push_back(tid);
    endfunction

    // STALL CYCLES

    function void reset_stalls();
      foreach (lane_fill[i])
        lane_fill[i] = 0;
      stall_low = 0;
      stall_high = 0;
      stall_enable = 1'b1;
      stall_flush = FLUSH_NONE;
      // A write still in flight lands against the reset values, and no lane can place its edge then.
      if (window_open && !window_settled) begin
        window_kind = EDGE_HIDDEN;
        window_first = 1'b0;
        window_last_old = -1;
        window_old.delete();
        window_early.delete();
        window_late.delete();
      end
    endfunction

    function int stall_verdict(bit held, bit enable, int flush);
      if (!held || !enable || flush == FLUSH_RUNNING)
        return STALL_NO;
      return (flush == FLUSH_MAYBE) ? STALL_MAYBE : STALL_YES;
    endfunction

    function void stall_count(int verdict);
      if (verdict == STALL_YES)
        stall_low++;
      if (verdict != STALL_NO)
        stall_high++;
    endfunction

    // A CONTROL write takes effect on one edge between its request and its response. The cycles of
    // that window wait until a lane with room shows the edge on hit_ready; otherwise the response
    // settles them over every edge still possible.
    function void control_write(bit enable, bit flush, bit clear);
      if (enable == stall_enable && !flush && !clear)
        return;
      if (window_open && !window_settled)
        bench_error("bench: a CONTROL write began while the last one was still open");
      window_open = 1'b1;
      window_settled = 1'b0;
      window_enable = enable;
      window_flush = flush;
      window_clear = clear;
      window_first = 1'b1;
      window_all_low = 1'b0;
      window_last_old = -1;
      window_old.delete();
      window_early.delete();
      window_late.delete();
      if (stall_enable && !enable && stall_flush == FLUSH_NONE)
        window_kind = EDGE_ENABLE_CLEAR;
      else if (stall_enable && flush && stall_flush == FLUSH_NONE)
        window_kind = EDGE_FLUSH;
      else if (!stall_enable && enable && !flush)
        window_kind = EDGE_ENABLE_SET;
      else
        window_kind = EDGE_HIDDEN;
    endfunction

    function void control_done();
      if (window_open && !window_settled)
        settle_window(1'b0);
      window_open = 1'b0;
    endfunction

    // Takes the fewest and the most stall cycles over the edges left: the cycles up to the edge keep
    // the old setting and the later ones the new. A CLEAR keeps only the cycle that ends on its edge.
    function void settle_window(bit shown);
      longint fewest;
      longint most;
      fewest = 64'h7FFF_FFFF_FFFF_FFFF;
      most = 0;
      for (int last = window_last_old; last < window_old.size(); last++) begin
        longint low;
        longint high;
        int     verdict;
        low = 0;
        high = 0;
        foreach (window_old[c]) begin
          if (c > last)
            verdict = shown ? window_early[c] : window_late[c];
          else if (window_clear && c < last)
            verdict = STALL_NO;
          else
            verdict = window_old[c];
          if (verdict == STALL_YES)
            low++;
          if (verdict != STALL_NO)
            high++;
        end
        if (low < fewest)
          fewest = low;
        if (high > most)
          most = high;
      end
      if (window_clear) begin
        stall_low = 0;
        stall_high = 0;
      end
      stall_low += fewest;
      stall_high += most;
      stall_enable = window_enable;
      if (window_flush)
        stall_flush = shown ? FLUSH_RUNNING : FLUSH_MAYBE;
      window_settled = 1'b1;
    endfunction

    // One clk cycle at the hit ports, judged on the edge that ends it. The fill bound is zero after a
    // reset, one in a cycle with hit_ready high, and rises by one for each record taken. While ENABLE
    // is set, no flush runs and the core is out of reset, hit_ready low on a lane that can be full
    // means that it is full. Settled is false until hit_ready no longer follows the reset.
    function void hit_cycle(bit in_reset, bit settled, bit [3:0] valid, bit [3:0] ready);
      bit held;
      bit any_ready;
      bit room_low;
      bit must_old;
      bit must_new;

      if (in_reset) begin
        foreach (lane_fill[i])
          lane_fill[i] = 0;
        if (window_open && !window_settled) begin
          window_old.push_back(STALL_NO);
          window_early.push_back(STALL_NO);
          window_late.push_back(STALL_NO);
        end
        return;
      end

      held = 1'b0;
      room_low = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (ready[i] && lane_fill[i] > 1)
          lane_fill[i] = 1;
        if (valid[i] && !ready[i] && lane_fill[i] == 2)
          held = 1'b1;
        if (settled && !ready[i] && lane_fill[i] < 2)
          room_low = 1'b1;
      end
      any_ready = settled && ready != 4'h0;
      if (any_ready)
        stall_flush = FLUSH_NONE;

      if (window_open && !window_settled) begin
        case (window_kind)
          EDGE_ENABLE_CLEAR: begin
            must_old = any_ready;
            must_new = room_low;
          end
          // After a cycle with every lane low the flush may already be over, so a high lane proves nothing.
          EDGE_FLUSH: begin
            must_old = any_ready && !window_all_low;
            must_new = room_low;
          end
          EDGE_ENABLE_SET: begin
            must_old = room_low && stall_flush == FLUSH_NONE;
            must_new = any_ready;
          end
          default: begin
            must_old = 1'b0;
            must_new = 1'b0;
          end
        endcase
        if (window_first)
          must_old = 1'b1;
        window_first = 1'b0;
        if (settled && ready == 4'h0)
          window_all_low = 1'b1;

        if (must_new) begin
          if (must_old)
            bench_error($sformatf("hit_ready %b fits no single edge of the CONTROL write in flight", ready));
          else
            settle_window(1'b1);
          stall_count(stall_verdict(held, stall_enable, stall_flush));
        end
        else begin
          window_old.push_back(stall_verdict(held, stall_enable, stall_flush));
          window_early.push_back(stall_verdict(held, window_enable, window_flush ? FLUSH_RUNNING : stall_flush));
          window_late.push_back(stall_verdict(held, window_enable, window_flush ? FLUSH_MAYBE : stall_flush));
          if (must_old)
            window_last_old = window_old.size() - 1;
        end
      end
      else
        stall_count(stall_verdict(held, stall_enable, stall_flush));

      for (int i = 0; i < LANES; i++)
        if (valid[i] && ready[i] && lane_fill[i] < 2)
          lane_fill[i]++;
    endfunction

    // Range that STALL_CYCLES can read while a write's window is still open.
    function void stall_range(output longint low, output longint high);
      low = stall_low;
      high = stall_high;
      if (window_open && !window_settled) begin
        if (window_clear)
          low = 0;
        foreach (window_old[c])
          if (window_old[c] != STALL_NO || window_late[c] != STALL_NO)
            high++;
      end
    endfunction

    function void end_cycle();
      bit [3:0]  bank_lanes [BANKS];
      int        bank_records [BANKS];
      longint    bank_stream [BANKS];
      bit        bank_mixed [BANKS];
      bit [3:0]  lanes_elsewhere [BANKS];
      longint    s;
      int        b;
      int        t;

      for (int i = 0; i < BANKS; i++) begin
        bank_lanes[i] = 4'b0;
        bank_records[i] = 0;
        bank_stream[i] = 0;
        bank_mixed[i] = 1'b0;
        lanes_elsewhere[i] = 4'b0;
      end

      // A record that an earlier cycle sent to another bank can still wait at its lane's head in S1
      // and hold back the lane's next record, so such a lane cannot be counted on to join a merge.
      for (int l = 0; l < LANES; l++)
        for (int o = 0; o < BANKS; o++)
          if ((lane_banks[l] & ~(4'b1 << o)) != 4'b0)
            lanes_elsewhere[o][l] = 1'b1;
      foreach (cycle_tids[i]) begin
        t = cycle_tids[i];
        b = record_bank[t];
        s = stream_id(record_key[t], record_hint[t]);
        if (bank_records[b] > 0 && bank_stream[b] != s)
          bank_mixed[b] = 1'b1;
        bank_stream[b] = s;
        bank_records[b]++;
        bank_lanes[b][record_lane[t]] = 1'b1;
        lane_banks[record_lane[t]][b] = 1'b1;
        for (int o = 0; o < BANKS; o++)
          if (o != b)
            lanes_elsewhere[o][record_lane[t]] = 1'b1;
      end

      // exactness of each bank's append order
      for (int i = 0; i < BANKS; i++) begin
        if (!exact[i])
          continue;
        if (bank_lanes[i] != 4'b0) begin
          if (lane_set[i] == 4'b0)
            lane_set[i] = bank_lanes[i];
          else if (bank_lanes[i] != lane_set[i])
            drop_exact(i);
        end
        if (exact[i] && $countones(lane_set[i]) > 1) begin
          if (!merge || !merge_steady || bank_mixed[i] || (lanes_elsewhere[i] & lane_set[i]) != 4'b0)
            drop_exact(i);
        end
      end

      // appends in predicted order
      foreach (cycle_tids[i]) begin
        t = cycle_tids[i];
        b = record_bank[t];
        s = stream_id(record_key[t], record_hint[t]);
        record_exact[t] = exact[b];
        if (exact[b])
          bucket_order[s].push_back(t);
        if (!open_count.exists(s) || open_count[s] == 0) begin
          int full_ways;
          open_count[s] = 0;
          open_since[s] = cycle;
          open_bank[s] = b;
          set_open[b][record_set[t]]++;
          bank_open[b]++;
          // Without an exact append order a bucket that fills late can still hold its way.
          if (cycle - last_close[b][record_set[t]] > 64)
            recent_closes[b][record_set[t]] = 0;
          full_ways = set_open[b][record_set[t]] + (exact[b] ? 0 : recent_closes[b][record_set[t]]);
          if (full_ways > WAYS)
            allow_partial(b, 1'b1);
        end
        open_count[s]++;
        if (open_count[s] == WARP_SIZE) begin
          open_count[s] = 0;
          set_open[b][record_set[t]]--;
          bank_open[b]--;
          if (cycle - last_close[b][record_set[t]] > 64)
            recent_closes[b][record_set[t]] = 0;
          recent_closes[b][record_set[t]]++;
          last_close[b][record_set[t]] = cycle;
          if (closes_exact(b)) begin
            int n;
            n = bucket_order[s].size();
            for (int k = n - WARP_SIZE; k < n; k++)
              full_fifo[b].push_back(bucket_order[s][k]);
          end
        end
      end

      // append counter
      for (int i = 0; i < BANKS; i++) begin
        if (bank_records[i] == 0)
          continue;
        if (exact[i] && $countones(lane_set[i]) > 1) begin
          appends_known++;
          if (bank_records[i] > 1)
            merges_known++;
        end
        else if (exact[i] || (!merge && merge_steady))
          appends_known += bank_records[i];
        else
          loose_records += bank_records[i];
      end

      // page low mark within reach
      for (int i = 0; i < BANKS; i++)
        if ((bank_live[i] + 3 * bank_open[i]) / 4 > PAGES - LOW_MARK - 12)
          allow_partial(i, 1'b1);

      if (cycle % 8 == 0)
        reach_timeouts();

      cycle_tids.delete();
    endfunction

    // Timeouts within reach of the next eight cycles. A write that turns timeouts on calls it at
    // once, since its buckets may already be old enough.
    function void reach_timeouts();
      if (timeout_en)
        foreach (open_count[k])
          if (open_count[k] > 0 && cycle - open_since[k] + 8 >= timeout_floor)
            allow_partial(open_bank[k], 1'b0);
    endfunction

    // WARPS

    function void warp(bit [31:0] key, bit [383:0] tid_bus, bit [31:0] mask);
      int          n;
      int          tids [$];
      int          t;
      int          b;
      bit [7:0]    hint;
      longint      s;
      int          lane_position [LANES];
      bit          all_exact;
      int          exact_count;
      bit          usable;
      bit          seen [int];
      warp_entry_t entry;

      warps_total++;
      n = $countones(mask);
      if (n == 0 || mask != ((n == WARP_SIZE) ? 32'hFFFF_FFFF : ((32'h1 << n) - 32'h1))) begin
        bench_error($sformatf("warp mask %08h is not (1 << count) - 1", mask));
        n = 0;
        for (int j = 0; j < WARP_SIZE; j++)
          if (mask[j])
            n = j + 1;
      end
      for (int j = n; j < WARP_SIZE; j++)
        if (tid_bus[12 * j +: 12] != 12'h0) begin
          bench_error($sformatf("warp lane %0d beyond count %0d carries thread ID %0d", j, n, tid_bus[12 * j +: 12]));
          break;
        end

      usable = 1'b1;
      for (int j = 0; j < n; j++) begin
        t = tid_bus[12 * j +: 12];
        if (!live[t] || seen.exists(t)) begin
          bench_error($sformatf("warp key %08h lane %0d: thread ID %0d was not accepted or already left", key, j, t));
          usable = 1'b0;
        end
        else begin
          seen[t] = 1'b1;
          tids.push_back(t);
        end
      end
      if (tids.size() == 0)
        return;

      b = record_bank[tids[0]];
      hint = record_hint[tids[0]];
      s = stream_id(key, hint);
      foreach (tids[j]) begin
        t = tids[j];
        if (record_key[t] != key) begin
          bench_error($sformatf("warp key %08h carries thread ID %0d of key %08h", key, t, record_key[t]));
          usable = 1'b0;
        end
        else if (record_hint[t] != hint) begin
          bench_error($sformatf("warp key %08h mixes hints %02h and %02h", key, hint, record_hint[t]));
          usable = 1'b0;
        end
      end

      // lane order
      if (usable) begin
        for (int l = 0; l < LANES; l++)
          lane_position[l] = 0;
        foreach (tids[j]) begin
          longint ls;
          int     l;
          t = tids[j];
          l = record_lane[t];
          ls = lane_stream_id(key, hint, l);
          if (lane_order[ls].size() <= lane_position[l] || lane_order[ls][lane_position[l]] != t) begin
            bench_error($sformatf("warp key %08h lane %0d: thread ID %0d from hit lane %0d left out of its acceptance order", key, j, t, l));
            break;
          end
          lane_position[l]++;
        end
      end

      // exact contents, which always lead the warp
      exact_count = 0;
      foreach (tids[j])
        if (record_exact[tids[j]]) begin
          if (exact_count != j)
            bench_error($sformatf("warp key %08h lane %0d: thread ID %0d follows records accepted after it", key, j, tids[j]));
          exact_count++;
        end
      all_exact = usable && exact_count == tids.size();
      if (usable && exact_count > 0) begin
        if (all_exact)
          warps_exact++;
        if (bucket_order[s].size() < exact_count)
          bench_error($sformatf("warp key %08h: %0d records, bucket order knows %0d", key, exact_count, bucket_order[s].size()));
        else
          for (int j = 0; j < exact_count; j++)
            if (bucket_order[s][j] != tids[j]) begin
              bench_error($sformatf("warp key %08h lane %0d: thread ID %0d, expected %0d", key, j, tids[j], bucket_order[s][j]));
              break;
            end
      end

      // full and partial warps
      if (n == WARP_SIZE) begin
        full_seen++;
        if (usable && closes_exact(b)) begin
          if (full_fifo[b].size() < WARP_SIZE)
            bench_error($sformatf("bank %0d sent a full warp of key %08h that no bucket had filled", b, key));
          else begin
            warps_in_order++;
            for (int j = 0; j < WARP_SIZE; j++)
              if (full_fifo[b][j] != tids[j]) begin
                bench_error($sformatf("bank %0d full warp key %08h out of closing order: lane %0d thread ID %0d, expected %0d", b, key, j, tids[j], full_fifo[b][j]));
                break;
              end
            for (int j = 0; j < WARP_SIZE; j++)
              void'(full_fifo[b].pop_front());
          end
        end
      end
      else begin
        partial_seen++;
        warps_partial++;
        if (!may_partial[b] && !flush_active)
          bench_error($sformatf("bank %0d sent a partial warp of %0d records (key %08h) with no timeout, eviction, low mark or flush due", b, n, key));
        else if (!may_evict[b] && !flush_active && cycle - record_cycle[tids[0]] <= timeout_floor)
          bench_error($sformatf("bank %0d timed out a bucket of key %08h %0d cycles after its first record, limit allows %0d", b, key, cycle - record_cycle[tids[0]], timeout_floor + 1));
        else if (!may_evict[b] && !flush_active && !timeout_en && record_cycle[tids[0]] >= timeout_off)
          bench_error($sformatf("bank %0d timed out a bucket of key %08h opened %0d cycles after timeouts went off", b, key, record_cycle[tids[0]] - timeout_off));
        else if (usable && closes_exact(b)) begin
          if (full_fifo[b].size() > 0)
            bench_error($sformatf("bank %0d sent a partial warp before the full warp of an earlier bucket", b));
          if (!open_count.exists(s) || open_count[s] != n)
            bench_error($sformatf("bank %0d partial warp key %08h has %0d records, its bucket holds %0d", b, key, n, open_count.exists(s) ? open_count[s] : 0));
        end
        if (open_count.exists(s) && open_count[s] > 0) begin
          open_count[s] = (open_count[s] > n) ? open_count[s] - n : 0;
          if (open_count[s] == 0) begin
            set_open[b][record_set[tids[0]]]--;
            bank_open[b]--;
          end
        end
      end

      // log
      entry.bank = b;
      entry.key = key;
      entry.hint = hint;
      entry.count = n;
      entry.cycle = cycle;
      entry.first_accept = record_cycle[tids[0]];
      warp_log.push_back(entry);

      // release
      foreach (tids[j])
        release_record(tids[j]);
    endfunction

    function void release_record(int t);
      longint ls;
      longint s;
      s = stream_id(record_key[t], record_hint[t]);
      ls = lane_stream_id(record_key[t], record_hint[t], record_lane[t]);
      for (int i = 0; i < lane_order[ls].size(); i++)
        if (lane_order[ls][i] == t) begin
          lane_order[ls].delete(i);
          break;
        end
      if (lane_order[ls].size() == 0)
        lane_order.delete(ls);
      if (bucket_order.exists(s)) begin
        for (int i = 0; i < bucket_order[s].size(); i++)
          if (bucket_order[s][i] == t) begin
            bucket_order[s].delete(i);
            break;
          end
        if (bucket_order[s].size() == 0)
          bucket_order.delete(s);
      end
      if (record_pre_flush[t])
        pre_flush_count--;
      record_pre_flush[t] = 1'b0;
      live[t] = 1'b0;
      live_count--;
      bank_live[record_bank[t]]--;
      freed.push_back(t);
    endfunction

    // COUNTERS

    function void check_counters(counters_t c, string where);
      longint appends_low;
      longint appends_high;
      longint merges_high;
      longint stalls_low;
      longint stalls_high;
      if (c.records != records[31:0])
        bench_error($sformatf("%s: RECORDS %0d, expected %0d", where, c.records, records));
      appends_low = appends_known + (loose_records + 3) / 4;
      appends_high = appends_known + loose_records;
      merges_high = merges_known + loose_records / 2;
      if (c.appends < appends_low || c.appends > appends_high)
        bench_error($sformatf("%s: APPENDS %0d, expected %0d to %0d", where, c.appends, appends_low, appends_high));
      if (c.merges < merges_known || c.merges > merges_high)
        bench_error($sformatf("%s: MERGES %0d, expected %0d to %0d", where, c.merges, merges_known, merges_high));
      if (longint'(c.records) > longint'(c.appends) + 3 * longint'(c.merges) || longint'(c.records) < longint'(c.appends) + longint'(c.merges))
        bench_error($sformatf("%s: RECORDS %0d cannot come from APPENDS %0d with MERGES %0d", where, c.records, c.appends, c.merges));
      if (c.full_warps != full_seen[31:0])
        bench_error($sformatf("%s: FULL_WARPS %0d, %0d full warps left", where, c.full_warps, full_seen));
      if (longint'(c.timeout_warps) + longint'(c.evict_warps) != partial_seen)
        bench_error($sformatf("%s: TIMEOUT_WARPS %0d and EVICT_WARPS %0d, %0d partial warps left", where, c.timeout_warps, c.evict_warps, partial_seen));
      if (!timeout_reason && c.timeout_warps != 0)
        bench_error($sformatf("%s: TIMEOUT_WARPS %0d with no bucket old enough to time out", where, c.timeout_warps));
      if (!evict_reason && c.evict_warps != 0)
        bench_error($sformatf("%s: EVICT_WARPS %0d with no full set, low mark or flush", where, c.evict_warps));
      stall_range(stalls_low, stalls_high);
      if (c.stall_cycles < stalls_low || c.stall_cycles > stalls_high)
        bench_error($sformatf("%s: STALL_CYCLES %0d, expected %0d to %0d", where, c.stall_cycles, stalls_low, stalls_high));
    endfunction

  endclass

endpackage
