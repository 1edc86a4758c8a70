include = "signoff/hsr_top.limits.toml"
design = "designs/hsr_top.json"

# axi_clk is clk divided by two outside the unit, with rising edges aligned.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/hsr_top/synth.v"
def = "build/hsr_top/final.def"
gds = "build/hsr_top/final.gds"

# The bank's views are written from its own database by the flow.
[[macro]]
name = "hsr_bank"
lef = "build/hsr_top/bank/hsr_bank.lef"
lib = { slow = "build/hsr_top/bank/hsr_bank_SS.lib", typical = "build/hsr_top/bank/hsr_bank_TT.lib", fast = "build/hsr_top/bank/hsr_bank_FF.lib" }
gds = "build/hsr_bank/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top_shift.sdc"]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.060]

# Scan ports carry the functional budget of their clock in func, and the functional
# ports keep theirs in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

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

# The supply comes from the SM's bump sites, 40 um apart for each rail, staggered
# between the rails, each on an M9 strap of its net.
[power]
sources.VDD = [["M9", 8.2, 20.0], ["M9", 48.2, 20.0], ["M9", 88.2, 20.0], ["M9", 128.2, 20.0], ["M9", 168.2, 20.0], ["M9", 8.2, 60.0], ["M9", 48.2, 60.0], ["M9", 88.2, 60.0], ["M9", 128.2, 60.0], ["M9", 168.2, 60.0], ["M9", 8.2, 100.0], ["M9", 48.2, 100.0], ["M9", 88.2, 100.0], ["M9", 128.2, 100.0], ["M9", 168.2, 100.0], ["M9", 8.2, 140.0], ["M9", 48.2, 140.0], ["M9", 88.2, 140.0], ["M9", 128.2, 140.0], ["M9", 168.2, 140.0], ["M9", 8.2, 180.0], ["M9", 48.2, 180.0], ["M9", 88.2, 180.0], ["M9", 128.2, 180.0], ["M9", 168.2, 180.0], ["M9", 8.2, 220.0], ["M9", 48.2, 220.0], ["M9", 88.2, 220.0], ["M9", 128.2, 220.0], ["M9", 168.2, 220.0], ["M9", 8.2, 260.0], ["M9", 48.2, 260.0], ["M9", 88.2, 260.0], ["M9", 128.2, 260.0], ["M9", 168.2, 260.0]]
sources.VSS = [["M9", 25.0, 40.0], ["M9", 65.0, 40.0], ["M9", 105.0, 40.0], ["M9", 145.0, 40.0], ["M9", 185.0, 40.0], ["M9", 25.0, 80.0], ["M9", 65.0, 80.0], ["M9", 105.0, 80.0], ["M9", 145.0, 80.0], ["M9", 185.0, 80.0], ["M9", 25.0, 120.0], ["M9", 65.0, 120.0], ["M9", 105.0, 120.0], ["M9", 145.0, 120.0], ["M9", 185.0, 120.0], ["M9", 25.0, 160.0], ["M9", 65.0, 160.0], ["M9", 105.0, 160.0], ["M9", 145.0, 160.0], ["M9", 185.0, 160.0], ["M9", 25.0, 200.0], ["M9", 65.0, 200.0], ["M9", 105.0, 200.0], ["M9", 145.0, 200.0], ["M9", 185.0, 200.0], ["M9", 25.0, 240.0], ["M9", 65.0, 240.0], ["M9", 105.0, 240.0], ["M9", 145.0, 240.0], ["M9", 185.0, 240.0]]
