Back end of the slice
=====================

The slice was taken from its placed database (P1) through the clock tree, global routing and
detailed routing with ``make cts``, ``make groute`` and ``make route`` at ``LEVEL=jam_slice`` on
4 threads. Figures are at the slow corner (SS) with the constraints' 5% derates unless a corner is
named, and every figure that rests on the SRAMs' typical-only view is an estimate.

Clock tree
----------

The stock tree (CTS1) put the 50 clock gates on a "macro" tree of their own and padded the 321
flops that hang on ``clk`` directly into a register tree matched to the gated subtrees. Its first
branches span half the die, and the far leaves arrived up to 110 ps after the gated flops::

   clkbuf_1_1_0_clk_regs/Y (BUFx24)   16 leaves, 122.6 fF   244.4
   clkbuf_leaf_13_clk_regs/Y          136.7 ps of wire       381.0
   u_rewrite.act_rule_q[25]/CLK                              384.3

Hold repair then needed 13,338 buffers (11.8% of cell area, against the 8% limit), most of them on
the input ports, whose minimum delays count from the registers' mean arrival, and on the scan
paths between flops of different clock groups.

The tree is now built in three steps (``flow/partition/cts.tcl``, ``flow/common/clock.tcl``):

- The SRAM clock pins and the ungated flops are taken off ``clk`` before the tree builder runs, so
  that it builds only the tree to the clock gates and the subtrees below them.
- The ungated flops are split by location into clusters of at most 24 flops, each driven by a
  ``BUFx12f`` at its centre, and each SRAM gets a ``BUFx4`` of its own. Each of these buffers is
  hung on the nearest net of the tree and then delayed by a local chain of ``BUFx4`` cells until
  its flops land within 13 ps of the gated flops' mean, and the SRAMs 30 ps ahead of it.
- Every chain is stitched again with the same flops and ends, grouped by clock leaf with the latest
  leaf first, so that neighbours share their clock path and each step between leaves gains hold.
  The new order is written to ``build/jam_slice/reports/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (SS, late arrival with derate)
     - CTS1, stock tree
     - CTS5, clustered flops
   * - flop insertion, min to max
     - 283 to 437 ps
     - 262 to 337 ps
   * - flop skew
     - 153 ps
     - 75 ps
   * - SRAM clock pins, mean
     - 348 ps (30 ps after the flops)
     - 269 ps (31 ps ahead of the flops)
   * - hold endpoints before repair
     - 9,382
     - 4,051
   * - hold buffers after the tree
     - 13,338 (11.8%)
     - 4,157 (5.5%)

Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which the platform bars with its
other weak cells, because they give more delay for their area than a buffer.

Routing
-------

With the platform's global-routing adjustment of 0.25 on M2 to M5, the global router was still
removing overflow after 20 minutes, and was stopped. At 0.05 the same database routed in 45 s with
no overflow, using 56% of M2, 39% of M3, 44% of M4 and 8% of M5, whose straps take most of its
tracks. The flow now holds back 10%, which routed in 2 minutes with no overflow::

   Total          1766893        722788           40.91%             0 /  0 /  0

At global routing the port registers of ``cfg_data`` missed setup by up to 220 ps. The constraints
had been read before any wire was estimated, so ``at_mean_arrival`` had chosen a reference register
that is near the mean without wires and 95 ps after it with them. The routing, ECO and finish
stages now read the constraints again once wires are estimated or extracted, as sign-off does, and
the miss before repair fell to 159 ps (TNS from 157.6 to 80.3 ns).

After repair at global routing the slice missed setup by 176.8 ps at SS (TNS -0.76 ns), all on the
``cfg_data`` port registers, whose hold buffers (``HB4xp67``, 150 to 200 ps at SS) overshoot the
setup side of the 200 ps inside the slice. Hold missed by 45.8 ps at SS and 52.9 ps at FF, on
``scan_in`` and ``cfg_data`` paths. The hold buffers were 4,519 (459.6 um2, 5.9% of cell area).

Detailed routing did not converge in the time at hand. On 4 threads its first pass took 31 minutes
and left 32,426 markers, and the second was at 26,370 markers after 16 minutes, when the run was
stopped. The database for the trial sign-off run was then routed on 8 threads with the router
stopped after two passes (``DROUTE_END_ITER=1``), which left 11,699 markers, mostly end-of-line
keep-out, shorts and spacing on M2 to M4, gathered between x = 60 and 100 um around the second and
third SRAMs::

   4112 violation type: Lef58EolKeepOut
   2743 violation type: Short
   2648 violation type: Metal Spacing
    960 violation type: Lef58SpacingEndOfLine

So the slice has no clean routed database yet. The ECO stage was not run, and the finish stage read
that database (``routed_with_markers.odb``) in place of the ECO's output.

Results
-------

