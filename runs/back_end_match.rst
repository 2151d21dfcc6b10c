Back end of the match
=====================

The match's clock tree is built by hand (``flow/partition/jam_match.cts.tcl`` and
``jam_match.clock.tcl``), with every clock domain built alike from the centre of the core, and the
match is placed for wire length. Two runs are recorded here. The first (C2) used the slice's tree
and stopped in hold repair. The second (P2f, P2g, C3 and R3) took the frozen RTL from synthesis
through one pass of detailed routing, which left 70,098 markers.

First tree (C2)
---------------

The match was taken through synthesis, floorplan, placement and the clock tree with the RTL that
stood in ``rtl/match`` while its setup fix was still being made there, on 4 threads. The RTL
changed three times during the work, and each change started the flow again from synthesis. The
run below used the last of them. It stopped during hold repair after the clock tree, for lack of
time, so there is no routed database, GDS or view of the match, and no sign-off run was made.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - P2, earlier RTL
     - this run
   * - WNS, TNS
     - -291 ps, -311 ns
     - -135.5 ps, -85.0 ns
   * - utilization
     - 56.7%
     - 55.3%

Clock tree
~~~~~~~~~~

The match has 15 clock gates, whose subtrees hold up to 2,040 flops each and are 2 to 5 buffers
deep, and 1,270 flops on ``clk`` itself. The tree was built as in the slice, with the ungated flops
in 93 clusters of at most 24 flops within 20 um. Because the gated subtrees differ in depth, the
match delays every group to the latest gated group's mean (545.5 ps) instead of to the mean, which
took 67 delay buffers in front of clock gates, 795 in front of clusters and 39 in front of SRAMs.
The result misses the 80 ps skew limit by far::

   group          pins   slow_min   slow_max  slow_mean  slow_skew   fast_min
   flops         15122      506.5      788.6      551.4      282.1      275.5
   clock_gates      15      288.9      400.0      335.7      111.1      156.1
   srams             4      515.7      531.1      522.6       15.4      272.3

After the tree and the constraints read again, setup missed by 265 ps (TNS -221 ns), repaired to
-135 ps, and 7,169 endpoints missed hold before repair, with the worst at -300 ps. The cause is the
spread of the gated subtrees themselves, which the cluster trimming cannot reach because it only
adds delay in front of a group. A tree for the match needs the deep subtrees split, or the tree
builder's own balancing of gated branches, before the groups are trimmed. The insertion delay of
about 550 ps in the partition also leaves no room under the 595 ps limit for the top's 250 ps
trunk.

Not run
~~~~~~~

Global and detailed routing, the ECO, fill, GDS, the hand-off views and ``signoff run`` for the
match. The log of the stopped run is ``build/jam_match/logs/cts_stopped.log``.

Frozen RTL, hand-built tree (P2f to R3)
---------------------------------------

The match was synthesized again from the frozen RTL (69,656 cells, 15,119 scan flops) and taken
through every stage on 6 threads pinned to 6 cores, 3 threads for the wire-length placement P2g.
Figures are at the slow corner (SS) with the constraints' derates unless a corner is named.

Placement
~~~~~~~~~

A first placement (P2f) was made for routability (``routability_driven_global``). The placer
inflated the cells by 39%, repair then added 8,469 buffers (+15% area), and setup repair stopped
at -263.7 ps on the rule versions and ``compare_hit``. The same floorplan placed for wire length
(P2g) gave exactly the figures of P2e, so the setting was turned off again:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - P2f, routability
     - P2g, wire length
   * - WNS, TNS
     - -263.7 ps, -160.6 ns
     - -69.7 ps, -18.8 ns
   * - utilization
     - 58.9%
     - 55.8%
   * - cells
     - 73,693
     - 70,389

P2g was made outside make in a scratch folder and copied into ``build/jam_match``, and the later
stages were run with make's ``-o`` on the floorplan, global and placed databases. Its constraint
checks (``check_func.log``, ``check_shift.log``) were run again on the copied database and are clean.

Clock tree
~~~~~~~~~~

The placer puts the 15 clock gates beside their enable logic near the east edge, while the flops of
each gate span the whole partition (x from 2 to 239 um for the largest). Every flop is therefore
taken off its clock net, and each of the 16 domains (the 15 gates and the ungated flops) gets the
same six-level tree from the centre of the core:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place
   * - root
     - ``BUFx24`` on ``clk``
     - centre of the core
   * - head
     - the clock gate (moved) or a ``BUFx4`` for the ungated flops
     - centre of the core
   * - driver
     - ``BUFx24``
     - centre of the core
   * - branch
     - ``BUFx24``, one for each quarter of the width that holds flops of the domain
     - middle of that quarter
   * - tile
     - ``BUFx16f``, up to 10 clusters within 40 um
     - centre of its clusters
   * - cluster
     - ``BUFx12f``, up to 24 flops within 20 um
     - centre of its flops

All tree buffers are SLVT, which took the mean arrival from 306 to 269 ps on the earlier placement.
Without the branch level the drivers' nets ran across the die with slews up to 263 ps and 158 ps of
flop skew. Clusters that land early are then delayed by ``BUFx4`` chains to the cluster mean at the
90th percentile (266.7 ps), which took 753 delay buffers, and each SRAM gets its own buffer on the
ungated driver's net, delayed to 30 ps ahead of that target:

::

   group          pins   slow_min   slow_max  slow_mean  slow_skew   fast_min
   flops         15119      256.2      287.5      268.6       31.3      142.1
   clock_gates      15       64.3       65.6       65.0        1.4       35.4
   srams             4      239.4      241.6      240.5        2.1      137.6

