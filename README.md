# Douro-JAM

Douro-JAM is the flit-mode jammer datapath of a PCIe 6.0 and CXL 3 protocol exerciser, in ASAP7 at
1.0 GHz. It sits inline on one direction of a x16 link at 64 GT/s and takes one 256-byte flit every
two cycles. Every byte leaves exactly 34 cycles after it arrived. A flit whose TLPs match a rule is
corrected, rewritten and sent with a new CRC and new FEC check bytes. Every other flit passes
unchanged. The design has four identical lane-group slices (`jam_slice`), one match partition
(`jam_match`) and the top (`jam_top`), which holds the combine logic in the channels between them.

![Routed top level of the current RTL: slices 0 and 1, the match partition, slices 2 and 3 (mirrored), west to east](doc/images/top_t5.png)

The picture is the routed top level of the current RTL (run T5), drawn by `scripts/layout_picture.py`
from `build/jam_top/eco/final.odb`, with the folders of the slice's (S28) and the match's (E12)
hand-off views as its LEF folders, so that the partitions are their outlines under the top's wires
(`scripts/layout_picture.py DATABASE LEF_FOLDER... OUTPUT.png`, the folders given as absolute
paths). Only the slice has had a clean routed layout (S22, S28). The top and the match keep router
violations. `doc/images/top_routed.png` is the routed top of run P12 and `doc/images/top_placed.png`
the placed top of run P3, drawn by the same script.

How each level reached its present state is told pass by pass in `runs/` (Passes), with a record
of each run that decided something. The slice's run S22 gives SIGNOFF PASS with the committed
configuration, on a database made on an earlier machine. Its rebuilds by the committed flow repeat
each other through detailed routing, to no marker; S25 and S26 were lost with their machines in the
ECO, S27's ECO lost its third round to the kernel's out-of-memory kill and was still routing when
its session ended, and S28, whose ECO routes stop after 21 passes, reached final views and a
sign-off run that fails on slack (-39.9 ps) and record. The match of the current RTL (E7, built
again as E9, E10 and E12 with equal figures) signs off OPEN and cannot be routed in its frozen
outline; a repair of its slew and hold after routing (E11) improved hold and slew but left setup,
router-rule violations and the DRC sample worse, so it is not the match of record. The top of the
current RTL (T5) was routed on abstracts of the partitions stretched to their dies, swapped in its
ECO on S28's and E12's final views, and run through every sign-off check but `lvs` and `record`; it
misses setup, hold, routing, DRC, slew and drop. Its hand-off views and clock table were made. The
last top with a full sign-off run, T1e5 (recorded at 8d9f901), is of the RTL before the match's
mends and the move of the `lock` pin (commits 374d788, ba859e8 and 3cd6047), so it does not hold
them. The block is not signed off.

## Targets and measured results

Figures come from the runs in the run table (Runs), whose ids are given in brackets. Those of S22,
S28, S14f, S5, E3, E5, E6, E7, E11, E12, P12, T1, T1f, T1g, T1e5 and T5 are from `signoff run` on the final databases, with extracted parasitics. Timing is
at the slow corner (SS) with 5% derate and 30 ps uncertainty unless a corner is named. The SRAMs
have typical views only, and the top's tree figures are the flow's estimates from the partitions'
views.

