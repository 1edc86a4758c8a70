// Free-page pool with the free vector, one prefetched page per page bank, the counts and the bank ranking.
module hsr_bank_pool (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // TAKE BY P1
  input  logic            take_soon,          // an append in P1 may take a page
  input  logic            take,
  input  logic            take_alt,
  output logic [2:0]      best_bank,
  output logic [8:0]      best_page,
  output logic [8:0]      alt_page,

  // PAGES FREED BY THE WALKER
  input  logic [1:0]      free_valid,
  input  logic [1:0][8:0] free_page,

  output logic [9:0]      free_total
);

  logic [7:0]       prefetch_valid;
  logic [7:0][5:0]  prefetch_index;
  logic [7:0][6:0]  count;
  logic [9:0]       total_q;
  logic [2:0]       best_q;
  logic [2:0]       second_q;

  function automatic logic [2:0] encode(logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      index = index | (onehot[i] ? 3'(i) : 3'd0);
    end
    return index;
  endfunction

  // CANDIDATE PAGES
  // The ranking is one cycle old. The bank ranked second can have lost its last page to the take
  // of that cycle, and then every other bank holds at most one page, so the lowest non-empty bank
  // other than the best is an equal choice.
  logic [7:0] other_banks;
  logic [7:0] spare_onehot;
  logic [2:0] spare_bank;
  logic [2:0] alt_bank;
  logic [7:0] best_onehot;
  logic [7:0] alt_onehot;

  assign other_banks = prefetch_valid & ~(8'd1 << best_q);
  assign spare_onehot = other_banks & (~other_banks + 8'd1);
  assign spare_bank = encode(spare_onehot);
  assign alt_bank = prefetch_valid[second_q] ? second_q : spare_bank;
  assign best_bank = best_q;
  assign best_page = {best_q, prefetch_index[best_q]};
  assign alt_page = {alt_bank, prefetch_index[alt_bank]};
  assign best_onehot = 8'd1 << best_q;
  assign alt_onehot = 8'd1 << alt_bank;
  assign free_total = total_q;

  // PAGE BANKS
  logic [7:0] take_bank;
  logic [7:0] free_bank;
  logic [1:0] free_count;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [63:0]     vector_q;
    logic            prefetch_valid_q;
    logic [5:0]      prefetch_index_q;
    logic [6:0]      count_q;
    logic            free_first;
    logic            free_second;
    logic [5:0]      free_index;
    logic [7:0][7:0] group_bits;
    logic [7:0][7:0] inside_first;
    logic [7:0][2:0] inside_index;
    logic [7:0]      group_any;
    logic [7:0]      group_first;
    logic [2:0]      group_index;
    logic [63:0]     lowest_onehot;
    logic [5:0]      lowest_index;
    logic            have;
    logic            load;
    logic            keep_free;
    logic [63:0]     clear_bits;
    logic [63:0]     set_bits;
    logic            gclk;

    assign take_bank[b] = take && (take_alt ? alt_onehot[b] : best_onehot[b]);
    assign free_first = free_valid[0] && (free_page[0][8:6] == 3'(b));
    assign free_second = free_valid[1] && (free_page[1][8:6] == 3'(b));
    assign free_bank[b] = free_first || free_second;
    assign free_index = free_first ? free_page[0][5:0] : free_page[1][5:0];

    // Lowest free index, as the lowest group of eight and the lowest bit inside it
    for (genvar g = 0; g < 8; g++) begin : g_group
      assign group_bits[g] = vector_q[8 * g +: 8];
      assign group_any[g] = |group_bits[g];
      assign inside_first[g] = group_bits[g] & (~group_bits[g] + 8'd1);
      assign inside_index[g] = encode(inside_first[g]);
      assign lowest_onehot[8 * g +: 8] = group_first[g] ? inside_first[g] : 8'd0;
    end

    assign group_first = group_any & (~group_any + 8'd1);
    assign group_index = encode(group_first);
    assign have = |group_any;

    always_comb begin
      lowest_index = 6'd0;
      for (int g = 0; g < 8; g++) begin
        lowest_index = lowest_index | (group_first[g] ? {group_index, inside_index[g]} : 6'd0);
      end
    end

    // The register reloads on the edge that takes its page, and when it is empty.
    // A freed page goes straight into the register only when the vector has nothing to give.
    assign load = !prefetch_valid_q || take_bank[b];
    assign keep_free = !(load && !have);
    assign clear_bits = (load && have) ? lowest_onehot : 64'd0;
    assign set_bits = (free_bank[b] && keep_free) ? (64'd1 << free_index) : 64'd0;

    // The gate opens for any append in P1, so the late take stays off its enable.
    hsr_clock_gate u_gate (
      .clk     (clk),
      .en      (!prefetch_valid_q || take_soon || free_bank[b] || !rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        vector_q <= {64{1'b1}};
        prefetch_valid_q <= 1'b0;
        prefetch_index_q <= 6'd0;
        count_q <= 7'd64;
      end else begin
        vector_q <= (vector_q & ~clear_bits) | set_bits;
        if (load) begin
          prefetch_valid_q <= have || free_bank[b];
          prefetch_index_q <= have ? lowest_index : free_index;
        end
        count_q <= count_q + {6'd0, free_bank[b]} - {6'd0, take_bank[b]};
      end
    end

    assign prefetch_valid[b] = prefetch_valid_q;
    assign prefetch_index[b] = prefetch_index_q;
    assign count[b] = count_q;

    // CHECKS
    a_prefetch_not_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !prefetch_valid_q || !vector_q[prefetch_index_q]);
    a_take_from_register: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !take_bank[b] || prefetch_valid_q);
    a_reload_fresh_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(take_bank[b] && have) || (lowest_index != prefetch_index_q));
    a_free_once: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !free_bank[b] || !(vector_q[free_index] || (prefetch_valid_q && (prefetch_index_q == free_index))));
  end

  // TOTAL
  assign free_count = {1'b0, free_valid[0]} + {1'b0, free_valid[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_q <= 10'd512;
    end else begin
      total_q <= total_q + {8'd0, free_count} - {9'd0, take};
    end
  end

  // RANKING
  // A bank beats another with more free pages, or with as many and a lower number.
  logic [7:0][7:0] beaten_by;
  logic [7:0]      rank_first;
  logic [7:0]      rank_second;
  logic [2:0]      best_next;
  logic [2:0]      second_next;

  for (genvar b = 0; b < 8; b++) begin : g_rank
    for (genvar o = 0; o < 8; o++) begin : g_other
      if (o < b) begin : g_lower
        assign beaten_by[b][o] = count[o] >= count[b];
      end else if (o > b) begin : g_higher
        assign beaten_by[b][o] = count[o] > count[b];
      end else begin : g_self
        assign beaten_by[b][o] = 1'b0;
      end
    end
    assign rank_first[b] = beaten_by[b] == 8'd0;
    assign rank_second[b] = (beaten_by[b] != 8'd0) && ((beaten_by[b] & (beaten_by[b] - 8'd1)) == 8'd0);
  end

  assign best_next = encode(rank_first);
  assign second_next = encode(rank_second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_q <= 3'd0;
      second_q <= 3'd1;
    end else begin
      best_q <= best_next;
      second_q <= second_next;
    end
  end

  // CHECKS
  a_frees_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(&free_valid) || (free_page[0][8:6] != free_page[1][8:6]));

endmodule
