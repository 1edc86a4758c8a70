kind = "block"
kit = "asap7"
# The eight-way bank is planned at about 36,000 cells (each way adds about 3,400 to the
# four-way bank's 22,657); it may have at most twice that, since synthesis settings alone
# move the count by half.
cells = 72000

# The unit's 3% per rail is shared between the levels, since their drops add: the bank keeps
# 0.5% from its M5 supply pins to its cells, and the top 2.5% from the bumps to those pins.
[limits]
size_ratio = 1.0
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# With gated clocks a register file draws its Liberty power only on enabled edges, so the
# supply grid also counts each at the 1.5 mW a macro that the specification gives for full
# activity, added to its Liberty power at the workload.
[power]
macro_mw.fakeregfile_64x64 = 1.5

# Power at the workload as Liberty gives it, without the 1.5 mW a macro added above. The
# four-way bank's derivation gives about 33 to 35 mW at eight ways (eight directory reads an
# operation, 16 register files' leakage, logic and clock tree in proportion to the cells).
[[goal]]
figure = "liberty_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 40

# The testbench's way count: the derivative's runs take eight ways from a define whose
# default is four, and this holds them to eight.
[[goal]]
figure = "bench_directory_ways"
min = 8
max = 8

# A bank synthesized at four ways has about 22,700 cells, so this floor refuses a derivative
# bank built without its way count.
[[goal]]
figure = "synth_cells"
min = 29000
