# Douro-JAM

Douro-JAM is the flit-mode jammer datapath of a PCIe 6.0 and CXL 3 protocol exerciser, in ASAP7 at
1.0 GHz. It sits inline on one direction of a x16 link at 64 GT/s and takes one 256-byte flit every
two cycles. Every byte leaves exactly 34 cycles after it arrived. A flit whose TLPs match a rule is
corrected, rewritten and sent with a new CRC and new FEC check bytes. Every other flit passes
unchanged. The design has four identical lane-group slices (`jam_slice`), one match partition
(`jam_match`) and the top (`jam_top`), which holds the combine logic in the channels between them.

![Routed top level: slices 0 and 1, the match partition, slices 2 and 3 (mirrored), west to east](doc/images/top_routed.png)

The picture is the routed top level (run P11), drawn by `scripts/layout_picture.py` from
`build/jam_top/final.odb`, with the partitions as their outlines under the top's M6 and M7 wires. No
level has a clean routed layout yet. The placed top of run P4 is in `doc/images/top_placed.png`.

In the fifth pass the slice was routed again from its placement (S4) with its RX and scan inputs
held 100 ps before its mean arrival, and the top again from its floorplan (P11) with the combine
logic cut by slack-weighted nets, the clock trunk fixed once balanced and the clock port moved off
a match pin. The top's latest register now lies at 590.4 ps on its own extracted wires, its clock
and port-skew checks pass, hold at the slices' RX and scan pins closes, and what is left of its
setup is two crossings (-206.2 ps). The match's RTL was changed after the freeze, which cut it from
69,656 to 60,145 cells and its global-routing overflow by 60%, not enough to route it. `signoff`'s
`lvs` on the top cannot run in this machine's memory; the own wiring trace `top_trace` stands in
and finds the router's shorts. Nothing is signed off.

## Targets and measured results

Figures come from the runs listed in `runs/runs.rst`, whose ids are given in brackets. Those of S4,
E2 and P11 are from `signoff run` on the final databases, with extracted parasitics. Timing is
at the slow corner (SS) with 5% derate and 30 ps uncertainty unless a corner is named. The SRAMs
have typical views only, and the top's tree figures are the flow's estimates from the partitions'
views.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, 1.0 GHz | WNS 0 | slice -84.1 ps, 98 endpoints, and -40.5 ps on outputs [S4] (-41.3 ps in S3); match -436.2 ps on congested routes [E2]; top -206.2 ps on the trigger's synchronous reset, -180.9 ps on slice 0's syndromes into the FEC decoder [P11] | open |
| Hold at SS and FF | 0 | slice -59.0 ps (SS), -49.3 ps (FF) on its crossing inputs, -108.4 ps in shift on `scan_en` [S4]; match -56.7 ps (SS), -66.7 ps (FF) [E2]; top -7.9 ps (SS), -25.1 ps (FF), -26.5 ps in shift, with the slices' RX and scan pins closed [P11] | open |
| Insertion delay, top port to any flop or SRAM | 595 ps | latest register 626.8 ps at SS, in slice 1, by the own clock table on sign-off parasitics [S4, E2, P11]; 590.4 ps by the top's finish on its extracted wires and the slices' views [P11] | open |
| Skew within a partition | 80 ps | slice 146.5 ps by the own clock table, port skew and clock slew passing `signoff` [S4] (108.9 ps in S3); match 98.5 ps on congested routes [E2] | open |
| Skew across the hierarchy | 100 ps | 196.5 ps at SS, 161.1 ps at FF by the own clock table [S4, E2, P11]; partition pins within 16 ps of each other after the top's tree, port skew 23.7 ps at the top [P11] | open |
| Hold buffers | 8% a partition, 10% the block | slice 6.81% [S4]; match 3.34% [E2]; block 5.69% [P11] | met |
| SLVT cells per level | 35% | slice 1.4% [S4]; match 8.8% [E2]; top 1.5% [P11] | met |
| Static IR drop | 3% in all, partition share 0.75% | slice 0.82% on VSS [S4] (0.53% in S3); match passes its share [E2]; top 4.31% (VDD) and 3.83% (VSS) against its 2.25%, fed at the bumps' pads [P11] | open |
| Utilization | 52% slice, 54% match | slice 52.3% placed, 60.1% final [S4]; match 51.6% placed, 55.9% after its tree [P2h, C4] | open |
| Channels between partitions | 12 um | 10.46, 12.00, 11.98, 10.46 um (own floorplan check on the placed top) | met |
| TX throughput | 128 bytes a cycle | 128.0 (bench workload run) [B3] | met |
| South-to-north latency | fixed, at most 36 cycles | 34 in every run, spread 0 [B3] | met |
| Cells, slice | 25,000 planned, 50,000 ceiling | 44,263 at synthesis, 51,461 final [S4] | over ceiling after routing |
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
- The top's clock: its trunk puts the partitions' pins within 16 ps of each other after the tree,
  its latest register lies at 590.4 ps on its extracted wires, and `signoff`'s clock and port-skew
  checks pass at the top and in the slice (P11, S4). The top's finish now times the SPEF that it
  writes and reports sign-off's slack.
