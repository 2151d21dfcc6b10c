RTL change of the match for routing
===================================

The match could not be routed on M2 to M5 in its frozen outline (run R3): the frozen RTL synthesized
to 69,656 cells, and global routing left 238,631 overflow with M2 at 91% and M4 at 83%. The RTL was
changed after the freeze for that reason. The ports, the latency of 34 cycles, the throughput, the
four jam-log SRAMs and every function stay as they were, and the bench cases are unchanged. The
change cuts the cells by 14% and the overflow by 60%, which is not enough: the match still cannot
be routed.

Where the cells come from
-------------------------

The frozen RTL was synthesized once more with the flow's cells and settings but without flattening,
so that every module keeps its own cells. That netlist has 80,068 cells against 69,656 flat, since
nothing is shared across module boundaries, but it divides them by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - What the flops hold
   * - input registers and DW holding (``jam_match`` itself)
     - 13,536
     - 6,752
     - the 1,024-bit input register, and three copies of half 0 (``low_11``, ``low_13``,
       ``low_15``) and of half 1 (``high_12``, ``high_14``, ``high_16``), 5,664 flops
   * - compare lanes, with 11 compares of 1,121 cells
     - 24,508
     - 2,599
     - each lane's header (128 bits), DW 4 for messages (32 bits), position and results
   * - rule table
     - 14,643
     - 2,152
     - value, mask and control of four rules in two versions
   * - boundary tracker and its four segment tables
     - 18,681
     - 2,701
     - exit and start tables, copied through the four table stages
   * - actions, replay, configuration, jam log and trigger
     - 8,700
     - 1,067
     -

Two kinds of cell in the flat netlist do no work of their own. The library's flops (``DFFHQNx1``)
have only an inverted output, so a flop that feeds another flop with nothing between them needs an
inverter, and the DW holding is three such chains of 1,024 and 864 bits behind the input register:
10,683 of the 69,656 cells are inverters. In the rule table, every storage bit took about three
cells of reset and field select in front of its flop.

The specification sets the width and the count of the DW holding. Every DW of a flit can be DW0 to
DW3 of a header, and a rule compares all 128 bits under its mask, so every bit of every DW must
reach the lanes. The starts are known only from cycle 15, after the replay decision gives the carry
in cycle 14, while the halves arrive in cycles 10 and 11 and a new flit can follow every two cycles.
Each half is needed six cycles after it arrives, which takes three copies. The two rule versions are
set too, since a replay compares under the version that it was logged with. The segment tables are
not: each of the four table stages registered the whole table built so far, although a register
holds for the two cycles of a flit.

Where the long wires come from
------------------------------

On the placed database, each signal net was measured by its horizontal span and grouped by the
register that drives it and the register that it feeds through logic. The groups of the frozen RTL
(run P2g) and of the changed RTL (P2h):

.. list-table::
   :header-rows: 1

   * - Nets
     - Span, P2g
     - Above 40 um, P2g
     - Span, P2h
     - Above 40 um, P2h
   * - rule table to the compare lanes, and the lanes themselves
     - 238,409 um
     - 118,139 um
     - 228,202 um
     - 128,913 um
   * - input register and DW holding, to the lanes and the rest
     - 139,541 um
     - 78,675 um
     - 178,786 um
     - 132,173 um
   * - message DW 4 and fields, from the lanes to the configuration decoder
     - 64,041 um
     - 36,006 um
     - 44,777 um
     - 26,523 um
   * - DW holding to the segment tables, and the boundary tracker
     - 92,694 um
     - 36,028 um
     - 51,939 um
     - 7,947 um
   * - the rest
     - 94,475 um
     - 40,774 um
     - 91,246 um
     - 34,900 um
   * - all signal nets
     - 629,160 um
     - 309,622 um
     - 594,950 um
     - 330,456 um

The header pins sit on the west edge (slices 0 and 1) and the east edge (slices 2 and 3), and four
consecutive DWs come from all four slices, so every lane takes DWs from both edges and the lanes
stand in the middle. Each of the 1,024 rule bits (``ones`` and ``zeros``) goes to all 11 lanes. In
P2g the lanes lay between x = 57 and 175 um and the rule table across x = 49 to 227 um. In P2h the
lanes lie together between x = 86 and 149 um, the rule table between 133 and 228 um and the holding
copies of the east slices at about x = 135 um, so the header bits of the east slices run 100 um from
their input registers before they reach the holding. These wires follow from the compare
architecture and the pins on both edges, and no register of the RTL can be left out to remove them.

Change
------

Three changes were made, each in its own commit. None changes a port, a latency or a cycle.