The tree put setup from -69.7 to -240.3 ps before repair. After repair it missed by 108.9 ps (TNS
-5.97 ns), on ``hdr0_valid`` into ``west_any``, whose register is placed 74 ps of wire away from its
pin, then on ``hdr1_sds``, the ``act0_rule`` and ``act1_rule`` port registers and the stage-14 gate's
enable into ``message``. Hold repair added 4,121 buffers (3.34% of cell area) and left -23.6 ps at SS
and -37.1 ps at FF.

Global routing
~~~~~~~~~~~~~~

The match cannot be routed on M2 to M5 at this utilization. The flow's global routing (50 passes to
remove overflow) was stopped after 20 minutes at 5% held back, still in its 12th pass, and an earlier
trial at 10% on P2f was in its 16th after 30 minutes. Two passes showed why: the horizontal layers
are full, while M5 is mostly taken by the supply straps::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              649420        592426           91.22%            17 /  2 / 107343
   M3              910592        604245           66.36%             2 / 17 / 39092
   M4              703494        586241           83.33%            15 /  1 / 85587
   M5              641224        189267           29.52%             2 / 10 / 14502

The match was then routed globally by ``flow/partition/jam_match.groute.tcl``, run by hand, which
takes five passes with ``-allow_congestion`` and leaves repair to the ECO stage. It ended with
238,631 overflow (1.34 m of wire) and setup at -304.1 ps on global-route parasitics. On the same
parasitics the flops' clock arrivals spread from 266.7 to 367.7 ps (101 ps), mostly from detours
of the rule-table gates' branches (domains 1 and 2, means 322 ps).

Detailed routing
~~~~~~~~~~~~~~~~

Detailed routing was run by make with one pass (``DROUTE_END_ITER=0``), on the hand-made global
routes. The pass took 70 minutes on 6 threads, with a memory peak of 16.7 GB, and it left 70,098
markers. Shorts, metal spacing, end-of-line spacing and keep-out, and cut spacing each reach the
report's cap of 10,000 entries. The stage wrote ``routed_with_markers.odb`` and stopped, as it is
meant to.

Not run
~~~~~~~

The ECO, fill, final database, GDS, hand-off views and ``signoff run`` were not run on R3. The
time for this pass had run out when the detailed routing ended, so the match still has no GDS,
views or sign-off run. The routed database with markers is ``build/jam_match/routed_with_markers.odb``.
The flow's own global-routing stage fails on the match, because it routes with 50 passes and
without ``-allow_congestion``. Only a lower utilization or more horizontal capacity would make the
match routable on M2 to M5, and this run tried neither.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - C2
     - C3 (after the tree)
     - R3 (global route)
   * - flop insertion, min to max
     - 506.5 to 788.6 ps
     - 256.2 to 287.5 ps
     - 266.7 to 367.7 ps
   * - flop skew
     - 282.1 ps
     - 31.3 ps
     - 101.0 ps
   * - SRAM clock pins, mean
     - 522.6 ps
     - 240.5 ps (28 ps ahead)
     - 282.0 ps
   * - setup WNS, TNS
     - -135.5 ps, -85.0 ns
     - -108.9 ps, -5.97 ns
     - -304.1 ps, -275.9 ns
   * - hold WNS at SS, FF
     - -300 ps before repair
     - -23.6 ps, -37.1 ps
     - -49.7 ps, -65.0 ps
   * - hold buffers
     -
     - 4,121, 3.34% of cell area
     - 4,121, 3.34%
   * - SLVT share
     - 4.8%
     - 8.8%
     - 8.8%
   * - utilization, cells
     - 55.3%
     - 60.5%, 78,704
     - 60.5%, 78,704
   * - global-routing overflow
     -
     -
     - 238,631
   * - router markers
     -
     -
     - 70,098 (one pass)

Finish and sign-off on R3
~~~~~~~~~~~~~~~~~~~~~~~~~

The finish stage, GDS and hand-off views were written from R3's ``routed_with_markers.odb``, taken
as the ECO's output without running the ECO (``make final views LEVEL=jam_match THREADS=7
CPU_SET=7-13 -o build/jam_match/eco.odb``). ``signoff run signoff/jam_match.toml -j 6 --out
build/signoff/jam_match.full`` was started on it, without ``--record``, and had not ended when the
session closed. The checks that had ended by then:

::

   PASS   lock, placement, design, bench, grid, crossings, coverage, macros, parasitics, corners
   FAIL   structure    scan_out[0] to scan_out[7] have drivers that can fight
   FAIL   equiv        468 of 15119 registers differ from the synthesised netlist (act0_rewrite ...)
   ERROR  power, ir    the workload fails on the final netlist (trig wrong at cycle 82)
   FAIL   lvs, electrical
   FAIL   slack        setup -436.1 ps at SS (u_rules.version[1] to u_lanes.compare_hit[28]),
                       hold -42.5 ps at SS
   OPEN   size         64,990 cells against 60,000

The slice's R2 shows the same two faults (fighting drivers on ``scan_out`` and registers changed
by the back end). Both levels ran ``buffer_ports`` in the clock-tree stage for the first time, ahead
of the chain restitch, which is the first place to look. That cause was not confirmed.

Scan ports and sign-off on R3 (E2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fighting ``scan_out`` drivers and the registers changed by the back end have one cause. The
clock-tree stage buffers every port (``buffer_ports``) and then stitches the chains again in clock
order. The restitch moved each ``scan_out`` port onto the net of the chain's new last flop, which
also drives functional logic, and left the port buffer driving a net that still carried the port's
name. The netlist writer then wrote that net under the port's name and joined it to the flop's net by
an ``assign``, so the buffer became a second driver of the flop's functional net. The restitch now
keeps each port behind its buffer and moves the buffer's input instead (``connect_scan_out`` in
``flow/common/clock.tcl``). A test on the slice's placed database, with ``buffer_ports`` and the
restitch run by hand, left every ``scan_out`` port on its buffer's output and every ``scan_in``
port on its buffer's input.

