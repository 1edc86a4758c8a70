include = "signoff/hsr_top.limits.toml"
design = "designs/hsr_top.json"

# axi_clk is clk divided by two outside the unit, with rising edges aligned.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/hsr_top/synth.v"
def = "build/hsr_top/final.def"
gds = "build/hsr_top/final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
