Top-level clock trunk and routing
=================================

This run (P6) took the top from placement through its own clock trunk and into routing, on the
views of the placed partitions with their stand-in clock trees (see :doc:`top_placed_setup`). The
partitions' routed views did not exist yet, so every figure below is an estimate. OpenROAD ran on 3
threads.

Placement
---------

The first placements filled the west match channel to 91 to 95% of its rows, and the clock tree
could not legalize there (``DPL-0016``). The match channels now take at most 55% of their rows of
combine logic before repair, and the rest goes to the outer channels.

.. list-table::
   :header-rows: 1

   * - Channel
     - Before the cap
     - Placed (P6)
     - After the clock tree
   * - ``channel_0_1``
     - 32.4%
     - 49.8%
     - 54.6%
   * - ``channel_1_match``
     - 95.3%
     - 82.4%
     - 85.7%
   * - ``channel_match_2``
     - 88.3%
     - 76.1%
     - 81.5%
   * - ``channel_2_3``
     - 22.7%
     - 37.5%
     - 42.9%

The first global route found an unbuffered net of 1,959 pins (``GRT-0281``): ``scan_en``, which
the functional constraints hold constant, so ``repair_design`` had left it, as it had every
``scan_in``. Placement now times the test inputs during that repair.

Clock trunk
-----------

The first trunk, on views whose clock pins carried the whole unbuffered clock net, reached the
match's pin at 1,247 ps. A first balance that added one buffer per round chased its own target to
1,747 ps with 353 buffers. Two faults inside the top then showed: the combine split had left clock
gates on the other side of the match from their registers (``u_crc_parity.u_gate_fold`` drove a
root 240 um away, 442 ps and 716 ps of slew), and the gated registers arrived up to 136 ps after the
ungated ones. The gates are now copied into each channel that holds their registers, each channel
has separate leaf roots for its gates and its other registers, and the balance counts its buffers
from the deficit.

::

   branch      flops  slow_min  slow_max slow_mean  fast_min       pin
   u_slice0        1     442.8     442.8     442.8     251.8     242.8
   u_slice1        1     469.1     469.1     469.1     252.0     269.1
   u_match         1     457.9     457.9     457.9     250.3     257.9
   u_slice2        1     446.5     446.5     446.5     240.6     246.5
   u_slice3        1     457.9     457.9     457.9     257.1     257.9
   top          1923     432.2     471.7     452.5     207.8
   insertion_ps 471.7
   skew_ps 39.5

The partitions' rows count their stand-in 200 ps behind the pin. Partition pins arrive at 243 to
269 ps against the plan's 250 ps. 63 delay buffers balance the branches.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS (slow, fast)
     - Note
   * - placement (ideal clocks)
     - -256.1 ps
     - -261.2 ps
     - -12.5, -46.4 ps
     - hold on RX pins of the placed slices
   * - clock tree, repaired
     - -291.9 ps
     - -441.9 ps
     - -95.4, -68.9 ps
     - 1,024 hold buffers; hold misses are all RX pins of the slices

The setup miss is one cone, the check-CRC result into ``crc_ok``. Its gates were split between
channels by the wirelength-only placement, so the path crosses the match five times, about 100 ps
each time, and ``repair_timing`` stops at -287 ps (``RSZ-0062``). The hold misses that remain are
from the RX ports into the slices. Those ports abut the slices' pins, and hold there is each
slice's own, so the top's hold repair leaves them out. The placed slices have not repaired their
input hold yet, and their stand-in latency sets the figure.

Routing
-------

Global routing with a quarter of every layer held back found congestion over the partitions,
where M6 carries every east-west crossing, and had not converged after 15 extra passes of about
45 s each. A single pass that was allowed to end congested reported its spots (the report stops at
10,000) over all three kinds of partition, for example:

::

   srcs: net:part_tx_crc\[96\] net:part_tx_crc\[97\] net:part_tx_crc\[98\] net:part_tx_crc\[99\] net:net9962
   bbox = (213.7500, 87.2100) - (214.3200, 87.7800) on Layer -
   srcs: net:_09232_ net:hdr_data\[815\] net:hdr_data\[919\] net:hdr_data\[945\] net:hdr_data\[963\] ...
   bbox = (629.2800, 54.7200) - (629.8500, 55.2900) on Layer -

M6 and M7 then kept all their capacity. Twenty passes still left congestion. The router then
dropped the trunk's spacing rule from one net after another (``GRT-0273`` on ``clk``, then on
``trunk_root_east_clk``) and started twenty more passes after each. The run was stopped there, after
46 minutes of global routing, so it reached no routed database, no overflow figure and no DRC
count. The cap on the match channels sends part of the combine logic to the outer
channels, which adds crossings over slices 1 and 2, and that is the first thing to weigh against
the channels' fill.

What failed or was not run
--------------------------

- Setup misses by 292 ps on the ``crc_ok`` cone (three endpoints), a placement fault of the top.
- Global routing did not converge, so detailed routing, fill, the final database, the GDS merge,
  the ECO and the sign-off run were not reached.
- The partitions' routed views were not there, so the clock balance and all timing rest on the
  stand-in 200 ps (120 ps at the fast corner) inside each partition.

Second pass (P7)
----------------

The combine logic was split between the channels by register cones with TritonPart instead of by
position, so that the ``crc_ok`` cone stays on one side of the match, and every slice's port
registers were fenced at its pins. Global routing was given the partitions without their M5
obstruction, and the supply stacks over the partitions were cut to three rows, so that it sees the
M6 tracks that exist. OpenROAD ran on 3 threads, on the same views of the placed partitions with
the stand-in 200 ps tree, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - P6
     - P7
   * - setup WNS at placement
     - -256.1 ps
     - -1.2 ps
   * - setup WNS, TNS after the tree
     - -291.9 ps, -0.44 ns
     - -50.2 ps, -0.16 ns
   * - hold WNS after the tree, SS and FF
     - -95.4 ps, -68.9 ps
     - -99.2 ps, -45.0 ps
   * - trunk insertion, skew
     - 471.7 ps, 39.5 ps
     - 664.1 ps, 193.5 ps
   * - global-routing overflow
     - not converged after 46 minutes
     - 481 after 42 minutes

