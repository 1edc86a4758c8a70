// Page store of eight page banks, one SRAM each, with per-bank write address and slot mask.
module hsr_bank_pages (
  input  logic             clk,
  input  logic             scan_en,

  // WALKER READ
  input  logic [7:0]       read_en,
  input  logic [5:0]       read_index,
  output logic [7:0][63:0] read_word,

  // APPEND WRITES
  input  logic [7:0]       write_en,
  input  logic [7:0][5:0]  write_index,
  input  logic [7:0][4:0]  write_mask,      // link, then slots 3 to 0
  input  logic [56:0]      write_word       // link, slots 3 to 0
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [63:0] mask;

    // Bits 63:57 are written as zero with every write.
    assign mask = {{7{1'b1}},
                   {9{write_mask[b][4]}},
                   {12{write_mask[b][3]}},
                   {12{write_mask[b][2]}},
                   {12{write_mask[b][1]}},
                   {12{write_mask[b][0]}}};

    hsr_sram_64x64 u_sram (
      .clk     (clk),
      .test_en (scan_en),
      .ren     (read_en[b]),
      .raddr   (read_index),
      .rdata   (read_word[b]),
      .wen     (write_en[b]),
      .waddr   (write_index[b]),
      .wdata   ({7'd0, write_word}),
      .wmask   (mask)
    );
  end

endmodule
