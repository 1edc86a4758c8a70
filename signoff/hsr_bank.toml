include = "signoff/hsr_bank.limits.toml"
design = "designs/hsr_bank.json"

[files]
synth = "build/hsr_bank/synth.v"
def = "build/hsr_bank/final.def"
gds = "build/hsr_bank/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hsr_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_bank_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
