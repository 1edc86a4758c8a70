// Walker with its descriptor queue, the page walk along the links and the warp register.
module hsr_bank_walker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // DESCRIPTORS FROM P2
  input  logic             desc_valid,
  input  logic [31:0]      desc_key,
  input  logic [8:0]       desc_head,
  input  logic [5:0]       desc_count,
  output logic [3:0]       queued,

  // PAGE READS
  output logic [7:0]       read_en,
  output logic [5:0]       read_index,
  input  logic [7:0][63:0] read_word,

  // FREED PAGES
  output logic [1:0]       free_valid,
  output logic [1:0][8:0]  free_page,

  // WARP PORTS
  output logic             wrp_valid,
  input  logic             wrp_ready,
  output logic [31:0]      wrp_key,
  output logic [5:0]       wrp_count,
  output logic [383:0]     wrp_tid,

  output logic             idle
);

  typedef struct packed {
    logic [31:0] key;
    logic [8:0]  head;
    logic [5:0]  count;
  } desc_t;

  // DESCRIPTOR QUEUE
  desc_t      queue_entry [8];
  logic [2:0] queue_head_q;
  logic [2:0] queue_tail_q;
  logic [3:0] queued_q;
  logic       push;
  logic       pop;
  desc_t      queue_out;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    desc_t value_q;
    logic  gclk;

    hsr_clock_gate u_gate (
      .clk     (clk),
      .en      (push && (queue_tail_q == 3'(i))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= {desc_key, desc_head, desc_count};
    end

    assign queue_entry[i] = value_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= 3'd0;
      queue_tail_q <= 3'd0;
      queued_q <= 4'd0;
    end else begin
      queue_head_q <= queue_head_q + {2'd0, pop};
      queue_tail_q <= queue_tail_q + {2'd0, push};
      queued_q <= queued_q + {3'd0, push} - {3'd0, pop};
    end
  end

  assign queue_out = queue_entry[queue_head_q];
  assign queued = queued_q;

  // HANDSHAKE
  // wrp_ready is registered, so a take is seen one cycle after its edge and wrp_valid stays high
  // for that cycle. The spine's ready is low then, because its receive register has just filled,
  // so the warp is not taken twice.
  logic ready_q;
  logic offer_q;
  logic taken;
  logic room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      offer_q <= 1'b0;
    end else begin
      ready_q <= wrp_ready;
      offer_q <= wrp_valid;
    end
  end

  assign taken = offer_q && ready_q;
  assign room = !wrp_valid || taken;

  // WALK
  logic        pend_q;                // a read's word waits at its page bank's output
  logic [2:0]  pend_number_q;         // page number within the warp
  logic [8:0]  pend_page_q;
  logic        hold_q;                // page 0 still held while page 1 waits too
  logic [8:0]  hold_page_q;
  logic [31:0] walk_key_q;
  logic [5:0]  walk_count_q;
  logic [4:0]  count_less;
  logic [2:0]  last_number;
  logic [56:0] pend_word;
  logic [47:0] hold_word;
  logic [8:0]  link;
  logic        write;
  logic        last;
  logic        finish;
  logic        ahead;
  logic        follow;
  logic        can_start;
  logic        start;
  logic        from_queue;
  desc_t       start_desc;
  logic [8:0]  read_page;

  assign count_less = 5'(walk_count_q - 6'd1);
  assign last_number = count_less[4:2];
  assign pend_word = read_word[pend_page_q[8:6]][56:0];
  assign hold_word = read_word[hold_page_q[8:6]][47:0];
  assign link = pend_word[56:48];

  assign write = pend_q && room;
  assign last = pend_number_q == last_number;
  assign finish = write && last;

  // While the warp register is still offered, the second page is read beside the first, which
  // stays on its own bank's output. Both are written together, so warps leave every 8 cycles.
  assign ahead = pend_q && !room && (pend_number_q == 3'd0) && !hold_q && (walk_count_q > 6'd4);
  assign follow = (write && !last) || ahead;

  // A descriptor from P2 skips the empty queue and its head page is read on the edge that ends P2.
  assign can_start = !pend_q || finish;
  assign from_queue = queued_q != 4'd0;
  assign start = can_start && (from_queue || desc_valid);
  assign pop = can_start && from_queue;
  assign push = desc_valid && !(can_start && !from_queue);
  assign start_desc = from_queue ? queue_out : {desc_key, desc_head, desc_count};

  assign read_page = start ? start_desc.head : link;
  assign read_en = (start || follow) ? (8'd1 << read_page[8:6]) : 8'd0;
  assign read_index = read_page[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_q <= 1'b0;
      pend_number_q <= 3'd0;
      pend_page_q <= 9'd0;
      hold_q <= 1'b0;
      hold_page_q <= 9'd0;
    end else begin
      if (start) begin
        pend_q <= 1'b1;
        pend_number_q <= 3'd0;
        pend_page_q <= start_desc.head;
      end else if (follow) begin
        pend_q <= 1'b1;
        pend_number_q <= pend_number_q + 3'd1;
        pend_page_q <= link;
      end else if (write) begin
        pend_q <= 1'b0;
      end
      if (ahead) begin
        hold_q <= 1'b1;
        hold_page_q <= pend_page_q;
      end else if (write) begin
        hold_q <= 1'b0;
      end
    end
  end

  logic walk_gclk;

  hsr_clock_gate u_walk_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (walk_gclk)
  );

  always_ff @(posedge walk_gclk) begin
    walk_key_q <= start_desc.key;
    walk_count_q <= start_desc.count;
  end

  // PAGES FREED AS THEY ARE WRITTEN
  assign free_valid = {write && hold_q, write};
  assign free_page = {hold_page_q, pend_page_q};

  // WARP REGISTER
  // Slots at or beyond the count are zero, and groups past the last page are cleared with it.
  logic [3:0]  slot_keep;
  logic [47:0] pend_slots;
  logic [7:0]  later;

  assign slot_keep = last ? (4'b1111 >> (2'd3 - count_less[1:0])) : 4'b1111;
  assign later = 8'hfe << pend_number_q;

  assign pend_slots = pend_word[47:0] & {{12{slot_keep[3]}}, {12{slot_keep[2]}},
                                         {12{slot_keep[1]}}, {12{slot_keep[0]}}};

  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [47:0] slots_q;
    logic        here;
    logic        held;
    logic        clear;
    logic        gclk;

    assign here = pend_number_q == 3'(g);
    assign held = hold_q && (g == 0);
    assign clear = last && later[g];

    hsr_clock_gate u_gate (
      .clk     (clk),
      .en      (write && (here || held || clear)),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      slots_q <= here ? pend_slots : (held ? hold_word : 48'd0);
    end

    assign wrp_tid[48 * g +: 48] = slots_q;
  end

  logic head_gclk;

  hsr_clock_gate u_head_gate (
    .clk     (clk),
    .en      (finish),
    .test_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    wrp_key <= walk_key_q;
    wrp_count <= walk_count_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrp_valid <= 1'b0;
    end else if (finish) begin
      wrp_valid <= 1'b1;
    end else if (taken) begin
      wrp_valid <= 1'b0;
    end
  end

  assign idle = !pend_q && !from_queue && !wrp_valid;

  // CHECKS
  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || (queued_q != 4'd8));
  a_held_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !hold_q || (hold_page_q[8:6] != pend_page_q[8:6]));

endmodule
