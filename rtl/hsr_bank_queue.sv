// Four-entry input queue of append requests, returning one credit per pop.
module hsr_bank_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REQUEST PORTS
  input  logic        req_valid,
  output logic        req_credit,
  input  logic [31:0] req_key,
  input  logic [7:0]  req_hint,
  input  logic [5:0]  req_set,
  input  logic [2:0]  req_count,
  input  logic [47:0] req_tid,

  // HEAD TO P0
  output logic        head_valid,
  output logic [1:0]  head_slot,
  output logic [5:0]  head_set,
  input  logic        pop,

  // ENTRY READ BY P1
  input  logic [1:0]  read_slot,
  output logic [31:0] read_key,
  output logic [7:0]  read_hint,
  output logic [2:0]  read_count,
  output logic [47:0] read_tid,

  output logic        empty
);

  typedef struct packed {
    logic [31:0] key;
    logic [7:0]  hint;
    logic [5:0]  set;
    logic [2:0]  count;
    logic [47:0] tid;
  } request_t;

  request_t   entry [4];
  logic [1:0] head_q;
  logic [1:0] tail_q;                 // slot loaded on the last edge
  logic [2:0] stored_q;               // entries older than the last load
  logic       arrived_q;              // the last load was a valid request
  logic [2:0] live;
  logic [1:0] load_slot;
  logic       load_open;

  // OCCUPANCY
  assign live = stored_q + {2'd0, arrived_q};
  assign head_valid = live != 3'd0;
  assign head_slot = head_q;
  assign head_set = entry[head_q].set;
  assign empty = !head_valid;

  // ENTRY LOAD
  // The ports load the next free slot on every edge and req_valid is registered beside them,
  // so the request pins reach flops with no logic in between. A full queue loads nothing.
  assign load_slot = tail_q + {1'b0, arrived_q};
  assign load_open = live != 3'd4;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    request_t value_q;
    logic     gclk;

    hsr_clock_gate u_gate (
      .clk     (clk),
      .en      (load_open && (load_slot == 2'(i))),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      value_q <= {req_key, req_hint, req_set, req_count, req_tid};
    end

    assign entry[i] = value_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      tail_q <= 2'd0;
      stored_q <= 3'd0;
      arrived_q <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      head_q <= head_q + {1'b0, pop};
      tail_q <= load_slot;
      stored_q <= live - {2'd0, pop};
      arrived_q <= req_valid;
      req_credit <= pop;
    end
  end

  // P1 READ
  // A popped slot can be reloaded no earlier than the edge that ends P1, so P1 reads its request in place.
  assign read_key = entry[read_slot].key;
  assign read_hint = entry[read_slot].hint;
  assign read_count = entry[read_slot].count;
  assign read_tid = entry[read_slot].tid;

  // CHECKS
  a_no_load_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !req_valid || load_open);
  a_no_pop_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pop || head_valid);

endmodule
