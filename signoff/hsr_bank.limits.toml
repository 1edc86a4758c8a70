kind = "block"
kit = "asap7"
# The synthesized bank may have at most 48,000 cells, twice the planned 24,000, since
# synthesis settings alone move the count by half.
cells = 48000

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

# Power at the workload as Liberty gives it, without the 1.5 mW a macro added above:
# at most 30 mW, against 62.16 mW with free-running register file clocks.
[[goal]]
figure = "liberty_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 30

# The outline fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
min = 10848
max = 10850

# The testbench's way count, so that no run of this product falls back to another.
[[goal]]
figure = "bench_directory_ways"
min = 4
max = 4
