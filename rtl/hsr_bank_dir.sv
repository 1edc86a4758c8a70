// Directory ways, one SRAM per way addressed by the set.
module hsr_bank_dir #(
  parameter int DIR_WAYS = 4
) (
  input  logic                      clk,
  input  logic                      scan_en,

  // READ, ALL WAYS
  input  logic                      read_en,
  input  logic [5:0]                read_set,
  output logic [DIR_WAYS-1:0][63:0] read_entry,

  // WRITE, ONE WAY
  input  logic [DIR_WAYS-1:0]       write_en,
  input  logic [5:0]                write_set,
  input  logic [63:0]               write_entry
);

  for (genvar w = 0; w < DIR_WAYS; w++) begin : g_way
    hsr_sram_64x64 u_sram (
      .clk     (clk),
      .test_en (scan_en),
      .ren     (read_en),
      .raddr   (read_set),
      .rdata   (read_entry[w]),
      .wen     (write_en[w]),
      .waddr   (write_set),
      .wdata   (write_entry),
      .wmask   ({64{1'b1}})
    );
  end

endmodule
