# Filter bank partition, as implemented
include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/sf_bank/synth.v"
def = "build/sf_bank/final.def"
gds = "build/sf_bank/final.gds"

# Port budgets, derived in the document Port budgets
[[timing.port]]
name = "lk_*"
input_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rt_*"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Not in the bank, but the top's bench that drives the bank's power run builds
# the head's register files.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement; the RTL ties scan_out low"

[[mode]]
name = "func"
sdc = ["constraints/sf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sf_bank.sdc"]
