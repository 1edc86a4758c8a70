// Core register file, event counters, flush sequencer and tick prescaler.
module hsr_regs (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            wr_req,
  input  logic [5:0]      wr_addr,
  input  logic [31:0]     wr_data,
  input  logic [3:0]      wr_strb,
  output logic            wr_ack,
  input  logic            rd_req,
  input  logic [5:0]      rd_addr,
  output logic            rd_ack,
  output logic [31:0]     rd_data,

  output logic            accept,       // lanes may take records next cycle
  output logic [7:0]      seed_fold,    // HASH_SEED bytes XORed together
  output logic            merge,

  input  logic [3:0]      hit_valid,
  input  logic [3:0]      hit_ready,
  input  logic [3:0]      hit_full,
  input  logic [3:0]      req_valid,
  input  logic [3:0][2:0] req_count,
  input  logic [3:0]      evt_full,
  input  logic [3:0]      evt_timeout,
  input  logic [3:0]      evt_evict,
  input  logic [3:0]      sts_idle,
  input  logic            ingress_idle,
  input  logic            egress_empty,

  output logic            cfg_timeout_en,
  output logic [7:0]      cfg_timeout_limit,
  output logic            cfg_tick,
  output logic            cfg_flush
);

  // REGISTER MAP (word addresses)
  localparam logic [5:0] CONTROL       = 6'd0;
  localparam logic [5:0] STATUS        = 6'd1;
  localparam logic [5:0] HASH_SEED     = 6'd2;
  localparam logic [5:0] TIMEOUT       = 6'd3;
  localparam logic [5:0] RECORDS       = 6'd4;
  localparam logic [5:0] APPENDS       = 6'd5;
  localparam logic [5:0] MERGES        = 6'd6;
  localparam logic [5:0] FULL_WARPS    = 6'd7;
  localparam logic [5:0] TIMEOUT_WARPS = 6'd8;
  localparam logic [5:0] EVICT_WARPS   = 6'd9;
  localparam logic [5:0] STALL_CYCLES  = 6'd10;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // HANDSHAKE
  // A read that arrives with a write waits one cycle, so it sees the write.
  // It also waits while a counter carry is on its way to an upper half.
  logic       write_go;
  logic       read_go;
  logic [6:0] carry;

  assign write_go = wr_req & ~wr_ack;
  assign read_go  = rd_req & ~rd_ack & ~write_go & ~(|carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ack <= 1'b0;
      rd_ack <= 1'b0;
    end else begin
      wr_ack <= wr_req;
      rd_ack <= rd_req & (rd_ack | read_go);
    end
  end

  // WRITE DECODE
  logic control_write;
  logic flush_start;
  logic clear;

  assign control_write = write_go & (wr_addr == CONTROL) & wr_strb[0];
  assign clear         = control_write & wr_data[4];

  // CONTROL, HASH_SEED, TIMEOUT
  logic        enable;
  logic        enable_next;
  logic [3:0]  tick_shift;
  logic [31:0] hash_seed;
  logic [31:0] seed_next;

  assign enable_next = control_write ? wr_data[0] : enable;

  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      seed_next[8*byte_index+:8] = wr_strb[byte_index] ? wr_data[8*byte_index+:8] : hash_seed[8*byte_index+:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable            <= 1'b1;
      cfg_timeout_en    <= 1'b1;
      merge             <= 1'b1;
      hash_seed         <= '0;
      seed_fold         <= '0;
      cfg_timeout_limit <= 8'h40;
      tick_shift        <= 4'h4;
    end else if (write_go) begin
      if (control_write) begin
        enable         <= enable_next;
        cfg_timeout_en <= wr_data[1];
        merge          <= wr_data[2];
      end
      if (wr_addr == HASH_SEED) begin
        hash_seed <= seed_next;
        seed_fold <= seed_next[7:0] ^ seed_next[15:8] ^ seed_next[23:16] ^ seed_next[31:24];
      end
      if (wr_addr == TIMEOUT) begin
        if (wr_strb[0]) begin
          cfg_timeout_limit <= wr_data[7:0];
        end
        if (wr_strb[1]) begin
          tick_shift <= wr_data[11:8];
        end
      end
    end
  end

  // FLUSH SEQUENCER
  // A flush first waits with cfg_flush low until S0 and S2 are empty and every
  // credit is back, then holds cfg_flush high until the banks and the egress are empty.
  logic flush_busy;
  logic flush_busy_next;
  logic unit_idle;

  assign flush_start = control_write & wr_data[3] & ~flush_busy;

  always_comb begin
    flush_busy_next = flush_busy;
    if (flush_start) begin
      flush_busy_next = 1'b1;
    end else if (cfg_flush && unit_idle) begin
      flush_busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      cfg_flush  <= 1'b0;
    end else begin
      flush_busy <= flush_busy_next;
      if (flush_busy && !cfg_flush && ingress_idle) begin
        cfg_flush <= 1'b1;
      end else if (cfg_flush && unit_idle) begin
        cfg_flush <= 1'b0;
      end
    end
  end

  // Lanes stop taking records from the edge that clears ENABLE or starts a flush.
  assign accept = enable_next & ~flush_busy_next;

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_idle <= 1'b1;
    end else begin
      unit_idle <= ingress_idle & egress_empty & (&sts_idle);
    end
  end

  // TICK PRESCALER
  logic [14:0] tick_count;
  logic [14:0] tick_mask;

  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      tick_mask[bit_index] = tick_shift > 4'(bit_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
      cfg_tick   <= 1'b0;
    end else begin
      tick_count <= tick_count + 15'd1;
      cfg_tick   <= (tick_count & tick_mask) == tick_mask;
    end
  end

  // EVENT COUNTS
  // Each cycle's events are counted into a register first, so the adders start from local flops.
  // A stall is a lane held off by its full skid buffer while ENABLE is set and no flush runs.
  logic [6:0][2:0] increment;   // records, appends, merges, full, timeout, evict, stall
  logic [3:0]      merged;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      merged[bank] = req_valid[bank] & (req_count[bank] > 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= ones(hit_valid & hit_ready);
      increment[1] <= ones(req_valid);
      increment[2] <= ones(merged);
      increment[3] <= ones(evt_full);
      increment[4] <= ones(evt_timeout);
      increment[5] <= ones(evt_evict);
      increment[6] <= 3'(enable & ~flush_busy & (|(hit_valid & ~hit_ready & hit_full)));
    end
  end

  // COUNTERS
  // The upper half takes the carry of the lower half one cycle later, to keep the adders short.
  logic [6:0][15:0] count_low;
  logic [6:0][15:0] count_high;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_low  <= '0;
      count_high <= '0;
      carry      <= '0;
    end else begin
      for (int index = 0; index < 7; index++) begin
        {carry[index], count_low[index]} <= 17'(count_low[index]) + 17'(increment[index]);
        count_high[index] <= count_high[index] + 16'(carry[index]);
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (rd_addr)
      CONTROL:       read_value = {28'd0, flush_busy, merge, cfg_timeout_en, enable};
      STATUS:        read_value = {30'd0, flush_busy, unit_idle};
      HASH_SEED:     read_value = hash_seed;
      TIMEOUT:       read_value = {20'd0, tick_shift, cfg_timeout_limit};
      RECORDS:       read_value = {count_high[0], count_low[0]};
      APPENDS:       read_value = {count_high[1], count_low[1]};
      MERGES:        read_value = {count_high[2], count_low[2]};
      FULL_WARPS:    read_value = {count_high[3], count_low[3]};
      TIMEOUT_WARPS: read_value = {count_high[4], count_low[4]};
      EVICT_WARPS:   read_value = {count_high[5], count_low[5]};
      STALL_CYCLES:  read_value = {count_high[6], count_low[6]};
      default:       read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      rd_data <= read_value;
    end
  end

  // CHECKS
  seed_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) seed_fold == (hash_seed[7:0] ^ hash_seed[15:8] ^ hash_seed[23:16] ^ hash_seed[31:24]));

endmodule
