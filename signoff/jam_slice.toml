include = "signoff/jam_slice.limits.toml"
design = "designs/jam_slice.json"

[files]
synth = "build/jam_slice/synth.v"
odb = "build/jam_slice/final.odb"
gds = "build/jam_slice/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.v"]

# SRAM of the match partition, which the bench simulates around the slice
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/jam_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jam_slice.shift.sdc"]

# The slice number is tied at the top and never switches; func takes its setup check off
[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to each slice's constant at the top, which scripts/static_inputs.sh proves on the top's RTL"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

# Partition port budgets, derived in the specification (Physical design)
[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan_in is wired from a top port like RX
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rx_*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Crossing inputs change no earlier than 30 ps after the mean, which the match and the top hold
[[timing.port]]
name = ["fix_*", "act_*", "cfg_*", "ins_data*", "rst_n"]
input_ns = [0.03, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
