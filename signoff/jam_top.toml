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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Hardened partitions. Their views are written from the placed partitions; until the full run
# they are named without views, so the early run takes their RTL ports.
[[macro]]
name = "jam_slice"

[[macro]]
name = "jam_match"

# Port budgets beyond the specification's: scan in shift, drivers and loads
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