Figures after extraction of the trial database, with its markers (``build/jam_slice/reports``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, TNS at SS
     - -203.0 ps, -3.55 ns
   * - setup WNS at FF
     - -23.9 ps
   * - hold WNS at SS, FF
     - -30.4 ps, -41.1 ps
   * - flop insertion at SS, min to max
     - 254 to 430 ps (skew 176 ps)
   * - SRAM clock pins at SS, mean
     - 283 ps, 27 ps ahead of the flops
   * - utilization
     - 57.9%
   * - cells (taps and fill aside)
     - 49,039
   * - hold buffers
     - 4,519, 459.6 um2, 5.9% of cell area
   * - SLVT share
     - 0.8%
   * - global-routing overflow
     - 0
   * - router markers
     - 11,699 (two passes)
   * - antenna violations
     - 0 (the kit's LEF has no antenna rules)
   * - slew misses
     - 290 pins over 320 ps

The skew measured on the extracted wires (176 ps) is more than twice the 75 ps estimated after the
tree, which shows that the trimming, done on placement estimates at the slow corner alone, does not
hold once the clock nets are routed. The worst setup paths remain the ``cfg_data`` port registers
and the worst hold paths ``scan_in`` and the ``cfg_data`` and ``act_*`` port registers.

Sign-off run
------------

``signoff run signoff/jam_slice.toml -j 8 --out build/signoff/jam_slice.full`` was run on the trial
database above (``final.odb`` and ``final.gds`` made from ``routed_with_markers.odb``). It ended
``SIGNOFF FAIL`` with 19 checks passed, among them equiv, structure, crossings, bench, coverage,
mutants, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions, power (73.1 mW)
and ir (0.53% against 0.75%, fed at the 58 M5 pin shapes of each rail). The failures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing, drc, lvs
     - 10,957 router markers; M4 bends and spacing among others; 525 shorts
     - detailed routing stopped after two passes
   * - slack
     - setup -209 ps at SS (194 endpoints), hold -45 ps at FF (160 endpoints)
     - ``cfg_data`` port registers between hold buffers and the 200 ps budget; ``scan_in`` and port hold
   * - clocks
     - clock-pin slew 227 ps at TT (limit 60, 45 pins); port skew 67 ps at SS (limit 50, 5 registers)
     - clock nets damaged by the unfinished routing, and the trimming done on estimates
   * - electrical
     - 290 slew misses at SS; 38 ports meet logic with no buffer
     - no port buffers in the flow (``buffer_ports`` is now in the clock-tree stage, not yet rerun)
   * - gatesim
     - 0 of 24 runs; the synthesized netlist fails from a random start too (``tx_valid`` in cycle 3)
     - not the back end: the same failure is on ``files.synth``
   * - rtl
     - 512 of 8,167 registers (``u_rewrite.u_table.mask_0`` and ``mask_1``) differ from the RTL
     - not the back end: equiv proves the final netlist equal to the synthesized one
   * - record
     - no row for ``jam_slice`` in ``runs/signoff.csv``
     - the run was not made with ``--record``

The ECO stage, a converged detailed routing and the run after the port-buffer change were not made.

Rebuild from the current RTL (R2)
---------------------------------

The slice was synthesized again from the frozen RTL (a8fbb62, with the replace table's reset) and
taken through every stage with ``make ... LEVEL=jam_slice THREADS=6 CPU_SET=0-5``, under
``taskset -c 0-5``. Synthesis gave 44,267 cells (7,133 um2).

Cause of the markers in the middle
++++++++++++++++++++++++++++++++++

The markers of R1 were counted by 10 um columns from its ``route_drc.rpt``. Columns x = 70 to 100 um
held 6,457 of the 11,699, and the three columns on either side 450 to 810 each. The cell density of
R1's placement was even across the width (about 60% in the rows above and below the SRAMs), so the
crowding was in the wires, not in the cells.

Two things meet in those columns. The SRAMs block M1 to M4 over their whole outline (8.36 by 28 um),
so at x = 80.8 to 89.2 um the third SRAM takes 28 of the 96 um of height from M2 and M4, the only
horizontal layers. The number of nets that cross a vertical line through the slice also peaks
there, at about 1,900 against 1,300 at x = 40 um, because the header bus, the fix, action and
configuration nets and the partial syndromes run between the west lanes and the east pins. Global
routing at the uniform 10% holdback used 60% of M2, which the detailed router cannot reach, and
found no overflow. A trial with the capacity held back harder (0.45 on M2, 0.15 on M4) put all of
its overflow in the columns of the SRAMs, over the whole height, worst in the third:

::

   overflow by 10 um column (sum over the height)
   x =  40-50   310
   x =  80-90  969
   x = 120-130  95
   every other column under 40

Changes
+++++++

.. list-table::
   :header-rows: 1

   * - Setting
     - R1
     - R2
   * - global placement
     - timing-driven
     - timing- and routability-driven, against 0.45, 0.25, 0.15 and 0.10 held back on M2 to M5
   * - cells between x = 66 and 100 um
     - target density 0.62
     - 70% of the target, by a partial blockage that is made soft after it is created, because
       detailed placement takes any other blockage as a hard keep-out and empties the region
   * - clock gates
     - not trimmed
     - trimmed to the flops' mean like the clusters
   * - global routing holdback
     - 0.10 on M2 to M5
     - 0.25 on M2, 0.15 on M3, 0.10 on M4, 0.05 on M5

M4 keeps 0.10 because of the east pin wall. Global routing after the tree did not clear its
overflow in 50 iterations at 0.30 on M2 and was stopped, and 0.25 cleared it in 32.

Results
+++++++

Figures at SS with the constraints' 5% derates, from ``build/jam_slice/reports``. Placement and the
clock tree are timed on placement estimates and global routing on its own parasitics. Nothing of
R2 was extracted.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - setup WNS at placement
     - 0.0 ps
     - -0.1 ps
   * - utilization at placement
     - 52.4%
     - 52.9%
   * - flop insertion after the tree, min to max
     - 262 to 337 ps
     - 290 to 340 ps
   * - hold buffers after the tree
     - 4,157 (5.5%)
     - 3,738 (4.9%)
   * - global routing use of M2, M3, M4, M5
     - 60%, 43%, 48%, 10%
     - 69%, 50%, 57%, 16% of the reduced capacity
   * - setup WNS, TNS after global routing and repair
     - -176.8 ps, -0.76 ns
     - -254.8 ps, -19.7 ns
   * - hold WNS after global routing, SS and FF
     - -45.8 ps, -52.9 ps
     - -46.4 ps, -39.5 ps
   * - hold buffers after global routing
     - 4,519 (5.9%)
     - 4,902 (6.25%)
   * - utilization after global routing
     - 58.3% at the end
     - 59.5%
   * - router markers after each pass
     - 32,426, 11,699 (stopped)
     - 32,247, 10,077, 8,809, 1,496, 407 (stopped)

The first pass found as many markers as in R1, so the changes did not make the first routing
easier, but the later passes converged. The router was capped at five passes
(``DROUTE_END_ITER=4``) for time and took 92 minutes on 6 threads. The 407 markers that are left
are end-of-line keep-out, shorts and spacing on M2 to M4, and most of them lie at the second and
third SRAMs (x = 40 to 60 um and 80 to 100 um). The database was kept as
``routed_with_markers.odb``.

Setup after global routing is worse than in R1. The worst paths run from the ``cfg_data`` pins to
``u_rewrite.u_table.cfg_data_q``, whose registers sit far from the east pins. Repair has turned
the port buffer into a delay cell that drives the whole wire::

   cfg_data[18] (in)                                 2.1   1107.1
   input5168/Y (HB3xp67_ASAP7_75t_SL)   23.4 fF   178.5   1285.6
   u_rewrite.u_table.cfg_data_q[18]$_DFF_P_/D        52.2   1337.7
   slack (placement estimates)                            -151.8

The chains are stitched again after ``buffer_ports`` in the clock-tree stage, and the new stitch
joins ``scan_in`` and ``scan_out`` straight to the first and last flop of each chain. The 16 scan
ports are therefore unbuffered again, and their buffers drive nothing (``RSZ-0104`` on the nets
``scan_out[0]`` to ``scan_out[7]``).

Not run
+++++++

The ECO stage, finish, GDS, hand-off views and the sign-off run were not made on R2, and its
parasitics were never extracted, so the clock-pin slew and port skew on routed wires are unknown.
The stages after the tree were kept with ``-o build/jam_slice/cts.odb``, because
``jam_slice.backend.tcl`` changed after the tree had been built. Only the comments and
``layer_adjustments`` changed, and the tree stage reads neither.

Finish and sign-off on R2
+++++++++++++++++++++++++

The finish stage, GDS and hand-off views were written from R2's ``routed_with_markers.odb``, taken
as the ECO's output without running the ECO (``make final views LEVEL=jam_slice THREADS=7
CPU_SET=0-6 -o build/jam_slice/eco.odb``). ``signoff run signoff/jam_slice.toml -j 6 --out
build/signoff/jam_slice.full`` was run on it, without ``--record``, and ended::

   SIGNOFF FAIL jam_slice (not signed off): 15 passed; failed: equiv, structure, power, ir; open:
   gatesim, rtl, routing, drc, lvs, slack, clocks, electrical, record

Power and IR could not run, because the workload fails on the final netlist (``tx_pos`` of group 0
wrong from cycle 67), and gatesim fails every run on it from cycle 18, while the synthesized netlist
passes. Some lines of the run:

::

   PASS  lock, size, placement, design, crossings, grid, parasitics, corners, macros, coverage, bench
   FAIL  structure    drivers: scan_out[0] to scan_out[7] have drivers that can fight
   FAIL  equiv        132 of 8167 registers' next states differ from the synthesised netlist
                      (g_late[1].u_stage.d[101] and others)
   fail  setup/func/SS   -275.7 ps, cfg_data[9] to u_rewrite.u_table.cfg_data_q[9], 986 endpoints
   fail  hold/func/FF    -45.1 ps, scan_in[7] to g_late[7].u_stage.q[248]/SI, 125 endpoints
   fail  shorts          43 shorts, VSS and VDD among them
   fail  slew/func/SS    524 pins, worst 712 ps on cfg_data_q[21]/D

The fighting drivers on ``scan_out`` come from the chain restitch, which puts the last flop's
output on the port's own net after ``buffer_ports`` has put a buffer there. The ``equiv`` failure
means that a back-end stage of R2 changed the function of 132 registers in ``g_late[1].u_stage``.
R1 passed equiv, and R2 added the clock gates' trimming and routability-driven placement. The stage
that changed them was not found. The ECO stage was not run on R2.

ECO attempts on R2, and R2 routed again (R2b)
+++++++++++++++++++++++++++++++++++++++++++++

The fighting ``scan_out`` drivers and the 132 changed registers have one cause, which the match's
sign-off run on E2 confirmed (see the match's record). The clock-tree stage buffers every port and
then stitches the chains again; the restitch moved each ``scan_out`` port onto the last flop's
functional net and left the port buffer driving a net under the port's name, which the netlist
writer joined to the flop's net. The restitch now keeps the ports behind their buffers, and the
ECO and routing stages put them back on databases made before.

Two constraint and placement findings from R2 went into the same round. 850 of R2's 1,007 setup
misses at SS started at ``slice_id``, through a fanout tree of ten large buffers, although the top
ties it to a constant. The functional SDC now takes its setup check off by a false path, and
``scripts/static_inputs.sh`` proves the ties on the top's RTL. The crossings' port registers lay far
from their pins (``cfg_data`` 91 um on average, the ``fix_*`` registers 38 to 52 um), so both
placement and the ECO now pull them to within 12 um of their pins.

The ECO stage on R2's routed database did not reach a result. In order of the attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Where it stopped
   * - 1
     - signal 11 in the timer's fanout count (``CheckFanouts::check``), before any repair
   * - 2
     - ``EST-0005``: the global router routes nothing on a routed database until the incremental
       route ends, so the repairs are now timed on placement estimates
   * - 3
     - ``GRT-0232`` at the end of the incremental route, which routes every net again; it now
       allows overflow
   * - 4
     - killed by the kernel at 25 GB, beside the match's and the top's routing
   * - 5
     - the detailed router routed every net again from the new guides, ended its first pass with
       3,005,320 violations after 23 minutes (24 GB) and crashed (signal 11)

The repairs themselves ran in attempt 5. 88 port registers and the buffers before them (178 cells)
were pulled to their pins, ``repair_design`` added 46 buffers on 31 nets, setup repair went from
-71.7 to -16.9 ps on placement estimates, and hold repair stopped at -35.0 ps after one buffer
(``RSZ-0064``). None of it reached a database.

R2's detailed routing was therefore run again from its global routes, with the scan ports put back
first (R2b), on 6 threads and capped at six passes::

   make route LEVEL=jam_slice THREADS=6 CPU_SET=0-5 ROUTE_KEEP_MARKERS=1 DROUTE_END_ITER=5 \
     -o build/jam_slice/grouted.odb

The six passes took 105 minutes and left 181 markers (R2's five left 407)::

   [INFO DRT-0199]   Number of violations = 32307.   (first pass)
   [INFO DRT-0199]   Number of violations = 1309.    (fourth)
   [INFO DRT-0199]   Number of violations = 181.     (sixth)
   70 Short, 44 Lef58EolKeepOut, 43 Metal Spacing, 15 Lef58CutSpacingTable, 9 Lef58SpacingEndOfLine

The routed database was taken as the ECO's output without running the ECO, and the finish, GDS
and views were written from it (``make final views LEVEL=jam_slice THREADS=6 CPU_SET=0-5 -o
build/jam_slice/eco.odb``). ``signoff run signoff/jam_slice.toml -j 6 --record --out
build/signoff/jam_slice.full`` ended::

   SIGNOFF FAIL jam_slice (not signed off): 14 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, record; open: routing, drc, lvs, slack, clocks, electrical

Of the failures, gatesim, equiv, rtl, structure, power, ir and record failed only on their pending
rows, which no longer applied and were removed: the final netlist now matches the synthesized one
and the RTL, the workload runs on it (75.5 mW), and the drop is 0.53%. ``crossings`` found the
false path from ``slice_id`` as an asynchronous input (2,566 crossings), and passes with
``slice_id`` listed as a static crossing (``signoff run --only crossings``, out folder
``build/signoff/jam_slice.crossings``). What is still open:

::

   setup/func/SS    -278.2 ps, cfg_data[21] to its port register, 90 of 16692 endpoints
   output_setup/SS  -78.9 ps on part_tx_syn[41]
   hold/func/SS,FF  -52.2 ps and -49.7 ps, scan_in[7] to the first flop of chain 7
   port_skew        56.1 ps against 50 ps on 10 cfg_data port registers
   clock slew (TT)  113.8 ps against 60 ps on 13 flops of g_late[7]
   electrical       476 slew and 7 capacitance misses, worst on cfg_data_q[21]
   lvs              34 shorts;  drc: 12 deck violations in its sample

The scan shift (``tests/scan_shift/run.sh jam_slice``) passes on the final netlist: 8 chains and
8,167 flops, every length and order as in the chain file.

Not run: the ECO's timing repair and the port-register pull on a routed database, which only the
crashed attempt reached, and the new placement with the registers pulled to their pins.

Third routing (S3)
------------------

S3 takes the slice from its floorplan to GDS again with the current flow, in a folder of its own,
on 6 pinned threads (``make final BUILD=<folder> CPU_SET=8-13 THREADS=6 DROUTE_END_ITER=8
ROUTE_KEEP_MARKERS=1``), and was then moved to ``build/jam_slice``. Its global placement left the
``cfg_data``, ``fix_pos`` and ``ins_data`` port registers within 2 um of their pins (R2's had
``cfg_data_q[21]`` 127 um away), so the placement pull had nothing to move (``place: 0 port
registers pulled``).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - R2b
     - S3
   * - setup after the tree, on placement estimates
     - -115.6 ps
     - -34.0 ps
   * - setup on global routes, after repair
     -
     - -37.2 ps
   * - detailed passes, markers after each
     - 6: 32,307 to 181
     - 8: 27,318, 8,201, 7,346, 930, 232, 105, 83, 8
   * - hold buffers
     - 6.25%
     - 5.97%
   * - clock arrival at the flops (finish)
     - 289.7 to 340.1 ps at the tree
     - 284.3 to 393.2 ps, mean 323.2 ps

The ECO was run with its repair and rerouting turned off (``ECO_SKIP_REPAIR=1 ECO_SKIP_DROUTE=1
ECO_KEEP_MARKERS=1``), since its rerouting of the whole slice crashed on R2. Its first finish
wrote the ECO's database from the session that had extracted the wires, which drops the router's
patches: ``signoff run signoff/jam_slice.toml`` then counted 14,979 M2 minimum-area and 9,976
corner-spacing misses, and the deck 1,751 M2.S.6 and M3.S.6, none of which R2b had. The ECO now
passes the routed database on as the file that routing wrote when it changes nothing, and writes
its own database ahead of its last extraction. The finish and views were made again (``make final
views -o build/jam_slice/routed.odb CPU_SET=10-14 THREADS=5`` with the same ECO settings); the LEF
and the three Liberty views came out byte for byte as before. ``signoff run signoff/jam_slice.toml
-j 5 --record --out build/signoff/jam_slice.full`` then ended::

   SIGNOFF FAIL jam_slice (not signed off): 21 passed; failed: drc; open: routing, lvs, slack,
   clocks, electrical

``drc`` failed only on its pending row, which no longer applied and was removed. What is open::

   setup/func/SS    -41.3 ps, rst_n_q into the enable of u_rewrite.u_table.u_gate_0, 8 endpoints
   output_setup/SS  -31.5 ps on hdr_data[84], 124 of 756 outputs
   hold/func        -91.8 ps (SS), -85.1 ps (FF), scan_in[5] into the first flop of its chain
   port_skew        55.3 ps (SS) against 50 ps on one g_late[7] register
   clock slew (TT)  214.3 ps against 60 ps on 15 flops of g_late[7]
   electrical       381 slew misses at SS, worst 474.7 ps against 320 ps
   routing, lvs     8 router markers: 7 shorts and 1 M4 spacing near x = 127 um

Power is 74.7 mW on the bench's workload and the static drop passes its share. The hold misses on
the scan inputs and the slews are what the ECO's repair is for; it was not run on S3, and it is
known to extract in the session that it repairs in, which drops the patches of every net that its
routing does not touch again.

Fourth routing (S4)
-------------------

S4 takes S3's placement through the tree, routing, finish and views again with two changes. The
RX and scan inputs are held from 100 ps before the slice's mean arrival (``-min -100`` in both
constraint files), because the top wires them from its ports without a buffer and missed hold on
them by 72 ps at SS and 64 ps at FF in P10, and scan_in takes RX's 500 ps in ``func``. The tree
stage splits every leaf net of the tree builder that spans more than 40 um into groups of 20 um,
each on a copy of the leaf buffer fed from the same net: the builder drove 20 flops of one stage
register across 129 um from one buffer in S3, also with its clustering diameter set to 30 um. On
S3's placement the split took 49 leaf nets and 160 buffers. The run used 6 threads on cores 8 to 13
and 12 detailed passes (``make final views LEVEL=jam_slice THREADS=6 CPU_SET=8-13 DROUTE_END_ITER=12
ROUTE_KEEP_MARKERS=1 ECO_SKIP_REPAIR=1 ECO_SKIP_DROUTE=1 ECO_KEEP_MARKERS=1 -o
build/jam_slice/placed.odb``). A first start with scan_in at the crossings' 800 ps left -162.7 ps on
scan_in after the tree's hold repair, a window too narrow to repair, and was stopped there.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - S3
     - S4
   * - flop skew after the tree (estimate)
     - 75.1 ps
     - 62.2 ps
   * - setup, hold after the tree
     - -34.0 ps, -50.1 ps
     - -45.4 ps, -36.9 ps
   * - setup, hold on global routes after repair
     - -37.2 ps, -96.2 ps
     - -56.8 ps, -63.4 ps
   * - hold buffers
     - 5.97%
     - 6.81%
   * - detailed passes, markers after the last
     - 8, 8
     - 12: 29,528, 9,106, 8,470 to 122, 98, 46, 37, 32
   * - flop arrivals in the finish (own extraction)
     - 284.3 to 393.2 ps
     - 283.5 to 441.2 ps

``signoff run signoff/jam_slice.toml -j 5 --out build/signoff/jam_slice.s4`` (afterwards moved to
``jam_slice.full``) gave:

::

   PASS   clocks       port skew and clock-pin slew (jam_slice:clocks no longer applies)
   FAIL   slack        setup -84.1 ps (u_rewrite.act_rule_q[5] to g_late[1].u_stage.d[37], 98
                       endpoints), output setup -40.5 ps (139 of 756); hold -59.0 ps at SS, -49.3 ps
                       at FF from fix_valid and fix_mag into fix_chain; shift hold -108.4 ps at SS
                       from scan_en into u_rewrite.u_table.mask_1[57]/SE
   FAIL   electrical   369 slew misses at SS (worst 409.5 ps); port_buffers: scan_en meets logic
   FAIL   ir           VSS 0.82% against the partition's 0.75% (VDD passes)
   FAIL   routing, lvs 32 markers, among them 11 shorts, at x = 49 um and x = 127 to 133 um; lvs 4 shorts

The scan inputs now hold inside the slice and, at the top, the RX and scan pins no longer miss
hold (P11). The split fixed the clock-pin slew and port skew that S3 failed, but it made the slice's
own spread worse on routed wires: the copies hang on the net of the leaf buffers' parent, which
spans 117 um, and the latest flops (``delayed[*]``, 441 ps) sit behind a copy at x = 130 um fed from
x = 77 um. The copies need their own feed, and the groups their delay trimmed, before the split
serves. Setup and hold on the crossing inputs are worse than S3's, the ECO's repair was again not
run, and the routing left 32 markers against S3's 8. S3's databases are kept outside the
repository for comparison; its figures stand in the table above.

ECO on the routed slice (S5)
----------------------------

The ECO stage (``make eco``) repairs the routed slice before the finish. Until S5 it had never given
a result: its repair and rerouting crashed on R2, and S3 and S4 ran it with both turned off
(``ECO_SKIP_REPAIR=1 ECO_SKIP_DROUTE=1``). S5 runs it on S4's routed database, in a copy of S4's
build folder (``<copy>`` below, ``/var/cache/douro-jam/build_s5/jam_slice``), on 3 threads pinned
to cores 12 to 14.

Cause
+++++

Small sessions on S4's ``routed.odb`` found three obstacles before any routing was tried.

Extraction rewrites the wires of the session that runs it. Written as DEF before and after
``extract_parasitics``, all 51,787 signal nets differed, and 86,305 of the router's 87,522 patches
were gone. Every ECO attempt on R2 extracted in the session that it then routed and wrote.

The incremental global route reads the guides back from the database as its routes. At its end it
routes only the nets that it has marked (``GRT-0009 rerouting 2 nets.`` after one cell was moved)
but still reports ``GRT-0014 Routed nets: 51787``, and it writes the guides of about 7,100 other
nets again, covering the same area but cut differently. With the incremental route open,
``repair_timing`` timed the changed nets on those routes and stopped::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Opened only after the repairs, the incremental route marked none of the changed nets
(``rerouting 0 nets.``), because it marks a net only when a cell on it moves while the route is
open. A plain ``global_route`` on a routed database routes only the nets that have no wires
(``Routed nets: 2974`` in the trial below) and leaves the guides of every other net as they were.

The detailed router routes every net of the slice again in its first pass. In the trial below only
the 2,974 changed nets lacked wires, and the other 49,115 kept their wires and their guides, yet
the first pass had 7,596 violations at 30% after 7 minutes and used 17 GB, as S4's own first pass
from global routes had (7,069 at 30%). A first pass started through ``drt::step_dr`` with another
ripup mode went the same way. The line ``Routed nets`` thus counts every net without routing
them, and the rerouting of the whole slice on R2 (3,005,320 violations, then the crash) was most
likely the detailed router's first pass, there over wires that the extraction had rewritten.

What the ECO does now
+++++++++++++++++++++

``flow/partition/eco.tcl`` runs each step as an OpenROAD process of its own, so that no session
extracts a database that it writes and the router never shares memory with the timer:

1. It extracts ``routed.odb`` into ``eco_input.spef``.
2. It times the slice on that extraction, with placement estimates only for the nets that the
   repairs change. It puts ``scan_out`` ports back behind their buffers, gives each input port that
   meets logic directly a buffer at its pin (``scan_en``), and repairs slew, setup (5 ps of margin)
   and hold (8 ps, since flat timing reads hold 4 to 6 ps worse inside a slice). The shift paths
   are repaired in functional mode, with ``scan_en`` timed from its pin and its setup taken off.
   The new and resized cells are legalized with every other cell locked, and the wires and guides
   of exactly the nets whose pins changed or moved, and of those under the router's markers, are
   stripped (``eco_stripped.odb``).
3. It routes the stripped nets globally and in detail around the wires that stay, and writes
   ``eco.odb``. The fill comes in the finish, as before.
4. It extracts ``eco.odb`` and reports its timing in both modes.

With ``ECO_SWAP_ONLY=1`` the second step only swaps LVT cells on the paths that miss setup for
their SLVT twins, which have the same footprint and pins, so no net is routed again and the
repaired database is written as it is. ``repair_timing`` stopped with a segmentation fault when it
was restricted to threshold swaps (``-sequence vt_swap``), so the swap is a short loop of its own.

Two findings shaped the repair. The shift paths cannot be repaired with the shift constraints
loaded, because the timer passes no clock through a clock gate whose test enable is held at 1.
Repaired that way, 380 hold buffers went onto functional paths and cost 110 ps of functional setup
(76 ps with the data pins left out). The hold of the ``fix_*`` crossings cannot be closed by delay
inside the slice:

.. list-table::
   :header-rows: 1

   * - Path (own extraction of S4)
     - Slack
   * - ``fix_mag[19]`` into ``fix_chain[19]``, setup at SS
     - +77.6 ps
   * - the same path, hold at FF
     - -46.4 ps
   * - ``fix_valid[1]`` into ``fix_chain[46]``, hold at SS
     - -57.6 ps

A delay cell is 1.7 to 1.9 times slower at SS than at FF (``HB1xp67`` to ``HB4xp67`` and
``BUFx2``), so the 46.4 ps that FF needs cost at least 79 ps at SS, more than the 77.6 ps of setup.
Hold repair stopped with ``RSZ-0064`` after two buffers. Closing these paths needs another budget
for the crossings or an earlier clock at ``fix_chain``.

Trial with every repair
+++++++++++++++++++++++

The full ECO was run up to the detailed route and stopped in the router's first pass::

   make eco LEVEL=jam_slice BUILD=<copy> THREADS=3 CPU_SET=12-14 ECO_KEEP_MARKERS=1 \
     ECO_DROUTE_END_ITER=20 -o <copy>/routed.odb

Its repair step gave, on the extraction with estimates for the changed nets:

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Before
     - After repair, not routed
   * - setup WNS, TNS
     - -84.1 ps, -3.75 ns
     - +0.9 ps, 0
   * - hold WNS at SS, FF
     - -57.6 ps, -48.1 ps
     - -55.0 ps, -46.8 ps (``fix_*``)
   * - hold of the shift paths, with ``scan_en`` free
     - -82.4 ps
     - no worse than the ``fix_*`` paths
   * - slew repair
     -
     - 72 nets, 58 buffers
   * - cells new, moved or resized
     -
     - 1,291, and 255 swapped in place
   * - nets routed again
     -
     - 2,974, with 2,640 wires stripped
   * - hold buffers
     - 6.81%
     - 7.07%

Run (S5)
++++++++

A detailed route of the whole slice does not fit on 3 threads in the time at hand, so S5 is the
swap-only ECO, taken through the finish, GDS and views in the copied folder::

   make eco final views LEVEL=jam_slice BUILD=<copy> THREADS=3 CPU_SET=12-14 ECO_SWAP_ONLY=1 \
     -o <copy>/routed.odb

It swapped 1,172 cells in one pass, after which no path that still missed setup had an LVT cell
left, and it routed no net again. SLVT cells are now 3.7% of the slice (1,898). S4's build folder
was then kept as ``build/jam_slice_s4`` and S5's copied to ``build/jam_slice``, and ``signoff run
signoff/jam_slice.toml -j 3 --out build/signoff/jam_slice.s5`` was run on it, pinned to the same
cores. S4's sign-off folder is kept as ``jam_slice.s4``, and S5's is now ``jam_slice.full``.

The sign-off run ended ``SIGNOFF OPEN jam_slice (not signed off): 21 passed; open: routing, ir, drc,
lvs, slack, electrical, record``, every failure on a pending row. Against S4's run:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - S4
     - S5
   * - setup at SS
     - -84.1 ps, 98 endpoints
     - -0.7 ps, 1 endpoint (``rx_data[217]`` into ``u_align.reversed[38]``)
   * - output setup at SS
     - -40.5 ps, 139 of 756
     - -40.5 ps, 36 of 756 (``hdr_data[120]``)
   * - hold at SS, TT, FF
     - -59.0, -48.3, -49.3 ps (91, 137, 292 endpoints)
     - -59.0, -48.3, -49.3 ps (115, 164, 306 endpoints)
   * - hold in shift at SS, FF
     - -108.4, -87.0 ps (110, 311 endpoints)
     - -108.4, -87.0 ps (134, 325 endpoints)
   * - slew misses at SS, TT, FF
     - 369, 174, 175 (worst 409.5 ps)
     - 361, 174, 175 (worst 395.3 ps)
   * - ``port_buffers``
     - ``scan_en`` unbuffered
     - ``scan_en`` unbuffered
   * - router markers, ``lvs`` shorts, ``drc``
     - 32, 4, 6 M4.AUX.3
     - 32, 4, 6 M4.AUX.3 (no net routed again)
   * - static drop on VSS
     - 0.82%
     - 0.82%
   * - hold buffers (flow's count)
     - 6.81%
     - 6.81%
   * - SLVT cells
     - 1.4%
     - 3.7%
   * - power (bench workload, TT)
     - 77.6 mW
     - 77.7 mW
   * - clocks (port skew, clock-pin slew)
     - pass
     - pass

The swap loop of S5 also swapped 274 hold buffers and some cells of short paths, which added hold
misses at the same worst slack (own extraction: 98 against 76 endpoints at SS, 295 against 280 at
FF). The script now leaves hold buffers, delay cells and the cells on paths with less than 16 ps of
hold slack at LVT. Run that way in a second copy (not signed off), the swap took 860 cells, the
worst setup of all endpoints stopped at -61.3 ps (own extraction, TNS -1.36 ns, 110 endpoints,
against -42.4 ps and 49 endpoints for S5's loop), and the hold endpoints stayed at 76 and 280.

Not run
+++++++

The full ECO with rerouting (``scan_en``'s port buffer, the hold of the shift paths, the slew
repair and the router's markers) was not taken through detailed routing, because its first pass
routes the whole slice again and would take about as long as S4's twelve passes. Routing the
changed nets alone needs every other net held as fixed wiring, for example as special wires in a
scratch session, which was not tried. The script's current swap loop was not signed off.

Fifth routing (S6)
------------------

S6 takes S4's placement (``placed.odb``, which S4 and S5 share) through a new clock tree and a
global routing that trims the tree again on its routes, so that every repair is made before the
detailed route and routed once. It was run in a copy of S4's build folder (``<copy>`` below,
``/var/cache/douro-jam/build_s6/jam_slice``) on 4 threads pinned to cores 8 to 11.

Cause
+++++

The tree stage trims its groups on placement estimates, and the routed clock of S4 did not follow
them. Each leaf net of S5 was timed on S4's placement estimates, on S4's global routes and on S5's
extraction, and the arrivals compared after their common offset:

.. list-table::
   :header-rows: 1

   * - Leaf arrivals at SS against S5's extraction
     - Placement estimates
     - Global routes
   * - rms error
     - 17.6 ps
     - 5.5 ps
   * - largest error
     - 96.5 ps
     - 24.4 ps

The worst leaves lie in the gated trees of the delay line (``u_delayed``) and the rewrite tables
(``u_rewrite.u_table.u_gate_1``, ``u_rewrite.u_rewritten``), up to 441 ps where 337 ps was
estimated. S4's split of wide leaves hung its copies on the leaves' parent nets. One of them,
``clknet_1_1__leaf_u_delayed.stage_clk`` with 11 loads, was estimated at 54.7 fF and extracted at
94.3 fF, and the leaf buffers behind it took 158.5 ps with their input wire against 60.8 ps
estimated. The split also added 160 ``BUFx24`` cells to the tree, and S3, which had no split,
passed its share of the static drop.

The port misses come from the same clock. The ``fix_chain`` registers (gate ``u_fix``) were clocked
26 ps later on routed wires than estimated, and the ``hdr_data`` registers (gate
``u_header.u_header``) 31 ps after the reference register of the port delays::

   g_late[3].u_stage.q[14]$_DFF_P_/CLK   273.9   reference, early arrival at SS
   fix_chain[46]$_DFF_P_/CLK             340.7   capture, late arrival
   fix_chain[46]$_DFF_P_/D               296.1   data
   slack                                 -59.0

The other misses have causes of their own. ``buffer_ports`` skips inputs under case analysis, which
holds ``scan_en`` in functional mode, so it met logic unbuffered. The hold repair of the tree and
routing stages times ``scan_en`` from its pin, but with its functional setup in force, which misses
by far at 1 GHz and blocked every fix on the shift paths. The slews are on placement buffers with up
to 47 loads (``place3524``), repaired to the limit on global routes and 23% over it once
extracted.

Fix
+++

The fix is kept as ``runs/patches/slice_tree_s6.patch`` and was not adopted (see Not run). Applied
with ``git apply``, it gives the slice its own tree and global-routing scripts,
``flow/partition/jam_slice.cts.tcl`` and ``jam_slice.groute.tcl``, whose procedures and settings are
in ``jam_slice.backend.tcl``.

- The tree stage puts a port buffer on ``scan_en`` before the tree is built.
- The far flops of a leaf net wider than 40 um move to the nearest other leaf of their clock gate
  within 30 um, since every leaf below one gate carries the same clock. No buffer is added and no
  parent net grows. On S4's placement 725 flops of 49 leaf nets moved, and 3 groups without such a
  neighbour got a copy of their leaf buffer.
- The groups that hold the port registers of ``fix_*`` and ``hdr_*`` (``u_fix``,
  ``u_header.u_header`` and three clusters) aim 25 ps ahead of the flops' mean, inside sign-off's
  50 ps for port registers.
- A late group is hung one buffer higher only where that buffer stands within 10 um. A first trim
  on global routes without that limit hung 145 leaves higher in its first pass and 199 in its
  second, whose long new wires spread the gates' means over 249 to 620 ps.
- Global routing times the tree on its routes and trims it again, down to each leaf buffer, in four
  passes carried out inside the incremental route. The repairs then run in a second OpenROAD
  process on the trimmed database (``groute_trimmed.odb``), because ``repair_design`` stopped with
  EST-0104 (inconsistent parasitics state) after the incremental routes.
- Hold is repaired in both stages with ``scan_en`` and ``test_mode`` timed from their pins and their
  setup taken off. Global routing repairs slew and capacitance with the test controls freed and
  margins of 20% and 10%, and setup with 10 ps of margin.

No constraint was changed. The crossings' minimum input delay cannot rise, since the
specification's budget allows at most 0 ps there.

Commands
++++++++

::

   git apply runs/patches/slice_tree_s6.patch
   cp -a build/jam_slice_s4 <copy>
   make cts LEVEL=jam_slice BUILD=<copy> THREADS=4 CPU_SET=8-11 -o <copy>/placed.odb
   make groute LEVEL=jam_slice BUILD=<copy> THREADS=4 CPU_SET=8-11 -o <copy>/placed.odb
   make route LEVEL=jam_slice BUILD=<copy> THREADS=4 CPU_SET=8-11 DROUTE_END_ITER=16 \
     ROUTE_KEEP_MARKERS=1 -o <copy>/grouted.odb
   make eco final views LEVEL=jam_slice BUILD=<copy> THREADS=4 CPU_SET=8-11 ECO_SWAP_ONLY=1 \
     -o <copy>/grouted.odb

The tree took 4 minutes, global routing with its trim and repairs 10 minutes, and the first two
detailed passes 27 minutes each.

Results
+++++++

Figures at SS unless a corner is named, from the flow's reports in ``<copy>/reports``. S5 shares
S4's stages up to detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 and S5
     - S6
   * - flop arrivals after the tree (placement estimates)
     - 285.6 to 347.8 ps
     - 284.0 to 342.5 ps
   * - flop arrivals on global routes, untrimmed
     - 316.2 to 482.6 ps
     - 312.0 to 471.5 ps
   * - flop arrivals on global routes, after the trim and repairs
     -
     - 317.2 to 405.5 ps
   * - setup, hold at SS and FF after global-route repair
     - -56.8, -63.4, -54.5 ps
     - -43.0, -49.9, -41.5 ps
   * - worst hold before global-route repair
     - -122.5 ps, shift path into ``u_rewrite.u_table.mask_1[57]/SE``
     - -56.3 ps, ``cfg_data[20]`` into its port register
   * - worst paths after global-route repair
     - ``hdr_data[115]`` (setup)
     - ``hdr_data[119]`` (setup), ``act_rule``, ``ins_data`` and ``cfg_data`` (hold)
   * - slew and capacitance misses after global-route repair
     - not reported
     - 0
   * - hold buffers after global routing
     - 6.81%
     - 6.29%
   * - SLVT cells after global routing
     - 1.4%
     - 0.6%
   * - clock delay buffers, all clock buffers
     - 214, 997
     - 334, 960
   * - global-routing overflow
     - 0
     - 0
   * - detailed passes, markers after each
     - 12: 29,528, 9,106, 8,470, 1,547, 525 to 32
     - 30,908, 9,831, 9,009, 2,771, 1,831, 1,457, 1,320, 1,269, 1,186, 1,036, 817, 730, 521,
       486, 435, then still running

Global routing of S6 ends better than S4's in setup, hold, hold buffers and the spread of the
clock. Its flops spread by 88 ps on the global routes (late arrivals with derates), against 166 ps
for S4, and the shift paths no longer lead the hold misses. The latest leaves stay at up to 406 ps,
because no clock pin had an upper buffer within 10 um in the four passes. The crossing inputs
(``act_rule``, ``cfg_data``, ``ins_data``) miss setup by up to 29 ps and hold by up to 50 ps at SS
after repair. They missed hold in S5 too (``act_rule_q[35]``, -39.4 ps at SS at sign-off, behind
the ``fix_*`` paths). Their 200 ps inside the slice lose about 55 ps between the reference
register's early and late arrival at SS, and the delay cells that hold repair inserts for the fast
corner (``HB4xp67``, 93 ps at SS) take the rest from setup.

Detailed routing converges more slowly than S4's, with 435 markers after its fifteenth pass,
where S4 ended at 32. Where the markers lie was not yet known at the time of writing.

Not run
+++++++

The detailed router was stopped in its sixteenth pass, the last that ``DROUTE_END_ITER=16``
allowed, before it wrote a database, so the ECO, finish, GDS and views queued behind it did not run.
S6 was therefore not extracted, not signed off and not moved into place. ``build/jam_slice`` is still
S5, and ``build/signoff/jam_slice.full`` still S5's run. The comparison of S5 and S6 at sign-off and
the own clock table on S6 were not made. With 435 markers after fifteen passes, where S4 ended at 32,
S6 does not route better than S5, so its scripts were not adopted and stay a patch. Giving the other
crossing inputs (``act_*``, ``cfg_*``, ``ins_data``) the lead of the ``fix_*`` registers, and finding
where S6's markers lie, were not tried.

Sixth routing (S7)
------------------

S7 takes S4's placement through S6's tree and global-routing scripts, adopted now, with the
changes below. It runs in a copy of S4's build folder (``<copy>``,
``/var/cache/douro-jam/build_s7/jam_slice``) on 8 threads pinned to cores 0 to 7::

   make route LEVEL=jam_slice BUILD=<copy> THREADS=8 CPU_SET=0-7 DROUTE_END_ITER=30 \
     ROUTE_KEEP_MARKERS=1 -o <copy>/placed.odb

Cause
+++++

S5's remaining hold misses sit on the crossing inputs (``fix_*`` -59.0 ps, ``act_rule`` -39.4 ps
at SS). Timed on S7's first tree, a crossing input with nothing but its port buffer on the path
(``ins_data[21]`` into ``insert_data[21]``) missed hold by 33.7 ps at both SS and FF and met setup
by 67.5 ps at SS. The port delays count from a reference register whose early and late arrivals
differ by 52 ps at SS with the 5% clock derate, and the port register's own arrivals by 49 ps, so
the slice paid the derate of both clock paths on a path of one buffer. A delay cell is 1.7 to 1.9
times slower at SS than at FF, and an earlier clock at the port register shortens the FF clock
about as much as the SS one, so neither closes such a path at both corners inside the 200 ps. The
same held for ``rst_n`` (-44.6 ps at FF).

Three tool effects came up on the way:

- Setup repair freed every SLVT cell, the delay cells and xp cells that the flow bars among them.
  It then sized the RX port buffer ``input4432`` to ``HB2xp67_ASAP7_75t_SL``, which drove 28.7 fF
  of wire with 464 ps of slew, and that path missed setup by 82.0 ps on the global routes.
- ``repair_timing -hold`` stops at the first endpoint that it cannot repair. On the global routes
  an RX path with no setup to spare left the crossing inputs at -21.3 ps after 10 buffers.
- Offered ``HB4xp67``, the hold repair took it for every step (35.6 ps at FF where 19 ps were
  needed) and then refused it on the crossing inputs, whose setup it would have broken.

Fix
+++

- The crossings into the slice split their hold as their setup is split (Physical design, Port
  budgets, in the specification): the match's ``act_*`` and ``cfg_*`` outputs carry ``-min -30``,
  and the slice's ``fix_*``, ``act_*``, ``cfg_*``, ``ins_data`` and ``rst_n`` inputs ``-min 30``.
  The slice's sign-off configuration allows that minimum for those ports.
- ``allow_slvt`` frees SLVT for setup repair in every stage and bars the flow's excluded cells
  again.
- Hold repair runs in up to six rounds, each leaving out the ten worst endpoints that the last
  round left below zero, and on the global routes takes only ``HB1xp67`` and ``HB2xp67``. After the
  tree it keeps all four delay cells: with the two small ones it strung up to nine on RX paths,
  on placement estimates, and left -76.6 ps of setup.
- Only the ``hdr_*`` registers' clock groups lead the mean by 25 ps. Led as well, the ``part_*``
  groups, which clock whole stages, took internal hold to -108.6 ps at FF on the global routes.
- Delay cells are legalized with one free site on each side, since S4's markers lay among 59 and
  148 ``HB4xp67`` at x = 49 um and x = 127 to 134 um.

Results
+++++++

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - S6
     - S7
   * - setup, hold at SS and FF after the tree (placement estimates)
     - -15.4, -44.8, -38.3 ps
     - -25.9, -15.9, -16.1 ps
   * - setup, hold at SS and FF after global-route repair
     - -43.0, -49.9, -41.5 ps
     - -59.5, +8.3, -9.3 ps
   * - worst paths after global-route repair
     - ``hdr_data[119]`` (setup), ``act_rule``, ``ins_data``, ``cfg_data`` (hold)
     - RX into ``u_align.reversed`` (setup), ``scan_in`` and RX (hold)
   * - hold buffers after global routing
     - 6.29%
     - 6.34%
   * - slew and capacitance misses after global-route repair
     - 0
     - 0

The RX paths that lead the setup misses end at the RX port registers, which synthesis named
``u_align.reversed[*]`` (``rx_data[201]`` into ``reversed[54]``). Each feeds both ends of the mirror
multiplexer, so placement put it between them, up to 19 fF of wire from its pin, and the delay
cells of its -100 ps hold budget stand in front of that wire. The placement pull that holds the
crossings' port registers at their pins (``port_register_patterns``) does not take RX yet.

Detailed routing converged as slowly as S6's: 33,868 violations after the first pass, 3,894 after
the fourth and 1,973 after the eighth (S4: 29,528, 1,547 and 122). Cell area in 10 um bins of the
globally routed databases shows why neither S4's nor S7's slice routes clean. The densest bins hold
88 to 91% of their area in cells, against 60% for the slice, and 100 to 185 of their cells are hold
delay cells: at the RX edge (y under 10 um, x = 120 to 140 um), at x = 50 to 60 um and y = 20 to
30 um, and in the north rows (y = 70 to 90 um, x = 0 to 20 um and 120 to 140 um). S4's markers lay
in two of these spots. S7 has more delay cells than S4 in
three of them (185 against 146, 158 against 134, 150 against 114), and the free site beside each
did not thin them, since the bins are full. Lowering those bins' density before hold repair, and
pulling the RX port registers to their pins, are the next changes.
