include = "signoff/jam_top.limits.toml"
design = "designs/jam_top.json"

[files]
synth = "build/jam_top/synth.v"
odb = "build/jam_top/final.odb"
gds = "build/jam_top/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/jam_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jam_top.shift.sdc"]

# The asynchronous reset enters through the two-stage synchronizer jam_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.meta", "u_reset.u_sync.sync"]
modes = ["func"]
reason = "asynchronous reset into the reset synchronizer, whose output feeds the reset pipeline"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Hardened partitions, by their hand-off views and their own full sign-off runs
[[macro]]
name = "jam_slice"
lef = "build/jam_slice/views/jam_slice.lef"
gds = "build/jam_slice/views/jam_slice.gds"
lib = { slow = "build/jam_slice/views/jam_slice.slow.lib", typical = "build/jam_slice/views/jam_slice.typical.lib", fast = "build/jam_slice/views/jam_slice.fast.lib" }
report = "build/signoff/jam_slice.full/report.json"

[[macro]]
name = "jam_match"
lef = "build/jam_match/views/jam_match.lef"
gds = "build/jam_match/views/jam_match.gds"
lib = { slow = "build/jam_match/views/jam_match.slow.lib", typical = "build/jam_match/views/jam_match.typical.lib", fast = "build/jam_match/views/jam_match.fast.lib" }
report = "build/signoff/jam_match.full/report.json"

# Supplies fed at the bumps, 50 um apart along the strip in rows at a quarter and three quarters of
# the height, VSS 25 um from VDD. Each bump feeds the M9 strap of its net nearest to it.
[power]
sources.VDD = [
  ["M9", 24.7, 24.3], ["M9", 24.7, 72.9], ["M9", 76.7, 24.3], ["M9", 76.7, 72.9],
  ["M9", 123.5, 24.3], ["M9", 123.5, 72.9], ["M9", 175.5, 24.3], ["M9", 175.5, 72.9],
  ["M9", 227.5, 24.3], ["M9", 227.5, 72.9], ["M9", 274.3, 24.3], ["M9", 274.3, 72.9],
  ["M9", 326.3, 24.3], ["M9", 326.3, 72.9], ["M9", 373.1, 24.3], ["M9", 373.1, 72.9],
  ["M9", 425.1, 24.3], ["M9", 425.1, 72.9], ["M9", 477.1, 24.3], ["M9", 477.1, 72.9],
  ["M9", 523.9, 24.3], ["M9", 523.9, 72.9], ["M9", 575.9, 24.3], ["M9", 575.9, 72.9],
  ["M9", 622.7, 24.3], ["M9", 622.7, 72.9], ["M9", 674.7, 24.3], ["M9", 674.7, 72.9],
  ["M9", 726.7, 24.3], ["M9", 726.7, 72.9], ["M9", 773.5, 24.3], ["M9", 773.5, 72.9],
  ["M9", 825.5, 24.3], ["M9", 825.5, 72.9], ["M9", 877.5, 24.3], ["M9", 877.5, 72.9],
  ["M9", 924.3, 24.3], ["M9", 924.3, 72.9],
]
sources.VSS = [
  ["M9", 48.1, 24.3], ["M9", 48.1, 72.9], ["M9", 100.1, 24.3], ["M9", 100.1, 72.9],
  ["M9", 152.1, 24.3], ["M9", 152.1, 72.9], ["M9", 198.9, 24.3], ["M9", 198.9, 72.9],
  ["M9", 250.9, 24.3], ["M9", 250.9, 72.9], ["M9", 297.7, 24.3], ["M9", 297.7, 72.9],
  ["M9", 349.7, 24.3], ["M9", 349.7, 72.9], ["M9", 401.7, 24.3], ["M9", 401.7, 72.9],
  ["M9", 448.5, 24.3], ["M9", 448.5, 72.9], ["M9", 500.5, 24.3], ["M9", 500.5, 72.9],
  ["M9", 552.5, 24.3], ["M9", 552.5, 72.9], ["M9", 599.3, 24.3], ["M9", 599.3, 72.9],
  ["M9", 651.3, 24.3], ["M9", 651.3, 72.9], ["M9", 698.1, 24.3], ["M9", 698.1, 72.9],
  ["M9", 750.1, 24.3], ["M9", 750.1, 72.9], ["M9", 802.1, 24.3], ["M9", 802.1, 72.9],
  ["M9", 848.9, 24.3], ["M9", 848.9, 72.9], ["M9", 900.9, 24.3], ["M9", 900.9, 72.9],
]

# Port budgets beyond the specification's: scan in shift, drivers and loads
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan outputs carry no functional data, and slice 3's chains cross the whole strip to them
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
