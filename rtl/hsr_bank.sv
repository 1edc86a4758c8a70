// Bucket bank that collects appended records into buckets and sends closed buckets out as warps.
`ifndef HSR_DIR_WAYS
`define HSR_DIR_WAYS 4
`endif

module hsr_bank #(
  parameter int DIR_WAYS = `HSR_DIR_WAYS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_credit,
  input  logic [31:0]  req_key,
  input  logic [7:0]   req_hint,
  input  logic [5:0]   req_set,
  input  logic [2:0]   req_count,
  input  logic [47:0]  req_tid,
  output logic         wrp_valid,
  input  logic         wrp_ready,
  output logic [31:0]  wrp_key,
  output logic [5:0]   wrp_count,
  output logic [383:0] wrp_tid,
  input  logic         cfg_timeout_en,
  input  logic [7:0]   cfg_timeout_limit,
  input  logic         cfg_tick,
  input  logic         cfg_flush,
  output logic         evt_full,
  output logic         evt_timeout,
  output logic         evt_evict,
  output logic         sts_idle,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,           // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // INPUT REGISTERS
  logic       bank_rst_n;
  logic       timeout_en_q;
  logic [7:0] timeout_limit_q;
  logic       tick_q;
  logic       flush_q;

  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      timeout_en_q <= 1'b0;
      timeout_limit_q <= 8'd0;
      tick_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      timeout_en_q <= cfg_timeout_en;
      timeout_limit_q <= cfg_timeout_limit;
      tick_q <= cfg_tick;
      flush_q <= cfg_flush;
    end
  end

  // INPUT QUEUE
  logic        head_valid;
  logic [1:0]  head_slot;
  logic [5:0]  head_set;
  logic        pop;
  logic [1:0]  read_slot;
  logic [31:0] read_key;
  logic [7:0]  read_hint;
  logic [2:0]  read_count;
  logic [47:0] read_tid;
  logic        queue_empty;

  hsr_bank_queue u_queue (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_credit (req_credit),
    .req_key    (req_key),
    .req_hint   (req_hint),
    .req_set    (req_set),
    .req_count  (req_count),
    .req_tid    (req_tid),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_set   (head_set),
    .pop        (pop),
    .read_slot  (read_slot),
    .read_key   (read_key),
    .read_hint  (read_hint),
    .read_count (read_count),
    .read_tid   (read_tid),
    .empty      (queue_empty)
  );

  // BUCKET STATE AND SCANNER
  logic                     low_mark;
  logic                     update;
  logic [5:0]               update_set;
  logic [DIR_WAYS-1:0]      update_way;
  logic                     update_valid;
  logic [7:0]               state_high;
  logic [7:0]               state_low;
  logic [DIR_WAYS-1:0]      state_valid;
  logic [DIR_WAYS-1:0][7:0] state_age;
  logic                     drain_valid;
  logic [5:0]               drain_set;
  logic [DIR_WAYS-1:0]      drain_way;
  logic                     drain_timeout;
  logic                     drain_take;
  logic                     any_valid;

  hsr_bank_ages #(
    .DIR_WAYS (DIR_WAYS)
  ) u_ages (
    .clk           (clk),
    .rst_n         (bank_rst_n),
    .scan_en       (scan_en),
    .tick          (tick_q),
    .timeout_en    (timeout_en_q),
    .timeout_limit (timeout_limit_q),
    .flush         (flush_q),
    .low_mark      (low_mark),
    .update        (update),
    .update_set    (update_set),
    .update_way    (update_way),
    .update_valid  (update_valid),
    .read_high     (state_high),
    .read_low      (state_low),
    .read_valid    (state_valid),
    .read_age      (state_age),
    .drain_valid   (drain_valid),
    .drain_set     (drain_set),
    .drain_way     (drain_way),
    .drain_timeout (drain_timeout),
    .drain_take    (drain_take),
    .any_valid     (any_valid)
  );

  // DIRECTORY
  logic                      dir_read_en;
  logic [5:0]                dir_read_set;
  logic [DIR_WAYS-1:0][63:0] dir_read_entry;
  logic [DIR_WAYS-1:0]       dir_write_en;
  logic [5:0]                dir_write_set;
  logic [63:0]               dir_write_entry;

  hsr_bank_dir #(
    .DIR_WAYS (DIR_WAYS)
  ) u_dir (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_en     (dir_read_en),
    .read_set    (dir_read_set),
    .read_entry  (dir_read_entry),
    .write_en    (dir_write_en),
    .write_set   (dir_write_set),
    .write_entry (dir_write_entry)
  );

  // FREE-PAGE POOL
  logic            take_soon;
  logic            take;
  logic            take_alt;
  logic [2:0]      best_bank;
  logic [8:0]      best_page;
  logic [8:0]      alt_page;
  logic [1:0]      free_valid;
  logic [1:0][8:0] free_page;
  logic [9:0]      free_total;

  hsr_bank_pool u_pool (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .take_soon  (take_soon),
    .take       (take),
    .take_alt   (take_alt),
    .best_bank  (best_bank),
    .best_page  (best_page),
    .alt_page   (alt_page),
    .free_valid (free_valid),
    .free_page  (free_page),
    .free_total (free_total)
  );

  assign low_mark = free_total < 10'd72;

  // PAGE STORE
  logic [7:0]       page_read_en;
  logic [5:0]       page_read_index;
  logic [7:0][63:0] page_read_word;
  logic [7:0]       page_write_en;
  logic [7:0][5:0]  page_write_index;
  logic [7:0][4:0]  page_write_mask;
  logic [56:0]      page_write_word;

  hsr_bank_pages u_pages (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_en     (page_read_en),
    .read_index  (page_read_index),
    .read_word   (page_read_word),
    .write_en    (page_write_en),
    .write_index (page_write_index),
    .write_mask  (page_write_mask),
    .write_word  (page_write_word)
  );

  // BUCKET PIPELINE
  logic [3:0]  walker_queued;
  logic        desc_valid;
  logic [31:0] desc_key;
  logic [8:0]  desc_head;
  logic [5:0]  desc_count;
  logic        pipe_busy;

  hsr_bank_pipe #(
    .DIR_WAYS (DIR_WAYS)
  ) u_pipe (
    .clk              (clk),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .timeout_en       (timeout_en_q),
    .timeout_limit    (timeout_limit_q),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_set         (head_set),
    .pop              (pop),
    .read_slot        (read_slot),
    .read_key         (read_key),
    .read_hint        (read_hint),
    .read_count       (read_count),
    .read_tid         (read_tid),
    .drain_valid      (drain_valid),
    .drain_set        (drain_set),
    .drain_way        (drain_way),
    .drain_timeout    (drain_timeout),
    .drain_take       (drain_take),
    .state_high       (state_high),
    .state_low        (state_low),
    .state_valid      (state_valid),
    .state_age        (state_age),
    .update           (update),
    .update_set       (update_set),
    .update_way       (update_way),
    .update_valid     (update_valid),
    .dir_read_en      (dir_read_en),
    .dir_read_set     (dir_read_set),
    .dir_read_entry   (dir_read_entry),
    .dir_write_en     (dir_write_en),
    .dir_write_set    (dir_write_set),
    .dir_write_entry  (dir_write_entry),
    .free_total       (free_total),
    .best_bank        (best_bank),
    .best_page        (best_page),
    .alt_page         (alt_page),
    .take_soon        (take_soon),
    .take             (take),
    .take_alt         (take_alt),
    .page_write_en    (page_write_en),
    .page_write_index (page_write_index),
    .page_write_mask  (page_write_mask),
    .page_write_word  (page_write_word),
    .walker_queued    (walker_queued),
    .desc_valid       (desc_valid),
    .desc_key         (desc_key),
    .desc_head        (desc_head),
    .desc_count       (desc_count),
    .evt_full         (evt_full),
    .evt_timeout      (evt_timeout),
    .evt_evict        (evt_evict),
    .busy             (pipe_busy)
  );

  // WALKER AND WARP REGISTER
  logic walker_idle;

  hsr_bank_walker u_walker (
    .clk        (clk),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid),
    .desc_key   (desc_key),
    .desc_head  (desc_head),
    .desc_count (desc_count),
    .queued     (walker_queued),
    .read_en    (page_read_en),
    .read_index (page_read_index),
    .read_word  (page_read_word),
    .free_valid (free_valid),
    .free_page  (free_page),
    .wrp_valid  (wrp_valid),
    .wrp_ready  (wrp_ready),
    .wrp_key    (wrp_key),
    .wrp_count  (wrp_count),
    .wrp_tid    (wrp_tid),
    .idle       (walker_idle)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!bank_rst_n) begin
      sts_idle <= 1'b1;
    end else begin
      sts_idle <= queue_empty && !drain_valid && !pipe_busy && walker_idle && !any_valid;
    end
  end

  // TEST
  assign scan_out = 8'd0;

endmodule
