include = "signoff/jam_match.limits.toml"
design = "designs/jam_match.json"

[files]
synth = "build/jam_match/synth.v"
odb = "build/jam_match/final.odb"
gds = "build/jam_match/final.gds"

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["rtl/macros/fakeram7_256x32.v"]

# SRAM of the slices, which the bench simulates around the match partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/jam_match.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jam_match.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Partition port budgets, derived in the specification (Physical design)
[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