Each bracket names the run and the commit that recorded its figures in the run table (Runs).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup at SS, 1.0 GHz | WNS 0 | slice +1.8 ps [S22 9ca9acb], and -39.9 ps on outputs and -14.1 ps inside in its rebuild by the committed flow [S28 5deb6ab]; match -695.5 ps on congested routes [E7 b8571a8, E12 5deb6ab], -744.0 ps after a repair after routing that is not kept [E11 c0e8fd4], against -596.7 ps on the RTL before the mends [E5 8232089]; top of the current RTL -145.8 ps on the FEC decoder's crossings of the match after the ECO's threshold swaps [T5 5deb6ab]; on the RTL before the mends -130.6 ps [T1 9b82ab3] | open |
| Hold at SS and FF | 0 | slice +16.3 ps (SS), +2.4 ps (FF) [S22 9ca9acb], -7.7 ps (SS) and -6.6 ps (FF) in its rebuild [S28 5deb6ab]; match -145.2 ps (SS), -178.8 ps (FF) [E7 b8571a8, E12 5deb6ab], -94.9 ps (SS) and -145.4 ps (FF) after the repair that is not kept [E11 c0e8fd4]; top of the current RTL -24.4 ps (SS), -134.0 ps (FF) from slice 1 into the match [T5 5deb6ab]; on the RTL before the mends -18.7 ps (SS), -114.7 ps (FF) [T1 9b82ab3, T1e5 8d9f901] | open |
| Setup and hold in scan shift, 100 MHz | WNS 0 | slice hold +2.4 ps (FF) [S22 9ca9acb] (-108.4 ps on `scan_en` in S5); top hold -34.3 ps (SS) from `scan_in[43]` and -56.2 ps (FF) [T1 9b82ab3], its `scan_en` timed and met (+13.9 ps at FF) [T1 0cd8d88]; whole block by flat timing, setup +148.1 ps, hold -103.1 ps (SS) and -170.8 ps (FF) inside the match, since shift times the functional paths too [S22 9ca9acb, E5 8232089, T1e5 8d9f901] | open |
| Scan chains | every chain shifts, as in its chain file | 44 chains, 48,773 flops, whole block [S22 9ca9acb, E5 8232089, T1e5 8d9f901] | met |
| Insertion delay, top port to any flop or SRAM | 595 ps | latest register 701.4 ps at SS, in the match, slice 2's 596.2 ps, the top's own 599.4 ps, by the hand-off clock table on the sign-off runs' parasitics [S28 5deb6ab, E12 5deb6ab, T5 5deb6ab]; on the RTL before the mends 713.7 ps [S22 9ca9acb, E5 8232089, T1e5 8d9f901] | open |
| Skew within a partition | 80 ps | slice 73.5 ps by `signoff`'s clock figure and port skew 38.3 ps at SS [S22 9ca9acb]; by the hand-off clock table, each slice 91.1 to 91.2 ps at SS and 86.8 ps at FF with its SRAMs (flops alone 82.3 to 82.7 ps) and the match 215.0 ps at SS and 222.0 ps at FF [S28 5deb6ab, E12 5deb6ab, T5 5deb6ab]; match 221.8 ps by `signoff`'s clock figure and port skew 160.2 ps [E7 b8571a8, E12 5deb6ab] | open |
| Skew across the hierarchy | 100 ps | 248.8 ps at SS, 266.0 ps at FF by the hand-off clock table [S28 5deb6ab, E12 5deb6ab, T5 5deb6ab]; 242.1 ps at SS on the RTL before the mends [S22 9ca9acb, E5 8232089, T1e5 8d9f901] | open |
| Hold buffers | 8% a partition, 10% the block | slice 5.20% with hold met at SS and FF [S22 9ca9acb]; match at least 4.16%, a lower bound, since E7's hold misses by 178.8 ps at FF on 3,367 endpoints with no repair after routing [E7 b8571a8], and 6.71% after a hold repair alone on E6's routed database that left -168.0 ps at FF [E6 03769dc]; block at least 4.97%, with the top's hold also unrepaired (-114.7 ps at FF) [S22 9ca9acb, E5 8232089, T1e5 8d9f901] | met in the slice, open in the match and the block |
| SLVT cells per level | 35% | slice 0.5% [S22 9ca9acb]; match 7.4% [E7 b8571a8]; top 4.7% [T1 9b82ab3] | met |
| Static IR drop | 3% in all, partition share 0.75% | slice 0.53% [S22 9ca9acb]; match 0.66% [E7 b8571a8]; top 4.16% (VDD) and 3.70% (VSS) against its 2.25%, fed at the bumps' pads, with S22's and E5's own runs [T1e5 8d9f901] and with S22's and E3's [T1g f48f344] and with S14f's [T1f 2406ebb] (4.31% and 3.84% with S5's [P12 93ab147]) | open |
| Utilization at placement | 52% slice, 54% match | slice 52.3% [S4 2cf9f2d]; match 51.6% with E3's RTL [P2h 535dd94], 53.2% with the datapath columns [M5a a36e30c] and 53.6% with the mended RTL [E6 03769dc]; the own floorplan check passes on S5 and E3 [P12 93ab147] (final, as a note: slice 58.9% [S14e 4681445], match 57.6% after its tree [M5a a36e30c]) | met |
| Channels between partitions | 12 um | 10.46, 12.00, 11.98, 10.46 um on the placed top (own floorplan check on trial views); 10.464 to 12.000 um on the final top [P12 93ab147] | met |
| TX throughput | 128 bytes a cycle | 128.0 (bench workload run) [B3 418123c] | met |
| South-to-north latency | fixed, at most 36 cycles | 34 in every run, spread 0 [B3 418123c] | met |
| Cells, slice | 25,000 planned, 50,000 ceiling | 44,263 at synthesis, 51,750 final [S22 9ca9acb] | over plan, `signoff`'s size check passes [S22 9ca9acb] |
| Cells, match | 20,000 planned, 40,000 ceiling | 65,056 at synthesis with the mended RTL, `RULES` = 4, and 59,274 counted by the size check against 60,000 [E6 03769dc, E7 b8571a8]; 64,934 with the compare's column groups [M2 a36e30c]; 60,145 before them [S2 535dd94]; 69,656 before the first RTL change [P2e 70e269f] | over plan, `signoff`'s size check passes [E5 8232089] |
| Cells, top's own | 8,000 planned, 16,000 ceiling | 10,498 at synthesis [P12 93ab147] | over plan |
| Line and branch coverage | 90% | slice 100% and 95.3% [R2b 1b96143]; every level passes [B3 418123c, S5 93ab147, E3 93ab147, P12 93ab147] | met |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 19 of 20; match 30 of 30 and 17 of 20; slice 27 of 30 and 18 of 20 [B5 1130407] | met |

## Status

What is closed:
- The specification (Douro-JAM specification), the interface (Interface) and the review table
  (Design review). The replay rules hold the seven changes that the Murphi models found
  (M1 to M7), in the specification, the RTL, the reference model and the bench, whose
  `replay_rules` run checks each case (Function, Jam log and replay).
- The RTL of every level, the Python reference model (`model/`), the self-checking testbench
  (`tb/`) with twelve runs generated by the model, and the four-state reset check. Every run passes
  at RTL from zero, all-ones and random starts.
- The partition back end as make stages (clock tree, global and detailed routing, ECO, fill, GDS,
  hand-off views), the top's stages through routing, extraction and GDS, `make signoff`, and the
  project's own checks (Own sign-off checks). Scan shift, hold buffers, SLVT share, floorplan
  figures, static inputs, port buffers, the four-state reset check and the floorplan and scan check
  that CI runs on the placed slice were each seen to fail on a damaged copy of their input and to
  pass on the same input undamaged (Own sign-off checks, Bad inputs). Flat timing and the clock
  table fail undamaged, but items of theirs that pass on S14e, E3 and T1 (setup in shift, the
  slices' insertion) fail on damaged parasitics, and the top's wiring trace finds a cut wire and a
  new short in damaged copies of the top's GDS (Own sign-off checks, Bad inputs).
- The bench covers every rule of the specification that the earlier list left without a case:
  copies 2 to 8 cycles after a failed, an unlocked, a good and a replayed flit of their number,
  trigger bit 15 alone for a higher skipped number, the end of the write lockout and a commit in a
  copy. Each case was seen to fail on a model changed on its rule (Top-level testbench).
- The top's shift constraints time the hold of `rst_n`, which the reset synchronizer's bypass makes
  a `core_clk` input in shift. T1 meets it by 12.9 ps at SS (removal) and 98.0 ps at FF (bypass), so
  no false path inside `core_clk` is left without a proof (Top-level clock trunk and routing, Hold
  of rst_n in shift).
- The top's abstract has every M9 strap as a supply pin for the chip's bumps, and the integration
  notes give each lane's pin window (Integration notes).
- The top's clock: its trunk puts the partitions' pins within 16 ps of each other after the tree
  (P11) and `signoff`'s clock and port-skew checks pass at the top and in the slice (P12, S5). The
  top's finish times the SPEF that it writes and reports sign-off's slack.
- Hold at the slices' RX and scan pins, which the top wires from its ports (P11, P12).
- The trigger's reset: each stage of the trigger pipeline takes its own copy of the top's reset
  register, and the 600 um reset path of P11 (-206.2 ps) is gone (P12).
- The slice: run S22 gives `SIGNOFF PASS jam_slice` with the committed configuration, with setup
  +1.8 ps, hold +2.4 ps at FF, no slew miss, no router-rule violation and no lvs short. Its ECO runs
  in six rounds: a full repair and route, threshold swaps, two rounds that repair only the nets over
  the slew limit and route the nets under the markers again with the clock wires kept and the
  SRAMs' pinless M4 edges blocked, each followed by swaps (Back end of the slice, Rounds that route
  again).
- The slice's ECO stage runs each step as an OpenROAD process of its own and never extracts in a
  session whose database it writes. Its threshold swaps took the slice's setup from -84.1 ps to
  -0.7 ps without routing a net again (S5).

What is open (each item with its figure stands in `signoff/pending`):
- The match cannot yet be routed on M2 to M5 in its frozen outline. With the datapath in columns,
  the SRAM pairs at the edges and the scan chains stitched in place order, global routing leaves
  10,341 overflow on the current RTL, most of it over and below the SRAM pairs, which the action
  outputs and the northern header DWs behind them must cross, and in the middle columns. Two
  detailed passes leave 307,655 violations, from which the router does not converge. Its run E7
  (built again as E9, E10 and E12 with equal figures) signs off OPEN with setup -695.5 ps, hold
  -178.8 ps at FF, 141,443 router-rule violations, a DRC sample of 13,112 and 1,078 lvs shorts, no
  open net (Back end of the match). These are worse than the figures of the RTL before the mends
  (E5: -596.7 ps, -171.4 ps, 136,571, 10,945), a miss of its own (`match-after-mends`). The worst
  path has -221.6 ps on the global routes and loses the rest on three nets that detailed routing
  lengthened. A repair of the nets over the slew limit and of hold below -130 ps after routing,
  routed again in two detailed passes (E11), signed off with hold -94.9 ps at SS and -145.4 ps at
  FF and 330 slew misses, but setup -744.0 ps, 143,114 router-rule violations and a DRC sample of
  13,454, since its repeaters are LVT and the router's passes added violations; it is not the match
  of record, and its rounds stay in the match's back-end settings, run only when make is given
  `ECO_SKIP_REPAIR=0 ECO_SKIP_DROUTE=0 ECO_DROUTE_END_ITER=1` (commit 58cf810) (Back end of the
  match, Repair after detailed routing (E11)).
- No top of the current RTL has been signed off (`top-current-rtl`). T5, the top of the current
  RTL, was routed in four detailed passes on abstracts of the partitions' global-routed databases
  stretched to their dies, finished, and swapped in its ECO on the final views of S28's slice and
  E12's match; its database is then read again with those views' abstracts. Its sign-off of every
  check but `lvs` and `record` finds setup -145.8 ps on the FEC decoder's crossings of the match
  (each of its stages must cross the 240 um match in one cycle), hold -24.4 ps at SS and -134.0 ps
  at FF from slice 1 into the match, whose port registers the final views clock later than the
  abstracts that the top's tree was balanced against (its hold repair after the tree stopped at
  1,757 buffers), 446 slew misses at SS, 12,456 router-rule violations and a DRC sample of 11,644,
  most in the east match channel (Top-level clock trunk and routing, T5's ECO and sign-off on the
  final views), and it ends `SIGNOFF PARTIAL jam_top` with 22 checks passed. The hand-off clock table by partition instance and sink group (`make -f
  flow/top.mk top-handoff`) was made on T5's sign-off runs and holds every instance with its flop
  and SRAM groups, at SS and FF; its figures are in the targets table. The last top with a full
  sign-off run, T1e5 (recorded at 8d9f901), is of the RTL before the match's mends and the move of
  the `lock` pin, so it does not hold them. The top's static drop was 4.16% against 2.25% on T1f,
  and trials of the M8 straps on T1's database brought it to 2.46% and 2.89% at best, with full via
  stacks that would block the top's M6 tracks, so the grid was not changed (T1 grid trials).
