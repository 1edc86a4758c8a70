// Bucket pipeline of the bank, in which P0 chooses, P1 looks up and decides, and P2 writes.
module hsr_bank_pipe #(
  parameter int DIR_WAYS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // CONFIGURATION
  input  logic                      timeout_en,
  input  logic [7:0]                timeout_limit,

  // INPUT QUEUE
  input  logic                      head_valid,
  input  logic [1:0]                head_slot,
  input  logic [5:0]                head_set,
  output logic                      pop,
  output logic [1:0]                read_slot,
  input  logic [31:0]               read_key,
  input  logic [7:0]                read_hint,
  input  logic [2:0]                read_count,
  input  logic [47:0]               read_tid,

  // SCANNER
  input  logic                      drain_valid,
  input  logic [5:0]                drain_set,
  input  logic [DIR_WAYS-1:0]       drain_way,
  input  logic                      drain_timeout,
  output logic                      drain_take,

  // BUCKET STATE
  output logic [7:0]                state_high,
  output logic [7:0]                state_low,
  input  logic [DIR_WAYS-1:0]       state_valid,
  input  logic [DIR_WAYS-1:0][7:0]  state_age,
  output logic                      update,
  output logic [5:0]                update_set,
  output logic [DIR_WAYS-1:0]       update_way,
  output logic                      update_valid,

  // DIRECTORY
  output logic                      dir_read_en,
  output logic [5:0]                dir_read_set,
  input  logic [DIR_WAYS-1:0][63:0] dir_read_entry,
  output logic [DIR_WAYS-1:0]       dir_write_en,
  output logic [5:0]                dir_write_set,
  output logic [63:0]               dir_write_entry,

  // FREE PAGES
  input  logic [9:0]                free_total,
  input  logic [2:0]                best_bank,
  input  logic [8:0]                best_page,
  input  logic [8:0]                alt_page,
  output logic                      take_soon,
  output logic                      take,
  output logic                      take_alt,

  // PAGE WRITES
  output logic [7:0]                page_write_en,
  output logic [7:0][5:0]           page_write_index,
  output logic [7:0][4:0]           page_write_mask,
  output logic [56:0]               page_write_word,

  // WALKER
  input  logic [3:0]                walker_queued,
  output logic                      desc_valid,
  output logic [31:0]               desc_key,
  output logic [8:0]                desc_head,
  output logic [5:0]                desc_count,

  // EVENTS
  output logic                      evt_full,
  output logic                      evt_timeout,
  output logic                      evt_evict,

  output logic                      busy
);

  typedef struct packed {
    logic [31:0] key;
    logic [7:0]  hint;
    logic [8:0]  head;
    logic [8:0]  tail;
    logic [5:0]  count;
  } entry_t;

  // P1 REGISTER
  logic                p1_valid_q;
  logic                p1_drain_q;
  logic                p1_timeout_q;
  logic [5:0]          p1_set_q;
  logic [1:0]          p1_slot_q;
  logic [DIR_WAYS-1:0] p1_way_q;
  logic [7:0]          p1_high_q;     // set decoded for the state read
  logic [7:0]          p1_low_q;
  logic                p1_near_q;     // same set as the operation in P2
  logic                p1_far_q;      // same set as the P3 copy

  // P2 REGISTER
  logic                p2_valid_q;
  logic [5:0]          p2_set_q;
  entry_t              p2_entry_q;
  logic                p2_full_q;
  logic                p2_timeout_q;
  logic                p2_evict_q;

  // P3 COPY
  logic [DIR_WAYS-1:0] p3_write_q;
  entry_t              p3_entry_q;

  // P0
  logic [4:0] in_flight;
  logic       room;
  logic       append_in_p1;
  logic       page_ok;
  logic       issue_drain;
  logic       issue_append;

  // Every operation in flight must find room for a descriptor in the walker queue.
  assign in_flight = {1'b0, walker_queued} + {4'd0, p1_valid_q} + {4'd0, p2_valid_q};
  assign room = in_flight <= 5'd7;

  // With 65 free pages at least two page banks hold one, so the new page never meets the tail's bank.
  assign append_in_p1 = p1_valid_q && !p1_drain_q;
  assign page_ok = append_in_p1 ? (free_total >= 10'd66) : (free_total >= 10'd65);

  assign issue_drain = drain_valid && room;
  assign issue_append = !drain_valid && head_valid && room && page_ok;
  assign pop = issue_append;
  assign drain_take = issue_drain;
  assign dir_read_en = issue_drain || issue_append;
  assign dir_read_set = drain_valid ? drain_set : head_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
      p1_drain_q <= 1'b0;
      p1_timeout_q <= 1'b0;
      p1_set_q <= 6'd0;
      p1_slot_q <= 2'd0;
      p1_way_q <= '0;
      p1_high_q <= 8'd0;
      p1_low_q <= 8'd0;
      p1_near_q <= 1'b0;
      p1_far_q <= 1'b0;
    end else begin
      p1_valid_q <= dir_read_en;
      p1_drain_q <= drain_valid;
      p1_timeout_q <= drain_timeout;
      p1_set_q <= dir_read_set;
      p1_slot_q <= head_slot;
      p1_way_q <= drain_way;
      p1_high_q <= 8'd1 << dir_read_set[5:3];
      p1_low_q <= 8'd1 << dir_read_set[2:0];
      p1_near_q <= dir_read_set == p1_set_q;
      p1_far_q <= dir_read_set == p2_set_q;
    end
  end

  // P1 BYPASS
  // The ways return the word as it was before the edge of the read, which misses the write of the
  // operation in P2 and the write made on that edge (kept in the P3 copy). Valid bits and ages are
  // read live, so only P2's update is missing there. The set matches are found in P0, off the
  // path from the ways' outputs.
  entry_t [DIR_WAYS-1:0]    entry;
  logic [DIR_WAYS-1:0]      valid;
  logic [DIR_WAYS-1:0][7:0] age;

  assign state_high = p1_high_q;
  assign state_low = p1_low_q;
  assign read_slot = p1_slot_q;

  for (genvar w = 0; w < DIR_WAYS; w++) begin : g_bypass
    logic p2_match;
    logic p3_match;
    logic update_match;

    assign p2_match = p1_near_q && dir_write_en[w];
    assign p3_match = p1_far_q && p3_write_q[w];
    assign entry[w] = p2_match ? p2_entry_q : (p3_match ? p3_entry_q : entry_t'(dir_read_entry[w]));

    assign update_match = p1_near_q && update && update_way[w];
    assign valid[w] = update_match ? update_valid : state_valid[w];
    assign age[w] = update_match ? 8'd0 : state_age[w];
  end

  // P1 LOOKUP
  logic                append;
  logic [DIR_WAYS-1:0] hit;
  logic                hit_any;
  logic                all_valid;
  logic [DIR_WAYS-1:0] free_way;
  logic [DIR_WAYS-1:0] oldest;
  logic [DIR_WAYS-1:0] way;

  logic [DIR_WAYS-1:0] way_need;
  logic [DIR_WAYS-1:0] way_close;
  logic [DIR_WAYS-1:0] way_tail_best;

  assign append = p1_valid_q && !p1_drain_q;

  for (genvar w = 0; w < DIR_WAYS; w++) begin : g_lookup
    logic [DIR_WAYS-1:0] older;
    logic [1:0]          base;

    assign hit[w] = valid[w] && (entry[w].key == read_key) && (entry[w].hint == read_hint);

    // What a hit on this way would need, worked out beside the compare
    assign base = entry[w].count[1:0];
    assign way_need[w] = (base == 2'd0) || (({1'b0, base} + read_count) > 3'd4);
    assign way_close[w] = (entry[w].count + {3'd0, read_count}) >= 6'd32;
    assign way_tail_best[w] = entry[w].tail[8:6] == best_bank;

    // Highest age, lowest way among equals
    for (genvar v = 0; v < DIR_WAYS; v++) begin : g_against
      if (v < w) begin : g_lower
        assign older[v] = age[w] > age[v];
      end else if (v > w) begin : g_higher
        assign older[v] = age[w] >= age[v];
      end else begin : g_self
        assign older[v] = 1'b1;
      end
    end
    assign oldest[w] = &older;
  end

  assign hit_any = |hit;
  assign all_valid = &valid;
  assign free_way = ~valid & (valid + DIR_WAYS'(1));
  assign way = hit_any ? hit : (all_valid ? oldest : free_way);

  // Entries of the hit way, of the way that leaves, and of the drained way
  logic [DIR_WAYS-1:0] leave_way;
  entry_t              hit_entry;
  entry_t              leave_entry;

  assign leave_way = p1_drain_q ? p1_way_q : way;

  always_comb begin
    hit_entry = '0;
    leave_entry = '0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      hit_entry = hit_entry | (entry[w] & {64{hit[w]}});
      leave_entry = leave_entry | (entry[w] & {64{leave_way[w]}});
    end
  end

  // P1 COUNT AND PAGES
  logic [1:0] slot_base;
  logic       need_page;
  logic [5:0] total;
  logic       close;
  logic       restart;
  logic [8:0] new_page;
  logic [7:0] new_bank;
  logic [7:0] best_onehot;
  logic [7:0] alt_onehot;
  logic [7:0] tail_bank;
  logic       tail_write;
  logic [3:0] tail_slot;
  logic [3:0] new_slot;
  logic [3:0] in_use;
  logic [3:0] from_base;
  logic [3:0][11:0] rotated;

  assign slot_base = hit_entry.count[1:0];
  assign need_page = !hit_any || |(hit & way_need);
  assign total = hit_entry.count + {3'd0, read_count};
  assign close = |(hit & way_close);
  assign restart = close && (total[1:0] != 2'd0);

  // The new page comes from the best bank, or from the alternative when the tail sits in the best.
  assign take_alt = |(hit & way_tail_best);
  assign take_soon = append;
  assign take = append && need_page;
  assign new_page = take_alt ? alt_page : best_page;
  assign best_onehot = 8'd1 << best_page[8:6];
  assign alt_onehot = 8'd1 << alt_page[8:6];
  assign new_bank = take_alt ? alt_onehot : best_onehot;
  assign tail_bank = 8'd1 << hit_entry.tail[8:6];
  assign tail_write = append && hit_any;

  // Record i goes to slot (count + i) mod 4, of the tail page or, past slot 3, of the new page.
  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic [1:0] record;

    assign record = 2'(j) - slot_base;
    assign in_use[j] = {1'b0, record} < read_count;
    assign rotated[j] = read_tid[12 * record +: 12];
  end

  assign from_base = 4'b1111 << slot_base;
  assign tail_slot = (slot_base != 2'd0) ? (from_base & in_use) : 4'd0;
  assign new_slot = (slot_base != 2'd0) ? (~from_base & in_use) : in_use;

  // P1 DRAIN CHECK
  logic [7:0] drain_age;
  logic       drain_pass;

  always_comb begin
    drain_age = 8'd0;
    for (int w = 0; w < DIR_WAYS; w++) begin
      drain_age = drain_age | (age[w] & {8{p1_way_q[w]}});
    end
  end

  assign drain_pass = p1_valid_q && p1_drain_q && |(p1_way_q & valid)
                      && (!p1_timeout_q || (timeout_en && (drain_age >= timeout_limit)));

  // P1 RESULT
  logic   evicting;
  logic   dir_write;
  entry_t fresh;

  assign evicting = append && !hit_any && all_valid;
  assign dir_write = append && !(close && !restart);
  assign fresh.key = read_key;
  assign fresh.hint = read_hint;
  assign fresh.head = (hit_any && !restart) ? hit_entry.head : new_page;
  assign fresh.tail = need_page ? new_page : hit_entry.tail;
  assign fresh.count = close ? {4'd0, total[1:0]} : total;

  // P2 REGISTER, CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
      p2_set_q <= 6'd0;
      dir_write_en <= '0;
      update <= 1'b0;
      update_way <= '0;
      update_valid <= 1'b0;
      page_write_en <= 8'd0;
      desc_valid <= 1'b0;
      p2_full_q <= 1'b0;
      p2_timeout_q <= 1'b0;
      p2_evict_q <= 1'b0;
    end else begin
      p2_valid_q <= p1_valid_q;
      p2_set_q <= p1_set_q;
      dir_write_en <= dir_write ? way : '0;
      update <= (append && (!hit_any || close)) || drain_pass;
      update_way <= leave_way;
      update_valid <= !p1_drain_q && (!close || restart);
      page_write_en <= (tail_write ? tail_bank : 8'd0) | (take ? new_bank : 8'd0);
      desc_valid <= (append && close) || evicting || drain_pass;
      p2_full_q <= append && close;
      p2_timeout_q <= drain_pass && p1_timeout_q;
      p2_evict_q <= evicting || (drain_pass && !p1_timeout_q);
    end
  end

  // P2 REGISTER, DATA
  logic p2_gclk;

  hsr_clock_gate u_p2_gate (
    .clk     (clk),
    .en      (p1_valid_q),
    .test_en (scan_en),
    .gclk    (p2_gclk)
  );

  always_ff @(posedge p2_gclk) begin
    p2_entry_q <= fresh;
    page_write_word <= {new_page, rotated[3], rotated[2], rotated[1], rotated[0]};
    desc_key <= leave_entry.key;
    desc_head <= leave_entry.head;
    desc_count <= (append && hit_any) ? 6'd32 : leave_entry.count;
  end

  for (genvar b = 0; b < 8; b++) begin : g_page
    logic tail_here;

    assign tail_here = tail_write && tail_bank[b];

    always_ff @(posedge p2_gclk) begin
      page_write_index[b] <= tail_here ? hit_entry.tail[5:0] : new_page[5:0];
      page_write_mask[b] <= tail_here ? {need_page, tail_slot} : {1'b0, new_slot};
    end
  end

  // P2 OUTPUTS
  assign dir_write_set = p2_set_q;
  assign dir_write_entry = p2_entry_q;
  assign update_set = p2_set_q;
  assign busy = p1_valid_q || p2_valid_q;

  // P3 COPY
  logic p3_gclk;

  hsr_clock_gate u_p3_gate (
    .clk     (clk),
    .en      (|dir_write_en),
    .test_en (scan_en),
    .gclk    (p3_gclk)
  );

  always_ff @(posedge p3_gclk) begin
    p3_entry_q <= p2_entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_write_q <= '0;
    end else begin
      p3_write_q <= dir_write_en;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_full <= 1'b0;
      evt_timeout <= 1'b0;
      evt_evict <= 1'b0;
    end else begin
      evt_full <= p2_full_q;
      evt_timeout <= p2_timeout_q;
      evt_evict <= p2_evict_q;
    end
  end

  // CHECKS
  a_one_hit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !append || ((hit & (hit - DIR_WAYS'(1))) == '0));
  a_pages_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(tail_write && take) || (hit_entry.tail[8:6] != new_page[8:6]));

endmodule
