# The top's configuration, shared by both speed grades (hsr_top at 850 MHz and
# hsr_top-950 at 950 MHz): one layout, timed at each grade's period.

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# In the functional mode the resets and scan ports have shares of their clock's period:
# rst_n 50.2% of clk, axi_rst_n 45.1% of axi_clk, the scan ports 40% (those on clk carry
# the hit records' 40%, chain 39 on axi_clk the AXI4-Lite 45.1%). While the chains shift,
# the functional ports keep the 850 MHz grade's budgets.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0.0, 50.2]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_pct = [0.0, 45.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "axi_rst_n"
modes = ["shift"]
input_ns = [0.0, 1.060]

[[timing.port]]
name = "hit_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "warp_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "l1_in_*"
modes = ["shift"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "l1_out_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored as the interface specification says"

# The functional SDC leaves the setup of paths from the scan inputs untimed, since a scan
# input reaches only the SI pin of its chain's first scan flop, which scan_en held at 0
# never selects (specification, section "Timing budgets"). The chains of the banks start
# at the banks' scan_in pins, so those inputs reach the banks' pins and are taken as
# asynchronous there. Their hold stays timed, and the shift mode times both.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank_ne.scan_in", "u_bank_nw.scan_in", "u_bank_se.scan_in", "u_bank_sw.scan_in"]
modes = ["func"]
reason = "scan inputs: only the first scan flop of each bank chain reads them, at SI, which scan_en held at 0 in this mode never selects (proved by make equivalence-routed); timed in the shift mode"