- The slice's rebuild by the committed flow from a clean checkout (S28) reached final views and a
  sign-off run for the first time, which fails on slack and record: output setup -39.9 ps, setup
  -14.1 ps on one endpoint and hold -7.7 ps at SS, where S22, from an older placement on an earlier
  machine, met them (`jam_slice:slack`, `jam_slice:record`). The slice's PASS stands on S22.
- The top's `lvs` cannot run in this machine's 47 GB (`jam_top:lvs`, a "tool:" row, tried again
  with signoff 1.6d on T1f, where it took the whole run down with it, and alone on T1e5, killed at
  48.9 GB; not tried on T5, for lack of time). The own check `top_trace` traces the top's wiring in
  its GDS instead and finds 0 opens, 83 shorts joining 2,183 nets (VDD and VSS among them) and one
  M4 shape 11 nm inside slice 2's edge on T5, among the router's markers (`top-trace`). `signoff`'s `port_buffers` item reads each slice as its Liberty view and cannot see the
  buffer at each slice pin. The own check `port_buffers` stands in.
- The hold-buffer shares of the match (4.16% in E7) and the block (4.97%) are lower bounds, because
  neither E5, E7 nor T1e5 has had its hold repaired after routing (`hold-buffers`). A hold repair
  alone on E6's routed database, not routed again, took the match to 6.71% and left its worst
  endpoint at -168 ps at FF. Whether the limits hold once hold is closed is not known.
