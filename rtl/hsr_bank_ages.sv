// Valid bits and age counters of every bucket, and the drain scanner.
module hsr_bank_ages #(
  parameter int DIR_WAYS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // CONFIGURATION
  input  logic                     tick,
  input  logic                     timeout_en,
  input  logic [7:0]               timeout_limit,
  input  logic                     flush,
  input  logic                     low_mark,

  // UPDATE FROM P2
  input  logic                     update,
  input  logic [5:0]               update_set,
  input  logic [DIR_WAYS-1:0]      update_way,
  input  logic                     update_valid,

  // READ BY P1, SET DECODED IN P0
  input  logic [7:0]               read_high,       // one-hot set[5:3]
  input  logic [7:0]               read_low,        // one-hot set[2:0]
  output logic [DIR_WAYS-1:0]      read_valid,
  output logic [DIR_WAYS-1:0][7:0] read_age,

  // DRAIN REQUEST TO P0
  output logic                     drain_valid,
  output logic [5:0]               drain_set,
  output logic [DIR_WAYS-1:0]      drain_way,
  output logic                     drain_timeout,
  input  logic                     drain_take,

  output logic                     any_valid
);

  logic [DIR_WAYS-1:0]      valid [64];
  logic [DIR_WAYS-1:0][7:0] age [64];
  logic [63:0]              set_busy;

  // BUCKET STATE
  // One gate per set opens on a tick, on an update of the set and in reset.
  for (genvar s = 0; s < 64; s++) begin : g_set
    logic [DIR_WAYS-1:0]      valid_q;
    logic [DIR_WAYS-1:0][7:0] age_q;
    logic                     hit;
    logic                     gclk;

    assign hit = update && (update_set == 6'(s));

    hsr_clock_gate u_gate (
      .clk     (clk),
      .en      (tick || hit || !rst_n),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int w = 0; w < DIR_WAYS; w++) begin
        if (!rst_n) begin
          valid_q[w] <= 1'b0;
          age_q[w] <= 8'd0;
        end else if (hit && update_way[w]) begin
          valid_q[w] <= update_valid;
          age_q[w] <= 8'd0;
        end else begin
          age_q[w] <= age_q[w] + {7'd0, tick && (age_q[w] != 8'hff)};
        end
      end
    end

    assign valid[s] = valid_q;
    assign age[s] = age_q;
    assign set_busy[s] = |valid_q;
  end

  assign any_valid = |set_busy;

  // P1 READ
  always_comb begin
    read_valid = '0;
    read_age = '0;
    for (int s = 0; s < 64; s++) begin
      if (read_high[s / 8] && read_low[s % 8]) begin
        read_valid = read_valid | valid[s];
        read_age = read_age | age[s];
      end
    end
  end

  // SCANNER
  logic [5:0]               scan_set_q;
  logic [DIR_WAYS-1:0]      scan_valid;
  logic [DIR_WAYS-1:0][7:0] scan_age;
  logic [DIR_WAYS-1:0]      qualify;
  logic [DIR_WAYS-1:0]      first;
  logic                     advance;

  assign scan_valid = valid[scan_set_q];
  assign scan_age = age[scan_set_q];

  for (genvar w = 0; w < DIR_WAYS; w++) begin : g_qualify
    assign qualify[w] = scan_valid[w] && (flush || low_mark || (timeout_en && (scan_age[w] >= timeout_limit)));
  end

  // Lowest qualifying way
  assign first = qualify & (~qualify + DIR_WAYS'(1));

  // The visited set is judged one cycle ahead of P0, and P1 checks the drain again.
  assign advance = !drain_valid || drain_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_set_q <= 6'd0;
      drain_valid <= 1'b0;
      drain_set <= 6'd0;
      drain_way <= '0;
      drain_timeout <= 1'b0;
    end else if (advance) begin
      scan_set_q <= scan_set_q + 6'd1;
      drain_valid <= |qualify;
      drain_set <= scan_set_q;
      drain_way <= first;
      drain_timeout <= !flush && !low_mark;
    end
  end

endmodule
