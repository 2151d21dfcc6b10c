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

[[mode]]
name = "func"
sdc = ["constraints/jam_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jam_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