For R3 the ECO stage puts the ports back (``repair_scan_out_ports``). It was run with the timing
repair and detailed routing left out, because the match's routing is redone after its RTL change in
any case, and the finish, GDS and views were written from its result::

   make eco LEVEL=jam_match THREADS=3 CPU_SET=12-14 ECO_KEEP_MARKERS=1 ECO_SKIP_REPAIR=1 \
     ECO_SKIP_DROUTE=1 -o build/jam_match/routed.odb
   make final views LEVEL=jam_match THREADS=3 CPU_SET=12-14 -o build/jam_match/eco.odb

::

   scan: 8 scan_out ports put back behind their port buffers
   eco: 0 cells changed, 24 nets to route again
   eco: detailed routing skipped, 24 nets left without detailed routes

The 24 nets (three for each chain) stay open in the GDS, on top of the 70,098 markers of R3.
``signoff run signoff/jam_match.toml -j 3 --record --out build/signoff/jam_match.full`` was run
on the result (the first such run was stopped by the kernel for memory beside two routing runs,
and was made again once one of them had ended), and ended::

   SIGNOFF FAIL jam_match (not signed off): 18 passed; failed: equiv, structure, routing, drc, lvs,
   parasitics, electrical; open: size, slack
 ``equiv`` and ``structure`` now find nothing (their only failures are the pending rows
that no longer apply, which were then removed), and the workload runs on the final netlist, so
``power`` (62.2 mW), ``ir`` (0.44%), gatesim and ``rtl`` pass:

::

   PASS  lock, design, placement, crossings, grid, macros, coverage, corners, bench, power, ir,
         gatesim, rtl, mutants, clocks, sdc, constrained, exceptions
   FAIL  structure, equiv   nothing fails under the pending rows jam_match:structure, jam_match:equiv
   FAIL  lvs           1453 shorts; 24 of 79884 nets open (the scan-port nets left unrouted)
   FAIL  parasitics    24 of 79878 loaded nets have no or partial parasitics
   FAIL  electrical    9885 pins over the slew limit at SS, worst 0.95 ns
   OPEN  slack         setup -436.2 ps at SS (u_rules.version[1] to u_lanes.compare_hit[28]),
                       4395 of 30413 endpoints; hold -56.7 ps at SS
   OPEN  size          64,990 cells against 60,000
   FAIL  routing, drc  175,815 router-rule violations; 25,331 deck violations in its sample

The scan shift (``tests/scan_shift/run.sh jam_match``) passes on the final netlist of E2: 8 chains
and 15,119 flops, every length and order as in the chain file.

What the match needs
~~~~~~~~~~~~~~~~~~~~

R3's global routes use 91% of M2 and 83% of M4, the two horizontal layers, against 69% of M3 and
31% of M5, so the match's wiring runs mostly along the strip: the header buses enter on the west
and east edges, and every compare lane takes DWs from all four slices. A wider outline would lower
the utilization below the specification's 54% and lengthen those same horizontal wires, and the
layers are fixed at M1 to M5. The match therefore needs fewer cells and fewer long wires from its
RTL, which the size check asks for too (64,990 cells against 60,000). The candidate named at trial
synthesis stands: the DW holding registers (about 5,700 flops) in a memory. That is an RTL change after the freeze, whose reasons are R3's
congestion report and the size check, and it has not been made.

An RTL change was made and measured instead, in runs S2 to R4 (:doc:`match_rtl_change`). It keeps
the DWs in flops, since the architecture allows no SRAM beyond the jam log's, and leaves 94,977
overflow.

Changed RTL through routing (E3)
--------------------------------

Run E3 takes the changed RTL (S2) from R4's global routes through one detailed pass, the ECO, the
finish, GDS, hand-off views and a full sign-off run, as E2 did for the frozen RTL from R3. Nothing
in it was meant to close the match. It gives the routed database, views and sign-off figures of the
RTL that now stands in ``rtl/match``. R4's folder held the databases of P2h, C4 and R4, so make was
given that folder and told with ``-o`` to keep the earlier stages:

::

   make route LEVEL=jam_match BUILD=<folder> THREADS=4 CPU_SET=8-11 DROUTE_END_ITER=0 \
     ROUTE_KEEP_MARKERS=1 -o <folder>/grouted.odb
   make final views LEVEL=jam_match BUILD=<folder> THREADS=4 CPU_SET=8-11 ECO_SKIP_REPAIR=1 \
     ECO_SKIP_DROUTE=1 ECO_KEEP_MARKERS=1 -o <folder>/grouted.odb -o <folder>/routed.odb

The second command was run from an export of commit 782243e, so that the ECO script was the
committed one, with ``LIB_CACHE`` set to the checkout's ``build/platform/lib``. The folder was then
copied to ``build/jam_match``, and E2's database was kept as ``build/jam_match_e2``.

Detailed routing
~~~~~~~~~~~~~~~~

The route stage found no ``scan_out`` port to put back, since C4's restitch already keeps every port
behind its buffer. The single pass took 83 minutes on 4 threads beside other runs (5.5 hours of
CPU time) and peaked at 16.0 GB. The router counted 864,007 violations at the end of its pass,
against 910,119 in R3. Its report holds 70,066 markers, because seven kinds of violation stop at
its cap of 10,000 entries each::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0  20920      0  46520      0
   EOL                  0      0  13407      0  13298      0   6144      0   2768
   Metal Spacing      687      0  12109      0  23317      0  15317      0   4661
   Short                0      2 103795   7950  62301   5312  92577  28973  37216
   eolKeepOut           0      0  62026      0  49816      0 142381      0  96333
   report route: 70066 DRC markers, 0 antenna violations

Shorts on M2 fell from 166,747 in R3 to 103,795, while end-of-line keep-out on M4 and M5 rose.

ECO, finish and views
~~~~~~~~~~~~~~~~~~~~~

