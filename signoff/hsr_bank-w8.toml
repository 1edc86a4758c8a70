# The eight-way derivative's bank at 850 MHz, its one grade. The functional SDC takes
# the period from CLK_PERIOD_PS and derives every budget from it.
include = ["signoff/hsr_bank-w8.limits.toml", "signoff/levels/hsr_bank.toml"]
design = "designs/hsr_bank-w8.json"

[files]
synth = "build/hsr_bank-w8/synth.v"
def = "build/hsr_bank-w8/final.def"
gds = "build/hsr_bank-w8/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_bank_func.sdc"]
vars = { CLK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/hsr_bank_shift.sdc"]
