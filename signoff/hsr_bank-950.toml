# The bank at 950 MHz. The layout is built at 950 MHz; the functional SDC takes the
# period from CLK_PERIOD_PS and derives every budget from it.
include = ["signoff/hsr_bank-950.limits.toml", "signoff/levels/hsr_bank.toml"]
design = "designs/hsr_bank-950.json"

[files]
synth = "build/hsr_bank/synth.v"
def = "build/hsr_bank/final.def"
gds = "build/hsr_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_bank_func.sdc"]
vars = { CLK_PERIOD_PS = "1052" }

[[mode]]
name = "shift"
sdc = ["constraints/hsr_bank_shift.sdc"]
