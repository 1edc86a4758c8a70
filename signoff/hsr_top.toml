# The top level at 850 MHz. The layout is built at 950 MHz; the functional SDC takes the
# period from CLK_PERIOD_PS and derives every budget from it.
include = ["signoff/hsr_top.limits.toml", "signoff/levels/hsr_top.toml", "signoff/levels/hsr_top-bumps.toml"]
design = "designs/hsr_top.json"

# axi_clk is clk divided by two outside the unit, with rising edges aligned.
related_clocks = [["clk", "axi_clk"]]

# The bank's views are written from its own database by the flow. The level check and
# the banks' power come from the bank's run at this grade, whichever ran last.
[[macro]]
name = "hsr_bank"
lef = "build/hsr_top/bank/hsr_bank.lef"
lib = { slow = "build/hsr_top/bank/hsr_bank_SS.lib", typical = "build/hsr_top/bank/hsr_bank_TT.lib", fast = "build/hsr_top/bank/hsr_bank_FF.lib" }
gds = "build/hsr_bank/final.gds"
report = "build/signoff/hsr_bank/report.json"

[files]
synth = "build/hsr_top/synth.v"
def = "build/hsr_top/final.def"
gds = "build/hsr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_top_func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top_shift.sdc"]
