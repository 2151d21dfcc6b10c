# Douro-JAM

Douro-JAM is the flit-mode jammer datapath of a PCIe 6.0 and CXL 3 protocol exerciser, in ASAP7 at
1.0 GHz. It sits inline on one direction of a x16 link at 64 GT/s and takes one 256-byte flit every
two cycles. Every byte leaves exactly 34 cycles after it arrived. A flit whose TLPs match a rule is
corrected, rewritten and sent with a new CRC and new FEC check bytes. Every other flit passes
unchanged. The design has four identical lane-group slices (`jam_slice`), one match partition
(`jam_match`) and the top (`jam_top`), which holds the combine logic in the channels between them.

![Routed top level: slices 0 and 1, the match partition, slices 2 and 3 (mirrored), west to east](doc/images/top_routed.png)

The picture is the routed top level (run P10), drawn by `scripts/layout_picture.py` from
`build/jam_top/final.odb`, with the partitions as their outlines under the top's M6 and M7 wires. No
level has a clean routed layout yet. The placed top of run P4 is in `doc/images/top_placed.png`.

In the fourth pass the slice was routed again from its floorplan (S3, 8 router markers, setup
-41.3 ps, `drc` passing), and the top was made again from its synthesis on the routed views. The
extractor's stop at the top (ODB-0420) was traced to RX and TX ports drawn inside the slice pins;
with the ports on M7 over the pins, the top (P10) was routed, extracted and signed off in full for
the first time: 21 checks pass, among them `equiv`, gatesim, power (372.9 mW for the block),
`parasitics` and `macros`; timing, routing, IR drop, `drc` and `lvs` fail. The GDS merge that
made `lvs` fail has been fixed since, but `signoff`'s `lvs` on the top then ran out of this
machine's 47 GB twice (pending row `jam_top:lvs`, reason "tool:"), so the top's connections have
not been traced by any check. Nothing is signed off.

## Targets and measured results

Figures come from the runs listed in `runs/runs.rst`, whose ids are given in brackets. Those of R2b
S3, E2 and P10 are from `signoff run` on the final databases, with extracted parasitics. Timing is
at the slow corner (SS) with 5% derate and 30 ps uncertainty unless a corner is named. The SRAMs
have typical views only, and the top's tree figures are the flow's estimates from the partitions'
views.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, 1.0 GHz | WNS 0 | slice -41.3 ps into a clock gate's enable, 8 endpoints, and -31.5 ps on outputs [S3]; match -436.2 ps on congested routes [E2]; top -363.1 ps on `fix_pos`, 89 endpoints [P10] | open |
| Hold at SS and FF | 0 | slice -91.8 ps (SS), -85.1 ps (FF) from the scan inputs [S3]; match -56.7 ps (SS), -66.7 ps (FF) [E2]; top -71.9 ps (SS), -63.6 ps (FF) from the RX ports into the slices, -86 ps in shift [P10] | open |
| Insertion delay, top port to any flop or SRAM | 595 ps | latest register 657.5 ps at SS, in the match, by the own clock table on sign-off parasitics [S3, E2, P10]; slice 323.2 ps mean inside the partition [S3] | open |
| Skew within a partition | 80 ps | slice 108.9 ps, port skew 55.3 ps against 50 ps [S3]; match 31.3 ps after the tree, 101 ps on global routes [C3, R3] | open |
| Skew across the hierarchy | 100 ps | 201.7 ps at SS by the own clock table, 98.5 to 100.0 ps inside each partition there [S3, E2, P10]; top port skew 115.9 ps against 50 ps [P10] | open |
| Hold buffers | 8% a partition, 10% the block | slice 5.97% [S3]; match 3.34% [E2]; block 5.16% [P10] | met |
| SLVT cells per level | 35% | slice 1.8% [S3]; match 8.8% [E2]; top 2.5% [P10] | met |
| Static IR drop | 3% in all, partition share 0.75% | slice 0.53% [S3]; match passes its share [E2]; top 7.72% (VDD) and 5.43% (VSS) against its 2.25%, worst inside slice 0 [P10] | open |
| Utilization | 52% slice, 54% match | slice 52.3% placed, 58.6% final [S3]; match 51.6% placed, 55.9% after its tree [P2h, C4] | open |
| Channels between partitions | 12 um | 10.46, 12.00, 11.98, 10.46 um (own floorplan check on the placed top) | met |
| TX throughput | 128 bytes a cycle | 128.0 (bench workload run) [B3] | met |
| South-to-north latency | fixed, at most 36 cycles | 34 in every run, spread 0 [B3] | met |
| Cells, slice | 25,000 planned, 50,000 ceiling | 44,263 at synthesis, 50,522 final [S3] | over ceiling after routing |
| Cells, match | 20,000 planned, 40,000 ceiling | 60,145 at synthesis, `RULES` = 4, 55,106 counted by the size check against 60,000 [S2]; 69,656 before the RTL change [P2e] | over ceiling |
| Cells, top's own | 8,000 planned, 16,000 ceiling | 10,509 at synthesis [S1] | over plan |
| Line and branch coverage | 90% | slice 100% and 95.3% [R2b]; every level passes [B3, E2] | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 19 of 20; match 30 of 30 and 17 of 20; slice 27 of 30 and 18 of 20 [B5] | met |

## Status

What is closed:
- The specification (`doc/plan.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`). The replay rules hold the seven changes that the Murphi model found
  (M1 to M7), in the specification, the RTL, the reference model and the bench, whose
  `replay_rules` run checks each case.