With its repair left out and no scan port to put back, the ECO passed the routed database on
unchanged. E3 therefore has no net without detailed routes, where E2 had 24::

   eco: 70066 markers left by detailed routing
   eco: setup -860.3 ps, hold -136.7 ps, 17514 electrical misses
   eco: no repair asked for and no scan port to put back, the routed database passes unchanged

The ECO, the finish, the GDS and the three Liberty corners took 16 minutes, with a peak of 5.8 GB.
The finish's figures, at the slow corner unless a corner is named:

.. list-table::
   :header-rows: 1

   * - Figure
     - E2 (frozen RTL)
     - E3 (changed RTL)
   * - setup WNS, TNS
     - -436.2 ps, -537.3 ns
     - -860.3 ps, -600.4 ns
   * - hold WNS (SS, FF)
     - -56.7 ps, -66.7 ps
     - -115.2 ps, -136.7 ps
   * - cells, utilization
     - 78,704, 60.5%
     - 67,284, 55.9%
   * - hold buffers
     - 4,121 (3.34%)
     - 4,495 (3.99%)
   * - SLVT share
     - 8.8%
     - 6.6%
   * - flop clock arrival, skew
     - 269.0 to 374.8 ps, 105.8 ps
     - 265.3 to 470.9 ps, 205.6 ps

The worst setup path is the one that led on R4's global routes, from the lane select copy
``u_lanes.capture[7].second`` into ``message[6]``. Its launching flop is clocked at 446.2 ps and its
capturing flop at 237.7 ps, and its data take 1.6 ns, of which two repeated wires take 206 ps and
213 ps and an ``AO21x1`` that drives 42 fF takes 306 ps with a slew of 418 ps.

Sign-off
~~~~~~~~

``signoff run signoff/jam_match.toml -j 4 --out build/signoff/jam_match.e3`` was run under
``taskset -c 8-11`` on the result and took 38 minutes, with a largest process of 10.2 GB. Its folder
was copied to ``build/signoff/jam_match.full``, and E2's folder is now
``build/signoff/jam_match.e2``. The run was made without ``--record``. It ended::

   SIGNOFF FAIL jam_match (not signed off): 20 passed; failed: parasitics, clocks, record; open:
   routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
         placement, macros, grid, power, ir, corners, sdc, constrained, exceptions
   FAIL  parasitics  nothing fails under the pending row jam_match:parasitics
   FAIL  clocks      port skew 68.0 ps at SS (73.3 ps at FF) against 50 ps, 467 of 1338 port registers over
   FAIL  record      setup, hold, synth cells, cell area, endpoints and wire length differ from E2's record
   OPEN  routing     119107 router-rule violations, 206481 shorts, 0 of 68462 nets open
   OPEN  drc         15126 violations in the deck's sample of 50 of the die's 250 windows
   OPEN  lvs         1188 shorts (VDD to VSS among them), 0 of 68464 nets open
   OPEN  slack       setup -860.3 ps at SS (u_lanes.capture[7].second to message[6]),
                     4190 of 28537 endpoints; hold -115.2 ps at SS, -136.7 ps at FF
   OPEN  electrical  17342 pins over the slew limit at SS, worst 2.106 ns; 156 over capacitance;
                     port_buffers: scan_en meets logic with no buffer

``size`` now passes (55,106 cells against 60,000), and ``gatesim`` passes every run on the final
netlist from three random starts and from all ones. Every net has parasitics, so the row
``jam_match:parasitics`` no longer applies. The port skew fails on the congested clock wires, and
``port_buffers`` fails because ``scan_en`` drives the test enables of the rule table's two clock
gates (``u_rules.u_gate_0`` and ``u_gate_1``) directly, besides a hold buffer and a slew buffer.
Both passed on E2. ``record`` compares with E2's figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (signoff, SS unless named)
     - E2
     - E3
   * - cells by the size check
     - 64,990
     - 55,106
   * - setup WNS
     - -436.2 ps (4,395 endpoints)
     - -860.3 ps (4,190 endpoints)
   * - hold WNS (SS, FF)
     - -56.7 ps, -66.7 ps
     - -115.2 ps, -136.7 ps
   * - pins over the slew limit
     - 9,885, worst 0.95 ns
     - 17,342, worst 2.106 ns
   * - router-rule violations
     - 175,815
     - 119,107
   * - router markers after the pass
     - 70,098
     - 70,066
   * - lvs shorts, open nets
     - 1,453, 24
     - 1,188, 0
   * - drc violations in the sample
     - 25,331, and 36 shapes missing from the GDS
     - 15,126, none missing
   * - power (workload, TT)
     - 62.2 mW
     - 62.0 mW
   * - static drop (VDD, VSS)
     - 0.44%, 0.42%
     - 0.49%, 0.52%
   * - flop clock skew
     - 98.5 ps
     - 192.4 ps
   * - port skew (func, SS)
     - 23.9 ps
     - 68.0 ps

After one pass each, the changed RTL leaves fewer router-rule violations, LVS shorts and DRC
violations than the frozen RTL. Its timing on the congested wires is worse, with both the clock
arrivals and the data paths stretched by detours.

Not run
~~~~~~~

The ECO's timing repair and its rerouting, more than one detailed pass, and the scan shift
simulation, flat timing and clock table on E3's netlist and parasitics were not run in this run.
The top's P12 was built on E2's views, whose LEF equals E3's, and was streamed and signed off with
E3's (Top-level clock trunk and routing, Seventh pass), where the whole block's own checks include
E3.

Datapath columns (M2 to M6, E4)
-------------------------------