- Flat timing of the whole block (S22, E5, T1e5, not run again with E7, since no top exists for it) misses setup by 597 ps and hold by 171 ps at FF,
  the worst endpoints all inside the match, in both modes, since shift times the functional paths
  too. Its clock table puts the latest register at 713.7 ps with 242.1 ps of skew, both in the
  match. The scan shift of the whole block passes: 44 chains, 48,773 flops (S22, E5, T1e5).
- The frozen strip is about 930 um long and 9.6 times as long as high, against the planned 600 um
  and about six, because both partitions are larger than planned. A review of the grown strip
  (Design review, G1 to G10) traces the top's setup, clock, hold, IR, routing and lane-pitch misses
  to it. The locked limits hold no outline, so the lock check cannot see a change of it
  (`outline-lock`).
- After a jump of 511 in the expected number, a replay from inside the dropped skipped range reads
  the previous lap's record (Models of the replay rules, Findings).
- Only SIGNOFF PASS at every level, with the project's own checks passing, would sign the design
  off. Only the slice has it (S22, on the earlier machine).

## RTL freeze and outlines

The RTL is frozen at commit a8fbb62 (`rtl/` as it stands there). After the freeze, an RTL change
needs a reason from a report, a review or a failing test, and is recorded in `runs/` with it. The
outlines are frozen with it (Physical design, Outlines, in the specification):