- The RTL of every level, the Python reference model (`model/`), the self-checking testbench
  (`tb/`) with twelve runs generated by the model, and the four-state reset check. Every run passes
  at RTL from zero, all-ones and random starts.
- The partition back end as make stages (clock tree, global and detailed routing, ECO, fill, GDS,
  hand-off views), the top's stages through routing, extraction and GDS, `make signoff`, and the project's own checks
  (`doc/signoff_scripts.rst`), each seen to fail on a bad input.

What is open (each item with its figure stands in `signoff/pending`):
- The match cannot be routed on M2 to M5. Its RTL was changed after the freeze (S2), which cut its
  cells from 69,656 to 60,145 and its global-routing overflow from 238,631 (M2 91%, M4 83%, R3) to
  94,977 (M2 81%, M4 78%, R4), with its size check now passing. The long wires that remain carry
  header bits from the west and east edges to the compare lanes and rule bits across the lanes
  (`runs/match_rtl_change.rst`).
- The slice, routed again from its floorplan (S3), leaves 8 router markers (7 shorts). Setup misses
  by 41.3 ps into a clock gate's enable and by 31.5 ps on header outputs, hold by 91.8 ps from the
  scan inputs, and 381 pins miss the slew limit: the ECO's repair, which these need, was not run,
  since its rerouting crashed on the slice before and it extracts in the session that it repairs in,
  which drops the router's patches from nets that it does not route again.
- The top (P10) misses setup by 363 ps, where placement put the syndrome sum behind `fix_pos` in the
  outer channel, 420 um from both ends of its paths; hold by 72 ps at SS and 64 ps at FF from the
  RX ports into the slices, whose RX pins are held only against their own clock arrival; port skew
  by 66 ps; and the static drop is 7.7% against 2.25%. Routing leaves 611 global-routing overflow
  and 3,056 router markers, most of them in the channel west of the match. Its latest register is
  clocked at about 649 ps against 595 ps, with 169 ps of skew, most of it the slice's own spread.
- The top's finish reports setup +179.8 ps at SS where sign-off finds -363.1 ps on the same
  database (P10); the cause has not been found, and only sign-off's figures are used.
- The top's `lvs` could not run to its end on this machine (memory), so its connections are
  untraced (`jam_top:lvs`, a "tool:" row).
- The ECO stages extract in the session that they repair in, which drops the router's patches
  from every net that their routing does not touch again; they were not run on S3 or P10.
- Flat timing of the whole block (S3, E2, P10) misses setup by 436 ps (the match) and hold by
  67 ps at FF, and its clock table puts the latest register at 657.5 ps with 201.7 ps of skew. The
  scan shift of the whole block passes: 44 chains, 49,708 flops, every length and order as in the
  chain files.
- The frozen strip is about 930 um long and 9.6 times as long as high, against the planned 600 um
  and about six, because both partitions are larger than planned.
- After a jump of 511 in the expected number, a replay from inside the dropped skipped range reads
  the previous lap's record (Models of the replay rules, Findings).
- Only SIGNOFF PASS at every level, with the project's own checks passing, would sign the design
  off. No level has it.

## RTL freeze and outlines

The RTL is frozen at commit a8fbb62 (`rtl/` as it stands there). After the freeze, an RTL change
needs a reason from a report, a review or a failing test, and is recorded in `runs/` with it. The
outlines are frozen with it (Physical design, Outlines, in the specification):

| Level | Die (um) | Core (um) |
|---|---|---|
| `jam_slice` | 156.816 by 97.2 | (0.432, 0.54) to (156.384, 96.66) |
| `jam_match` | 241.056 by 97.2 | (0.432, 0.54) to (240.624, 96.66) |
| `jam_top` | 931.338 by 97.2 | the whole die, first and last rows removed |

## Tools

The project needs these installed tools: `signoff` (the machine's sign-off command, which is the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3, GNU
make, KLayout's Python module (for the layout picture) and, outside CI, Rumur (Debian package
`rumur`) for `make model`. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's self-test, the four-state reset check, the check that the top ties each
slice's `slice_id` to its constant, `signoff run --only
lock,design,bench,coverage,mutants` at every level, the slice flow through global placement with
its constraint checks, the floorplan and scan check on the placed slice, and `signoff run --early`
on the placed slice and on the synthesized match and top (the top with its partitions as black boxes from their RTL ports).
The sign-off checks run beside the slice flow. A clean clone with an empty HOME passed in
12.5 minutes on 15 cores (commit 3025c7f), most of it in the mutant runs, and in 18 minutes at
commit 9b041a4, whose slice placement is routability-driven, with two back-end runs beside it, and
in 17.5 minutes at commit 386c03a beside two sign-off runs and the top's routing, and in 18 minutes
on 5 pinned cores at commit d4f0e22 beside the top's detailed routing, and in 12.5 minutes at commit
74a61e4 on an idle machine.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=jam_slice` | synthesis, floorplan, power grid, scan, placement of a partition |
| `make final views LEVEL=jam_slice` | clock tree, routing, ECO, fill, GDS and the hand-off views of a partition |
| `make -f flow/top.mk top-final` | the top level through routing, fill and GDS, with the partitions' views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the own checks |
| `make model` | both Murphi models (outside CI) |
| `python3 model/gen_cases.py` | rewrites every bench case in `tests/cases/` |

The build folder is `build/`, one folder per level.
