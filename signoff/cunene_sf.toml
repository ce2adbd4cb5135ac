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
  ["M9", 10.100, 4.800],
  ["M9", 10.100, 10.800],
  ["M9", 10.100, 16.800],
  ["M9", 53.300, 4.800],
  ["M9", 53.300, 10.800],
  ["M9", 53.300, 16.800],
  ["M9", 96.500, 4.800],
  ["M9", 96.500, 10.800],
  ["M9", 96.500, 16.800],
  ["M9", 139.700, 4.800],
  ["M9", 139.700, 10.800],
  ["M9", 139.700, 16.800],
  ["M9", 182.900, 4.800],
  ["M9", 182.900, 10.800],
  ["M9", 182.900, 16.800],
  ["M9", 226.100, 4.800],
  ["M9", 226.100, 10.800],
  ["M9", 226.100, 16.800],
  ["M9", 269.300, 4.800],
  ["M9", 269.300, 10.800],
  ["M9", 269.300, 16.800],
  ["M9", 312.500, 4.800],
  ["M9", 312.500, 10.800],
  ["M9", 312.500, 16.800],
  ["M9", 355.700, 4.800],
  ["M9", 355.700, 10.800],
  ["M9", 355.700, 16.800],
  ["M9", 398.900, 4.800],
  ["M9", 398.900, 10.800],
  ["M9", 398.900, 16.800],
  ["M9", 442.100, 4.800],
  ["M9", 442.100, 10.800],
  ["M9", 442.100, 16.800],
  ["M9", 10.100, 48.000],
  ["M9", 10.100, 54.000],
  ["M9", 10.100, 60.000],
  ["M9", 53.300, 48.000],
  ["M9", 53.300, 54.000],
  ["M9", 53.300, 60.000],
  ["M9", 96.500, 48.000],
  ["M9", 96.500, 54.000],
  ["M9", 96.500, 60.000],
  ["M9", 139.700, 48.000],
  ["M9", 139.700, 54.000],
  ["M9", 139.700, 60.000],
  ["M9", 182.900, 48.000],
  ["M9", 182.900, 54.000],
  ["M9", 182.900, 60.000],
  ["M9", 226.100, 48.000],
  ["M9", 226.100, 54.000],
  ["M9", 226.100, 60.000],
  ["M9", 269.300, 48.000],
  ["M9", 269.300, 54.000],
  ["M9", 269.300, 60.000],
  ["M9", 312.500, 48.000],
  ["M9", 312.500, 54.000],
  ["M9", 312.500, 60.000],
  ["M9", 355.700, 48.000],
  ["M9", 355.700, 54.000],
  ["M9", 355.700, 60.000],
  ["M9", 398.900, 48.000],
  ["M9", 398.900, 54.000],
  ["M9", 398.900, 60.000],
  ["M9", 442.100, 48.000],
  ["M9", 442.100, 54.000],
  ["M9", 442.100, 60.000],
  ["M9", 10.100, 91.200],
  ["M9", 10.100, 97.200],
  ["M9", 10.100, 103.200],
  ["M9", 53.300, 91.200],
  ["M9", 53.300, 97.200],
  ["M9", 53.300, 103.200],
  ["M9", 96.500, 91.200],
  ["M9", 96.500, 97.200],
  ["M9", 96.500, 103.200],
  ["M9", 139.700, 91.200],
  ["M9", 139.700, 97.200],
  ["M9", 139.700, 103.200],
  ["M9", 182.900, 91.200],
  ["M9", 182.900, 97.200],
  ["M9", 182.900, 103.200],
  ["M9", 226.100, 91.200],
  ["M9", 226.100, 97.200],
  ["M9", 226.100, 103.200],
  ["M9", 269.300, 91.200],
  ["M9", 269.300, 97.200],
  ["M9", 269.300, 103.200],
  ["M9", 312.500, 91.200],
  ["M9", 312.500, 97.200],
  ["M9", 312.500, 103.200],
  ["M9", 355.700, 91.200],
  ["M9", 355.700, 97.200],
  ["M9", 355.700, 103.200],
  ["M9", 398.900, 91.200],
  ["M9", 398.900, 97.200],
  ["M9", 398.900, 103.200],
  ["M9", 442.100, 91.200],
  ["M9", 442.100, 97.200],
  ["M9", 442.100, 103.200],
  ["M9", 10.100, 134.400],
  ["M9", 10.100, 140.400],
  ["M9", 10.100, 146.400],
  ["M9", 53.300, 134.400],
  ["M9", 53.300, 140.400],
  ["M9", 53.300, 146.400],
  ["M9", 96.500, 134.400],
  ["M9", 96.500, 140.400],
  ["M9", 96.500, 146.400],
  ["M9", 139.700, 134.400],
  ["M9", 139.700, 140.400],
  ["M9", 139.700, 146.400],
  ["M9", 182.900, 134.400],
  ["M9", 182.900, 140.400],
  ["M9", 182.900, 146.400],
  ["M9", 226.100, 134.400],
  ["M9", 226.100, 140.400],
  ["M9", 226.100, 146.400],
  ["M9", 269.300, 134.400],
  ["M9", 269.300, 140.400],
  ["M9", 269.300, 146.400],
  ["M9", 312.500, 134.400],
  ["M9", 312.500, 140.400],
  ["M9", 312.500, 146.400],
  ["M9", 355.700, 134.400],
  ["M9", 355.700, 140.400],
  ["M9", 355.700, 146.400],
  ["M9", 398.900, 134.400],
  ["M9", 398.900, 140.400],
  ["M9", 398.900, 146.400],
  ["M9", 442.100, 134.400],
  ["M9", 442.100, 140.400],
  ["M9", 442.100, 146.400],
  ["M9", 10.100, 177.600],
  ["M9", 10.100, 183.600],
  ["M9", 10.100, 189.600],
  ["M9", 53.300, 177.600],
  ["M9", 53.300, 183.600],
  ["M9", 53.300, 189.600],
  ["M9", 96.500, 177.600],
  ["M9", 96.500, 183.600],
  ["M9", 96.500, 189.600],
  ["M9", 139.700, 177.600],
  ["M9", 139.700, 183.600],
  ["M9", 139.700, 189.600],
  ["M9", 182.900, 177.600],
  ["M9", 182.900, 183.600],
  ["M9", 182.900, 189.600],
  ["M9", 226.100, 177.600],
  ["M9", 226.100, 183.600],
  ["M9", 226.100, 189.600],
  ["M9", 269.300, 177.600],
  ["M9", 269.300, 183.600],
  ["M9", 269.300, 189.600],
  ["M9", 312.500, 177.600],
  ["M9", 312.500, 183.600],
  ["M9", 312.500, 189.600],
  ["M9", 355.700, 177.600],
  ["M9", 355.700, 183.600],
  ["M9", 355.700, 189.600],
  ["M9", 398.900, 177.600],
  ["M9", 398.900, 183.600],
  ["M9", 398.900, 189.600],
  ["M9", 442.100, 177.600],
  ["M9", 442.100, 183.600],
  ["M9", 442.100, 189.600],
  ["M9", 10.100, 220.800],
  ["M9", 10.100, 226.800],
  ["M9", 10.100, 232.800],
  ["M9", 53.300, 220.800],
  ["M9", 53.300, 226.800],
  ["M9", 53.300, 232.800],
  ["M9", 96.500, 220.800],
  ["M9", 96.500, 226.800],
  ["M9", 96.500, 232.800],
  ["M9", 139.700, 220.800],
  ["M9", 139.700, 226.800],
  ["M9", 139.700, 232.800],
  ["M9", 182.900, 220.800],
  ["M9", 182.900, 226.800],
  ["M9", 182.900, 232.800],
  ["M9", 226.100, 220.800],
  ["M9", 226.100, 226.800],
  ["M9", 226.100, 232.800],
  ["M9", 269.300, 220.800],
  ["M9", 269.300, 226.800],
  ["M9", 269.300, 232.800],
  ["M9", 312.500, 220.800],
  ["M9", 312.500, 226.800],
  ["M9", 312.500, 232.800],
  ["M9", 355.700, 220.800],
  ["M9", 355.700, 226.800],
  ["M9", 355.700, 232.800],
  ["M9", 398.900, 220.800],
  ["M9", 398.900, 226.800],
  ["M9", 398.900, 232.800],
  ["M9", 442.100, 220.800],
  ["M9", 442.100, 226.800],
  ["M9", 442.100, 232.800],
  ["M9", 10.100, 264.000],
  ["M9", 10.100, 270.000],
  ["M9", 10.100, 276.000],
  ["M9", 53.300, 264.000],
  ["M9", 53.300, 270.000],
  ["M9", 53.300, 276.000],
  ["M9", 96.500, 264.000],
  ["M9", 96.500, 270.000],
  ["M9", 96.500, 276.000],
  ["M9", 139.700, 264.000],
  ["M9", 139.700, 270.000],
  ["M9", 139.700, 276.000],
  ["M9", 182.900, 264.000],
  ["M9", 182.900, 270.000],
  ["M9", 182.900, 276.000],
  ["M9", 226.100, 264.000],
  ["M9", 226.100, 270.000],
  ["M9", 226.100, 276.000],
  ["M9", 269.300, 264.000],
  ["M9", 269.300, 270.000],
  ["M9", 269.300, 276.000],
  ["M9", 312.500, 264.000],
  ["M9", 312.500, 270.000],
  ["M9", 312.500, 276.000],
  ["M9", 355.700, 264.000],
  ["M9", 355.700, 270.000],
  ["M9", 355.700, 276.000],
  ["M9", 398.900, 264.000],
  ["M9", 398.900, 270.000],
  ["M9", 398.900, 276.000],
  ["M9", 442.100, 264.000],
  ["M9", 442.100, 270.000],
  ["M9", 442.100, 276.000],
  ["M9", 10.100, 307.200],
  ["M9", 10.100, 313.200],
  ["M9", 10.100, 319.200],
  ["M9", 53.300, 307.200],
  ["M9", 53.300, 313.200],
  ["M9", 53.300, 319.200],
  ["M9", 96.500, 307.200],
  ["M9", 96.500, 313.200],
  ["M9", 96.500, 319.200],
  ["M9", 139.700, 307.200],
  ["M9", 139.700, 313.200],
  ["M9", 139.700, 319.200],
  ["M9", 182.900, 307.200],
  ["M9", 182.900, 313.200],
  ["M9", 182.900, 319.200],
  ["M9", 226.100, 307.200],
  ["M9", 226.100, 313.200],
  ["M9", 226.100, 319.200],
  ["M9", 269.300, 307.200],
  ["M9", 269.300, 313.200],
  ["M9", 269.300, 319.200],
  ["M9", 312.500, 307.200],
  ["M9", 312.500, 313.200],
  ["M9", 312.500, 319.200],
  ["M9", 355.700, 307.200],
  ["M9", 355.700, 313.200],
  ["M9", 355.700, 319.200],
  ["M9", 398.900, 307.200],
  ["M9", 398.900, 313.200],
  ["M9", 398.900, 319.200],
  ["M9", 442.100, 307.200],
  ["M9", 442.100, 313.200],
  ["M9", 442.100, 319.200],
  ["M9", 10.100, 350.400],
  ["M9", 10.100, 356.400],
  ["M9", 10.100, 362.400],
  ["M9", 53.300, 350.400],
  ["M9", 53.300, 356.400],
  ["M9", 53.300, 362.400],
  ["M9", 96.500, 350.400],
  ["M9", 96.500, 356.400],
  ["M9", 96.500, 362.400],
  ["M9", 139.700, 350.400],
  ["M9", 139.700, 356.400],
  ["M9", 139.700, 362.400],
  ["M9", 182.900, 350.400],
  ["M9", 182.900, 356.400],
  ["M9", 182.900, 362.400],
  ["M9", 226.100, 350.400],
  ["M9", 226.100, 356.400],
  ["M9", 226.100, 362.400],
  ["M9", 269.300, 350.400],
  ["M9", 269.300, 356.400],
  ["M9", 269.300, 362.400],
  ["M9", 312.500, 350.400],
  ["M9", 312.500, 356.400],
  ["M9", 312.500, 362.400],
  ["M9", 355.700, 350.400],
  ["M9", 355.700, 356.400],
  ["M9", 355.700, 362.400],
  ["M9", 398.900, 350.400],
  ["M9", 398.900, 356.400],
  ["M9", 398.900, 362.400],
  ["M9", 442.100, 350.400],
  ["M9", 442.100, 356.400],
  ["M9", 442.100, 362.400],
  ["M9", 10.100, 393.600],
  ["M9", 10.100, 399.600],
  ["M9", 10.100, 405.600],
  ["M9", 53.300, 393.600],
  ["M9", 53.300, 399.600],
  ["M9", 53.300, 405.600],
  ["M9", 96.500, 393.600],
  ["M9", 96.500, 399.600],
  ["M9", 96.500, 405.600],
  ["M9", 139.700, 393.600],
  ["M9", 139.700, 399.600],
  ["M9", 139.700, 405.600],
  ["M9", 182.900, 393.600],
  ["M9", 182.900, 399.600],
  ["M9", 182.900, 405.600],
  ["M9", 226.100, 393.600],
  ["M9", 226.100, 399.600],
  ["M9", 226.100, 405.600],
  ["M9", 269.300, 393.600],
  ["M9", 269.300, 399.600],
  ["M9", 269.300, 405.600],
  ["M9", 312.500, 393.600],
  ["M9", 312.500, 399.600],
  ["M9", 312.500, 405.600],
  ["M9", 355.700, 393.600],
  ["M9", 355.700, 399.600],
  ["M9", 355.700, 405.600],
  ["M9", 398.900, 393.600],
  ["M9", 398.900, 399.600],
  ["M9", 398.900, 405.600],
  ["M9", 442.100, 393.600],
  ["M9", 442.100, 399.600],
  ["M9", 442.100, 405.600],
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
]
# End of bumps
