// AXI4-Lite slave on axi_clk with a four-phase handshake to the core registers.
module hsr_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,   // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_ready,   // out of reset, from a clk flop and the rst_n pin
  output logic        wr_req,
  output logic [5:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  input  logic        wr_ack,
  output logic        rd_req,
  output logic [5:0]  rd_addr,
  input  logic        rd_ack,
  input  logic [31:0] rd_data
);

  // Word 10 (STALL_CYCLES at 0x28) is the last register.
  localparam logic [5:0] LAST_WORD = 6'd10;

  // The acknowledges and the read data come from clk flops and are sampled without a
  // synchronizer, because axi_clk is clk divided by two with aligned rising edges.

  // READIES
  // Each ready port is a flop on the falling edge of axi_clk, which is the clk edge
  // between two axi_clk edges. It takes its axi_clk flop gated by core_ready, so a
  // clk edge that samples rst_n low, whichever axi_clk phase it falls in, drops the
  // ready before the next axi_clk edge. At each axi_clk edge the port shows what the
  // flop took on the clk edge just before it, as a flop on every clk edge would, but
  // nothing changes at the port right after an axi_clk edge. The flop holds the ready
  // inverted and its inverted output drives the port.
  logic aw_open;
  logic w_open;
  logic ar_open;
  logic aw_shut;
  logic w_shut;
  logic ar_shut;

  always_ff @(negedge axi_clk) begin
    aw_shut <= ~(aw_open & core_ready);
    w_shut  <= ~(w_open & core_ready);
    ar_shut <= ~(ar_open & core_ready);
  end

  assign s_axi_awready = ~aw_shut;
  assign s_axi_wready  = ~w_shut;
  assign s_axi_arready = ~ar_shut;

  // WRITE CHANNEL
  logic aw_take;
  logic w_take;
  logic aw_full;
  logic w_full;
  logic aw_full_next;
  logic w_full_next;
  logic write_done;
  logic bvalid_next;
  logic write_error;

  assign aw_take      = s_axi_awvalid & s_axi_awready;
  assign w_take       = s_axi_wvalid & s_axi_wready;
  assign write_done   = wr_req & wr_ack;
  assign aw_full_next = (aw_full | aw_take) & ~write_done;
  assign w_full_next  = (w_full | w_take) & ~write_done;
  assign bvalid_next  = write_done | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      wr_req        <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      write_error   <= 1'b0;
      aw_open       <= 1'b0;
      w_open        <= 1'b0;
    end else begin
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      wr_req        <= aw_full_next & w_full_next;
      s_axi_bvalid  <= bvalid_next;
      aw_open       <= ~aw_full_next & ~bvalid_next & ~wr_ack & core_ready;
      w_open        <= ~w_full_next & ~bvalid_next & ~wr_ack & core_ready;
      if (write_done) begin
        write_error <= wr_addr > LAST_WORD;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      wr_addr <= s_axi_awaddr[7:2];
    end
    if (w_take) begin
      wr_data <= s_axi_wdata;
      wr_strb <= s_axi_wstrb;
    end
  end

  assign s_axi_bresp = {write_error, 1'b0};

  // READ CHANNEL
  logic ar_take;
  logic read_done;
  logic rd_req_next;
  logic rvalid_next;
  logic read_error;

  assign ar_take     = s_axi_arvalid & s_axi_arready;
  assign read_done   = rd_req & rd_ack;
  assign rd_req_next = ar_take | (rd_req & ~rd_ack);
  assign rvalid_next = read_done | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rd_req        <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      read_error    <= 1'b0;
      ar_open       <= 1'b0;
    end else begin
      rd_req        <= rd_req_next;
      s_axi_rvalid  <= rvalid_next;
      ar_open       <= ~rd_req_next & ~rvalid_next & ~rd_ack & core_ready;
      if (read_done) begin
        read_error <= rd_addr > LAST_WORD;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      rd_addr <= s_axi_araddr[7:2];
    end
    if (read_done) begin
      s_axi_rdata <= rd_data;
    end
  end

  assign s_axi_rresp = {read_error, 1'b0};

endmodule
