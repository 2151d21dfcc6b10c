Physical design
===============

Douro-JAM is built as two hardened partition types, the slice (``jam_slice``, four copies) and the
match (``jam_match``, one copy), placed in a strip by the top (``jam_top``). Each partition routes on
M1 to M5 and is placed, timed and signed off on its own against the port budgets below. The top
routes on M1 to M7 and places the slices and the match with channels between them.

Outlines
--------

The outlines are set by trial synthesis at the slow corner (SS, LVT) with ``RULES`` = 4. The counts
in the table are those of the synthesized netlist. The match's 70,828 cells are those of run S1. The
slice's 43,821 differ from S1's 43,870 and come from a synthesis that the run table does not list.
Scan adds 0.073 um2 for each flop, the area step from ``DFFHQNx1`` to ``SDFHx1``. Utilization is
the area of standard cells (scan flops in, taps out) and SRAMs over the core, at placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Match
   * - cells at synthesis
     - 43,821
     - 70,828
   * - flops
     - 8,167
     - 15,153
   * - clock gates
     - 50
     - 15
   * - standard-cell area at synthesis
     - 6,175 um2
     - 9,744 um2
   * - scan flops added
     - 595 um2
     - 1,105 um2
   * - allowance for repair in placement
     - 1%
     - 2%
   * - SRAMs
     - 4 x ``fakeregfile_64x64``, 936 um2
     - 4 x ``fakeram7_256x32``, 1,404 um2
   * - target utilization
     - 52%
     - 54%
   * - core height (97.2 um die, 0.54 um margins)
     - 96.12 um
     - 96.12 um
   * - core width
     - 155.952 um
     - 240.192 um
   * - die width (0.432 um grid, 0.432 um margins)
     - 156.816 um
     - 241.056 um

The core width is the cell and SRAM area at placement divided by the target utilization and the
core height. For the slice this is (6,175 + 595) x 1.01 + 936 = 7,774 um2, which needs 14,950 um2
of core at 52%, and for the match (9,744 + 1,105) x 1.02 + 1,404 = 12,470 um2, which needs about
23,090 um2 at 54%. Each width is rounded to the grid. Die sizes are multiples of 0.432 um, the common
pitch of the placement sites (0.054 um) and of the M1, M3 and M5 tracks, so that a copy placed on the
same grid keeps its pins on the top's tracks. The height of 97.2 um is 45 times the 2.16 um common
pitch of the rows and the M4 tracks, and leaves 0.4 um above and below the partitions in the 98 um
strip.

Both partitions are larger than planned (25,000 and 20,000 cells). At these outlines the strip is
5 + 4 x 156.8 + 241.1 + 44 + 13 = 930 um long against the planned 600 um, with 12 um channels
beside the match and 10 um outer channels.

The match's RTL was changed after the freeze to cut its cells and wires (run S2). It now synthesizes
to 60,145 cells (10,292 um2 at synthesis), so its frozen outline is filled to 51.6% at placement
(run P2h), below the 54% that it was sized for.

The outlines are frozen with the RTL at these sizes. Coordinates are in um, with the origin at the
lower left corner of each die.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - ``jam_slice``
     - (0, 0) to (156.816, 97.2)
     - (0.432, 0.54) to (156.384, 96.66)
   * - ``jam_match``
     - (0, 0) to (241.056, 97.2)
     - (0.432, 0.54) to (240.624, 96.66)
   * - ``jam_top``
     - (0, 0) to (931.338, 97.2)
     - (0, 0) to (931.338, 97.2), with the first and last rows removed

The strip is about 9.6 times as long as high, against the specification's ratio of about six.
Meeting that ratio would need partitions about 25% taller and narrower, which the frozen floorplan
does not have, so the ratio stands as an open item.

Pins
----

Every pin is on a track of its layer with a free track beside it. North and south pins are on M5,
east and west pins on M4. The slice's edges are named in its own frame. Slices 2 and 3 are placed
mirrored (MY), so their east edge faces the match too.

