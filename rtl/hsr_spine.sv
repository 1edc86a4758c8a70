// Spine of the hit shader reordering unit, between the four bucket banks.
module hsr_spine (
  input  logic              clk,
  input  logic              axi_clk,
  input  logic              rst_n,
  input  logic              axi_rst_n,

  // HIT RECORDS
  input  logic [3:0]        hit_valid,
  output logic [3:0]        hit_ready,
  input  logic [127:0]      hit_key,
  input  logic [31:0]       hit_hint,
  input  logic [47:0]       hit_tid,

  // WARPS
  output logic              warp_valid,
  input  logic              warp_ready,
  output logic [31:0]       warp_key,
  output logic [383:0]      warp_tid,
  output logic [31:0]       warp_mask,

  // L1 FILL BUS
  input  logic [255:0]      l1_in_data,
  input  logic [30:0]       l1_in_tag,
  input  logic              l1_in_valid,
  output logic [255:0]      l1_out_data,
  output logic [30:0]       l1_out_tag,
  output logic              l1_out_valid,

  // AXI4-LITE
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [7:0]        s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [7:0]        s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // BANKS
  output logic [3:0]        bank_rst_n,
  output logic [3:0]        req_valid,
  input  logic [3:0]        req_credit,
  output logic [3:0][31:0]  req_key,
  output logic [3:0][7:0]   req_hint,
  output logic [3:0][5:0]   req_set,
  output logic [3:0][2:0]   req_count,
  output logic [3:0][47:0]  req_tid,
  input  logic [3:0]        wrp_valid,
  output logic [3:0]        wrp_ready,
  input  logic [3:0][31:0]  wrp_key,
  input  logic [3:0][5:0]   wrp_count,
  input  logic [3:0][383:0] wrp_tid,
  output logic              cfg_timeout_en,
  output logic [7:0]        cfg_timeout_limit,
  output logic              cfg_tick,
  output logic              cfg_flush,
  input  logic [3:0]        evt_full,
  input  logic [3:0]        evt_timeout,
  input  logic [3:0]        evt_evict,
  input  logic [3:0]        sts_idle,

  // TEST
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        scan_in,   // stitched by the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]        scan_out
);

  logic        core_rst_n;
  logic        core_ready;
  logic        accept;
  logic [7:0]  seed_fold;
  logic        merge;
  logic        ingress_idle;
  logic [3:0]  hit_full;
  logic        egress_empty;
  logic        wr_req;
  logic [5:0]  wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        wr_ack;
  logic        rd_req;
  logic [5:0]  rd_addr;
  logic        rd_ack;
  logic [31:0] rd_data;
  logic        timeout_en_written;   // CONTROL.TIMEOUT_EN as written

  // RESETS
  hsr_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .core_ready (core_ready),
    .bank_rst_n (bank_rst_n)
  );

  // INGRESS
  hsr_ingress u_ingress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_ready (core_ready),
    .accept     (accept),
    .seed_fold  (seed_fold),
    .merge      (merge),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_full   (hit_full),
    .hit_key    (hit_key),
    .hit_hint   (hit_hint),
    .hit_tid    (hit_tid),
    .req_valid  (req_valid),
    .req_credit (req_credit),
    .req_key    (req_key),
    .req_hint   (req_hint),
    .req_set    (req_set),
    .req_count  (req_count),
    .req_tid    (req_tid),
    .idle       (ingress_idle)
  );

  // EGRESS
  hsr_egress u_egress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_ready (core_ready),
    .scan_en    (scan_en),
    .wrp_valid  (wrp_valid),
    .wrp_ready  (wrp_ready),
    .wrp_key    (wrp_key),
    .wrp_count  (wrp_count),
    .wrp_tid    (wrp_tid),
    .warp_valid (warp_valid),
    .warp_ready (warp_ready),
    .warp_key   (warp_key),
    .warp_tid   (warp_tid),
    .warp_mask  (warp_mask),
    .empty      (egress_empty)
  );

  // L1 FILL BUS
  hsr_l1_pipe u_l1 (
    .clk          (clk),
    .l1_in_data   (l1_in_data),
    .l1_in_tag    (l1_in_tag),
    .l1_in_valid  (l1_in_valid),
    .l1_out_data  (l1_out_data),
    .l1_out_tag   (l1_out_tag),
    .l1_out_valid (l1_out_valid)
  );

  // REGISTER ACCESS
  hsr_axi_slave u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .core_ready    (core_ready),
    .wr_req        (wr_req),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_ack        (wr_ack),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_ack        (rd_ack),
    .rd_data       (rd_data)
  );

  hsr_regs u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .wr_req            (wr_req),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .wr_strb           (wr_strb),
    .wr_ack            (wr_ack),
    .rd_req            (rd_req),
    .rd_addr           (rd_addr),
    .rd_ack            (rd_ack),
    .rd_data           (rd_data),
    .accept            (accept),
    .seed_fold         (seed_fold),
    .merge             (merge),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_full          (hit_full),
    .req_valid         (req_valid),
    .req_count         (req_count),
    .evt_full          (evt_full),
    .evt_timeout       (evt_timeout),
    .evt_evict         (evt_evict),
    .sts_idle          (sts_idle),
    .ingress_idle      (ingress_idle),
    .egress_empty      (egress_empty),
    .cfg_timeout_en    (timeout_en_written),
    .cfg_timeout_limit (cfg_timeout_limit),
    .cfg_tick          (cfg_tick),
    .cfg_flush         (cfg_flush)
  );

  // TIMEOUT ENABLE
  // A LIMIT of 0 turns timeouts off. CONTROL still reads TIMEOUT_EN as written.
  assign cfg_timeout_en = timeout_en_written & (|cfg_timeout_limit);

  // TEST
  assign scan_out = '0;

endmodule
