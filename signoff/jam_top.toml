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

# Hardened partitions, with views written from their placed databases
[[macro]]
name = "jam_slice"
lef = "build/jam_top/views/jam_slice.lef"
gds = "build/jam_slice/final.gds"
lib = { slow = "build/jam_top/views/jam_slice.slow.lib", fast = "build/jam_top/views/jam_slice.fast.lib" }

[[macro]]
name = "jam_match"
lef = "build/jam_top/views/jam_match.lef"
gds = "build/jam_match/final.gds"
lib = { slow = "build/jam_top/views/jam_match.slow.lib", fast = "build/jam_top/views/jam_match.fast.lib" }