.. list-table::
   :header-rows: 1

   * - Partition
     - Edge
     - Pins
     - Count
   * - slice
     - south
     - ``rx_data`` under its lane column (lane ``l`` in bits ``64l`` to ``64l+63``, in bit order, over
       0.8 of the 39.2 um column), ``rx_valid``, ``rx_start``, ``rx_pos``, ``rx_sds`` west of ``clk``,
       ``clk`` at the middle, ``scan_in[i]`` and ``scan_out[i]`` at the quarter points of chain
       ``i``'s band
     - 279
   * - slice
     - north
     - ``tx_*`` in the same places as ``rx_*``
     - 262
   * - slice
     - east
     - south to north in pipeline order: ``part_rx_*``, ``fix_*``, ``part_chk_*``, ``hdr_*``,
       ``act_*``, ``cfg_*``, ``part_tx_*``, ``ins_data``, at a pitch of 0.144 um
     - 664
   * - slice
     - west
     - ``rst_n``, ``scan_en``, ``test_mode``, ``slice_id``, 18 to 20 um from the south edge, below
       the first SRAM
     - 5
   * - match
     - west
     - ``hdr0_*`` and ``hdr1_*`` bit by bit, then ``act0_*`` and ``act1_*`` bit by bit, south to north
     - 636
   * - match
     - east
     - the same for slices 2 and 3
     - 636
   * - match
     - south
     - ``cfg_*`` west of ``clk``, ``clk`` at the middle, ``crc_ok``, ``lock``, ``evt_trig``,
       ``rst_n``, ``scan_en``, ``test_mode`` east of it, scan ports at their bands' quarter points
     - 77

The configuration bus leaves the match at the middle of its south edge because the top fans it out
to slices on both sides. The header bits of two slices alternate on each edge of the match, so that
the DWs that the compare lanes take together arrive together.

SRAMs
-----

Each slice places one ``fakeregfile_64x64`` (8.36 by 28 um) at mid-height on the west side of each
lane column, mirrored (MY) so that its pins, all on its M4 edge, face east into the lane logic. The
SRAMs are sorted by instance name, so lane 0's delay line lands in column 0. The match places its
four ``fakeram7_256x32`` (8.36 by 42 um) along the north edge in two back-to-back pairs, one pair
just inside the 12 um reach of each edge's port registers (the pair's outer edge 14 um from the
partition's edge), the outer bank of a pair with its pins facing the nearer edge (R0 in the west,
MY in the east).

A pair blocks M2 to M4 over 42 of the 97.2 um height. At a third and two thirds of the width the
pairs stood in the match's dense middle, and the horizontal wires of the northern half could not
pass them (run M2, Back end of the match, Datapath columns). Turned (R90), a bank would block only
10.4 um, but its M4 pins then lie along its south edge under its own M4 obstruction, and the router
finds no access to them (run M3).

Rows are cut 2 um around every SRAM (the halo), so no standard cell lies within 2 um of one. SRAMs
stand 2.16 um apart in y from the rows' origin, which puts their M4 pins on the M4 tracks.

Match datapath columns
----------------------

