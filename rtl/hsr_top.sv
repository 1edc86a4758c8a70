// Hit shader reordering unit: the spine and four bucket-bank partitions.
module hsr_top (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  // HIT RECORDS
  input  logic [3:0]    hit_valid,
  output logic [3:0]    hit_ready,
  input  logic [127:0]  hit_key,
  input  logic [31:0]   hit_hint,
  input  logic [47:0]   hit_tid,

  // WARPS
  output logic          warp_valid,
  input  logic          warp_ready,
  output logic [31:0]   warp_key,
  output logic [383:0]  warp_tid,
  output logic [31:0]   warp_mask,

  // L1 FILL BUS
  input  logic [255:0]  l1_in_data,
  input  logic [30:0]   l1_in_tag,
  input  logic          l1_in_valid,
  output logic [255:0]  l1_out_data,
  output logic [30:0]   l1_out_tag,
  output logic          l1_out_valid,

  // AXI4-LITE
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [7:0]    s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [7:0]    s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // TEST
  input  logic          scan_en,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  // SPINE TO BANK WIRES
  logic [3:0]             bank_rst_n;
  logic [3:0]             req_valid;
  logic [3:0]             req_credit;
  logic [3:0][31:0]       req_key;
  logic [3:0][7:0]        req_hint;
  logic [3:0][5:0]        req_set;
  logic [3:0][2:0]        req_count;
  logic [3:0][47:0]       req_tid;
  logic [3:0]             wrp_valid;
  logic [3:0]             wrp_ready;
  logic [3:0][31:0]       wrp_key;
  logic [3:0][5:0]        wrp_count;
  logic [3:0][383:0]      wrp_tid;
  logic                   cfg_timeout_en;
  logic [7:0]             cfg_timeout_limit;
  logic                   cfg_tick;
  logic                   cfg_flush;
  logic [3:0]             evt_full;
  logic [3:0]             evt_timeout;
  logic [3:0]             evt_evict;
  logic [3:0]             sts_idle;

  hsr_spine u_spine (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .hit_valid         (hit_valid),
    .hit_ready         (hit_ready),
    .hit_key           (hit_key),
    .hit_hint          (hit_hint),
    .hit_tid           (hit_tid),
    .warp_valid        (warp_valid),
    .warp_ready        (warp_ready),
    .warp_key          (warp_key),
    .warp_tid          (warp_tid),
    .warp_mask         (warp_mask),
    .l1_in_data        (l1_in_data),
    .l1_in_tag         (l1_in_tag),
    .l1_in_valid       (l1_in_valid),
    .l1_out_data       (l1_out_data),
    .l1_out_tag        (l1_out_tag),
    .l1_out_valid      (l1_out_valid),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .bank_rst_n        (bank_rst_n),
    .req_valid         (req_valid),
    .req_credit        (req_credit),
    .req_key           (req_key),
    .req_hint          (req_hint),
    .req_set           (req_set),
    .req_count         (req_count),
    .req_tid           (req_tid),
    .wrp_valid         (wrp_valid),
    .wrp_ready         (wrp_ready),
    .wrp_key           (wrp_key),
    .wrp_count         (wrp_count),
    .wrp_tid           (wrp_tid),
    .cfg_timeout_en    (cfg_timeout_en),
    .cfg_timeout_limit (cfg_timeout_limit),
    .cfg_tick          (cfg_tick),
    .cfg_flush         (cfg_flush),
    .evt_full          (evt_full),
    .evt_timeout       (evt_timeout),
    .evt_evict         (evt_evict),
    .sts_idle          (sts_idle),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32])
  );

  // BUCKET BANKS
  hsr_bank u_bank_nw (
    .clk               (clk),
    .rst_n             (bank_rst_n[0]),
    .req_valid         (req_valid[0]),
    .req_credit        (req_credit[0]),
    .req_key           (req_key[0]),
    .req_hint          (req_hint[0]),
    .req_set           (req_set[0]),
    .req_count         (req_count[0]),
    .req_tid           (req_tid[0]),
    .wrp_valid         (wrp_valid[0]),
    .wrp_ready         (wrp_ready[0]),
    .wrp_key           (wrp_key[0]),
    .wrp_count         (wrp_count[0]),
    .wrp_tid           (wrp_tid[0]),
    .cfg_timeout_en    (cfg_timeout_en),
    .cfg_timeout_limit (cfg_timeout_limit),
    .cfg_tick          (cfg_tick),
    .cfg_flush         (cfg_flush),
    .evt_full          (evt_full[0]),
    .evt_timeout       (evt_timeout[0]),
    .evt_evict         (evt_evict[0]),
    .sts_idle          (sts_idle[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (scan_out[7:0])
  );

  hsr_bank u_bank_ne (
    .clk               (clk),
    .rst_n             (bank_rst_n[1]),
    .req_valid         (req_valid[1]),
    .req_credit        (req_credit[1]),
    .req_key           (req_key[1]),
    .req_hint          (req_hint[1]),
    .req_set           (req_set[1]),
    .req_count         (req_count[1]),
    .req_tid           (req_tid[1]),
    .wrp_valid         (wrp_valid[1]),
    .wrp_ready         (wrp_ready[1]),
    .wrp_key           (wrp_key[1]),
    .wrp_count         (wrp_count[1]),
    .wrp_tid           (wrp_tid[1]),
    .cfg_timeout_en    (cfg_timeout_en),
    .cfg_timeout_limit (cfg_timeout_limit),
    .cfg_tick          (cfg_tick),
    .cfg_flush         (cfg_flush),
    .evt_full          (evt_full[1]),
    .evt_timeout       (evt_timeout[1]),
    .evt_evict         (evt_evict[1]),
    .sts_idle          (sts_idle[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (scan_out[15:8])
  );

  hsr_bank u_bank_sw (
    .clk               (clk),
    .rst_n             (bank_rst_n[2]),
    .req_valid         (req_valid[2]),
    .req_credit        (req_credit[2]),
    .req_key           (req_key[2]),
    .req_hint          (req_hint[2]),
    .req_set           (req_set[2]),
    .req_count         (req_count[2]),
    .req_tid           (req_tid[2]),
    .wrp_valid         (wrp_valid[2]),
    .wrp_ready         (wrp_ready[2]),
    .wrp_key           (wrp_key[2]),
    .wrp_count         (wrp_count[2]),
    .wrp_tid           (wrp_tid[2]),
    .cfg_timeout_en    (cfg_timeout_en),
    .cfg_timeout_limit (cfg_timeout_limit),
    .cfg_tick          (cfg_tick),
    .cfg_flush         (cfg_flush),
    .evt_full          (evt_full[2]),
    .evt_timeout       (evt_timeout[2]),
    .evt_evict         (evt_evict[2]),
    .sts_idle          (sts_idle[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:16]),
    .scan_out          (scan_out[23:16])
  );

  hsr_bank u_bank_se (
    .clk               (clk),
    .rst_n             (bank_rst_n[3]),
    .req_valid         (req_valid[3]),
    .req_credit        (req_credit[3]),
    .req_key           (req_key[3]),
    .req_hint          (req_hint[3]),
    .req_set           (req_set[3]),
    .req_count         (req_count[3]),
    .req_tid           (req_tid[3]),
    .wrp_valid         (wrp_valid[3]),
    .wrp_ready         (wrp_ready[3]),
    .wrp_key           (wrp_key[3]),
    .wrp_count         (wrp_count[3]),
    .wrp_tid           (wrp_tid[3]),
    .cfg_timeout_en    (cfg_timeout_en),
    .cfg_timeout_limit (cfg_timeout_limit),
    .cfg_tick          (cfg_tick),
    .cfg_flush         (cfg_flush),
    .evt_full          (evt_full[3]),
    .evt_timeout       (evt_timeout[3]),
    .evt_evict         (evt_evict[3]),
    .sts_idle          (sts_idle[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:24]),
    .scan_out          (scan_out[31:24])
  );

endmodule
