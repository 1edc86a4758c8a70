# The eight-way derivative's top level at 850 MHz, its one grade. The functional SDC
# takes the period from CLK_PERIOD_PS and derives every budget from it.
include = ["signoff/hsr_top-w8.limits.toml", "signoff/levels/hsr_top.toml", "signoff/levels/hsr_top-w8-bumps.toml"]
design = "designs/hsr_top-w8.json"

# axi_clk is clk divided by two outside the unit, with rising edges aligned.
related_clocks = [["clk", "axi_clk"]]

# The eight-way bank's views are written from its own database by the flow, and the
# level check and the banks' power come from its own sign-off run.
[[macro]]
name = "hsr_bank"
lef = "build/hsr_top-w8/bank/hsr_bank.lef"
lib = { slow = "build/hsr_top-w8/bank/hsr_bank_SS.lib", typical = "build/hsr_top-w8/bank/hsr_bank_TT.lib", fast = "build/hsr_top-w8/bank/hsr_bank_FF.lib" }
gds = "build/hsr_bank-w8/final.gds"
report = "build/signoff/hsr_bank-w8/report.json"

[files]
synth = "build/hsr_top-w8/synth.v"
def = "build/hsr_top-w8/final.def"
gds = "build/hsr_top-w8/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_top_func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/hsr_top_shift.sdc"]
