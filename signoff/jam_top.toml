include = "signoff/jam_top.limits.toml"
design = "designs/jam_top.json"

[files]
synth = "build/jam_top/synth.v"
# The ECO's database, whose cells on the worst paths took their SLVT or RVT twins in place
odb = "build/jam_top/eco/final.odb"
gds = "build/jam_top/eco/final.gds"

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

# In shift the tester drives rst_n as a timed input
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 the synchronizer is bypassed and rst_n is an input of core_clk, whose setup and hold the shift constraints time"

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
# the height, VSS 23.4 um from VDD. Each bump's 16 um pad feeds the three M9 straps of its net under
# it, at five points along each.
[power]
# Written by scripts/bump_sources.py
sources.VDD = [
  ["M9", 19.5, 17.9], ["M9", 19.5, 21.1], ["M9", 19.5, 24.3], ["M9", 19.5, 27.5], ["M9", 19.5, 30.7],
  ["M9", 24.7, 17.9], ["M9", 24.7, 21.1], ["M9", 24.7, 24.3], ["M9", 24.7, 27.5], ["M9", 24.7, 30.7],
  ["M9", 29.9, 17.9], ["M9", 29.9, 21.1], ["M9", 29.9, 24.3], ["M9", 29.9, 27.5], ["M9", 29.9, 30.7],
  ["M9", 19.5, 66.5], ["M9", 19.5, 69.7], ["M9", 19.5, 72.9], ["M9", 19.5, 76.1], ["M9", 19.5, 79.3],
  ["M9", 24.7, 66.5], ["M9", 24.7, 69.7], ["M9", 24.7, 72.9], ["M9", 24.7, 76.1], ["M9", 24.7, 79.3],
  ["M9", 29.9, 66.5], ["M9", 29.9, 69.7], ["M9", 29.9, 72.9], ["M9", 29.9, 76.1], ["M9", 29.9, 79.3],
  ["M9", 71.5, 17.9], ["M9", 71.5, 21.1], ["M9", 71.5, 24.3], ["M9", 71.5, 27.5], ["M9", 71.5, 30.7],
  ["M9", 76.7, 17.9], ["M9", 76.7, 21.1], ["M9", 76.7, 24.3], ["M9", 76.7, 27.5], ["M9", 76.7, 30.7],
  ["M9", 81.9, 17.9], ["M9", 81.9, 21.1], ["M9", 81.9, 24.3], ["M9", 81.9, 27.5], ["M9", 81.9, 30.7],
  ["M9", 71.5, 66.5], ["M9", 71.5, 69.7], ["M9", 71.5, 72.9], ["M9", 71.5, 76.1], ["M9", 71.5, 79.3],
  ["M9", 76.7, 66.5], ["M9", 76.7, 69.7], ["M9", 76.7, 72.9], ["M9", 76.7, 76.1], ["M9", 76.7, 79.3],
  ["M9", 81.9, 66.5], ["M9", 81.9, 69.7], ["M9", 81.9, 72.9], ["M9", 81.9, 76.1], ["M9", 81.9, 79.3],
  ["M9", 118.3, 17.9], ["M9", 118.3, 21.1], ["M9", 118.3, 24.3], ["M9", 118.3, 27.5], ["M9", 118.3, 30.7],
  ["M9", 123.5, 17.9], ["M9", 123.5, 21.1], ["M9", 123.5, 24.3], ["M9", 123.5, 27.5], ["M9", 123.5, 30.7],
  ["M9", 128.7, 17.9], ["M9", 128.7, 21.1], ["M9", 128.7, 24.3], ["M9", 128.7, 27.5], ["M9", 128.7, 30.7],
  ["M9", 118.3, 66.5], ["M9", 118.3, 69.7], ["M9", 118.3, 72.9], ["M9", 118.3, 76.1], ["M9", 118.3, 79.3],
  ["M9", 123.5, 66.5], ["M9", 123.5, 69.7], ["M9", 123.5, 72.9], ["M9", 123.5, 76.1], ["M9", 123.5, 79.3],
  ["M9", 128.7, 66.5], ["M9", 128.7, 69.7], ["M9", 128.7, 72.9], ["M9", 128.7, 76.1], ["M9", 128.7, 79.3],
  ["M9", 170.3, 17.9], ["M9", 170.3, 21.1], ["M9", 170.3, 24.3], ["M9", 170.3, 27.5], ["M9", 170.3, 30.7],
  ["M9", 175.5, 17.9], ["M9", 175.5, 21.1], ["M9", 175.5, 24.3], ["M9", 175.5, 27.5], ["M9", 175.5, 30.7],
  ["M9", 180.7, 17.9], ["M9", 180.7, 21.1], ["M9", 180.7, 24.3], ["M9", 180.7, 27.5], ["M9", 180.7, 30.7],
  ["M9", 170.3, 66.5], ["M9", 170.3, 69.7], ["M9", 170.3, 72.9], ["M9", 170.3, 76.1], ["M9", 170.3, 79.3],
  ["M9", 175.5, 66.5], ["M9", 175.5, 69.7], ["M9", 175.5, 72.9], ["M9", 175.5, 76.1], ["M9", 175.5, 79.3],
  ["M9", 180.7, 66.5], ["M9", 180.7, 69.7], ["M9", 180.7, 72.9], ["M9", 180.7, 76.1], ["M9", 180.7, 79.3],
  ["M9", 222.3, 17.9], ["M9", 222.3, 21.1], ["M9", 222.3, 24.3], ["M9", 222.3, 27.5], ["M9", 222.3, 30.7],
  ["M9", 227.5, 17.9], ["M9", 227.5, 21.1], ["M9", 227.5, 24.3], ["M9", 227.5, 27.5], ["M9", 227.5, 30.7],
  ["M9", 232.7, 17.9], ["M9", 232.7, 21.1], ["M9", 232.7, 24.3], ["M9", 232.7, 27.5], ["M9", 232.7, 30.7],
  ["M9", 222.3, 66.5], ["M9", 222.3, 69.7], ["M9", 222.3, 72.9], ["M9", 222.3, 76.1], ["M9", 222.3, 79.3],
  ["M9", 227.5, 66.5], ["M9", 227.5, 69.7], ["M9", 227.5, 72.9], ["M9", 227.5, 76.1], ["M9", 227.5, 79.3],
  ["M9", 232.7, 66.5], ["M9", 232.7, 69.7], ["M9", 232.7, 72.9], ["M9", 232.7, 76.1], ["M9", 232.7, 79.3],
  ["M9", 269.1, 17.9], ["M9", 269.1, 21.1], ["M9", 269.1, 24.3], ["M9", 269.1, 27.5], ["M9", 269.1, 30.7],
  ["M9", 274.3, 17.9], ["M9", 274.3, 21.1], ["M9", 274.3, 24.3], ["M9", 274.3, 27.5], ["M9", 274.3, 30.7],
  ["M9", 279.5, 17.9], ["M9", 279.5, 21.1], ["M9", 279.5, 24.3], ["M9", 279.5, 27.5], ["M9", 279.5, 30.7],
  ["M9", 269.1, 66.5], ["M9", 269.1, 69.7], ["M9", 269.1, 72.9], ["M9", 269.1, 76.1], ["M9", 269.1, 79.3],
  ["M9", 274.3, 66.5], ["M9", 274.3, 69.7], ["M9", 274.3, 72.9], ["M9", 274.3, 76.1], ["M9", 274.3, 79.3],
  ["M9", 279.5, 66.5], ["M9", 279.5, 69.7], ["M9", 279.5, 72.9], ["M9", 279.5, 76.1], ["M9", 279.5, 79.3],
  ["M9", 321.1, 17.9], ["M9", 321.1, 21.1], ["M9", 321.1, 24.3], ["M9", 321.1, 27.5], ["M9", 321.1, 30.7],
  ["M9", 326.3, 17.9], ["M9", 326.3, 21.1], ["M9", 326.3, 24.3], ["M9", 326.3, 27.5], ["M9", 326.3, 30.7],
  ["M9", 331.5, 17.9], ["M9", 331.5, 21.1], ["M9", 331.5, 24.3], ["M9", 331.5, 27.5], ["M9", 331.5, 30.7],
  ["M9", 321.1, 66.5], ["M9", 321.1, 69.7], ["M9", 321.1, 72.9], ["M9", 321.1, 76.1], ["M9", 321.1, 79.3],
  ["M9", 326.3, 66.5], ["M9", 326.3, 69.7], ["M9", 326.3, 72.9], ["M9", 326.3, 76.1], ["M9", 326.3, 79.3],
  ["M9", 331.5, 66.5], ["M9", 331.5, 69.7], ["M9", 331.5, 72.9], ["M9", 331.5, 76.1], ["M9", 331.5, 79.3],
  ["M9", 367.9, 17.9], ["M9", 367.9, 21.1], ["M9", 367.9, 24.3], ["M9", 367.9, 27.5], ["M9", 367.9, 30.7],
  ["M9", 373.1, 17.9], ["M9", 373.1, 21.1], ["M9", 373.1, 24.3], ["M9", 373.1, 27.5], ["M9", 373.1, 30.7],
  ["M9", 378.3, 17.9], ["M9", 378.3, 21.1], ["M9", 378.3, 24.3], ["M9", 378.3, 27.5], ["M9", 378.3, 30.7],
  ["M9", 367.9, 66.5], ["M9", 367.9, 69.7], ["M9", 367.9, 72.9], ["M9", 367.9, 76.1], ["M9", 367.9, 79.3],
  ["M9", 373.1, 66.5], ["M9", 373.1, 69.7], ["M9", 373.1, 72.9], ["M9", 373.1, 76.1], ["M9", 373.1, 79.3],
  ["M9", 378.3, 66.5], ["M9", 378.3, 69.7], ["M9", 378.3, 72.9], ["M9", 378.3, 76.1], ["M9", 378.3, 79.3],
  ["M9", 419.9, 17.9], ["M9", 419.9, 21.1], ["M9", 419.9, 24.3], ["M9", 419.9, 27.5], ["M9", 419.9, 30.7],
  ["M9", 425.1, 17.9], ["M9", 425.1, 21.1], ["M9", 425.1, 24.3], ["M9", 425.1, 27.5], ["M9", 425.1, 30.7],
  ["M9", 430.3, 17.9], ["M9", 430.3, 21.1], ["M9", 430.3, 24.3], ["M9", 430.3, 27.5], ["M9", 430.3, 30.7],
  ["M9", 419.9, 66.5], ["M9", 419.9, 69.7], ["M9", 419.9, 72.9], ["M9", 419.9, 76.1], ["M9", 419.9, 79.3],
  ["M9", 425.1, 66.5], ["M9", 425.1, 69.7], ["M9", 425.1, 72.9], ["M9", 425.1, 76.1], ["M9", 425.1, 79.3],
  ["M9", 430.3, 66.5], ["M9", 430.3, 69.7], ["M9", 430.3, 72.9], ["M9", 430.3, 76.1], ["M9", 430.3, 79.3],
  ["M9", 471.9, 17.9], ["M9", 471.9, 21.1], ["M9", 471.9, 24.3], ["M9", 471.9, 27.5], ["M9", 471.9, 30.7],
  ["M9", 477.1, 17.9], ["M9", 477.1, 21.1], ["M9", 477.1, 24.3], ["M9", 477.1, 27.5], ["M9", 477.1, 30.7],
  ["M9", 482.3, 17.9], ["M9", 482.3, 21.1], ["M9", 482.3, 24.3], ["M9", 482.3, 27.5], ["M9", 482.3, 30.7],
  ["M9", 471.9, 66.5], ["M9", 471.9, 69.7], ["M9", 471.9, 72.9], ["M9", 471.9, 76.1], ["M9", 471.9, 79.3],
  ["M9", 477.1, 66.5], ["M9", 477.1, 69.7], ["M9", 477.1, 72.9], ["M9", 477.1, 76.1], ["M9", 477.1, 79.3],
  ["M9", 482.3, 66.5], ["M9", 482.3, 69.7], ["M9", 482.3, 72.9], ["M9", 482.3, 76.1], ["M9", 482.3, 79.3],
  ["M9", 518.7, 17.9], ["M9", 518.7, 21.1], ["M9", 518.7, 24.3], ["M9", 518.7, 27.5], ["M9", 518.7, 30.7],
  ["M9", 523.9, 17.9], ["M9", 523.9, 21.1], ["M9", 523.9, 24.3], ["M9", 523.9, 27.5], ["M9", 523.9, 30.7],
  ["M9", 529.1, 17.9], ["M9", 529.1, 21.1], ["M9", 529.1, 24.3], ["M9", 529.1, 27.5], ["M9", 529.1, 30.7],
  ["M9", 518.7, 66.5], ["M9", 518.7, 69.7], ["M9", 518.7, 72.9], ["M9", 518.7, 76.1], ["M9", 518.7, 79.3],
  ["M9", 523.9, 66.5], ["M9", 523.9, 69.7], ["M9", 523.9, 72.9], ["M9", 523.9, 76.1], ["M9", 523.9, 79.3],
  ["M9", 529.1, 66.5], ["M9", 529.1, 69.7], ["M9", 529.1, 72.9], ["M9", 529.1, 76.1], ["M9", 529.1, 79.3],
  ["M9", 570.7, 17.9], ["M9", 570.7, 21.1], ["M9", 570.7, 24.3], ["M9", 570.7, 27.5], ["M9", 570.7, 30.7],
  ["M9", 575.9, 17.9], ["M9", 575.9, 21.1], ["M9", 575.9, 24.3], ["M9", 575.9, 27.5], ["M9", 575.9, 30.7],
  ["M9", 581.1, 17.9], ["M9", 581.1, 21.1], ["M9", 581.1, 24.3], ["M9", 581.1, 27.5], ["M9", 581.1, 30.7],
  ["M9", 570.7, 66.5], ["M9", 570.7, 69.7], ["M9", 570.7, 72.9], ["M9", 570.7, 76.1], ["M9", 570.7, 79.3],
  ["M9", 575.9, 66.5], ["M9", 575.9, 69.7], ["M9", 575.9, 72.9], ["M9", 575.9, 76.1], ["M9", 575.9, 79.3],
  ["M9", 581.1, 66.5], ["M9", 581.1, 69.7], ["M9", 581.1, 72.9], ["M9", 581.1, 76.1], ["M9", 581.1, 79.3],
  ["M9", 617.5, 17.9], ["M9", 617.5, 21.1], ["M9", 617.5, 24.3], ["M9", 617.5, 27.5], ["M9", 617.5, 30.7],
  ["M9", 622.7, 17.9], ["M9", 622.7, 21.1], ["M9", 622.7, 24.3], ["M9", 622.7, 27.5], ["M9", 622.7, 30.7],
  ["M9", 627.9, 17.9], ["M9", 627.9, 21.1], ["M9", 627.9, 24.3], ["M9", 627.9, 27.5], ["M9", 627.9, 30.7],
  ["M9", 617.5, 66.5], ["M9", 617.5, 69.7], ["M9", 617.5, 72.9], ["M9", 617.5, 76.1], ["M9", 617.5, 79.3],
  ["M9", 622.7, 66.5], ["M9", 622.7, 69.7], ["M9", 622.7, 72.9], ["M9", 622.7, 76.1], ["M9", 622.7, 79.3],
  ["M9", 627.9, 66.5], ["M9", 627.9, 69.7], ["M9", 627.9, 72.9], ["M9", 627.9, 76.1], ["M9", 627.9, 79.3],
  ["M9", 669.5, 17.9], ["M9", 669.5, 21.1], ["M9", 669.5, 24.3], ["M9", 669.5, 27.5], ["M9", 669.5, 30.7],
  ["M9", 674.7, 17.9], ["M9", 674.7, 21.1], ["M9", 674.7, 24.3], ["M9", 674.7, 27.5], ["M9", 674.7, 30.7],
  ["M9", 679.9, 17.9], ["M9", 679.9, 21.1], ["M9", 679.9, 24.3], ["M9", 679.9, 27.5], ["M9", 679.9, 30.7],
  ["M9", 669.5, 66.5], ["M9", 669.5, 69.7], ["M9", 669.5, 72.9], ["M9", 669.5, 76.1], ["M9", 669.5, 79.3],
  ["M9", 674.7, 66.5], ["M9", 674.7, 69.7], ["M9", 674.7, 72.9], ["M9", 674.7, 76.1], ["M9", 674.7, 79.3],
  ["M9", 679.9, 66.5], ["M9", 679.9, 69.7], ["M9", 679.9, 72.9], ["M9", 679.9, 76.1], ["M9", 679.9, 79.3],
  ["M9", 721.5, 17.9], ["M9", 721.5, 21.1], ["M9", 721.5, 24.3], ["M9", 721.5, 27.5], ["M9", 721.5, 30.7],
  ["M9", 726.7, 17.9], ["M9", 726.7, 21.1], ["M9", 726.7, 24.3], ["M9", 726.7, 27.5], ["M9", 726.7, 30.7],
  ["M9", 731.9, 17.9], ["M9", 731.9, 21.1], ["M9", 731.9, 24.3], ["M9", 731.9, 27.5], ["M9", 731.9, 30.7],
  ["M9", 721.5, 66.5], ["M9", 721.5, 69.7], ["M9", 721.5, 72.9], ["M9", 721.5, 76.1], ["M9", 721.5, 79.3],
  ["M9", 726.7, 66.5], ["M9", 726.7, 69.7], ["M9", 726.7, 72.9], ["M9", 726.7, 76.1], ["M9", 726.7, 79.3],
  ["M9", 731.9, 66.5], ["M9", 731.9, 69.7], ["M9", 731.9, 72.9], ["M9", 731.9, 76.1], ["M9", 731.9, 79.3],
  ["M9", 768.3, 17.9], ["M9", 768.3, 21.1], ["M9", 768.3, 24.3], ["M9", 768.3, 27.5], ["M9", 768.3, 30.7],
  ["M9", 773.5, 17.9], ["M9", 773.5, 21.1], ["M9", 773.5, 24.3], ["M9", 773.5, 27.5], ["M9", 773.5, 30.7],
  ["M9", 778.7, 17.9], ["M9", 778.7, 21.1], ["M9", 778.7, 24.3], ["M9", 778.7, 27.5], ["M9", 778.7, 30.7],
  ["M9", 768.3, 66.5], ["M9", 768.3, 69.7], ["M9", 768.3, 72.9], ["M9", 768.3, 76.1], ["M9", 768.3, 79.3],
  ["M9", 773.5, 66.5], ["M9", 773.5, 69.7], ["M9", 773.5, 72.9], ["M9", 773.5, 76.1], ["M9", 773.5, 79.3],
  ["M9", 778.7, 66.5], ["M9", 778.7, 69.7], ["M9", 778.7, 72.9], ["M9", 778.7, 76.1], ["M9", 778.7, 79.3],
  ["M9", 820.3, 17.9], ["M9", 820.3, 21.1], ["M9", 820.3, 24.3], ["M9", 820.3, 27.5], ["M9", 820.3, 30.7],
  ["M9", 825.5, 17.9], ["M9", 825.5, 21.1], ["M9", 825.5, 24.3], ["M9", 825.5, 27.5], ["M9", 825.5, 30.7],
  ["M9", 830.7, 17.9], ["M9", 830.7, 21.1], ["M9", 830.7, 24.3], ["M9", 830.7, 27.5], ["M9", 830.7, 30.7],
  ["M9", 820.3, 66.5], ["M9", 820.3, 69.7], ["M9", 820.3, 72.9], ["M9", 820.3, 76.1], ["M9", 820.3, 79.3],
  ["M9", 825.5, 66.5], ["M9", 825.5, 69.7], ["M9", 825.5, 72.9], ["M9", 825.5, 76.1], ["M9", 825.5, 79.3],
  ["M9", 830.7, 66.5], ["M9", 830.7, 69.7], ["M9", 830.7, 72.9], ["M9", 830.7, 76.1], ["M9", 830.7, 79.3],
  ["M9", 872.3, 17.9], ["M9", 872.3, 21.1], ["M9", 872.3, 24.3], ["M9", 872.3, 27.5], ["M9", 872.3, 30.7],
  ["M9", 877.5, 17.9], ["M9", 877.5, 21.1], ["M9", 877.5, 24.3], ["M9", 877.5, 27.5], ["M9", 877.5, 30.7],
  ["M9", 882.7, 17.9], ["M9", 882.7, 21.1], ["M9", 882.7, 24.3], ["M9", 882.7, 27.5], ["M9", 882.7, 30.7],
  ["M9", 872.3, 66.5], ["M9", 872.3, 69.7], ["M9", 872.3, 72.9], ["M9", 872.3, 76.1], ["M9", 872.3, 79.3],
  ["M9", 877.5, 66.5], ["M9", 877.5, 69.7], ["M9", 877.5, 72.9], ["M9", 877.5, 76.1], ["M9", 877.5, 79.3],
  ["M9", 882.7, 66.5], ["M9", 882.7, 69.7], ["M9", 882.7, 72.9], ["M9", 882.7, 76.1], ["M9", 882.7, 79.3],
  ["M9", 919.1, 17.9], ["M9", 919.1, 21.1], ["M9", 919.1, 24.3], ["M9", 919.1, 27.5], ["M9", 919.1, 30.7],
  ["M9", 924.3, 17.9], ["M9", 924.3, 21.1], ["M9", 924.3, 24.3], ["M9", 924.3, 27.5], ["M9", 924.3, 30.7],
  ["M9", 929.5, 17.9], ["M9", 929.5, 21.1], ["M9", 929.5, 24.3], ["M9", 929.5, 27.5], ["M9", 929.5, 30.7],
  ["M9", 919.1, 66.5], ["M9", 919.1, 69.7], ["M9", 919.1, 72.9], ["M9", 919.1, 76.1], ["M9", 919.1, 79.3],
  ["M9", 924.3, 66.5], ["M9", 924.3, 69.7], ["M9", 924.3, 72.9], ["M9", 924.3, 76.1], ["M9", 924.3, 79.3],
  ["M9", 929.5, 66.5], ["M9", 929.5, 69.7], ["M9", 929.5, 72.9], ["M9", 929.5, 76.1], ["M9", 929.5, 79.3],
]
sources.VSS = [
  ["M9", 42.9, 17.9], ["M9", 42.9, 21.1], ["M9", 42.9, 24.3], ["M9", 42.9, 27.5], ["M9", 42.9, 30.7],
  ["M9", 48.1, 17.9], ["M9", 48.1, 21.1], ["M9", 48.1, 24.3], ["M9", 48.1, 27.5], ["M9", 48.1, 30.7],
  ["M9", 53.3, 17.9], ["M9", 53.3, 21.1], ["M9", 53.3, 24.3], ["M9", 53.3, 27.5], ["M9", 53.3, 30.7],
  ["M9", 42.9, 66.5], ["M9", 42.9, 69.7], ["M9", 42.9, 72.9], ["M9", 42.9, 76.1], ["M9", 42.9, 79.3],
  ["M9", 48.1, 66.5], ["M9", 48.1, 69.7], ["M9", 48.1, 72.9], ["M9", 48.1, 76.1], ["M9", 48.1, 79.3],
  ["M9", 53.3, 66.5], ["M9", 53.3, 69.7], ["M9", 53.3, 72.9], ["M9", 53.3, 76.1], ["M9", 53.3, 79.3],
  ["M9", 94.9, 17.9], ["M9", 94.9, 21.1], ["M9", 94.9, 24.3], ["M9", 94.9, 27.5], ["M9", 94.9, 30.7],
  ["M9", 100.1, 17.9], ["M9", 100.1, 21.1], ["M9", 100.1, 24.3], ["M9", 100.1, 27.5], ["M9", 100.1, 30.7],
  ["M9", 105.3, 17.9], ["M9", 105.3, 21.1], ["M9", 105.3, 24.3], ["M9", 105.3, 27.5], ["M9", 105.3, 30.7],
  ["M9", 94.9, 66.5], ["M9", 94.9, 69.7], ["M9", 94.9, 72.9], ["M9", 94.9, 76.1], ["M9", 94.9, 79.3],
  ["M9", 100.1, 66.5], ["M9", 100.1, 69.7], ["M9", 100.1, 72.9], ["M9", 100.1, 76.1], ["M9", 100.1, 79.3],
  ["M9", 105.3, 66.5], ["M9", 105.3, 69.7], ["M9", 105.3, 72.9], ["M9", 105.3, 76.1], ["M9", 105.3, 79.3],
  ["M9", 146.9, 17.9], ["M9", 146.9, 21.1], ["M9", 146.9, 24.3], ["M9", 146.9, 27.5], ["M9", 146.9, 30.7],
  ["M9", 152.1, 17.9], ["M9", 152.1, 21.1], ["M9", 152.1, 24.3], ["M9", 152.1, 27.5], ["M9", 152.1, 30.7],
  ["M9", 157.3, 17.9], ["M9", 157.3, 21.1], ["M9", 157.3, 24.3], ["M9", 157.3, 27.5], ["M9", 157.3, 30.7],
  ["M9", 146.9, 66.5], ["M9", 146.9, 69.7], ["M9", 146.9, 72.9], ["M9", 146.9, 76.1], ["M9", 146.9, 79.3],
  ["M9", 152.1, 66.5], ["M9", 152.1, 69.7], ["M9", 152.1, 72.9], ["M9", 152.1, 76.1], ["M9", 152.1, 79.3],
  ["M9", 157.3, 66.5], ["M9", 157.3, 69.7], ["M9", 157.3, 72.9], ["M9", 157.3, 76.1], ["M9", 157.3, 79.3],
  ["M9", 193.7, 17.9], ["M9", 193.7, 21.1], ["M9", 193.7, 24.3], ["M9", 193.7, 27.5], ["M9", 193.7, 30.7],
  ["M9", 198.9, 17.9], ["M9", 198.9, 21.1], ["M9", 198.9, 24.3], ["M9", 198.9, 27.5], ["M9", 198.9, 30.7],
  ["M9", 204.1, 17.9], ["M9", 204.1, 21.1], ["M9", 204.1, 24.3], ["M9", 204.1, 27.5], ["M9", 204.1, 30.7],
  ["M9", 193.7, 66.5], ["M9", 193.7, 69.7], ["M9", 193.7, 72.9], ["M9", 193.7, 76.1], ["M9", 193.7, 79.3],
  ["M9", 198.9, 66.5], ["M9", 198.9, 69.7], ["M9", 198.9, 72.9], ["M9", 198.9, 76.1], ["M9", 198.9, 79.3],
  ["M9", 204.1, 66.5], ["M9", 204.1, 69.7], ["M9", 204.1, 72.9], ["M9", 204.1, 76.1], ["M9", 204.1, 79.3],
  ["M9", 245.7, 17.9], ["M9", 245.7, 21.1], ["M9", 245.7, 24.3], ["M9", 245.7, 27.5], ["M9", 245.7, 30.7],
  ["M9", 250.9, 17.9], ["M9", 250.9, 21.1], ["M9", 250.9, 24.3], ["M9", 250.9, 27.5], ["M9", 250.9, 30.7],
  ["M9", 256.1, 17.9], ["M9", 256.1, 21.1], ["M9", 256.1, 24.3], ["M9", 256.1, 27.5], ["M9", 256.1, 30.7],
  ["M9", 245.7, 66.5], ["M9", 245.7, 69.7], ["M9", 245.7, 72.9], ["M9", 245.7, 76.1], ["M9", 245.7, 79.3],
  ["M9", 250.9, 66.5], ["M9", 250.9, 69.7], ["M9", 250.9, 72.9], ["M9", 250.9, 76.1], ["M9", 250.9, 79.3],
  ["M9", 256.1, 66.5], ["M9", 256.1, 69.7], ["M9", 256.1, 72.9], ["M9", 256.1, 76.1], ["M9", 256.1, 79.3],
  ["M9", 292.5, 17.9], ["M9", 292.5, 21.1], ["M9", 292.5, 24.3], ["M9", 292.5, 27.5], ["M9", 292.5, 30.7],
  ["M9", 297.7, 17.9], ["M9", 297.7, 21.1], ["M9", 297.7, 24.3], ["M9", 297.7, 27.5], ["M9", 297.7, 30.7],
  ["M9", 302.9, 17.9], ["M9", 302.9, 21.1], ["M9", 302.9, 24.3], ["M9", 302.9, 27.5], ["M9", 302.9, 30.7],
  ["M9", 292.5, 66.5], ["M9", 292.5, 69.7], ["M9", 292.5, 72.9], ["M9", 292.5, 76.1], ["M9", 292.5, 79.3],
  ["M9", 297.7, 66.5], ["M9", 297.7, 69.7], ["M9", 297.7, 72.9], ["M9", 297.7, 76.1], ["M9", 297.7, 79.3],
  ["M9", 302.9, 66.5], ["M9", 302.9, 69.7], ["M9", 302.9, 72.9], ["M9", 302.9, 76.1], ["M9", 302.9, 79.3],
  ["M9", 344.5, 17.9], ["M9", 344.5, 21.1], ["M9", 344.5, 24.3], ["M9", 344.5, 27.5], ["M9", 344.5, 30.7],
  ["M9", 349.7, 17.9], ["M9", 349.7, 21.1], ["M9", 349.7, 24.3], ["M9", 349.7, 27.5], ["M9", 349.7, 30.7],
  ["M9", 354.9, 17.9], ["M9", 354.9, 21.1], ["M9", 354.9, 24.3], ["M9", 354.9, 27.5], ["M9", 354.9, 30.7],
  ["M9", 344.5, 66.5], ["M9", 344.5, 69.7], ["M9", 344.5, 72.9], ["M9", 344.5, 76.1], ["M9", 344.5, 79.3],
  ["M9", 349.7, 66.5], ["M9", 349.7, 69.7], ["M9", 349.7, 72.9], ["M9", 349.7, 76.1], ["M9", 349.7, 79.3],
  ["M9", 354.9, 66.5], ["M9", 354.9, 69.7], ["M9", 354.9, 72.9], ["M9", 354.9, 76.1], ["M9", 354.9, 79.3],
  ["M9", 396.5, 17.9], ["M9", 396.5, 21.1], ["M9", 396.5, 24.3], ["M9", 396.5, 27.5], ["M9", 396.5, 30.7],
  ["M9", 401.7, 17.9], ["M9", 401.7, 21.1], ["M9", 401.7, 24.3], ["M9", 401.7, 27.5], ["M9", 401.7, 30.7],
  ["M9", 406.9, 17.9], ["M9", 406.9, 21.1], ["M9", 406.9, 24.3], ["M9", 406.9, 27.5], ["M9", 406.9, 30.7],
  ["M9", 396.5, 66.5], ["M9", 396.5, 69.7], ["M9", 396.5, 72.9], ["M9", 396.5, 76.1], ["M9", 396.5, 79.3],
  ["M9", 401.7, 66.5], ["M9", 401.7, 69.7], ["M9", 401.7, 72.9], ["M9", 401.7, 76.1], ["M9", 401.7, 79.3],
  ["M9", 406.9, 66.5], ["M9", 406.9, 69.7], ["M9", 406.9, 72.9], ["M9", 406.9, 76.1], ["M9", 406.9, 79.3],
  ["M9", 443.3, 17.9], ["M9", 443.3, 21.1], ["M9", 443.3, 24.3], ["M9", 443.3, 27.5], ["M9", 443.3, 30.7],
  ["M9", 448.5, 17.9], ["M9", 448.5, 21.1], ["M9", 448.5, 24.3], ["M9", 448.5, 27.5], ["M9", 448.5, 30.7],
  ["M9", 453.7, 17.9], ["M9", 453.7, 21.1], ["M9", 453.7, 24.3], ["M9", 453.7, 27.5], ["M9", 453.7, 30.7],
  ["M9", 443.3, 66.5], ["M9", 443.3, 69.7], ["M9", 443.3, 72.9], ["M9", 443.3, 76.1], ["M9", 443.3, 79.3],
  ["M9", 448.5, 66.5], ["M9", 448.5, 69.7], ["M9", 448.5, 72.9], ["M9", 448.5, 76.1], ["M9", 448.5, 79.3],
  ["M9", 453.7, 66.5], ["M9", 453.7, 69.7], ["M9", 453.7, 72.9], ["M9", 453.7, 76.1], ["M9", 453.7, 79.3],
  ["M9", 495.3, 17.9], ["M9", 495.3, 21.1], ["M9", 495.3, 24.3], ["M9", 495.3, 27.5], ["M9", 495.3, 30.7],
  ["M9", 500.5, 17.9], ["M9", 500.5, 21.1], ["M9", 500.5, 24.3], ["M9", 500.5, 27.5], ["M9", 500.5, 30.7],
  ["M9", 505.7, 17.9], ["M9", 505.7, 21.1], ["M9", 505.7, 24.3], ["M9", 505.7, 27.5], ["M9", 505.7, 30.7],
  ["M9", 495.3, 66.5], ["M9", 495.3, 69.7], ["M9", 495.3, 72.9], ["M9", 495.3, 76.1], ["M9", 495.3, 79.3],
  ["M9", 500.5, 66.5], ["M9", 500.5, 69.7], ["M9", 500.5, 72.9], ["M9", 500.5, 76.1], ["M9", 500.5, 79.3],
  ["M9", 505.7, 66.5], ["M9", 505.7, 69.7], ["M9", 505.7, 72.9], ["M9", 505.7, 76.1], ["M9", 505.7, 79.3],
  ["M9", 547.3, 17.9], ["M9", 547.3, 21.1], ["M9", 547.3, 24.3], ["M9", 547.3, 27.5], ["M9", 547.3, 30.7],
  ["M9", 552.5, 17.9], ["M9", 552.5, 21.1], ["M9", 552.5, 24.3], ["M9", 552.5, 27.5], ["M9", 552.5, 30.7],
  ["M9", 557.7, 17.9], ["M9", 557.7, 21.1], ["M9", 557.7, 24.3], ["M9", 557.7, 27.5], ["M9", 557.7, 30.7],
  ["M9", 547.3, 66.5], ["M9", 547.3, 69.7], ["M9", 547.3, 72.9], ["M9", 547.3, 76.1], ["M9", 547.3, 79.3],
  ["M9", 552.5, 66.5], ["M9", 552.5, 69.7], ["M9", 552.5, 72.9], ["M9", 552.5, 76.1], ["M9", 552.5, 79.3],
  ["M9", 557.7, 66.5], ["M9", 557.7, 69.7], ["M9", 557.7, 72.9], ["M9", 557.7, 76.1], ["M9", 557.7, 79.3],
  ["M9", 594.1, 17.9], ["M9", 594.1, 21.1], ["M9", 594.1, 24.3], ["M9", 594.1, 27.5], ["M9", 594.1, 30.7],
  ["M9", 599.3, 17.9], ["M9", 599.3, 21.1], ["M9", 599.3, 24.3], ["M9", 599.3, 27.5], ["M9", 599.3, 30.7],
  ["M9", 604.5, 17.9], ["M9", 604.5, 21.1], ["M9", 604.5, 24.3], ["M9", 604.5, 27.5], ["M9", 604.5, 30.7],
  ["M9", 594.1, 66.5], ["M9", 594.1, 69.7], ["M9", 594.1, 72.9], ["M9", 594.1, 76.1], ["M9", 594.1, 79.3],
  ["M9", 599.3, 66.5], ["M9", 599.3, 69.7], ["M9", 599.3, 72.9], ["M9", 599.3, 76.1], ["M9", 599.3, 79.3],
  ["M9", 604.5, 66.5], ["M9", 604.5, 69.7], ["M9", 604.5, 72.9], ["M9", 604.5, 76.1], ["M9", 604.5, 79.3],
  ["M9", 646.1, 17.9], ["M9", 646.1, 21.1], ["M9", 646.1, 24.3], ["M9", 646.1, 27.5], ["M9", 646.1, 30.7],
  ["M9", 651.3, 17.9], ["M9", 651.3, 21.1], ["M9", 651.3, 24.3], ["M9", 651.3, 27.5], ["M9", 651.3, 30.7],
  ["M9", 656.5, 17.9], ["M9", 656.5, 21.1], ["M9", 656.5, 24.3], ["M9", 656.5, 27.5], ["M9", 656.5, 30.7],
  ["M9", 646.1, 66.5], ["M9", 646.1, 69.7], ["M9", 646.1, 72.9], ["M9", 646.1, 76.1], ["M9", 646.1, 79.3],
  ["M9", 651.3, 66.5], ["M9", 651.3, 69.7], ["M9", 651.3, 72.9], ["M9", 651.3, 76.1], ["M9", 651.3, 79.3],
  ["M9", 656.5, 66.5], ["M9", 656.5, 69.7], ["M9", 656.5, 72.9], ["M9", 656.5, 76.1], ["M9", 656.5, 79.3],
  ["M9", 692.9, 17.9], ["M9", 692.9, 21.1], ["M9", 692.9, 24.3], ["M9", 692.9, 27.5], ["M9", 692.9, 30.7],
  ["M9", 698.1, 17.9], ["M9", 698.1, 21.1], ["M9", 698.1, 24.3], ["M9", 698.1, 27.5], ["M9", 698.1, 30.7],
  ["M9", 703.3, 17.9], ["M9", 703.3, 21.1], ["M9", 703.3, 24.3], ["M9", 703.3, 27.5], ["M9", 703.3, 30.7],
  ["M9", 692.9, 66.5], ["M9", 692.9, 69.7], ["M9", 692.9, 72.9], ["M9", 692.9, 76.1], ["M9", 692.9, 79.3],
  ["M9", 698.1, 66.5], ["M9", 698.1, 69.7], ["M9", 698.1, 72.9], ["M9", 698.1, 76.1], ["M9", 698.1, 79.3],
  ["M9", 703.3, 66.5], ["M9", 703.3, 69.7], ["M9", 703.3, 72.9], ["M9", 703.3, 76.1], ["M9", 703.3, 79.3],
  ["M9", 744.9, 17.9], ["M9", 744.9, 21.1], ["M9", 744.9, 24.3], ["M9", 744.9, 27.5], ["M9", 744.9, 30.7],
  ["M9", 750.1, 17.9], ["M9", 750.1, 21.1], ["M9", 750.1, 24.3], ["M9", 750.1, 27.5], ["M9", 750.1, 30.7],
  ["M9", 755.3, 17.9], ["M9", 755.3, 21.1], ["M9", 755.3, 24.3], ["M9", 755.3, 27.5], ["M9", 755.3, 30.7],
  ["M9", 744.9, 66.5], ["M9", 744.9, 69.7], ["M9", 744.9, 72.9], ["M9", 744.9, 76.1], ["M9", 744.9, 79.3],
  ["M9", 750.1, 66.5], ["M9", 750.1, 69.7], ["M9", 750.1, 72.9], ["M9", 750.1, 76.1], ["M9", 750.1, 79.3],
  ["M9", 755.3, 66.5], ["M9", 755.3, 69.7], ["M9", 755.3, 72.9], ["M9", 755.3, 76.1], ["M9", 755.3, 79.3],
  ["M9", 796.9, 17.9], ["M9", 796.9, 21.1], ["M9", 796.9, 24.3], ["M9", 796.9, 27.5], ["M9", 796.9, 30.7],
  ["M9", 802.1, 17.9], ["M9", 802.1, 21.1], ["M9", 802.1, 24.3], ["M9", 802.1, 27.5], ["M9", 802.1, 30.7],
  ["M9", 807.3, 17.9], ["M9", 807.3, 21.1], ["M9", 807.3, 24.3], ["M9", 807.3, 27.5], ["M9", 807.3, 30.7],
  ["M9", 796.9, 66.5], ["M9", 796.9, 69.7], ["M9", 796.9, 72.9], ["M9", 796.9, 76.1], ["M9", 796.9, 79.3],
  ["M9", 802.1, 66.5], ["M9", 802.1, 69.7], ["M9", 802.1, 72.9], ["M9", 802.1, 76.1], ["M9", 802.1, 79.3],
  ["M9", 807.3, 66.5], ["M9", 807.3, 69.7], ["M9", 807.3, 72.9], ["M9", 807.3, 76.1], ["M9", 807.3, 79.3],
  ["M9", 843.7, 17.9], ["M9", 843.7, 21.1], ["M9", 843.7, 24.3], ["M9", 843.7, 27.5], ["M9", 843.7, 30.7],
  ["M9", 848.9, 17.9], ["M9", 848.9, 21.1], ["M9", 848.9, 24.3], ["M9", 848.9, 27.5], ["M9", 848.9, 30.7],
  ["M9", 854.1, 17.9], ["M9", 854.1, 21.1], ["M9", 854.1, 24.3], ["M9", 854.1, 27.5], ["M9", 854.1, 30.7],
  ["M9", 843.7, 66.5], ["M9", 843.7, 69.7], ["M9", 843.7, 72.9], ["M9", 843.7, 76.1], ["M9", 843.7, 79.3],
  ["M9", 848.9, 66.5], ["M9", 848.9, 69.7], ["M9", 848.9, 72.9], ["M9", 848.9, 76.1], ["M9", 848.9, 79.3],
  ["M9", 854.1, 66.5], ["M9", 854.1, 69.7], ["M9", 854.1, 72.9], ["M9", 854.1, 76.1], ["M9", 854.1, 79.3],
  ["M9", 895.7, 17.9], ["M9", 895.7, 21.1], ["M9", 895.7, 24.3], ["M9", 895.7, 27.5], ["M9", 895.7, 30.7],
  ["M9", 900.9, 17.9], ["M9", 900.9, 21.1], ["M9", 900.9, 24.3], ["M9", 900.9, 27.5], ["M9", 900.9, 30.7],
  ["M9", 906.1, 17.9], ["M9", 906.1, 21.1], ["M9", 906.1, 24.3], ["M9", 906.1, 27.5], ["M9", 906.1, 30.7],
  ["M9", 895.7, 66.5], ["M9", 895.7, 69.7], ["M9", 895.7, 72.9], ["M9", 895.7, 76.1], ["M9", 895.7, 79.3],
  ["M9", 900.9, 66.5], ["M9", 900.9, 69.7], ["M9", 900.9, 72.9], ["M9", 900.9, 76.1], ["M9", 900.9, 79.3],
  ["M9", 906.1, 66.5], ["M9", 906.1, 69.7], ["M9", 906.1, 72.9], ["M9", 906.1, 76.1], ["M9", 906.1, 79.3],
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