- Hold at the slices' RX and scan pins, which the top wires from its ports (P11 with S4's views).

What is open (each item with its figure stands in `signoff/pending`):
- The match cannot be routed on M2 to M5. Its RTL was changed after the freeze (S2), which cut its
  cells from 69,656 to 60,145 and its global-routing overflow from 238,631 (M2 91%, M4 83%, R3) to
  94,977 (M2 81%, M4 78%, R4), with its size check now passing. The long wires that remain carry
  header bits from the west and east edges to the compare lanes and rule bits across the lanes
  (`runs/match_rtl_change.rst`).
- The match's routed database (E2) was made from its RTL before the change and misses setup by
  436 ps on congested routes, with 175,815 router-rule violations.
- The slice (S4) misses setup by 84.1 ps and hold by 59 ps at SS on its crossing inputs and by
  108 ps in shift on `scan_en`, with 369 slew misses, 32 router markers and a VSS drop of 0.82%
  against its 0.75%. Its tree stage's split of wide leaf nets fixed the clock-pin slew and port
  skew that S3 failed, but spread the flops' arrivals on routed wires (latest 441 ps against S3's
  393 ps), because the copies hang on a parent net that spans 117 um. S3 stays the recorded
  reference (`jam_slice:record`). The ECO's repair was not run on S4: its rerouting crashed on the
  slice before, and it extracts in the session that it repairs in, which drops the router's
  patches from nets that it does not route again.
- The top (P11) misses setup by 206 ps on the trigger registers' synchronous reset, which comes
  from nearly 600 um away, and by 181 ps on slice 0's syndromes into the FEC decoder; hold by
  25 ps at FF from the `fix_pos` port registers into slice 0; 486 pins miss the slew limit. Its
  static drop is 4.31% against 2.25%, about half of it on the partitions' M5 pins where the solver
  draws their current. Routing leaves 628 global-routing overflow and 2,806 router markers, most in
  the match channels.
- The top's `lvs` cannot run in this machine's 47 GB (`jam_top:lvs`, a "tool:" row). The own check
  `top_trace` traces the top's wiring in its GDS instead and finds 0 opens and 113 shorts on P11,
  among the router's markers. `signoff`'s `port_buffers` item reads each slice as its Liberty view
  and cannot see the buffer at each slice pin; the own check `port_buffers` stands in and passes.
- Flat timing of the whole block (S4, E2, P11) misses setup by 436 ps and hold by 67 ps at FF,
  the worst endpoints all inside the match; its clock table puts the latest register at 626.8 ps
  with 196.5 ps of skew. The scan shift of the whole block passes: 44 chains, 49,708 flops.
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
The sign-off checks run beside the slice flow. A clean clone with an empty HOME passed in 13
minutes on 15 idle cores at commit aa8a782, most of it in the mutant runs, and in 14 to 18 minutes
at earlier commits beside sign-off and routing runs.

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
