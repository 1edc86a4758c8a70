# The bank's configuration, shared by both speed grades (hsr_bank at 850 MHz and
# hsr_bank-950 at 950 MHz): one layout, timed at each grade's period.

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port of the bank has half the period in the functional mode (588 ps at 850 MHz,
# 526 ps at 950 MHz), and keeps the 850 MHz grade's 588 ps while the chains shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
