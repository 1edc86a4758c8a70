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