The match's horizontal layers were overfull in R4 (M2 80.6%, M4 77.6%) while M5 was at 36%. On
E3's placed database, each signal net's span was split into x and y and credited to the register
at the head of its chain of buffers: 593 mm of x against 215 mm of y. Nets from the lanes' header
registers took 127 mm of x, from the DW holding 97 mm, and from the input register 80 mm, because
the placer had gathered the lanes in the middle and the rule table beside them, so that every
rule bit and every header DW ran east or west to the lanes.

Changes
~~~~~~~

The datapath is now placed in columns by DW bit (``flow/partition/jam_match.global.tcl``, in the
plan's Physical design, Match datapath columns): before global placement the 9,384 registers of the
DW holding, the lanes' header and message DWs and the rule values and masks are put in the column
of their DW bit and held there while the logic between them is placed. A first try (M1) did that
with the flat compare: each rule's 128-bit match then reduced bits of all 32 columns in one tree
that synthesis built without regard to place, and the x span grew to 686 mm, so M1 was stopped after
global placement. Each compare now reduces four neighbouring DW bits first
(``group_mismatch`` in ``rtl/match/jam_match_compare.v``, kept through synthesis), which is an RTL
change after the freeze with this report as its reason. It adds 4,789 cells and 2.6% of cell
area at synthesis (64,934 cells and 10,558 um2 against 60,145 and 10,292 um2), since the groups
stop synthesis from sharing logic across them; the function is unchanged.

M2 took the changed RTL through the clock tree and global routing with the SRAMs where they stood.
Its overflow fell by 37%, but 24,000 of the 41,483 overflow in its congestion report lay over the
two SRAM pairs, at x = 72 to 88 um and 152 to 168 um and above y = 50 um: a pair blocks M2 to M4
over 42 of the 97.2 um height, and the wires of the northern half had to pass beneath it in the
dense middle. M3 turned the banks (R90) into one row along the north edge, 10.4 um deep, which left
11,765 overflow, but turned banks have their M4 pins along their south edge under their own M4
obstruction, and detailed routing stopped in pin access::

   [ERROR DRT-0073] No access point for u_log.banks\[0\].u_bank.u_mem/rd_out[0] (fakeram7_256x32).

The pairs now stand upright just inside the reach of each edge's port registers, 14 um from the
west and east edges (``flow/partition/jam_match.floorplan.tcl``), where the horizontal demand of
M2 was lowest (M5a). M5b repeated M5a with a placement density of 0.56 in place of 0.64 and gave no
gain. Each run was made by make in a folder of its own, M2 on 8 threads pinned to cores 0 to 7 and
M5a and M5b on 4 threads each (cores 0 to 3 and 4 to 7), for example::

   make global place cts groute LEVEL=jam_match BUILD=<folder> THREADS=4 CPU_SET=0-3 \
     -o <folder>/synth.v -o <folder>/floorplan.odb

Results
~~~~~~~

Figures at the slow corner, from each folder's reports. R4 is the run before the change (E3's
global routes).

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - M2
     - M3 (turned SRAMs)
     - M5a
     - M5b (density 0.56)
   * - placed WNS, TNS
     - -51.0 ps, -1.07 ns
     - -53.0 ps, -2.36 ns
     - -54.9 ps, -2.13 ns
     - -39.3 ps, -2.41 ns
     - -37.5 ps, -2.45 ns
   * - setup WNS, TNS after the tree
     - -103.1 ps, -8.18 ns
     - -101.2 ps, -4.19 ns
     - -140.2 ps, -5.18 ns
     - -82.7 ps, -3.97 ns
     - -82.0 ps, -2.98 ns
   * - hold WNS after the tree (SS, FF)
     - -26.3 ps, -33.6 ps
     - -26.4 ps, -37.7 ps
     - -33.1 ps, -49.8 ps
     - -31.3 ps, -46.5 ps
     - -34.2 ps, -50.8 ps
   * - global-routing overflow
     - 94,977
     - 59,512
     - 11,765
     - 15,088
     - 14,365
   * - M2, M4 overflow
     - 40,153, 39,967
     - 23,692, 33,972
     - 5,481, 5,899
     - 6,328, 7,754
     - 6,507, 7,248
   * - global-route wire length
     - 1,312,981 um
     - 1,279,583 um
     - 1,212,048 um
     - 1,277,404 um
     - 1,303,527 um
   * - setup WNS, TNS on global routes
     - -557.1 ps, -212.2 ns
     - -475.2 ps, -253.3 ns
     - -264.1 ps, -67.3 ns
     - -430.4 ps, -74.9 ns
     - -530.9 ps, -47.8 ns
   * - hold WNS on global routes (SS, FF)
     - -107.8 ps, -126.5 ps
     - -118.8 ps, -131.4 ps
     - -53.4 ps, -68.8 ps
     - -108.1 ps, -136.4 ps
     - -120.8 ps, -136.3 ps

The placed timing now meets the -50 ps of the trial netlist in M5a. M5a's remaining overflow lies
around the two SRAM pairs (x = 8 to 32 um and 208 to 232 um, above y = 30 um) and in the columns
between x = 96 and 136 um, where the lanes' select signals and the boundary tracker meet. Timing on
the global routes is still set by detours of the congested nets, as in R4.

Detailed routing of M5a
~~~~~~~~~~~~~~~~~~~~~~~

M5a's global routes were taken into detailed routing by make (``make route LEVEL=jam_match
BUILD=<folder> THREADS=8 CPU_SET=0-7 ROUTE_KEEP_MARKERS=1 DROUTE_END_ITER=30``). Pin access passed.
The first pass took 25 minutes and 15.4 GB and ended with 358,252 violations, against 864,007 for
R4's routes; the second pass still had 347,454 at 40% after a further 12 minutes. At that rate the
router would not converge in the session, so the run was stopped, and no routed database of the
new flow exists. The match stays recorded by E3.