.. list-table::
   :header-rows: 1

   * - Change
     - Module
     - Cells at synthesis
   * - The rule table clears through its write data (``stored_data``), so each field register takes
       only its own select, one gate a bit.
     - ``jam_match_rules``
     - 69,656 to 66,751
   * - Alternate stages of the DW holding are held inverted (``low_inverted_11``, ``low_13``,
       ``low_inverted_15`` and the same for half 1), so that no inverter stands between two stages.
     - ``jam_match``
     - 66,751 to 61,745
   * - Each table stage registers only the positions that it resolves, and only the copies that
       later stages need are kept. The tables are then used only in the cycle after their last
       stage, so the starts of segments 1 and 3 are taken in the cycle of their exits
       (``start_1_15``, ``start_high_16``). This removed 947 table flops.
     - ``jam_match_segment``, ``jam_match_tracker``
     - 61,745 to 60,145

These were considered and not made:

- The DW holding in a memory. No SRAM may be added, and the jam-log banks are single-port and read
  and written for every flit.
- Holding only the DWs that a rule can compare. Every DW can be a header DW, and every header bit
  can be compared.
- Comparing each DW position against the rules as it arrives, so that only hit bits are held. The
  flit's version is known in cycle 16 and rule writes of earlier flits land up to cycle 19, so both
  versions would have to be compared at 59 positions, about five times the compare logic.
- Comparing each slice's DW near its own edge and sending partial hits across. A slice's DW meets a
  different rule word for each start position, which takes a 4:1 select of 256 rule bits for each
  lane and slice, about 48,000 cells.
- Ten lanes instead of 11. Triple 10 holds DWs 30 and 31 of half 0, which ``low_15`` no longer holds
  in cycle 17, and its actions are due in cycle 19.
- Pairing each lane's two triples so that its select joins DWs of one slice. With 11 lanes, 8 of the
  9 lanes of the second half can pair within a slice, at 320 more select cells and a new lane order
  in the configuration decoder and the actions. In P2h the lanes stand together in the middle, so
  this would shorten only the DWs on their way from the holding to the lanes, by an estimated
  quarter.
- A clock gate for each rule field (72). It removes the last select gate of each bit, but every gate
  becomes one more domain of the hand-built tree.
- Picking the first two messages before the lane register. It saves about 300 flops of message
  data, but puts the pick on the lane select path in cycle 16.
- Holding the rule versions inverted as well. A trial synthesis of the rule table gave 11,192 cells
  against 11,245.

Results
-------

Run S2 synthesized the changed RTL, and P2h, C4 and R4 took it through placement, the clock tree and
global routing by make, on 2 threads pinned to cores 12 and 13. R4 routed with
``flow/partition/jam_match.groute.tcl`` (five passes, congestion allowed), as R3 did. The old
figures are those of P2e, P2g, C3 and R3. Figures are at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Changed RTL
   * - cells at synthesis
     - 69,656
     - 60,145
   * - flops, inverters at synthesis
     - 15,119, 10,683
     - 14,181, 5,035
   * - cell area at synthesis
     - 10,986 um2
     - 10,292 um2
   * - cells counted by the size check (buffers and ties aside)
     - 64,990 (final netlist of E2)
     - 55,106 (synthesized netlist)
   * - wire length at the end of global placement
     - 740,748 um
     - 662,484 um
   * - placed WNS, TNS
     - -69.7 ps, -18.8 ns
     - -51.0 ps, -1.07 ns
   * - utilization placed, after the tree
     - 55.8%, 60.5%
     - 51.6%, 55.9%
   * - cells placed, after the tree
     - 70,389, 78,704
     - 59,418, 67,284
   * - setup WNS, TNS after the tree
     - -108.9 ps, -5.97 ns
     - -103.1 ps, -8.18 ns
   * - hold WNS after the tree (SS, FF)
     - -23.6 ps, -37.1 ps
     - -26.3 ps, -33.6 ps
   * - hold buffers
     - 4,121 (3.34%)
     - 4,495 (3.99%)
   * - flop skew after the tree
     - 31.3 ps
     - 34.6 ps
   * - global-routing overflow
     - 238,631
     - 94,977
   * - usage of M2, M3, M4, M5
     - 91.8%, 69.1%, 82.1%, 30.8%
     - 80.6%, 66.9%, 77.6%, 36.2%
   * - global-route wire length
     - 1,371,505 um
     - 1,312,981 um
   * - flop clock arrival on global routes
     - 266.7 to 367.7 ps
     - 259.7 to 437.5 ps
   * - setup WNS, TNS on global routes
     - -304.1 ps, -275.9 ns
     - -557.1 ps, -212.2 ns
   * - hold WNS on global routes (SS, FF)
     - -49.7 ps, -65.0 ps
     - -107.8 ps, -126.5 ps

R4's congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              657376        529619           80.57%            13 /  2 / 40153
   M3              910592        608932           66.87%             2 / 15 / 9601
   M4              703494        546114           77.63%            12 /  2 / 39967
   M5              641224        232039           36.19%             2 / 10 / 5256
   Total          2912686       1916704           65.81%            29 / 29 / 94977

