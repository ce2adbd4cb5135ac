# Slice top, as implemented
include = "signoff/cunene_sf.limits.toml"
design = "designs/cunene_sf.json"

# Views of the hardened bank, from the bank flow
[vars]
bank = "build/sf_bank"

[files]
synth = "build/cunene_sf/synth.v"
def = "build/cunene_sf/final.def"
gds = "build/cunene_sf/final.gds"

# Budgets that the locked limits leave open: axi_phase and the scan ports in
# every mode, and the interface budgets again in the test modes, where the
# constraints keep them as in func.
[[timing.port]]
name = "axi_phase"
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "req_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "snp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ack_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_aw*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_w*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_b*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_ar*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axi_r*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "sf_bank"
lef = "$bank/sf_bank.lef"
gds = "$bank/final.gds"
lib = { slow = "$bank/sf_bank_slow.lib", typical = "$bank/sf_bank_typical.lib", fast = "$bank/sf_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The line address is req_addr[47:6] (the interface document, section Address map), so the offset
# within the line is never read.
[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "byte offset within the 64-byte line; the filter tracks whole lines"

# Both reset pins are asynchronous and synchronized on clk by two flip-flops each. In the test
# modes the tester holds them high (case analysis), so they cross nothing there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "each reset pin enters a two-stage synchronizer on clk; the scan bypass is held off by scan_mode = 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the top's flops are stitched by location after global placement behind each bank's chains, ending beside the scan outputs"

[[mode]]
name = "func"
sdc = ["constraints/cunene_sf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cunene_sf_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cunene_sf_capture.sdc"]

# The supplies come in through bump pads on M9, as the floorplan document derives.
[power]
# Bumps: written by flow/cunene_sf/bumps.tcl, do not edit
sources.VDD = [
  ["M9", 7.400, 4.800],
  ["M9", 7.400, 10.800],
  ["M9", 7.400, 16.800],
  ["M9", 50.600, 4.800],
  ["M9", 50.600, 10.800],
  ["M9", 50.600, 16.800],
  ["M9", 93.800, 4.800],
  ["M9", 93.800, 10.800],
  ["M9", 93.800, 16.800],
  ["M9", 137.000, 4.800],
  ["M9", 137.000, 10.800],
  ["M9", 137.000, 16.800],
  ["M9", 180.200, 4.800],
  ["M9", 180.200, 10.800],
  ["M9", 180.200, 16.800],
  ["M9", 223.400, 4.800],
  ["M9", 223.400, 10.800],
  ["M9", 223.400, 16.800],
  ["M9", 266.600, 4.800],
  ["M9", 266.600, 10.800],
  ["M9", 266.600, 16.800],
  ["M9", 309.800, 4.800],
  ["M9", 309.800, 10.800],
  ["M9", 309.800, 16.800],
  ["M9", 353.000, 4.800],
  ["M9", 353.000, 10.800],
  ["M9", 353.000, 16.800],
  ["M9", 396.200, 4.800],
  ["M9", 396.200, 10.800],
  ["M9", 396.200, 16.800],
  ["M9", 439.400, 4.800],
  ["M9", 439.400, 10.800],
  ["M9", 439.400, 16.800],
  ["M9", 7.400, 48.000],
  ["M9", 7.400, 54.000],
  ["M9", 7.400, 60.000],
  ["M9", 50.600, 48.000],
  ["M9", 50.600, 54.000],
  ["M9", 50.600, 60.000],
  ["M9", 93.800, 48.000],
  ["M9", 93.800, 54.000],
  ["M9", 93.800, 60.000],
  ["M9", 137.000, 48.000],
  ["M9", 137.000, 54.000],
  ["M9", 137.000, 60.000],
  ["M9", 180.200, 48.000],
  ["M9", 180.200, 54.000],
  ["M9", 180.200, 60.000],
  ["M9", 223.400, 48.000],
  ["M9", 223.400, 54.000],
  ["M9", 223.400, 60.000],
  ["M9", 266.600, 48.000],
  ["M9", 266.600, 54.000],
  ["M9", 266.600, 60.000],
  ["M9", 309.800, 48.000],
  ["M9", 309.800, 54.000],
  ["M9", 309.800, 60.000],
  ["M9", 353.000, 48.000],
  ["M9", 353.000, 54.000],
  ["M9", 353.000, 60.000],
  ["M9", 396.200, 48.000],
  ["M9", 396.200, 54.000],
  ["M9", 396.200, 60.000],
  ["M9", 439.400, 48.000],
  ["M9", 439.400, 54.000],
  ["M9", 439.400, 60.000],
  ["M9", 7.400, 91.200],
  ["M9", 7.400, 97.200],
  ["M9", 7.400, 103.200],
  ["M9", 50.600, 91.200],
  ["M9", 50.600, 97.200],
  ["M9", 50.600, 103.200],
  ["M9", 93.800, 91.200],
  ["M9", 93.800, 97.200],
  ["M9", 93.800, 103.200],
  ["M9", 137.000, 91.200],
  ["M9", 137.000, 97.200],
  ["M9", 137.000, 103.200],
  ["M9", 180.200, 91.200],
  ["M9", 180.200, 97.200],
  ["M9", 180.200, 103.200],
  ["M9", 223.400, 91.200],
  ["M9", 223.400, 97.200],
  ["M9", 223.400, 103.200],
  ["M9", 266.600, 91.200],
  ["M9", 266.600, 97.200],
  ["M9", 266.600, 103.200],
  ["M9", 309.800, 91.200],
  ["M9", 309.800, 97.200],
  ["M9", 309.800, 103.200],
  ["M9", 353.000, 91.200],
  ["M9", 353.000, 97.200],
  ["M9", 353.000, 103.200],
  ["M9", 396.200, 91.200],
  ["M9", 396.200, 97.200],
  ["M9", 396.200, 103.200],
  ["M9", 439.400, 91.200],
  ["M9", 439.400, 97.200],
  ["M9", 439.400, 103.200],
  ["M9", 7.400, 134.400],
  ["M9", 7.400, 140.400],
  ["M9", 7.400, 146.400],
  ["M9", 50.600, 134.400],
  ["M9", 50.600, 140.400],
  ["M9", 50.600, 146.400],
  ["M9", 93.800, 134.400],
  ["M9", 93.800, 140.400],
  ["M9", 93.800, 146.400],
  ["M9", 137.000, 134.400],
  ["M9", 137.000, 140.400],
  ["M9", 137.000, 146.400],
  ["M9", 180.200, 134.400],
  ["M9", 180.200, 140.400],
  ["M9", 180.200, 146.400],
  ["M9", 223.400, 134.400],
  ["M9", 223.400, 140.400],
  ["M9", 223.400, 146.400],
  ["M9", 266.600, 134.400],
  ["M9", 266.600, 140.400],
  ["M9", 266.600, 146.400],
  ["M9", 309.800, 134.400],
  ["M9", 309.800, 140.400],
  ["M9", 309.800, 146.400],
  ["M9", 353.000, 134.400],
  ["M9", 353.000, 140.400],
  ["M9", 353.000, 146.400],
  ["M9", 396.200, 134.400],
  ["M9", 396.200, 140.400],
  ["M9", 396.200, 146.400],
  ["M9", 439.400, 134.400],
  ["M9", 439.400, 140.400],
  ["M9", 439.400, 146.400],
  ["M9", 7.400, 177.600],
  ["M9", 7.400, 183.600],
  ["M9", 7.400, 189.600],
  ["M9", 50.600, 177.600],
  ["M9", 50.600, 183.600],
  ["M9", 50.600, 189.600],
  ["M9", 93.800, 177.600],
  ["M9", 93.800, 183.600],
  ["M9", 93.800, 189.600],
  ["M9", 137.000, 177.600],
  ["M9", 137.000, 183.600],
  ["M9", 137.000, 189.600],
  ["M9", 180.200, 177.600],
  ["M9", 180.200, 183.600],
  ["M9", 180.200, 189.600],
  ["M9", 223.400, 177.600],
  ["M9", 223.400, 183.600],
  ["M9", 223.400, 189.600],
  ["M9", 266.600, 177.600],
  ["M9", 266.600, 183.600],
  ["M9", 266.600, 189.600],
  ["M9", 309.800, 177.600],
  ["M9", 309.800, 183.600],
  ["M9", 309.800, 189.600],
  ["M9", 353.000, 177.600],
  ["M9", 353.000, 183.600],
  ["M9", 353.000, 189.600],
  ["M9", 396.200, 177.600],
  ["M9", 396.200, 183.600],
  ["M9", 396.200, 189.600],
  ["M9", 439.400, 177.600],
  ["M9", 439.400, 183.600],
  ["M9", 439.400, 189.600],
  ["M9", 7.400, 220.800],
  ["M9", 7.400, 226.800],
  ["M9", 7.400, 232.800],
  ["M9", 50.600, 220.800],
  ["M9", 50.600, 226.800],
  ["M9", 50.600, 232.800],
  ["M9", 93.800, 220.800],
  ["M9", 93.800, 226.800],
  ["M9", 93.800, 232.800],
  ["M9", 137.000, 220.800],
  ["M9", 137.000, 226.800],
  ["M9", 137.000, 232.800],
  ["M9", 180.200, 220.800],
  ["M9", 180.200, 226.800],
  ["M9", 180.200, 232.800],
  ["M9", 223.400, 220.800],
  ["M9", 223.400, 226.800],
  ["M9", 223.400, 232.800],
  ["M9", 266.600, 220.800],
  ["M9", 266.600, 226.800],
  ["M9", 266.600, 232.800],
  ["M9", 309.800, 220.800],
  ["M9", 309.800, 226.800],
  ["M9", 309.800, 232.800],
  ["M9", 353.000, 220.800],
  ["M9", 353.000, 226.800],
  ["M9", 353.000, 232.800],
  ["M9", 396.200, 220.800],
  ["M9", 396.200, 226.800],
  ["M9", 396.200, 232.800],
  ["M9", 439.400, 220.800],
  ["M9", 439.400, 226.800],
  ["M9", 439.400, 232.800],
  ["M9", 7.400, 264.000],
  ["M9", 7.400, 270.000],
  ["M9", 7.400, 276.000],
  ["M9", 50.600, 264.000],
  ["M9", 50.600, 270.000],
  ["M9", 50.600, 276.000],
  ["M9", 93.800, 264.000],
  ["M9", 93.800, 270.000],
  ["M9", 93.800, 276.000],
  ["M9", 137.000, 264.000],
  ["M9", 137.000, 270.000],
  ["M9", 137.000, 276.000],
  ["M9", 180.200, 264.000],
  ["M9", 180.200, 270.000],
  ["M9", 180.200, 276.000],
  ["M9", 223.400, 264.000],
  ["M9", 223.400, 270.000],
  ["M9", 223.400, 276.000],
  ["M9", 266.600, 264.000],
  ["M9", 266.600, 270.000],
  ["M9", 266.600, 276.000],
  ["M9", 309.800, 264.000],
  ["M9", 309.800, 270.000],
  ["M9", 309.800, 276.000],
  ["M9", 353.000, 264.000],
  ["M9", 353.000, 270.000],
  ["M9", 353.000, 276.000],
  ["M9", 396.200, 264.000],
  ["M9", 396.200, 270.000],
  ["M9", 396.200, 276.000],
  ["M9", 439.400, 264.000],
  ["M9", 439.400, 270.000],
  ["M9", 439.400, 276.000],
  ["M9", 7.400, 307.200],
  ["M9", 7.400, 313.200],
  ["M9", 7.400, 319.200],
  ["M9", 50.600, 307.200],
  ["M9", 50.600, 313.200],
  ["M9", 50.600, 319.200],
  ["M9", 93.800, 307.200],
  ["M9", 93.800, 313.200],
  ["M9", 93.800, 319.200],
  ["M9", 137.000, 307.200],
  ["M9", 137.000, 313.200],
  ["M9", 137.000, 319.200],
  ["M9", 180.200, 307.200],
  ["M9", 180.200, 313.200],
  ["M9", 180.200, 319.200],
  ["M9", 223.400, 307.200],
  ["M9", 223.400, 313.200],
  ["M9", 223.400, 319.200],
  ["M9", 266.600, 307.200],
  ["M9", 266.600, 313.200],
  ["M9", 266.600, 319.200],
  ["M9", 309.800, 307.200],
  ["M9", 309.800, 313.200],
  ["M9", 309.800, 319.200],
  ["M9", 353.000, 307.200],
  ["M9", 353.000, 313.200],
  ["M9", 353.000, 319.200],
  ["M9", 396.200, 307.200],
  ["M9", 396.200, 313.200],
  ["M9", 396.200, 319.200],
  ["M9", 439.400, 307.200],
  ["M9", 439.400, 313.200],
  ["M9", 439.400, 319.200],
  ["M9", 7.400, 350.400],
  ["M9", 7.400, 356.400],
  ["M9", 7.400, 362.400],
  ["M9", 50.600, 350.400],
  ["M9", 50.600, 356.400],
  ["M9", 50.600, 362.400],
  ["M9", 93.800, 350.400],
  ["M9", 93.800, 356.400],
  ["M9", 93.800, 362.400],
  ["M9", 137.000, 350.400],
  ["M9", 137.000, 356.400],
  ["M9", 137.000, 362.400],
  ["M9", 180.200, 350.400],
  ["M9", 180.200, 356.400],
  ["M9", 180.200, 362.400],
  ["M9", 223.400, 350.400],
  ["M9", 223.400, 356.400],
  ["M9", 223.400, 362.400],
  ["M9", 266.600, 350.400],
  ["M9", 266.600, 356.400],
  ["M9", 266.600, 362.400],
  ["M9", 309.800, 350.400],
  ["M9", 309.800, 356.400],
  ["M9", 309.800, 362.400],
  ["M9", 353.000, 350.400],
  ["M9", 353.000, 356.400],
  ["M9", 353.000, 362.400],
  ["M9", 396.200, 350.400],
  ["M9", 396.200, 356.400],
  ["M9", 396.200, 362.400],
  ["M9", 439.400, 350.400],
  ["M9", 439.400, 356.400],
  ["M9", 439.400, 362.400],
  ["M9", 7.400, 393.600],
  ["M9", 7.400, 399.600],
  ["M9", 7.400, 405.600],
  ["M9", 50.600, 393.600],
  ["M9", 50.600, 399.600],
  ["M9", 50.600, 405.600],
  ["M9", 93.800, 393.600],
  ["M9", 93.800, 399.600],
  ["M9", 93.800, 405.600],
  ["M9", 137.000, 393.600],
  ["M9", 137.000, 399.600],
  ["M9", 137.000, 405.600],
  ["M9", 180.200, 393.600],
  ["M9", 180.200, 399.600],
  ["M9", 180.200, 405.600],
  ["M9", 223.400, 393.600],
  ["M9", 223.400, 399.600],
  ["M9", 223.400, 405.600],
  ["M9", 266.600, 393.600],
  ["M9", 266.600, 399.600],
  ["M9", 266.600, 405.600],
  ["M9", 309.800, 393.600],
  ["M9", 309.800, 399.600],
  ["M9", 309.800, 405.600],
  ["M9", 353.000, 393.600],
  ["M9", 353.000, 399.600],
  ["M9", 353.000, 405.600],
  ["M9", 396.200, 393.600],
  ["M9", 396.200, 399.600],
  ["M9", 396.200, 405.600],
  ["M9", 439.400, 393.600],
  ["M9", 439.400, 399.600],
  ["M9", 439.400, 405.600],
]
sources.VSS = [
  ["M9", 34.400, 26.400],
  ["M9", 34.400, 32.400],
  ["M9", 34.400, 38.400],
  ["M9", 77.600, 26.400],
  ["M9", 77.600, 32.400],
  ["M9", 77.600, 38.400],
  ["M9", 120.800, 26.400],
  ["M9", 120.800, 32.400],
  ["M9", 120.800, 38.400],
  ["M9", 164.000, 26.400],
  ["M9", 164.000, 32.400],
  ["M9", 164.000, 38.400],
  ["M9", 207.200, 26.400],
  ["M9", 207.200, 32.400],
  ["M9", 207.200, 38.400],
  ["M9", 250.400, 26.400],
  ["M9", 250.400, 32.400],
  ["M9", 250.400, 38.400],
  ["M9", 293.600, 26.400],
  ["M9", 293.600, 32.400],
  ["M9", 293.600, 38.400],
  ["M9", 336.800, 26.400],
  ["M9", 336.800, 32.400],
  ["M9", 336.800, 38.400],
  ["M9", 380.000, 26.400],
  ["M9", 380.000, 32.400],
  ["M9", 380.000, 38.400],
  ["M9", 423.200, 26.400],
  ["M9", 423.200, 32.400],
  ["M9", 423.200, 38.400],
  ["M9", 34.400, 69.600],
  ["M9", 34.400, 75.600],
  ["M9", 34.400, 81.600],
  ["M9", 77.600, 69.600],
  ["M9", 77.600, 75.600],
  ["M9", 77.600, 81.600],
  ["M9", 120.800, 69.600],
  ["M9", 120.800, 75.600],
  ["M9", 120.800, 81.600],
  ["M9", 164.000, 69.600],
  ["M9", 164.000, 75.600],
  ["M9", 164.000, 81.600],
  ["M9", 207.200, 69.600],
  ["M9", 207.200, 75.600],
  ["M9", 207.200, 81.600],
  ["M9", 250.400, 69.600],
  ["M9", 250.400, 75.600],
  ["M9", 250.400, 81.600],
  ["M9", 293.600, 69.600],
  ["M9", 293.600, 75.600],
  ["M9", 293.600, 81.600],
  ["M9", 336.800, 69.600],
  ["M9", 336.800, 75.600],
  ["M9", 336.800, 81.600],
  ["M9", 380.000, 69.600],
  ["M9", 380.000, 75.600],
  ["M9", 380.000, 81.600],
  ["M9", 423.200, 69.600],
  ["M9", 423.200, 75.600],
  ["M9", 423.200, 81.600],
  ["M9", 34.400, 112.800],
  ["M9", 34.400, 118.800],
  ["M9", 34.400, 124.800],
  ["M9", 77.600, 112.800],
  ["M9", 77.600, 118.800],
  ["M9", 77.600, 124.800],
  ["M9", 120.800, 112.800],
  ["M9", 120.800, 118.800],
  ["M9", 120.800, 124.800],
  ["M9", 164.000, 112.800],
  ["M9", 164.000, 118.800],
  ["M9", 164.000, 124.800],
  ["M9", 207.200, 112.800],
  ["M9", 207.200, 118.800],
  ["M9", 207.200, 124.800],
  ["M9", 250.400, 112.800],
  ["M9", 250.400, 118.800],
  ["M9", 250.400, 124.800],
  ["M9", 293.600, 112.800],
  ["M9", 293.600, 118.800],
  ["M9", 293.600, 124.800],
  ["M9", 336.800, 112.800],
  ["M9", 336.800, 118.800],
  ["M9", 336.800, 124.800],
  ["M9", 380.000, 112.800],
  ["M9", 380.000, 118.800],
  ["M9", 380.000, 124.800],
  ["M9", 423.200, 112.800],
  ["M9", 423.200, 118.800],
  ["M9", 423.200, 124.800],
  ["M9", 34.400, 156.000],
  ["M9", 34.400, 162.000],
  ["M9", 34.400, 168.000],
  ["M9", 77.600, 156.000],
  ["M9", 77.600, 162.000],
  ["M9", 77.600, 168.000],
  ["M9", 120.800, 156.000],
  ["M9", 120.800, 162.000],
  ["M9", 120.800, 168.000],
  ["M9", 164.000, 156.000],
  ["M9", 164.000, 162.000],
  ["M9", 164.000, 168.000],
  ["M9", 207.200, 156.000],
  ["M9", 207.200, 162.000],
  ["M9", 207.200, 168.000],
  ["M9", 250.400, 156.000],
  ["M9", 250.400, 162.000],
  ["M9", 250.400, 168.000],
  ["M9", 293.600, 156.000],
  ["M9", 293.600, 162.000],
  ["M9", 293.600, 168.000],
  ["M9", 336.800, 156.000],
  ["M9", 336.800, 162.000],
  ["M9", 336.800, 168.000],
  ["M9", 380.000, 156.000],
  ["M9", 380.000, 162.000],
  ["M9", 380.000, 168.000],
  ["M9", 423.200, 156.000],
  ["M9", 423.200, 162.000],
  ["M9", 423.200, 168.000],
  ["M9", 34.400, 199.200],
  ["M9", 34.400, 205.200],
  ["M9", 34.400, 211.200],
  ["M9", 77.600, 199.200],
  ["M9", 77.600, 205.200],
  ["M9", 77.600, 211.200],
  ["M9", 120.800, 199.200],
  ["M9", 120.800, 205.200],
  ["M9", 120.800, 211.200],
  ["M9", 164.000, 199.200],
  ["M9", 164.000, 205.200],
  ["M9", 164.000, 211.200],
  ["M9", 207.200, 199.200],
  ["M9", 207.200, 205.200],
  ["M9", 207.200, 211.200],
  ["M9", 250.400, 199.200],
  ["M9", 250.400, 205.200],
  ["M9", 250.400, 211.200],
  ["M9", 293.600, 199.200],
  ["M9", 293.600, 205.200],
  ["M9", 293.600, 211.200],
  ["M9", 336.800, 199.200],
  ["M9", 336.800, 205.200],
  ["M9", 336.800, 211.200],
  ["M9", 380.000, 199.200],
  ["M9", 380.000, 205.200],
  ["M9", 380.000, 211.200],
  ["M9", 423.200, 199.200],
  ["M9", 423.200, 205.200],
  ["M9", 423.200, 211.200],
  ["M9", 34.400, 242.400],
  ["M9", 34.400, 248.400],
  ["M9", 34.400, 254.400],
  ["M9", 77.600, 242.400],
  ["M9", 77.600, 248.400],
  ["M9", 77.600, 254.400],
  ["M9", 120.800, 242.400],
  ["M9", 120.800, 248.400],
  ["M9", 120.800, 254.400],
  ["M9", 164.000, 242.400],
  ["M9", 164.000, 248.400],
  ["M9", 164.000, 254.400],
  ["M9", 207.200, 242.400],
  ["M9", 207.200, 248.400],
  ["M9", 207.200, 254.400],
  ["M9", 250.400, 242.400],
  ["M9", 250.400, 248.400],
  ["M9", 250.400, 254.400],
  ["M9", 293.600, 242.400],
  ["M9", 293.600, 248.400],
  ["M9", 293.600, 254.400],
  ["M9", 336.800, 242.400],
  ["M9", 336.800, 248.400],
  ["M9", 336.800, 254.400],
  ["M9", 380.000, 242.400],
  ["M9", 380.000, 248.400],
  ["M9", 380.000, 254.400],
  ["M9", 423.200, 242.400],
  ["M9", 423.200, 248.400],
  ["M9", 423.200, 254.400],
  ["M9", 34.400, 285.600],
  ["M9", 34.400, 291.600],
  ["M9", 34.400, 297.600],
  ["M9", 77.600, 285.600],
  ["M9", 77.600, 291.600],
  ["M9", 77.600, 297.600],
  ["M9", 120.800, 285.600],
  ["M9", 120.800, 291.600],
  ["M9", 120.800, 297.600],
  ["M9", 164.000, 285.600],
  ["M9", 164.000, 291.600],
  ["M9", 164.000, 297.600],
  ["M9", 207.200, 285.600],
  ["M9", 207.200, 291.600],
  ["M9", 207.200, 297.600],
  ["M9", 250.400, 285.600],
  ["M9", 250.400, 291.600],
  ["M9", 250.400, 297.600],
  ["M9", 293.600, 285.600],
  ["M9", 293.600, 291.600],
  ["M9", 293.600, 297.600],
  ["M9", 336.800, 285.600],
  ["M9", 336.800, 291.600],
  ["M9", 336.800, 297.600],
  ["M9", 380.000, 285.600],
  ["M9", 380.000, 291.600],
  ["M9", 380.000, 297.600],
  ["M9", 423.200, 285.600],
  ["M9", 423.200, 291.600],
  ["M9", 423.200, 297.600],
  ["M9", 34.400, 328.800],
  ["M9", 34.400, 334.800],
  ["M9", 34.400, 340.800],
  ["M9", 77.600, 328.800],
  ["M9", 77.600, 334.800],
  ["M9", 77.600, 340.800],
  ["M9", 120.800, 328.800],
  ["M9", 120.800, 334.800],
  ["M9", 120.800, 340.800],
  ["M9", 164.000, 328.800],
  ["M9", 164.000, 334.800],
  ["M9", 164.000, 340.800],
  ["M9", 207.200, 328.800],
  ["M9", 207.200, 334.800],
  ["M9", 207.200, 340.800],
  ["M9", 250.400, 328.800],
  ["M9", 250.400, 334.800],
  ["M9", 250.400, 340.800],
  ["M9", 293.600, 328.800],
  ["M9", 293.600, 334.800],
  ["M9", 293.600, 340.800],
  ["M9", 336.800, 328.800],
  ["M9", 336.800, 334.800],
  ["M9", 336.800, 340.800],
  ["M9", 380.000, 328.800],
  ["M9", 380.000, 334.800],
  ["M9", 380.000, 340.800],
  ["M9", 423.200, 328.800],
  ["M9", 423.200, 334.800],
  ["M9", 423.200, 340.800],
  ["M9", 34.400, 372.000],
  ["M9", 34.400, 378.000],
  ["M9", 34.400, 384.000],
  ["M9", 77.600, 372.000],
  ["M9", 77.600, 378.000],
  ["M9", 77.600, 384.000],
  ["M9", 120.800, 372.000],
  ["M9", 120.800, 378.000],
  ["M9", 120.800, 384.000],
  ["M9", 164.000, 372.000],
  ["M9", 164.000, 378.000],
  ["M9", 164.000, 384.000],
  ["M9", 207.200, 372.000],
  ["M9", 207.200, 378.000],
  ["M9", 207.200, 384.000],
  ["M9", 250.400, 372.000],
  ["M9", 250.400, 378.000],
  ["M9", 250.400, 384.000],
  ["M9", 293.600, 372.000],
  ["M9", 293.600, 378.000],
  ["M9", 293.600, 384.000],
  ["M9", 336.800, 372.000],
  ["M9", 336.800, 378.000],
  ["M9", 336.800, 384.000],
  ["M9", 380.000, 372.000],
  ["M9", 380.000, 378.000],
  ["M9", 380.000, 384.000],
  ["M9", 423.200, 372.000],
  ["M9", 423.200, 378.000],
  ["M9", 423.200, 384.000],
  ["M9", 34.400, 415.200],
  ["M9", 34.400, 421.200],
  ["M9", 34.400, 427.200],
  ["M9", 77.600, 415.200],
  ["M9", 77.600, 421.200],
  ["M9", 77.600, 427.200],
  ["M9", 120.800, 415.200],
  ["M9", 120.800, 421.200],
  ["M9", 120.800, 427.200],
  ["M9", 164.000, 415.200],
  ["M9", 164.000, 421.200],
  ["M9", 164.000, 427.200],
  ["M9", 207.200, 415.200],
  ["M9", 207.200, 421.200],
  ["M9", 207.200, 427.200],
  ["M9", 250.400, 415.200],
  ["M9", 250.400, 421.200],
  ["M9", 250.400, 427.200],
  ["M9", 293.600, 415.200],
  ["M9", 293.600, 421.200],
  ["M9", 293.600, 427.200],
  ["M9", 336.800, 415.200],
  ["M9", 336.800, 421.200],
  ["M9", 336.800, 427.200],
  ["M9", 380.000, 415.200],
  ["M9", 380.000, 421.200],
  ["M9", 380.000, 427.200],
  ["M9", 423.200, 415.200],
  ["M9", 423.200, 421.200],
  ["M9", 423.200, 427.200],
]
# End of bumps