One detailed pass and sign-off (E4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As E3 was for R4, M5a's global routes were taken through one detailed pass, the ECO with its repair
and routing skipped, the finish, GDS and views, and a full sign-off run, so that the current flow
has sign-off figures::

   make route LEVEL=jam_match BUILD=<folder> THREADS=8 CPU_SET=0-7 ROUTE_KEEP_MARKERS=1 \
     DROUTE_END_ITER=0 -o <earlier stages>
   make final views LEVEL=jam_match BUILD=<folder> THREADS=8 CPU_SET=0-7 ECO_SKIP_REPAIR=1 \
     ECO_SKIP_DROUTE=1 ECO_KEEP_MARKERS=1 -o <earlier stages> -o <folder>/routed.odb
   signoff run signoff/jam_match.toml -j 8 --out build/signoff/jam_match.e4

The pass left 66,476 markers in the router's report. The ECO stage still buffered ``scan_en`` and
``test_mode`` at their pins and placed hold buffers on 40 nets, whose wires it stripped and, with its
detailed route skipped, left with global routes only, so E4 has 40 open nets that E3 did not have.
The sign-off run ended ``SIGNOFF FAIL jam_match (not signed off): 20 passed; failed: parasitics;
open: routing, drc, lvs, slack, clocks, electrical, record``. Against E3:

.. list-table::
   :header-rows: 1

   * - Figure (signoff, SS unless named)
     - E3
     - E4
   * - setup WNS
     - -860.3 ps (4,190 endpoints)
     - -744.0 ps (3,217 endpoints)
   * - hold WNS (SS, FF)
     - -115.2 ps, -136.7 ps
     - -113.0 ps, -153.4 ps
   * - pins over the slew limit
     - 17,342, worst 2.106 ns
     - 7,306, worst 2.611 ns
   * - router-rule violations, shorts by the check's count
     - 119,107, 206,481
     - 144,460, 99,288
   * - lvs shorts, open nets
     - 1,188, 0
     - 1,216, 40 (the ECO's stripped nets)
   * - drc violations in the sample
     - 15,126
     - 12,673
   * - port skew (func, SS)
     - 68.0 ps
     - 129.9 ps
   * - power (workload, TT), static drop
     - 62.0 mW, 0.52%
     - 64.6 mW, 0.57%

Setup, slews and the DRC sample are better and the shorts fewer, but the router's rule count, the
port skew and the hold at FF are worse, and the match is no nearer sign-off after one pass. E4's
folder is kept as ``build/jam_match_e4``, and E3 stays in ``build/jam_match``, since the top's P12
and the whole block's own checks were made with it. ``parasitics`` fails only on the 40 open nets.

Header pins below the SRAMs (M6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M6 repeated M5a with each edge's header pins packed between y = 0.8 and 50.4 um, below the SRAMs'
rows, and the action pins beside the SRAMs, so that the header DWs would not pass the pairs. Its
overflow rose to 22,531 (M2 10,512, M4 10,684): the header DWs crowded the edges' lower halves
(up to 903 overflow in an 8 by 10 um bin at x = 0 to 8 um), and the overflow around the SRAM pairs
stayed as in M5a, so the wires that pass the pairs are not the header DWs. M6 placed at -39.5 ps and
reached -298.6 ps on global routes. It would also have moved the match's pins and with them the
top's routes, and it was not kept.

Checks
~~~~~~

``signoff run signoff/jam_match.toml --only lock,design,bench,coverage,mutants -j 1 --out
build/signoff/m2_match`` passes on the changed RTL (bench 15 of 15 items; mutants 30 of 30 and
17 of 20 caught, the three control survivors the same as before), and ``tests/four_state/run.sh``
passes.

Scan chains in place order (M7)
-------------------------------

M5a's global routes still used M2 and M4 for most of their length, and its placed database was
measured cut by cut. Each vertical cut through the match was crossed by 1,700 signal nets near the
edges and by up to 3,330 near the middle (x = 110 um), against a capacity of roughly 3,000 wires on
M2 and M4 over the 97.2 um height. Between 312 and 484 of the nets across each cut went only to a
scan input on the far side. The chains had been stitched by location after global placement, in
bands 30 um wide that ran north on one half and south on the other in order of y only, so that
consecutive flops could lie anywhere across their 15 um half. The tree stage then stitched each
chain again by clock leaf, the latest leaf first, which keeps the order inside a leaf but jumps
between leaves anywhere in the band. On M5a's global routes the scan nets took 77 mm of horizontal
and 70 mm of vertical span, about a tenth of all wiring.

The match's tree stage now stitches each chain cluster by cluster in place order
(``restitch_chains_by_place`` in ``flow/partition/jam_match.clock.tcl``): the chain keeps its flops
and ends, its clusters run north on the west half of its band and back south on the east half, and
the flops of each cluster follow one another nearest first. Flops on one cluster share their clock
path, so hold repair is needed only between clusters. The slice keeps its order by arrival.

M7 repeated M5a from its placed database with only this change (``make cts groute LEVEL=jam_match
BUILD=<folder> THREADS=8 CPU_SET=0-7 -o <earlier stages>``). M7b tried a plain serpentine in
strips of 2.16 um that ignores the clusters, on 6 threads, and was not kept because of its hold
buffers.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - M5a
     - M7 (by cluster in place order)
     - M7b (serpentine, not kept)
   * - scan net span on global routes, x and y
     - 77.3 mm, 70.1 mm
     - 50.1 mm, 26.7 mm
     -
   * - scan nets across a vertical cut
     - 224 to 474
     - 195 to 265
     -
   * - setup WNS, TNS after the tree
     - -82.7 ps, -3.97 ns
     - -82.9 ps, -3.94 ns
     -
   * - hold buffers after the tree
     - 4,271 (3.67%)
     - 5,100 (4.35%)
     - 9,399 (7.73%)
   * - global-routing overflow (M2, M4)
     - 15,088 (6,328, 7,754)
     - 9,404 (4,083, 4,616)
     - 9,023 (3,895, 4,225)
   * - global-route wire length
     - 1,277,404 um
     - 1,221,399 um
     -
   * - setup WNS, TNS on global routes
     - -430.4 ps, -74.9 ns
     - -336.3 ps, -98.0 ns
     -
   * - hold WNS on global routes (SS, FF)
     - -108.1 ps, -136.4 ps
     - -118.9 ps, -152.4 ps
     -

The overflow fell by 38%. Of M7's 9,404, 4,042 lie on global-routing cells with no capacity, over
the two SRAM pairs, and most of the rest in the 40 um of each edge below the pairs (y = 20 to
60 um) and in the columns between x = 80 and 140 um. Of the 144 nets over the pairs that could be
looked up in the database, 13 reach an SRAM pin. The others run between the middle of the match and
the pins or port registers behind the pairs: the action outputs, which stand at the north end of
each edge, and the northern header DWs.

SRAM pairs moved (M8, M9)
~~~~~~~~~~~~~~~~~~~~~~~~~

Two floorplans were tried from synthesis with M7's stitching, each by make in a folder of its own
on 8 threads (``make floorplan global place cts groute LEVEL=jam_match BUILD=<folder> THREADS=8
CPU_SET=0-7 -o <folder>/synth.v``), and neither was kept:

- M8 put the east pair on the south edge, since the DW holding puts the east slices' DWs in the
  northern rows, which the east pair stood across. The overflow rose to 13,324 (M2 6,253,
  M4 5,447), and 7,129 of it lay on cells with no capacity, over both pairs, 4,500 over the south
  pair alone. Most of the nets over the pairs there were logic of the eastern columns and the
  header port registers, not the header DWs on their way to the northern rows.
- M9 kept both pairs on the north edge and turned every bank to face the middle, with a channel of
  4.32 um between the banks of a pair for the outer bank's pins (on M7, 13 nets over the pairs
  reached an SRAM pin, with 825 of the overflow). The overflow fell to 8,669 (M2 4,399,
  M4 3,811), 8% below M7, but placed setup was -87.6 ps against M5a's -39.3 ps and setup on
  global routes -437.0 ps against M7's -336.3 ps.

The nets that cross the pairs run between the middle of the match and the pins behind the pairs,
and the action outputs stand at the north end of each edge, behind them. M10 repeated M9 with the
action pins at the south end of each edge and the header pins above them. The overflow rose to
10,717 (M2 5,220, M4 4,689), 5,976 of it over the pairs, since more header pins now stood behind
them, with placed setup at -65.3 ps and -388.7 ps on global routes. Moving the pins changes the
match's abstract, so the top would have to be placed and routed again with any such change.

One detailed pass on M7 (E5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M7's global routes were taken through one detailed pass on 6 threads (``make route
LEVEL=jam_match BUILD=<folder> THREADS=6 CPU_SET=8-13 ROUTE_KEEP_MARKERS=1 DROUTE_END_ITER=0 -o
<earlier stages>``). It took 42 minutes and 15.6 GB and ended with 297,183 violations, against
358,252 for M5a's routes and 864,007 for R4's::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   8207      0   4362      0
   EOL                  0  12048      0   8182      0   4967      0    620
   Metal Spacing      492   8590      0  15808      0   8132      0    885
   Short                0  47803   3622  22064    762  24413    584   1660
   eolKeepOut           0  48531      0  26373      0  32652      0   3801
   report route: 64975 DRC markers, 0 antenna violations

The router would not converge from there, so no further pass was run.

The finish, GDS and views were then made from that pass with the ECO's repair and routing left
out, as for E3 and E4 (``make final views LEVEL=jam_match BUILD=<folder> THREADS=8 CPU_SET=0-7
ECO_SKIP_REPAIR=1 ECO_SKIP_DROUTE=1 ECO_KEEP_MARKERS=1 -o <earlier stages>``, 22 minutes), and
``signoff run`` was run on a copy of ``signoff/jam_match.toml`` that names the folder (7 jobs on
cores 8 to 14, 34 minutes). It ended::

   SIGNOFF OPEN jam_match (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (signoff, SS unless named)
     - E3
     - E4
     - E5
   * - verdict
     - FAIL (parasitics, clocks, record)
     - FAIL (parasitics)
     - OPEN
   * - setup WNS
     - -860.3 ps (4,190 endpoints)
     - -744.0 ps (3,217 endpoints)
     - -596.7 ps (3,279 endpoints)
   * - hold WNS (SS, FF)
     - -115.2 ps, -136.7 ps
     - -113.0 ps, -153.4 ps
     - -138.9 ps, -171.4 ps
   * - pins over the slew limit, over the capacitance limit
     - 17,342, 156
     - 7,306
     - 6,837, 63
   * - router-rule violations, shorts by the check's count
     - 119,107, 206,481
     - 144,460, 99,288
     - 136,571, 35,137
   * - lvs shorts, open nets
     - 1,188, 0
     - 1,216, 40
     - 1,379, 0
   * - drc violations in the sample
     - 15,126
     - 12,673
     - 10,945
   * - port skew (func, SS)
     - 68.0 ps
     - 129.9 ps
     - 155.1 ps
   * - power (workload, TT), static drop
     - 62.0 mW, 0.52%
     - 64.6 mW, 0.57%
     - 64.2 mW, 0.60%

Setup, slews, the DRC sample and the check's count of shorts are better than E3's. Hold is worse:
its worst endpoints are now the header port registers (``hdr0_data[186]`` into
``header_data[186]``), whose clock arrives up to 155 ps after the registers' mean on the congested
clock wires, and no ECO repaired it. E5 is made from the current RTL and flow, which E3 was not
(E3 predates the compare's column groups), so E5 now stands in ``build/jam_match``, its sign-off
folder is ``build/signoff/jam_match.full``, and E3's are kept as ``build/jam_match_e3`` and
``build/signoff/jam_match.e3``. Its abstract is byte for byte E3's, so the top's routes stay valid.
The top's ``levels`` check found no run of the match that had judged the GDS in ``build/jam_match``,
since the copied configuration named the other folder, so ``signoff run signoff/jam_match.toml -j 4
--out build/signoff/jam_match.e5c`` was run again with the committed configuration on the copied
folder (58 minutes on cores 11 to 14). It gave the same verdict and every figure as before, and its
folder is the one in ``build/signoff/jam_match.full``.

The mended RTL laid out again (E6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of commit 3cd6047, with the replay and spanning-header mends (Replay and spanning-header
mends), was taken through the committed flow from synthesis on 8 threads on cores 0 to 7 (an
export of that commit, ``make route LEVEL=jam_match THREADS=8 CPU_SET=0-7 ROUTE_KEEP_MARKERS=1
DROUTE_END_ITER=0``, then ``make final views ... ECO_SKIP_REPAIR=1 ECO_SKIP_DROUTE=1
ECO_KEEP_MARKERS=1``), as E5 was. The second make first began the flow again from synthesis,
because the unpacked Liberty folder's stamp file had been touched in the meantime for the slice's
rebuild. It was stopped in placement, the stage files were given their order again, and the finish
ran on the first run's routed database. The second run had rewritten the logs of synthesis,
floorplan and global placement, and sign-off's equivalence check passes between the synthesized
netlist that it left and the final one.

.. list-table::
   :header-rows: 1

   * - Figure
     - E5 (M7's flow, RTL of 0b00201)
     - E6 (RTL of 3cd6047)
   * - cells at synthesis
     - 64,930
     - 65,060
   * - utilization after placement, setup there
     - 53.2%, -39.3 ps (M5a's placement)
     - 53.6%, -59.7 ps (``message[9]``, 382 endpoints)
   * - tree: setup, hold at SS and FF, hold buffers
     - not recorded
     - -94.3 ps, +1.6 ps, -32.8 ps, 4,996 (4.23%)
   * - global-routing overflow (M2, M4)
     - 9,404 (4,083, 4,616)
     - 10,769 (4,976, 5,138)
   * - setup, hold at SS and FF on global routes
     - -336.3 ps, -118.9 ps, -152.4 ps
     - -459.0 ps, -127.8 ps, -164.0 ps
   * - one detailed pass: violations, markers, time, peak memory
     - 297,183, 64,975, 42 minutes on 6 threads, 15.6 GB
     - 324,733, 65,400, 54 minutes on 8 threads, 16.1 GB

The overflow rose by 14% and the worst path is the same kind as before, a lane's capture into
``message``, which now also waits for the next flit's lock. The mends add 126 cells, so most of the
change lies in the placement's response to the new lock and start chains rather than in their size.

``signoff run signoff/jam_match.toml -j 11 --out build/signoff/jam_match.full`` (committed
configuration, cores 0 to 11, 44 minutes) ended::

   SIGNOFF OPEN jam_match (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS unless named)
     - E5
     - E6
   * - setup, TNS
     - -596.7 ps, -342.4 ns
     - -832.3 ps (``u_lanes.capture[7].second`` to ``message[7]``, 2,929 endpoints), -261.7 ns
   * - output setup
     - -117.2 ps (``act1_valid``)
     - -129.8 ps (``act0_valid``, 70 of 299)
   * - hold at SS, FF
     - -138.9 ps, -171.4 ps
     - -132.5 ps, -168.3 ps (``hdr1_data[253]`` into ``header_data[509]``, 3,350 endpoints at FF)
   * - router-rule violations, lvs shorts, open nets
     - 136,571, 1,379, 0
     - 140,455, 1,377, 0
   * - DRC in the sample
     - 10,945
     - 12,171
   * - pins over the slew limit at SS, TT, FF
     - 6,837, 1,642, 1,018
     - 5,779, 1,913, 1,394 (worst 1.622 ns on ``header_data[660]/SI``)
   * - port skew at SS, FF
     - 155.1 ps, 160.5 ps
     - 146.6 ps, 156.4 ps
   * - power (workload, TT), static drop
     - 64.2 mW, 0.60%
     - 64.8 mW, 0.63%
   * - cells by the size check, cell area, utilization
     - 59,073, 11,966.3 um2, 57.9%
     - 59,274, 12,047.1 um2, 58.6%

Equivalence, gate-level simulation at every start, the bench, coverage and mutants pass on E6, so
the mends hold in the netlist. Setup is 236 ps worse than E5's on the same kind of path, the lane
captures into ``message`` across the congested middle columns, and the rest of the figures are
within a few percent of E5's. E6 is now the match's run in ``build/jam_match``.

The ECO made no hold repair, as in E5. To see what such a repair would cost, a hold repair alone
(``repair_timing -hold`` with the ECO's 5 ps margin, the delay cells and the 25% buffer cap, in
functional mode) was run on a copy of E6's routed database with its own extraction, without
routing the new cells (a probe outside the flow, 7 threads on cores 8 to 14, about an hour)::

   report probe_before: 4996 hold buffers, 509.9 um2, 4.23% of cell area
   [INFO RSZ-0046] Found 3854 endpoints with hold violations.
   report probe_after: 8135 hold buffers, 829.8 um2, 6.71% of cell area
   fast setup_wns_ps -550.8 setup_tns_ps -12757.1 hold_wns_ps -168.0

The repair took the hold buffers from 4.23% to 6.71% of cell area, and hold TNS at FF from -167.3 ns
to -116.4 ns, but the worst endpoint (``header_data[509]``, -168.0 ps at FF) did not move, and the
cause was not traced. So a repaired match would lie close to the 8% limit, and whether hold can be
closed within it is still not known.