| Level | Die (um) | Core (um) |
|---|---|---|
| `jam_slice` | 156.816 by 97.2 | (0.432, 0.54) to (156.384, 96.66) |
| `jam_match` | 241.056 by 97.2 | (0.432, 0.54) to (240.624, 96.66) |
| `jam_top` | 931.338 by 97.2 | the whole die, first and last rows removed |

Four RTL changes were made after the freeze, each with its report: the match's cell and wire cuts
for routing (run R3's congestion, RTL change of the match for routing), the trigger pipeline's
reset copies (run P11's setup report, Top-level clock trunk and routing, Seventh pass), the
match compare's reduction by groups of four DW bits for its datapath columns (R4's and M1's wire
spans, Back end of the match, Datapath columns), and the mends of the match's spanning check,
9-cycle rule and carry ages with the top's flit lock (failing bench cases, Replay and
spanning-header mends).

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
minutes on 15 idle cores at commit 43c73da, most of it in the mutant runs, in 16 minutes at
commit 93ab147 on six cores beside other runs, in 9 minutes at commit 5467068 on 12 cores, in
12 minutes at commit 1c07107 on 7 cores beside a detailed route, in 11 minutes at commit f76bbf9 on
7 cores beside another, in 13 minutes at commit 07a972a on 8 cores beside a third, and in 14
minutes at commit 41dff52 on 7 cores beside a detailed route, in 15 minutes at commit 9105351 on
8 cores, in 14 minutes at commit 9edb168 on 8 cores, in 15 minutes at commit 758749a on 8 cores
beside an ECO route, in 24 minutes at commit ca87d52 on 7 cores beside the match's tree and
global routing, and in 29 minutes at commit 439a84c on 7 cores beside the slice's ECO.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=jam_slice` | synthesis, floorplan, power grid, scan, placement of a partition |
| `make final views LEVEL=jam_slice` | clock tree, routing, ECO, fill, GDS and the hand-off views of a partition |
| `make -f flow/top.mk top-final` | the top level through routing, fill and GDS, with the partitions' views |
| `make -f flow/top.mk top-eco` | the top's ECO on its routed database: threshold swaps in place (`TOP_ECO_SWAP_ONLY=0` repairs and routes again) |
| `make -f flow/top.mk top-handoff` | the block's hand-off views from the top's ECO database into `build/jam_top/handoff/`: LEF, Liberty at three corners, netlist, GDS, SPEF, constraints and clock table |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the own checks |
| `make model` | both Murphi models (outside CI) |
| `python3 model/gen_cases.py` | rewrites every bench case in `tests/cases/` |

The build folder is `build/`, one folder per level. The Makefile gives each partition the router
and ECO settings that its run of record was made with (the slice hands its last router markers to
its ECO; the match stops after two detailed passes and its ECO neither repairs nor routes), and
each can be given on the command line instead.

Changes that were tried on a layout and not adopted are kept as patches in `runs/patches/`, outside
the build and CI, each with its run record. They apply with `git apply` at these commits:

| Patch | Run | Applies at |
|---|---|---|
| `slice_tree_s6.patch` | S6 | 4f82f39 |
| `slice_headroom_s8.patch` | S8 | db98f6f |
| `slice_pipeline_padding_s15.patch` | S15 | db98f6f |
| `slice_eco_round2_s17.patch` | S17 | 6e6f66d |
| `fec_decoder_both_channels.patch` | F1 | 3295292 and db98f6f |