The match's DW holding, compare lanes and rule table are bit-sliced. Every register that holds
bit ``j`` of a DW (the three holding stages of both halves, the lanes' header registers and
message DWs, and the rule values and masks) is placed in column ``j`` before global placement and
held there while the logic between them is placed, then released. The 32 columns are 7.5 um wide,
in the order 16 to 31, then 0 to 15, west to east, so that the bits that the boundary tracker reads
(24 to 31 and 0 to 9) stand together in the middle. Within a column the holding registers stand by
DW (DW ``d`` at ``(d mod 32 + 0.5) / 32`` of the column's height), each lane's header registers at
the height of its first DW, and the rule registers spread over the column, since every lane reads
them. Each compare reduces four neighbouring columns first (``group_mismatch`` in
``jam_match_compare``, kept through synthesis), so that no tree joins bits of distant columns.

A rule bit thus runs up its column to all 11 lanes, and a lane takes its header from the holding
below and above it. The long horizontal wires left are the header DWs, from the input register at
the west and east edges to their columns, and the lanes' select signals across the width.

Power grid
----------

Each partition has M1 and M2 rails (0.018 um, 0.54 um pitch) on every row and M5 straps of
0.12 um, in VDD and VSS pairs 0.072 um apart at a pitch of 2.7 um. The M5 straps are the partition's
supply pins, over their whole length, and the top joins them from its M8 and M9 mesh by stacked vias.
The straps run over the SRAMs, whose supply pins are M4 bars, and V4 vias join them wherever they
cross.

The static drop limit of 3% is shared as 2.25% for the top and 0.75% inside a partition. At the
typical corner (0.7 V) the partition share is 5.25 mV from its M5 pins to any cell or SRAM. Each
slice's SRAMs take 10 mW and the match's 6 mW.

The drop was estimated on the placed slice at the typical corner, fed over the whole length of the
M5 straps, with 20% activity on every net and the SRAMs' Liberty power (5.5 mW each, more than the
specification's 2.5 mW). The slice then draws 48 mW. At a strap pitch of 5.4 um the worst drop
was 1.21% on VDD and 2.01% on VSS, at rail ends beyond the last strap. At 2.7 um it is 0.65% on VDD
and 1.18% on VSS, the VSS figure at one rail segment beside the halo of the easternmost SRAM. These
are estimates, and the drop is judged at sign-off with the partition's pins as the feed points.

Clocking
--------

The clock enters at the middle of the die's south edge. The top builds a trunk in the channels to
each partition's ``clk`` pin at the middle of its south edge, and each partition builds its own
tree from that pin. The SRAM clock pins hang on the register tree about 30 ps ahead of the flops,
which covers the SRAMs' 50 ps hold time against flops launching at the mean arrival.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - top port to a partition's ``clk`` pin
     - 250 ps
   * - partition pin to its flops
     - 200 ps
   * - partition pin to its SRAM clock pins
     - 170 ps
   * - insertion at any flop or SRAM, planned and limit
     - 450 ps, 595 ps
   * - skew within a partition
     - 80 ps
   * - skew across the hierarchy
     - 100 ps

The margin of 145 ps under the insertion limit covers the outer slices, which sit furthest from the
clock entry. Port registers must lie within 30 ps of their partition's mean clock arrival, because
the port budgets count from that mean.

Clock gating
------------

Every clock gate is the wrapper ``jam_clock_gate`` around one ``ICGx1_ASAP7_75t_R`` cell. Its test
enable (``SE``) is ``scan_en`` at every level, so every gate is open while ``scan_en`` is 1 and the
flops behind it shift with the rest of their chain.

Each pipeline stage has a gate of its own, enabled by the stage's load. In the slice the stage
registers are ``jam_slice_stage`` instances, which hold data only and have no reset. In the match
each of the stages 10 to 19 has a gate on its valid, and three more gates (``u_lane_gate``,
``u_compare_gate`` and ``u_output_gate``) serve registers that take two cycles of a flit and are
enabled by the valids of both cycles. The output gate is also open in reset. The top gates the
registers that capture each slice's partials and the stages of its combine and decode logic in the
same way, each on its valid.

The rule table has one gate per version, in the match (``u_rules.u_gate_0`` and ``u_gate_1``) and
in each slice's replace table. A version's gate opens for a write to that version and in reset, so
that reset can clear both versions.

A slice thus has 50 gates, 48 on its stages and 2 on the versions, and the match 15 (Outlines). A
gate is clocked ahead of its registers by the depth of its subtree, and its enable path loses that
time. In the match's hand-built tree the gates were clocked at 65.0 ps against 268.6 ps at their
flops (run C3).

Port budgets
------------

Each crossing between levels takes one cycle, registered at both ends, and is split as 200 ps in
the sending partition, 400 ps of top wire and 200 ps in the receiving partition. A partition sees
800 ps outside it on every crossing pin. The partition's own 200 ps holds its share of the setup
uncertainty (30 ps), the 5% derate of its own path and its port register's offset from the mean
arrival (up to 30 ps), which leaves about 135 ps of nominal delay from a register to the pin or
from the pin to a register. Timed flat, a crossing then needs 800 ps derated by 5% (840 ps), plus
30 ps of uncertainty, about 45 ps of clock derate on the unshared branches and up to 60 ps of
port-register offset, 975 ps of the 1,000 ps cycle.

All delays count from the mean clock arrival at the partition's registers (``at_mean_arrival``).
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF. Minimum delays are
0, so each partition holds its own inputs against a change at its mean arrival, with two
exceptions.

The crossings into the slice from the match (``act_*``, ``cfg_*``) and from the top (``fix_*``,
``ins_data``, ``rst_n``) split their hold as their setup is split. The sender holds each of them 30 ps past
its own mean arrival (``-min -30`` on the match's outputs, and the top's registers and wires, which
the top's timing checks with the slices' views), and the slice sees them change no earlier than
30 ps after its mean (``-min 30``). With a minimum of 0 the slice counted the 5% clock derate of
both its reference register and its port register against a path of one input buffer, and missed
hold at the fast corner by 34 to 49 ps where the same paths had only 67 to 78 ps of setup at the
slow corner, too little for the delay cells that would close them, which are 1.7 to 1.9 times
slower at SS than at FF (runs S5 and S7, ``rst_n`` by 45 ps). The crossings out of the slice keep 0, because its
header outputs have no setup to spare.

The other exception is the slice's RX and scan inputs. Those come straight from the top's ports,
which the top times from its own mean arrival, so the slice holds them from 50 ps before its mean.
With a minimum of 0 the top missed hold on them by 72 ps at SS and 64 ps at FF (run P10), where
slice 1's registers were clocked late, before the top's trunk put the partitions' clock pins
within 16 ps of each other (P11). The slices of runs P12 and T1 were built against 100 ps, the
specification's skew across the hierarchy, and missed that by 13.8 ps at FF themselves (S5), while
the routed top met hold on every RX pin of every slice by at least 67.9 ps at FF: the top's RX
arrives about 18 ps ahead of a slice's mean. A budget of 50 ps leaves 32 ps of that for changes
of the top's tree, and halves the delay cells in front of the RX registers, which crowded the
slice's RX edge at 100 ps (runs S4 and S7). The top's own timing with the slices' views checks it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Mode
     - Outside (max, min)
     - Inside
   * - slice ``rx_*``
     - both
     - input 500, -50 ps
     - 500 ps
   * - slice ``tx_*``
     - both
     - output 500, 0 ps
     - 500 ps
   * - slice ``fix_*``, ``act_*``, ``cfg_*``, ``ins_data``, ``rst_n``
     - both
     - input 800, 30 ps
     - 200 ps
   * - slice ``part_*``, ``hdr_*``
     - both
     - output 800, 0 ps
     - 200 ps
   * - slice ``slice_id``
     - both
     - input 100, 0 ps
     - hold only in ``func``, 9,900 ps in ``shift``
   * - match ``hdr{g}_*``, ``crc_ok``, ``lock``, ``rst_n``
     - both
     - input 800, 0 ps
     - 200 ps
   * - match ``act{g}_*``, ``cfg_*``
     - both
     - output 800, -30 ps
     - 200 ps
   * - match ``evt_trig``
     - both
     - output 800, 0 ps
     - 200 ps
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 800, 0 ps (slice ``scan_in``: 500, -50 ps, as RX)
     - 200 ps (slice ``scan_in``: 500 ps)
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``shift``
     - 4,000, 0 ps (40% of 10 ns; slice ``scan_in``: 4,000, -50 ps)
     - 6,000 ps

RX and TX pins lie on the die's south and north edges, so their top wire is a port buffer and a few
microns. They take the top's 400 ps outside the die plus 100 ps for that wire. ``slice_id`` is tied
at the top, and its 100 ps cover the tie cell and its wire. Because it never switches, ``func``
removes its setup check by a false path and keeps its hold check. The own check ``scripts/static_inputs.sh``
proves on the top's RTL that each slice's ``slice_id`` is tied to its constant. In ``func`` both ``scan_en`` and
``test_mode`` are held at 0 by case analysis. In ``shift`` ``test_mode`` is held at 1, and
``scan_en`` is timed, because it changes between shift and capture. The constraint files are
``constraints/jam_slice.func.sdc`` and ``.shift.sdc``, and the same for ``jam_match``. One slice
file holds in all four placements because every budget counts from the slice's own mean arrival
and the slice's pins keep their order in the mirrored copies.

Scan
----

Every flop is mapped to ``DFFHQNx1`` or ``DFFHQNx2`` and swapped for its ``SDFH`` twin after the
floorplan, with ``SE`` on ``scan_en``. After global placement each partition is stitched into 8
chains of nearly equal length. A chain takes a band of the die across the south edge, runs north
through the west half of the band and back south through the east half, and starts at
``scan_in[i]`` and ends at ``scan_out[i]`` on the south edge. ``SDFH`` has only ``QN``, so every
stage inverts the shifted bit. The order of every chain is written to
``build/LEVEL/reports/scan_chains.txt``.

Once the clock tree is built, each chain is stitched again with the same flops and ends, so that
neighbours share a clock leaf and most shift paths need no hold buffer. The slice takes its leaves
latest first. The match takes its clusters in place order, north on the west half of the band and
back south on the east half, and the flops of each cluster nearest first, because its horizontal
routing layers are full and the slice's order sent its scan wires across its 30 um bands.

.. list-table::
   :header-rows: 1

   * - Partition
     - Scan flops
     - Chains
     - Length
   * - slice
     - 8,167
     - 8
     - 1,020 to 1,021
   * - match
     - 15,153
     - 8
     - 1,894 to 1,895

The flop counts are those of the trial synthesis (Outlines). On the final netlist of run R2b the
slice's 8 chains shifted 8,167 flops with the lengths and order of the chain file, and the match's
8 chains of run E2 shifted 15,119 flops.

Every level's shift constraints time ``scan_en`` from its pin with 40% of the shift period outside
the block, as ``scan_in``, because it changes between shift and capture. At the top this times the
path from the ``scan_en`` port to the top's own scan flops and clock gates. T1 meets it by 21.1 ps
of hold at SS and 13.9 ps at FF, and by 3,981.6 ps of setup (Top-level clock trunk and routing,
scan_en in shift). The partitions' timing views are written in ``func``, so the path from the top's
port into a partition is timed inside the partition only.

Flow
----

You build a partition with make from the repository root. Each stage reads the previous stage's
checkpoint from ``build/LEVEL/`` and writes its own, with its log in ``build/LEVEL/logs/`` and its
figures in ``build/LEVEL/reports/``. A stage runs again only when the content of its inputs changes
(scripts, settings, constraints, RTL, tool versions), so a fresh checkout reuses a build.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth LEVEL=jam_slice``
     - ``synth.v``, cell counts in ``synth_stat.txt``
   * - ``make floorplan LEVEL=jam_slice``
     - ``floorplan.odb``: outline, pins, SRAMs, taps, grid, scan flops
   * - ``make global LEVEL=jam_slice``
     - ``global.odb``: timing-driven global placement and stitched chains
   * - ``make place LEVEL=jam_slice``
     - ``placed.odb``: repaired, legal, setup repaired at the slow corner
   * - ``make ci-place``
     - the slice through global placement
   * - ``make check-floorplan LEVEL=jam_slice``
     - the placed design and its settings against the floorplan and scan targets

Synthesis maps to LVT at the slow corner. Placement repairs setup at the slow corner with the
constraints' 5% derates (10% on the SRAMs, which have only a typical view) and 30 ps of uncertainty,
and may swap cells to SLVT, whose share is reported against the limit of 35%. The stages stop on a
constraint that names nothing, an unconstrained endpoint, an unplaced, off-grid or overlapping
SRAM, and a supply pin that is not on the grid. Figures that involve the SRAMs rest on their
typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Result at placement (slow corner)
     - Slice
     - Match
   * - WNS, TNS
     - 0.0 ps, 0.0 ps
     - -51.0 ps, -1.07 ns
   * - utilization
     - 52.4%
     - 51.6%
   * - cells (taps aside)
     - 43,391
     - 59,418
   * - SLVT share
     - 0.4%
     - 3.2%

The slice's figures are those of run P1. The match is placed for wire length and repaired
afterwards, because timing-driven global placement took over an hour a pass at its size. Its
figures are those of run P2h, with the RTL changed after the freeze. Its worst path runs from the
input port ``hdr0_valid`` into ``west_any``, then come the compare lanes and the action ports at
about -21 ps. Its clock tree and global routing are given with runs C3, R3, C4 and R4 in the run
records.