The worst placed path is now the input port ``hdr0_valid`` into ``west_any`` (-51.0 ps), then the
compare lanes and the action ports at about -21 ps. After the tree the input ports lead too
(``hdr0_valid`` -103.1 ps, ``hdr0_sds`` -65.0 ps, ``hdr2_data`` and ``hdr3_data`` near -50 ps).

On the congested global routes the clock tree's wires are detoured, and the flops' clock arrivals
spread by 177.8 ps against 101.0 ps in R3. Most flops of the input register, the later holding
stages, the rule table and the tracker's tables are clocked above 330 ps. The worst path there runs
from a lane select copy (``u_lanes.capture[7].second``, clocked at 415.8 ps) through the lane
select into ``message[6]`` (clocked at 227.6 ps). Timing on these routes says more about the
congestion than about the logic.

Of the 4,495 hold buffers, 4,131 sit on the DW holding: on the input register's inputs (1,013) and
between its stages, whose flops have no logic between them and lie in different gated domains. The
inverters that the change took out of the chain also delayed it, so the chain took 782 more hold
buffers than in C3. Even so the changed RTL has 11,420 fewer cells after the tree.

What the match still needs
--------------------------

R4 still leaves 94,977 overflow, 80,120 of it on the horizontal layers, so the match still cannot be
routed on M2 to M5. Nearly all of the congested cells in its report lie between x = 140 and 200 um,
where the rule table's 1,024 bits run west into the lanes, while R3's lay between x = 80 and 160 um
among its spread lanes. The longest wires now carry header bits from the pins on the west and east edges
to the lanes in the middle (132,173 um of span in nets above 40 um) and rule bits across the lanes
(128,913 um). Both follow from the pins on both edges and the 11 lanes, and no further cut of the
RTL within the architecture was found that would remove them. The size check passes with the
changed RTL (55,106 cells against 60,000), so the row ``jam_match:size`` was removed from
``signoff/pending``.

Verification
------------

``signoff run signoff/jam_match.toml --only lock,design,bench,coverage,mutants -j 1 --out
build/signoff/h2_match`` and the same for ``signoff/jam_top.toml`` with ``--out
build/signoff/h2_top`` were run on the changed RTL, and ``tests/four_state/run.sh`` passes (114
cycles sampled, no unknown control output).

.. list-table::
   :header-rows: 1

   * - Check
     - ``jam_match``
     - ``jam_top``
   * - design
     - pass
     - pass
   * - bench
     - pass, 15 of 15 items
     - pass, 15 of 15 items
   * - line and branch coverage
     - 100%, 99.6%
     - 100%, 99.1%
   * - mutants caught
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20

``lock`` found no lock folder beside the worktree that these runs were made in, so it compared
nothing. The limits files are unchanged. ``signoff run signoff/jam_match.toml --only gatesim`` ran
the 12 bench runs on S2's synthesized netlist, and each passes from three random starts and from all
ones. Its part on the final netlist failed, because the changed RTL has no final database yet.

The match's two survivors in the first group (``u_rules.value[195]`` stuck at 0 in ``ones`` as lane
0 sees it, and bit 77 of rule 0's mismatch stuck at 0 in lane 7) lie in compare logic that the
change did not touch, and the mutants are drawn anew from the changed files. A bench run that misses
each exact rule by one header bit, once with the rules as drawn and once inverted, was generated by
the model (1,071 flits, 8 rewritten) and passes on the changed RTL, but the bench already has the 12
runs that ``design`` allows. It would have to join an existing run and change that run's case
files, so it was not added.

Near-miss sweep (B5)
--------------------

The sweep was then added to the end of the ``rules`` run, so the bench keeps 12 runs. A reset comes
first, because every configuration message would hit the run's last rule set, which compares only
bit 18 of each DW against 0. The run grew from 1,682 to 3,860 cycles, and its lines before that
reset are unchanged. ``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 2``
was run for the match, the slice and the top (out folders ``h3_match``, ``h3_slice`` and
``h3_top``). Every check passes, and ``lock`` again compared nothing.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants before
     - Mutants after
     - Coverage after
   * - ``jam_match``
     - 28 of 30, 17 of 20 [B4]
     - 30 of 30, 17 of 20
     - 100%, 99.6%
   * - ``jam_slice``
     - 27 of 30, 18 of 20 [S3]
     - 27 of 30, 18 of 20
     - 100%, 95.3%
   * - ``jam_top``
     - 28 of 30, 19 of 20 [B4]
     - 28 of 30, 19 of 20
     - 100%, 99.1%

Both survivors above (mutants 8 and 32 of the same draw) are now caught by the ``rules`` run. The
three control survivors of the match are the ones in Mutants that no top-level run can catch in the
testbench guide. The slice and the top keep the same survivors as before. The RTL simulation of the
12 runs took 1.7 s for the match against the 40 s that its design description allows.

Not run
-------

Detailed routing, the ECO, the finish, GDS, views and the full ``signoff run`` on the changed RTL,
so there is no final netlist to simulate or to prove equal to the synthesized one.