The M6 tracks over each slice are counted by the routing stage::

   route: u_slice0     84 nets cross,  1399 of  1519 M6 tracks free,   6%
   route: u_slice1    994 nets cross,  1399 of  1519 M6 tracks free,  71%
   route: u_slice2    794 nets cross,  1399 of  1519 M6 tracks free,  57%
   route: u_slice3     26 nets cross,  1399 of  1519 M6 tracks free,   2%

On global-route wires the top missed setup by 899.6 ps before repair. The repair on those wires
ran for 108 minutes and was stopped by the end of the session, so P7 has no routed database either.
The trunk's insertion and skew grew with the new split and were not balanced again. The routing
stage is now split into global routing (``flow/top/route.tcl``) and detailed routing
(``flow/top/droute.tcl``), which starts only without overflow unless ``TOP_ALLOW_OVERFLOW=1``.
The detailed stage has not run.

Third pass (P8)
---------------

P8 takes P7's placement on to the routed partition views (the slice's R2 and the match's R3), on
6 to 9 pinned threads. The clock tree was built again on those views, global routing takes five
congestion rounds in place of twenty, setup repair on global routes stops after 600 moves and keeps
its buffers, and the incremental route after repair allows overflow.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - P7
     - P8
   * - setup WNS, TNS after the tree
     - -50.2 ps, -0.16 ns
     - -76.9 ps, -0.14 ns
   * - hold WNS after the tree, SS and FF
     - -99.2 ps, -45.0 ps
     - -68.0 ps, -42.7 ps
   * - insertion, skew across the hierarchy (top's estimate from the views)
     - 664.1 ps, 193.5 ps
     - 648.8 ps, 152.0 ps
   * - global route
     - 42 minutes, 481 overflow
     - 130 s, 451 overflow (M5 255, M7 131, M6 41)
   * - setup WNS on global routes, before and after repair
     - -899.6 ps, not finished
     - -135.6 ps, -161.6 ps
   * - hold buffers added on global routes
     -
     - 676

The partitions' registers sit 231.7 to 372.6 ps behind their clock pins in the routed slice's slow
view, and the trunk reaches the pins at 265 to 282 ps, so the latest register lands at 648.8 ps
against the limit of 595 ps. The top's setup miss is on ``fix_pos``, the crossing from the top's
syndrome combine to the slices. The first setup repair removed 47 buffers on the crossings and ended
at -282.8 ps from -162.6 ps, so the repair now keeps its buffers (-127.5 ps at its end).

The first detailed routing, capped at 64 passes, was stopped after its first pass to cap it at ten.
The ten-pass run took 134 minutes on 6 threads (11,271 violations after the first pass, 2,036 after
the seventh, 1,684 after the tenth) and then stopped in the fill (``DPL-0050``, no filler for the
SLVT rows), before it wrote a database. The fill now takes the fillers of every flavour, as the
partitions' finish does, which a fill of the globally routed database passed, and the stage writes
``routed_unfilled.odb`` ahead of the fill. The routing was started again, capped at five passes on
9 threads, and took 67 minutes to 2,694 markers (1,026 end-of-line keep-out, 734 shorts, 392 metal
spacing), after 11,271, 5,293, 5,632 and 3,030 in the earlier passes. Global routing's 451 overflow
is where most of them stand.

The finish then stopped in the extractor (``ODB-0420``, ``tmg_conn::detachTilePins: tilepin inside
iterm``) after it had checked the macros and 223,614 supply pins. The finish now keeps its database
when the extractor stops, writes no SPEF or timing reports, and says so. The GDS was written with the
partitions' layouts merged in (209 cells), and ``signoff run signoff/jam_top.toml -j 10 --record
--out build/signoff/jam_top.full`` was started on it. It ended::

   SIGNOFF FAIL jam_top (not signed off): 13 passed; failed: crossings, macros, routing, power, ir,
   drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels

   PASS   lock, placement, size, grid, structure, equiv, bench, design, coverage, gatesim, rtl,
          mutants, goals
   ERROR  parasitics, slack, clocks, electrical, sdc, constrained, exceptions, power, ir
          openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm
   FAIL   macros     lef/jam_match: 11 differences from the LEF that the layout was made with
   FAIL   lvs        jam_slice and jam_match are not drawn as in their library
   FAIL   routing    cut shorts and spacing among the 2,694 markers
   FAIL   crossings  rst_n into the reset synchronizer has no [[crossing]] entry
   FAIL   drc        the partitions not drawn as in their library; 391 M2.S.6 and 27 M3.S.2 in its
                     sample, among other rules
   FAIL   levels     the slice's and the match's own runs say FAIL

The macros and lvs failures show the cause of the extractor's stop as well: the top's database
still holds the partition masters of the placed stand-in abstracts that P7 was placed with, whose
pins and obstructions differ from the routed partitions' views that the GDS and sign-off read.
The top must be made again from its floorplan on the routed views. The reset crossing is now listed
for ``func`` (``signoff run --only crossings`` passes on P8).

Fourth pass (P9)
----------------

P9 makes the top again from its synthesis on the routed partition views (the slice's R2b and the
match's E2), so that its database holds the partition masters that sign-off reads, on 8 pinned
threads (``make -f flow/top.mk top-final TOP_THREADS=8 TOP_CPUS=0-7 TOP_ALLOW_OVERFLOW=1
TOP_DROUTE_ITERATIONS=6``). Placement met setup at SS (+0.4 ps, hold +18.1 ps at SS and -9.6 ps
at FF on ideal clocks). Three trees were built on that placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - Change
     - Latest register, skew (top's estimate)
     - Setup, hold at SS after the tree
   * - first
     - as in P8
     - 680.2 ps, 198.8 ps
     - -28.2 ps, -54.8 ps
   * - second
     - one trunk buffer a balancing round; hold repair leaves out only the RX-to-slice and
       slice-to-TX wires
     - 650.7 ps, 238.3 ps
     - -18.7 ps, -41.1 ps
   * - third
     - each round's buffers sized by the last round's gain of that branch
     - 652.5 ps, 170.8 ps
     - -46.6 ps, -14.6 ps

The first tree's balancing rounded each branch's gap to 40 ps steps; a buffer ahead of a
partition pin's driver adds 40 to 48 ps there, so slice 1's registers went 39 ps past the target
(594.4 ps against 570.1 ps) and set the insertion delay. One buffer a round left the top's leaves,
where a buffer adds about 20 ps, 150 ps early. The third tree sizes each round by the branch's own
gain and leaves the partitions within 31 ps of each other; the spread that remains is the slice's
own (its registers lie 231.0 to 370.7 ps behind its pin in R2b's slow view).

The first global routing's worst hold paths (SS, placement estimates) ran from ``rx1_pos`` and
``rx1_sds`` into the flit lock's registers (-85.5 ps). The hold repair had left out every path from
an RX port, so these top registers were never repaired. It now leaves out only RX ports into the
slices' RX pins and the slices' TX pins out to TX ports (``hold_repair_exceptions`` in the top's
session script), and ``report_checks`` on the globally routed database showed that the flit lock
paths stay in the repair and the RX-to-slice paths are out.

Global routing of the third tree left 447 overflow (M5 305, M7 74, M6 49) and, after repair,
setup -115.6 ps and hold -24.2 ps at SS and -39.0 ps at FF (``groute.txt``). Six detailed passes
took 76 minutes on 8 threads (10,560, 5,175, 5,171, 2,981, 2,513, 2,258, 2,125 markers).

Two causes were read from the paths of the globally routed database:

* Setup: the worst paths run from ``u_fec_decode`` syndrome registers in ``channel_1_match``
  through the syndrome sum of the cone ``u_crc_check.uncorrectable`` in ``channel_2_3`` back to
  the ``fix_pos`` port registers in ``channel_1_match``, 420 um each way. Placement put that cone
  on the east side to balance the channels. Weighting nets to fenced registers four times in the
  cone partitioning was tried on the same floorplan and left the cone in ``channel_2_3``, so that
  change was dropped.
* Hold at FF: an RX port's data reaches a slice's RX pin at the top's mean register arrival at FF
  (277.6 ps), while the slice's RX registers are clocked 136.9 ps (its fast view's hold time)
  after its pin, at 206.3 ps. The trunk to the slice pins scales from SS to FF by about 0.76 and
  the registers behind them by about 0.5, so the slices' RX registers lie about 80 ps later than
  the top's at FF although they are balanced at SS. The slices hold their RX pins only against
  their own mean arrival, so the miss (about -75 ps at FF on placement estimates) is left to the
  slice's constraints; the top's repair does not reach it.

The finish's extraction stopped again (ODB-0420), so the stand-in partition masters of P8 were not
its cause. A scratch session on P9's final database found the cause: with the 2,096 RX and TX port
shapes removed, or moved from M5 to M7 at the same place, ``extract_parasitics`` passed. Each port
had been drawn with the position, layer and size of the slice pin that its net reaches, inside that
pin. The floorplan now draws each port two layers up (M7) over its pin, and the router joins them
by a via stack (run P10). P9's sign-off run was stopped for P10.

Fifth pass (P10)
----------------

P10 makes the top again from its floorplan with the RX and TX ports on M7 over the slice pins, on
the slice's S3 views and the match's E2 views, on 10 pinned threads (``make -f flow/top.mk
top-final TOP_THREADS=10 TOP_CPUS=0-9 TOP_ALLOW_OVERFLOW=1 TOP_DROUTE_ITERATIONS=6``).

.. list-table::
   :header-rows: 1

   * - Figure
     - P10
   * - setup at SS after placement (ideal clocks)
     - -1.5 ps
   * - latest register, skew (top's estimate after the tree)
     - 649.3 ps, 168.6 ps
   * - global route
     - 407 s, 611 overflow (M7 179, M6 92)
   * - setup, hold at SS on global routes after repair
     - -109.6 ps, -59.9 ps (-61.0 ps at FF)
   * - detailed passes, markers after each
     - 12,711, 6,451, 7,025, 4,442, 3,610, 3,226, 3,056 (72 minutes)
   * - finish
     - extraction passed; GDS with 206 cells

Global routing took 407 s against 44 s in P9, since every RX and TX net now needs a via stack from
M7 to its slice pin. The extraction passed, so the ports inside the pins were the cause of
``ODB-0420``. The finish's own report gave setup +179.8 ps at SS where sign-off, on its own
extraction, gives -363.1 ps on the same database; the cause of that difference was not found, and
the finish's timing figures are not used below.

The hold misses into the slices' RX pins now show at SS too: slice 1's pin lies 40 ps later than the
others after the tree (298.3 ps against 251.0 to 273.9 ps), and the S3 slice's slow view asks
198.9 ps of hold at its RX pins behind its clock pin, while the RX data comes at the top's mean
register arrival.

``signoff run signoff/jam_top.toml -j 14 --record --out build/signoff/jam_top.full`` on P10 took
49 minutes, 39 of them in ``drc``, and ended::

   SIGNOFF FAIL jam_top (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks,
   electrical, levels

   PASS   lock, placement, grid, size, structure, equiv, parasitics, crossings, corners, design,
          macros, bench, gatesim, coverage, power (372.9 mW), rtl, exceptions, constrained, sdc,
          mutants, goals
   FAIL   slack       setup -363.1 ps on fix_pos[2] (89 endpoints, TNS -10.8 ns); output setup
                      -42.5 ps on scan_out[30]; hold -71.9 ps (SS), -63.6 ps (FF) rx1_data[207] to
                      u_slice1/rx_data[207] (840 endpoints at FF); shift hold -85.8 ps scan_in[9]
                      to u_slice1/scan_in[1]
   FAIL   clocks      port skew 115.9 ps at SS on u_flit_lock.port_pos[1], 12 of 44 registers
   FAIL   electrical  666 slew misses at SS, worst 1,572 ps into the reset synchronizer;
                      port_buffers: 2,096 RX and TX ports meet the slice pins unbuffered
   FAIL   ir          7.72% on VDD, 5.43% on VSS (limit 2.25%), worst inside slice 0
   FAIL   routing     3,078 rule violations (540 M6 shorts), mostly in channel_1_match
   FAIL   drc         M4.AUX.3 3,451, M4.S.1 2,318, M3.S.6 1,894, M4.S.2 1,312 and eight more
                      rules in the sample; jam_slice and jam_match not drawn as their own GDS
   FAIL   lvs         jam_slice and jam_match not drawn as their own GDS, so not traced
   FAIL   levels      the slice's and the match's own runs say FAIL

The setup path is the one that P9 showed on global routes: two wires of about 420 um, each
221 to 232 ps behind its repeater at SS. ``lvs`` and ``drc`` found the partitions' cells in the
top's GDS unlike their own GDS. A comparison of the two in KLayout showed every shape of the kit's
cells three times inside ``jam_slice`` and ``jam_match``: the merge read the kit's GDS and then each
partition's GDS, which holds the same cells, into cells of the same name, and the reader added the
shapes again. The SRAMs also took their LEF abstracts at the top but are empty cells in the
partitions' own GDS. The merge now reads into the emptied cells as ghost cells, keeps every cell
that is already there, and leaves the SRAMs empty; the rebuilt GDS has both partitions shape for
shape as their own GDS (``make -f flow/top.mk build/jam_top/final.gds -o build/jam_top/final.odb``).

On the rebuilt GDS, ``signoff run signoff/jam_top.toml --only lvs,drc -j 8 --out
build/signoff/jam_top.lvsdrc`` no longer found the partitions unlike their own GDS in ``drc`` (3 of
28 items pass; M4.AUX.3 3,414, M4.S.1 2,616, M3.S.6 1,894, M4.S.2 1,446, M5.S.2 818, M2.S.6 384
and 19 smaller rules stay, around the router markers). Its ``lvs``, which now traced the
connections, was killed by the kernel for memory at 45 GB while the own checks ran beside it. Run
again alone (``--only lvs -j 4 --out build/signoff/jam_top.lvs``), it grew to 49 GB in 30 minutes
and was killed again, so on this 47 GB machine the top's connections have not been traced. The row
``jam_top:lvs`` says so with a reason that starts with "tool:"; no own check stands in for the trace.

The project's own checks on the sign-off runs' netlists and parasitics (S3, E2, P10; ``make
own-checks OWN_THREADS=4``) gave::

   four_state         FOUR_STATE PASS
   static_inputs      STATIC_INPUTS PASS: slice_id is tied to 0, 1, 2 and 3
   scan_shift         SCAN_SHIFT PASS: 44 chains, 49708 flops, every length and order as in the
                      chain files
   flat_timing        FLAT_TIMING FAIL: func setup -436.2 ps (SS), func hold -56.7 ps (SS) and
                      -66.8 ps (FF), shift hold -34.0 ps (FF); every check also misses on the
                      match's 24 nets without parasitics (E2)
   clock_table        CLOCK_TABLE FAIL: latest insertion 657.5 ps, block skew 201.7 ps at SS;
                      98.5 to 100.0 ps inside each partition
   hold_buffers       HOLD_BUFFERS PASS: slice 5.97%, match 3.34%, block 5.16% of cell area
   slvt_share         SLVT_SHARE PASS: jam_slice 1.8%, jam_match 8.8%, jam_top 2.5% of cells
   floorplan_figures  FLOORPLAN_FIGURES PASS: jam_slice 52.3%, jam_match 55.8%, channels 10.464
                      to 12.000 um

The clock table on extracted wires puts slice 1's registers 97 ps after slice 0's, where the top's
own estimate after its tree had them within 47 ps: the trunk's balance was judged on placement
estimates, and the routed trunk differs.

Analysis of P10, and the sixth pass (P11)
-----------------------------------------

P10's sign-off figures were read against its database before the next pass:

- The setup miss on ``fix_pos`` is real. Its SPEF read in a new OpenSTA session gives sign-off's
  -363.1 ps exactly, so the finish's +179.8 ps came from its in-session extraction. The finish now
  reads the SPEF it writes, one corner at a time, before it reports. The two long nets are on M6
  (242 um, 3.2 kOhm and 63 fF, and 168 um), about 100 to 220 ps each with their repeater.
- The min cut that assigns the combine cones to channels counted every net alike, and put the
  syndrome sum in the outer channel east, two crossings from both its sources and ``fix_pos``. The
  cut now weighs each net by its slack on ideal wires (up to nine below 600 ps).
- The clock port was drawn on M5 exactly on ``u_match``'s ``evt_trig[13]`` pin, a short that the
  router did not mark. The top's wiring trace (``scripts/top_trace.sh``, the stand-in for ``lvs``)
  found it with the router's own 83 shorts. The port is now on M7.
- Synthesis left one tie cell for the whole top, whose net ran from slice 1 to slice 3 and into
  the reset synchronizer (the 1.57 ns slew). Each constant pin now gets its own tie cell.
- ``scan_en`` missed slew by up to 597 ps because the repair on global routes ran with it held
  constant. It is now timed during that repair.
- ``rx0`` and ``rx3`` valid and start met flit-lock gates at the top without a buffer. The flit
  lock's loads of every RX port now get their own buffer (``port_buffers`` own check).
- The static drop is concentrated where the solver draws a partition's current: at the middle row
  of each of its M5 supply pins. On P10, 14 mV of the slice's 29 mV was the 3 um of M5 between
  that row and the nearest stacked via, and 8 mV the stack. Feeding each bump's 16 um pad at five
  points on each of the three M9 straps under it (``scripts/bump_sources.py``) gave 4.15% on VDD
  and 3.69% on VSS instead of 7.72% and 5.43%; the top's own cells dropped at most 1.13%.

P11 was made from the floorplan with these changes, on S3's views and E2's, 8 threads on cores 0 to
7 (``make -f flow/top.mk top-final TOP_THREADS=8 TOP_CPUS=0-7 TOP_ALLOW_OVERFLOW=1
TOP_DROUTE_ITERATIONS=6``). Its first tree, before the trunk was fixed in place, put the match's
registers 78 ps past the balanced target (693.3 ps insertion, 211.4 ps skew): the legalization of the
later repairs had moved the match's delay buffers up to 40 um along their channel. The trunk's cells
are now fixed once balanced, and the run was started again from the tree, then from the floorplan
for the clock port.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - P10
     - P11
   * - setup after placement (ideal clocks)
     - -1.5 ps
     - +0.5 ps
   * - latest register, skew (top's estimate after the tree)
     - 649.3 ps, 168.6 ps
     - 618.6 ps, 137.1 ps
   * - the same in the finish, on its extracted wires
     -
     - 590.4 ps, 146.5 ps
   * - partition pins after the tree (early to late)
     - 251.0 to 306.7 ps
     - 251.8 to 267.6 ps
   * - global routing overflow
     - 611 (M7 179, M6 92)
     - 628 (M5 398, M7 165, M6 55)
   * - setup, hold on global routes after repair
     - -109.6 ps, -59.9 ps (FF -61.0 ps)
     - -95.1 ps, -11.1 ps (FF -56.7 ps)
   * - detailed passes, markers after each
     - 12,711 to 3,056 (72 minutes)
     - 12,960, 6,208, 6,062, 3,912, 3,510, 2,998, 2,806 (70 minutes)
   * - finish's own setup and hold (from its SPEF)
     - +179.8 ps (in-session extraction)
     - -206.2 ps, -7.9 ps (FF -28.8 ps)

The finish now reports what sign-off reports. The slice views were then replaced by S4's, whose RX
and scan inputs hold from 100 ps before the slice's mean arrival, and the GDS streamed again with
S4's GDS (``make -f flow/top.mk build/jam_top/final.gds -o build/jam_top/final.odb``). ``signoff run
signoff/jam_top.toml -j 8 --out build/signoff/jam_top.p11`` (moved to ``jam_top.full`` afterwards,
and P10's run to ``jam_top.p10``) was run with every check but ``lvs``
(``--only``), which ran out of memory twice on P10; the own trace ``top_trace`` stands in for it.

::

   PASS   lock, placement, grid, size, structure, design, parasitics, crossings, corners, equiv,
          macros, bench, gatesim, power, constrained, exceptions, sdc, coverage, rtl, mutants
   PASS   clocks       port skew and clock-pin slew (jam_top:clocks no longer applies)
   FAIL   slack        setup -206.2 ps, u_reset.own_rst_n into trig[6] (93 endpoints), then
                       -180.9 ps from slice 0's captured syndromes into u_fec_decode's log
                       registers; output setup -52.0 ps to scan_out[24]; hold -7.9 ps (SS), -25.1 ps
                       (FF) from the fix_pos port registers into u_slice0/fix_pos, -26.5 ps in shift
   FAIL   electrical   486 slew misses at SS (worst 580.2 ps on a crossing's repeater);
                       port_buffers: 2,096 RX and TX ports meet the slices' pins
   FAIL   ir           VDD 2.26% against 2.25% (15.8 mV at u_match); VSS passes
   FAIL   routing      the 2,806 markers of detailed routing
   FAIL   drc          M4.AUX.3 3,688, M4.S.1 2,802, M3.S.6 2,043, M2.S.6 396 and 21 more rules in
                       the deck's sample, around the router markers (21,712 in all)
   OPEN   levels       the slice's and the match's own runs say FAIL
   (not run: lvs)

The run's ``power`` and ``ir`` left the slices out: ``build/signoff/jam_slice.full`` still held S3's
run, which had judged another GDS, so the slices took no power (74.5 mW for the block, against
372.9 mW in P10) and the drop read 2.26%. With S4's run in its place, ``signoff run
signoff/jam_top.toml --only power,ir,levels --out build/signoff/jam_top.p11ir`` gave 385.0 mW and
a drop of 4.31% on VDD (at ``u_slice2``) and 3.83% on VSS, in line with the 4.15% and 3.69% of the
trial on P10's grid.

The own trace of the top's wiring (``scripts/top_trace.sh``) on P11's GDS found 0 opens and 113
shorts joining 780 nets, VDD and VSS among them; the clock port no longer touches a match pin. The
router left 2,806 markers, and the trace's shorts were not matched one by one against them on P11
(on P10, 83 of 84 were). ``signoff``'s own ``lvs`` was left out of the run for memory, and tried again alone afterwards
(``signoff run signoff/jam_top.toml --only lvs -j 2 --out build/signoff/jam_top.lvs``): the kernel
killed it after 31 minutes at 49.0 GB resident, as on P10.

Two setup paths stay, each across a partition. The synchronous reset of the trigger registers,
which stand in the margin at the east end of the strip, comes from ``u_reset.own_rst_n`` in the west match
channel, nearly 600 um away (-206.2 ps, 16 trigger bits). Slice 0's captured syndromes reach the
log registers of ``u_fec_decode`` across slice 1 (-180.9 ps). The first needs a reset register
beside the trigger, an RTL change that was not made. Hold at the slices' RX and scan pins now
closes with S4's early hold budget, and what is left of hold is 25 ps at FF from the ``fix_pos``
port registers into slice 0.

The project's own checks on the sign-off runs' netlists, parasitics and databases (S4, E2, P11;
``make own-checks OWN_THREADS=4`` with the levels' folders named by ``OWN_DIR_*`` and the databases
and chain files by ``ODB_*`` and ``CHAINS_*``, and ``top_trace`` run again on its default paths,
since it looked for the GDS in the sign-off folder) gave::

   four_state         FOUR_STATE PASS
   static_inputs      STATIC_INPUTS PASS
   scan_shift         SCAN_SHIFT PASS: 44 chains, 49708 flops
   flat_timing        FLAT_TIMING FAIL: func setup -436.2 ps (SS), func hold -56.7 ps (SS) and
                      -66.7 ps (FF), all inside the match; shift passes on its figures (setup
                      +171.1 ps, hold +31.8 ps at SS and +5.9 ps at FF) but counts as missed on the
                      match's 24 nets without parasitics
   clock_table        CLOCK_TABLE FAIL: latest insertion 626.8 ps (slice 1), block skew 196.5 ps at
                      SS; 146.5 ps inside each slice, 98.5 ps inside the match
   hold_buffers       HOLD_BUFFERS PASS: slice 6.81%, match 3.34%, block 5.69%
   slvt_share         SLVT_SHARE PASS: jam_slice 1.4%, jam_match 8.8%, jam_top 1.5%
   floorplan_figures  FLOORPLAN_FIGURES PASS: jam_slice 52.3%, jam_match 55.8%, channels 10.464
                      to 12.000 um
   port_buffers       PORT_BUFFERS PASS: 2096 top RX and TX ports, 524 slice RX and TX ports
   top_trace          TOP_TRACE FAIL: 0 opens, 113 shorts joining 780 nets

Against P10 with S3, the latest register moved from 657.5 ps to 626.8 ps and the block's skew from
201.7 ps to 196.5 ps; the slices' own spread grew from 98.5 ps to 146.5 ps with S4's leaf split.

Seventh pass (P12)
------------------

P11's two setup misses each crossed a partition with a register on one side only. The RTL of the
top was changed after the freeze for them, with P11's sign-off report as the reason::

   Startpoint: u_reset.own_rst_n$_DFF_P_          Endpoint: trig[6]$_SDFF_PN0_     -0.2062 (VIOLATED)
   Startpoint: u_fec_decode.gen_input[0].captured[8]$_DFF_P_
   Endpoint: u_fec_decode.gen_codeword[0].log_s1[7]$_DFF_P_                         -0.1809 (VIOLATED)

- Each of the trigger pipeline's three stages now takes its own copy of the top's reset register
  (``near_match_rst_n``, ``midway_rst_n``, ``trig_rst_n``), registered from the partitions' reset
  as ``own_rst_n`` is, so the reset reaches every stage in the same cycle as before. The top's
  synthesis keeps registers whose output the RTL marks ``keep``, since the merge of equal cells
  joined the copies with ``own_rst_n`` in a trial. The floorplan fences ``trig_rst_n`` with the
  trigger registers in the east margin. The top's bench, coverage and mutants pass on the change
  (``signoff run signoff/jam_top.toml --only lock,design,bench,coverage,mutants``).
- The outer slices' partial syndromes (``part_rx_syn`` and ``part_rx_valid`` of slices 0 and 3)
  are now captured in the match channels instead of the outer channels. Captured at slice 0's pins,
  the syndrome crossed slice 1 and the match in the cycle that also adds the four partials and
  takes the logarithm. Now the capture cycle, which has no logic, crosses slice 1, and the sum
  crosses only the match. No RTL changed for this.

P12 was made from synthesis with S4's and E2's views (copied aside, so that the partitions' own
runs could go on), on 8 threads on cores 0 to 7 (``make -f flow/top.mk top-final TOP_THREADS=8
TOP_CPUS=0-7 TOP_ALLOW_OVERFLOW=1 TOP_DROUTE_ITERATIONS=6`` with ``VIEWS_jam_slice`` and
``VIEWS_jam_match`` naming the copies).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - P11
     - P12
   * - setup after placement (ideal clocks)
     - +0.5 ps
     - +0.1 ps
   * - partition pins after the tree (early to late)
     - 251.8 to 267.6 ps
     - 251.9 to 284.5 ps
   * - global routing overflow
     - 628 (M5 398, M7 165, M6 55)
     - 1,020 (M5 349, M6 303, M7 196, M4 111)
   * - setup, hold on global routes after repair
     - -95.1 ps, -11.1 ps (FF -56.7 ps)
     - -60.3 ps, +11.8 ps (FF -3.7 ps)
   * - detailed passes, markers after each
     - 12,960 to 2,806 (70 minutes)
     - 21,682, 15,038, 16,270, 13,917, 13,129, 12,743, 12,541 (174 minutes, 13.4 GB)
   * - finish's setup and hold (from its SPEF)
     - -206.2 ps, -7.9 ps (FF -28.8 ps)
     - -170.6 ps, -41.4 ps (FF -11.1 ps)
   * - latest register, skew (finish, on the slices' views)
     - 590.4 ps, 146.5 ps (S3's views)
     - 670.6 ps, 222.8 ps (S4's views)

The GDS was then streamed again with S5's and E3's layouts (``make -f flow/top.mk
build/jam_top/final.gds -o build/jam_top/final.odb -W build/jam_slice/views/jam_slice.gds``),
whose LEF abstracts are byte for byte those of S4 and E2, and ``signoff run signoff/jam_top.toml
-j 8 --out build/signoff/jam_top.p12`` was run with every check but ``lvs``, on cores 0 to 7::

   PASS   lock, placement, size, grid, structure, design, equiv, parasitics, corners, crossings,
          bench, clocks, exceptions, constrained, macros, gatesim, sdc, power, coverage, rtl,
          mutants, goals
   OPEN   slack        setup -170.6 ps from slice 1's captured syndromes into the logarithm
                       registers across the match (63 endpoints), -142.4 ps from the logarithms
                       into slice 0's fix_pos copies; output setup -22.9 ps to scan_out[38];
                       hold -41.4 ps at SS into fix_valid[2]/SI, -56.2 ps at FF from
                       u_slice2/hdr_half into u_match/hdr2_half (277 endpoints)
   OPEN   electrical   509 slew misses at SS (worst 668.7 ps); port_buffers as on P11
   OPEN   routing      12,529 router-rule violations, most in the east match channel
   OPEN   drc          12,504 in the deck's sample (M4.AUX.3 3,264, M4.S.2 2,548, M4.S.1 2,466)
   OPEN   ir, levels   (run again below)
   (not run: lvs)

The trigger's reset no longer misses: each stage's reset register stands beside it. The syndrome
path did not close. With slices 0 and 3 captured in the match channels, the sum and logarithm
(placed in the east match channel) now take slice 1's syndromes across the match, and the
logarithms' way back to slice 0's ``fix_pos`` copies crosses the match and slice 1 (-142.4 ps).
Each stage of the FEC decoder must cross the 240 um match in the same cycle as its logic, since
the logic can only stand in one of the two match channels. Duplicating the sum, the logarithms and
the position logic in both match channels would leave each cycle one crossing without logic, at the
cost of about 600 cells; that RTL change was not made.

The east match channel, which took slice 3's syndrome captures, reached 78.9% utilization in the
finish (68.9% in P11), and the router's markers, the sign-off violations and the DRC sample all sit
in it between x = 584 and 592 um. The longer tree arrivals also come from the slices' views: S4's
flops spread from 231 to 398 ps behind their pin, against S3's 121 ps. P12 is the top of the
current RTL. P11, from the RTL before the trigger change, had the cleaner routing and is kept
outside the repository for comparison.

``signoff``'s ``lvs`` was not run on P12. On P11 it was tried again with signoff 1.6d alone
(``signoff run signoff/jam_top.toml --only lvs -j 2 --out build/signoff/jam_top.lvs16``): the
kernel killed it after 30 minutes at 48.1 GB resident, past the layout export and the routing
shapes, as with the earlier version.

With S5's and E3's runs in place of S4's and E2's, ``signoff run signoff/jam_top.toml --only
power,ir,levels --out build/signoff/jam_top.p12ir`` gave 384.8 mW for the block and a drop of
4.31% on VDD (at ``u_slice2``) and 3.84% on VSS (at ``u_slice0``), as on P11. The project's own
checks on S5, E3 and P12 (``make -f flow/signoff.mk own-checks OWN_THREADS=4`` with
``OWN_DIR_jam_top`` naming P12's sign-off folder and ``ODB_jam_top``, ``CHAINS_jam_top`` and
``GDS_jam_top`` the flow's files) gave::

   four_state         FOUR_STATE PASS
   static_inputs      STATIC_INPUTS PASS
   scan_shift         SCAN_SHIFT PASS: 44 chains, 48773 flops
   flat_timing        FLAT_TIMING FAIL: func setup -860.3 ps (SS), func hold -115.2 ps (SS) and
                      -136.8 ps (FF), all inside the match; shift setup +111.5 ps, shift hold
                      -77.9 ps (FF) and -0.8 ps (SS)
   clock_table        CLOCK_TABLE FAIL: latest insertion 669.6 ps (the match), block skew 211.1 ps
                      at SS; 146.5 ps inside each slice, 192.4 ps inside the match
   hold_buffers       HOLD_BUFFERS PASS: slice 6.81%, match 3.99%, block 6.00%
   slvt_share         SLVT_SHARE PASS: jam_slice 3.7%, jam_match 6.6%, jam_top 0.8%
   floorplan_figures  FLOORPLAN_FIGURES PASS: jam_slice 52.3%, jam_match 51.6%, channels 10.464
                      to 12.000 um
   port_buffers       PORT_BUFFERS PASS: 2096 top RX and TX ports, 524 slice RX and TX ports
   top_trace          TOP_TRACE FAIL: 0 opens, 122 shorts joining 2338 nets, 2 partition intrusions

Every net of E3 now has parasitics, so flat timing judges the shift mode in full for the first time.

FEC decoder in both match channels (F1)
---------------------------------------

P12's sign-off run left two setup misses on the FEC decoder, both across the match::

   Startpoint: u_fec_decode.gen_input[1].captured[9]$_DFF_P_
   Endpoint: u_fec_decode.gen_codeword[0].log_s1[3]$_DFF_P_
     1    3.8   24.3  190.0  923.1 v wire8504/Y (BUFx12f_ASAP7_75t_L)
                            -170.6   slack (VIOLATED)
   Startpoint: u_fec_decode.gen_codeword[1].log_s0_inverse[0]$_DFF_P_
   Endpoint: fix_pos[8]$_DFF_P_
                            -142.4   slack (VIOLATED)

The decoder's sum, logarithm registers and position logic stood once, in the east match channel.
Slice 1's captures in the west match channel reached the sum across the match (190 ps on one wire
over the match), and the sum and the logarithm tables then took 670 ps of the same cycle. The
positions went back across the match and slice 1 to slice 0's ``fix_pos`` copies in the cycle of
the position logic. Wherever the logic stood, each stage crossed the match together with it.

A change of the top's RTL after the freeze was tried for this, with P12's sign-off report as the
reason, and was not adopted (see the end of this section). It is kept as
``runs/patches/fec_decoder_both_channels.patch``, which applies with ``git apply`` to commit 3295292
(``rtl/top/jam_fec_decode.v`` and ``flow/top/floorplan.tcl``). In it ``jam_fec_decode`` holds two
copies of the decoder, ``gen_side[0]`` for slices 0 and 1 and
``gen_side[1]`` for slices 2 and 3. Each copy captures all four slices' partial syndromes in its own
registers, adds them, registers the logarithms, finds the positions and drives the ``fix_*``
register copies of its two slices. ``uncorrectable`` comes from the west copy. The ports, the three
cycles and the function are those of P12, and ``jam_top`` is unchanged. The valid and ``fix_valid``
registers of the copies carry ``keep``, because synthesis merges registers with equal data and
clock. P12's netlist shows that merge: one set of three registers, fenced with slice 3, drove the
``fix_valid`` pins of all four slices. The capture registers need no ``keep``, since each has a clock
gate of its own. F1 itself was built with ``keep`` on them too, which left 384 inverters that drive
nothing (``RSZ-0104`` on the kept nets), and the attribute was then removed (F1b below).

The patched floorplan no longer fences the slices' partial syndrome captures with their port
registers. It fences each copy by name into its match channel, with the logic that only the copy feeds and the
logic that feeds only the copy, and stops when a copy has no registers. That stop was seen once,
when the first version matched the database's names without removing their escapes. The registers
for the ``fix_*`` pins of slices 0 and 3 stay with those slices' port registers in the outer
channels. P12's fence of slice 0's and slice 3's captures into the match channels is still wanted,
and each copy now holds it. A partial syndrome captured in an outer channel would cross a slice in
the cycle of the sum and the tables, which leave no time for it.

The first placement of F1 fenced only the logic that the copy feeds. The gate that takes the flit
lock's verdict into slice 0's ``fix_valid`` stood beside the flit lock in the east match channel,
so that path crossed the match twice and missed setup by 43.9 ps after the tree, with the match
channels at 95.7% and 88.4%. The logic that feeds only a copy was then added to its fence, and the
top was made again from the floorplan.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - P12
     - F1
     - F1b
   * - the top's own cells
     - 10,498
     - 14,011
     - 13,622
   * - cell area (um2)
     - 1,657.6
     - 2,035.4
     - 2,017.1
   * - flops, clock gates
     - 1,924, 25
     - 2,208, 30
     - 2,208, 30

The second copy costs 3,124 cells (F1b), mostly its six logarithm tables, not the 600 that P12's
record estimated. The top stays under its ceiling of 16,000 cells but far over its plan of 8,000.

F1 was made from synthesis with P12's copies of S4's and E2's views, on 3 threads on cores 12 to 14,
in a build folder of its own (``make -f flow/top.mk $B/grouted.odb TOP_BUILD=$B TOP_THREADS=3
TOP_CPUS=12-14 TOP_ALLOW_OVERFLOW=1`` with ``VIEWS_jam_slice`` and ``VIEWS_jam_match`` naming the
copies). F1b was made the same way from the RTL without ``keep`` on the capture registers and was
stopped after the tree. The decoder's paths at each stage were timed on the stage's database in a
separate OpenSTA session with the stage's own estimate of the wires, which gives back the stage's
own WNS and TNS for P12 and F1. The first figure of each pair is the worst path from the captures
into the logarithm registers, the second from the logarithm registers into the ``fix_*`` and
``uncorrectable`` registers.

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - P12
     - F1
     - F1b
   * - setup WNS, TNS after placement (ideal clocks)
     - +0.1 ps, 0
     - +112.5 ps, 0
     - +99.8 ps, 0
   * - FEC decoder after placement
     - +197.5 ps, +2.8 ps
     - +164.8 ps, +156.5 ps
     - +132.9 ps, +99.8 ps
   * - match channels after placement (west, east)
     - 67.5%, 72.7%
     - 89.0%, 80.9%
     - 88.6%, 80.4%
   * - setup WNS, TNS after the tree
     - +0.7 ps, 0
     - +0.5 ps, 0
     - -2.5 ps, -2.5 ps
   * - FEC decoder after the tree
     - +71.1 ps, +8.2 ps
     - +20.3 ps, +0.5 ps
     - -2.5 ps, +2.8 ps
   * - match channels after the tree (west, east)
     - 74.3%, 78.2%
     - 93.4%, 88.7%
     - 94.5%, 88.7%
   * - hold WNS after the tree (SS, FF), hold buffers
     - +11.0 ps, -4.5 ps, 1,757 (``RSZ-0060``)
     - +24.5 ps, +10.3 ps, 1,849
     - -54.7 ps, -27.2 ps, 2,115 (``RSZ-0060``)
   * - nets crossing ``u_match``, ``u_slice1``, ``u_slice2``
     - 672, 989, 815
     - 711, 974, 821
     -
   * - global routing time, overflow
     - 547 s, 1,020 (M5 349, M6 303, M7 196, M4 111, M3 44, M2 17)
     - 1,925 s, 899 (M6 349, M5 205, M7 159, M4 122, M3 50, M2 14)
     -
   * - congestion report's overflow within 10 um of the match channels (west, east)
     - 130, 580
     - 380, 230
     -
   * - setup WNS, TNS on global routes before repair
     - -68.5 ps, -3,008.8 ps
     - -290.8 ps, -2,390.1 ps
     -
   * - FEC decoder on global routes before repair
     - not reported, no worse than the WNS
     - -290.8 ps, -58.7 ps
     -
   * - setup WNS, TNS on global routes after repair
     - -60.3 ps (``u_slice2/rx_data[217]``), -1,417.7 ps
     - -66.3 ps (``u_slice1/rx_data[217]``), -1,179.5 ps, not legalized
     -
   * - FEC decoder on global routes after repair
     - -18.0 ps, -15.6 ps
     - -12.8 ps, +0.3 ps, before legalization
     -
   * - hold WNS (SS, FF) and hold buffers on global routes after repair
     - +11.8 ps, -3.7 ps, 90
     - +5.7 ps, -5.1 ps, 581, before legalization
     -

At placement the change does what it was made for: the positions to slice 0's ``fix_pos`` went from
+2.8 ps to +156.5 ps, because they cross only slice 1 now. The capture paths lost some slack, since
each copy's 3,000 cells spread over the whole 97 um height of a 12 um channel. After the tree both
paths lost most of it again, and on global routes before repair the west copy's logarithm registers
were the worst endpoints of the top (-290.8 ps at ``gen_side[0].gen_codeword[0].log_s1[0]``). The
match channels are the cause. That path stays inside the west match channel, but each of its
nets carries 6 to 18 fF on congested global routes, so every gate takes 65 to 120 ps with slews up
to 180 ps::

     3   17.7  174.9  141.2  803.7 v u_fec_decode.gen_side[0].gen_input[0].captured[10]$_DFF_P_/QN
     5   13.4  180.6  106.4 1170.1 ^ _20398_/Y (NAND2x1_ASAP7_75t_L)
     1   12.8  122.9  121.7 1470.2 v _21809_/Y (AO32x1_ASAP7_75t_L)
               102.3   12.5 1862.1 ^ u_fec_decode.gen_side[0].gen_codeword[0].log_s1[0]$_DFF_P_/D

Both copies together add about 360 um2 of cells and their capture wires, so the west match channel
reaches 93.4% after the tree, the global router took 1,925 s against 547 s, and the overflow moved
from the east to the west match channel. The repair on global routes brought setup back to -66.3 ps,
on a slice's RX pin as in P12, and then added 581 hold buffers, after which the legalizer stopped::

   [ERROR DPL-0016] cannot place instance _23821_.
   Error: route.tcl, 159 DPL-0016

``_23821_`` is an XOR of the west copy's sum, fenced in ``combine_west``. The stage wrote no
``grouted.odb``. The decoder's figures on global routes come from the route stage's own commands,
run again on F1's ``cts.odb`` in a session that also reported the decoder's paths and gave the same
WNS, TNS and stop. After the repair and before the failed legalization the decoder stood at
-12.8 ps and +0.3 ps, against P12's -18.0 ps and -15.6 ps on its legalized global routes. How much
of that holds on extracted wires, where P12 lost another 150 ps on its crossings of the match, was
not measured.

F1b, without the idle inverters, gives the same picture up to the tree. Its worst path after the
tree is the west copy's capture path (-2.5 ps), and its hold repair stopped at the buffer limit as
P12's did, with -54.7 ps left at SS and -27.2 ps at FF.

The final RTL, without ``keep`` on the capture registers, passed ``signoff run signoff/jam_top.toml
--only lock,design,bench,coverage,mutants -j 3 --out build/signoff/f1_top`` on cores 12 to 14: bench
(15 of 15 items), coverage 100% of 816 lines and 99.1% of 350 branches, mutants 28 of 30 and 19 of
20 in control. The three survivors are P12's, none of them in the decoder, and the two mutants drawn
in the decoder, one in each copy, were caught. ``tests/four_state/run.sh`` passed. The same checks
passed on the RTL of F1.

Detailed routing, the finish, the GDS and the sign-off run were not started, so the figures above
are the flow's estimates on the partitions' views. F1b's global routing was not run.

The open point is that the two copies do not fit the 12 um match channels together with the rest of
the combine logic, the repeaters of the crossings and the repairs. The cut of the combine logic
still puts 772 and 487 of its cells in the match channels (F1), and it counts neither the repeaters
nor the hold buffers that later land there, so the match channels fill well past the outer ones (70%
and 70% after the tree). Moving that logic out, or a smaller logarithm stage, was not tried.

The change was therefore not adopted. The RTL, the floorplan and the specification stay as in P12,
and the decoder's setup miss at sign-off stands (``jam_top:slack``).
