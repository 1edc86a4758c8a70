kind = "block"
kit = "asap7"
# The synthesized top level may have at most 28,000 cells, twice the spine's planned 14,000,
# since synthesis settings alone move the count by half.
cells = 28000

# The unit's 3% per rail is shared between the levels, since their drops add: the top keeps
# 2.5% from the bumps to the banks' M5 supply pins, and each bank 0.5% inside.
[limits]
size_ratio = 1.0
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "warp_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "l1_in_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "l1_out_*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_sustained_records_per_cycle"
min = 4.0

[[goal]]
figure = "bench_fill_to_warp_cycles"
max = 18

# The outline fixed at RTL freeze: 187.596 x 281.61 um at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 52828
max = 52830

# The testbench's way count, so that no run of this product falls back to another.
[[goal]]
figure = "bench_directory_ways"
min = 4
max = 4
