Runs
====

Every run below was made on a machine of this kind (15 cores, 47 GB) with the flow in this repository, on 2 to 8 pinned
threads, which each record names. Placement figures are at the slow corner (SS) with 5% derate and 30 ps
uncertainty and ideal clocks, so hold is not meaningful there. Later stages have propagated clocks,
and routed figures are from extracted parasitics. The DRC column counts the router's markers.
``runs/signoff.csv`` holds the figures that sign-off's ``record`` check compares a run with, and is
written by ``signoff run --record``. The commit given for a run is the one that recorded its figures in
this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Note
   * - S0
     - 3ed6480
     - all
     - synthesis
     -
     -
     -
     -
     -
     - slice 7,935, top 1,658
     - ``RULES`` = 8: slice 52,436 cells, match 90,320 (first RTL), top 10,509
   * - P0
     - 3ed6480
     - slice
     - placement
     - -157.6
     - -637.1
     -
     -
     -
     - 5,619
     - first outline, 64.2% utilization
   * - S1
     - 3ed6480
     - all
     - synthesis
     -
     -
     -
     -
     -
     - slice 7,100, match 11,120, top 1,658
     - ``RULES`` = 4: slice 43,870 cells, match 70,828, top 10,509
   * - P1
     - 3ed6480
     - slice
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 6,932
     - outline 156.8 x 97.2 um, 52.4% utilization, 0.4% SLVT
   * - P2
     - 3ed6480
     - match
     - placement
     - -291.2
     - -311.2
     -
     -
     -
     - 11,698
     - outline 241.1 x 97.2 um, 56.7% utilization
   * - P3
     - 3ed6480
     - top
     - placement
     - 6.7
     - 0.0
     - 2.2 (SS), -2.4 (FF)
     -
     -
     - 1,805
     - strip of the five partitions with 10.5 and 12 um channels, placeholder partition views
   * - P4
     - fefd35c
     - top
     - placement
     - -1,683.7
     - -22.6
     - 23.6 (SS), 7.9 (FF)
     -
     -
     -
     - views written from the placed partitions (P1, P2); the views held the unbuffered clock nets
       as insertion delay (:doc:`top_placed_setup`)
   * - P2a
     - 70e269f
     - match
     - placement
     - -69.4
     - -38.8
     -
     -
     -
     -
     - select, version and marker copies; 74,165 cells at synthesis
   * - P2b
     - 70e269f
     - match
     - placement
     - -57.5
     - -7.6
     -
     -
     -
     -
     - flat message pick, shared select, edge markers; 69,978 cells
   * - P2c
     - 70e269f
     - match
     - placement
     - -156.4
     - -114.0
     -
     -
     -
     -
     - a version copy per DW, withdrawn; 70,452 cells
   * - P2d
     - 70e269f
     - match
     - placement
     - -135.5
     - -85.0
     -
     -
     -
     -
     - P2b with the replay rules M1 to M7; 69,624 cells
   * - P2e
     - 70e269f
     - match
     - placement
     - -69.7
     - -18.8
     -
     -
     -
     -
     - P2d with the replay ages from s + 1; 69,656 cells
   * - P5
     - 87d0e58
     - top
     - placement
     - -41.8
     - -0.05
     - -12.5 (SS), -19.7 (FF)
     -
     -
     -
     - views with a stand-in tree of 200 ps in each placed partition; ``scan_out`` gets no time outside the block in ``func`` (:doc:`top_placed_setup`)
   * - P6
     - 87d0e58
     - top
     - clock tree
     - -291.9
     - -0.44
     - -95.4 (SS), -68.9 (FF), RX pins only
     -
     -
     -
     - insertion 471.7 ps, skew 39.5 ps across the hierarchy, 1,024 hold buffers; the ``crc_ok`` cone crosses the match five times; global routing stopped after 46 min without converging (:doc:`top_backend`)
   * - R1
     - 6d8f724
     - slice
     - detailed routing, 2 passes
     - -203.0
     - -3.55
     - -36 (SS), -45 (FF)
     - 0
     - 11,699
     - 7,740
     - clustered ungated flops, skew 75 ps after the tree and 176 ps extracted, 5.9% hold buffers, 57.9% utilization; GDS and views from this database; sign-off FAIL (:doc:`back_end_slice`)
   * - C2
     - 6d8f724
     - match
     - clock tree, stopped
     - -135.5
     - -85.0
     - -300 before repair
     -
     -
     -
     - gated subtrees of unequal depth, flop skew 282 ps (506 to 789 ps); stopped in hold repair (:doc:`back_end_match`)
   * - B1
     - 3ed6480
     - top
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 10 runs pass, latency 34, 128 bytes a cycle; coverage passed; mutants 23 of 30
   * - B2
     - 6b7cff3
     - all
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 11 runs with ``rules``: every level passes lock, design, bench, coverage and mutants; top
       mutants 28 of 30 and 19 of 20 in control
   * - G1
     - 1b2e5a2
     - slice
     - synthesis, gate-level bench
     -
     -
     -
     -
     -
     -
     - the current RTL synthesized again: sign-off's ``gatesim`` passes all 12 runs on it from seeds
       1 to 3 and all ones (the final netlist was not rebuilt)
   * - B3
     - 418123c
     - all
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - 12 runs with ``replay_rules``, pass at RTL from zero, all-ones and random starts; latency 34,
       128 bytes a cycle; mutants top 28 of 30 and 19 of 20, match 30 of 30 and 17 of 20

   * - R2
     - 2e5d253
     - slice
     - detailed routing, 5 passes
     - -254.8 (global route)
     - -19.70
     - -46.4 (SS), -39.5 (FF)
     - 0
     - 407
     - 7,978.9
     - frozen RTL, routability-driven placement with the middle thinned, M2 held back 0.25, router capped at five passes; 4,902 hold buffers (6.25%), 59.5% utilization
   * - P2f
     - 2e5d253
     - match
     - placement
     - -263.7
     - -160.6
     -
     -
     -
     - 12,196.6
     - routability-driven placement inflated cells by 39%, withdrawn
   * - P2g
     - 2e5d253
     - match
     - placement
     - -69.7
     - -18.8
     -
     -
     -
     - 11,473.6
     - wire-length placement of the frozen RTL, same figures as P2e, 55.8%
   * - C3
     - 2e5d253
     - match
     - clock tree
     - -108.9
     - -5.97
     - -23.6 (SS), -37.1 (FF)
     -
     -
     - 12,571.2
     - hand-built tree, flop skew 31.3 ps, mean insertion 268.6 ps, 4,121 hold buffers (3.34%)
   * - R3
     - 2e5d253
     - match
     - detailed routing, 1 pass
     - -304.1 (global route)
     - -275.9
     - -49.7 (SS), -65.0 (FF)
     - 238,631
     - 70,098
     - 12,571.2
     - global routing allowed to end congested (M2 91%, M4 83%); skew 101 ps on its wires
   * - P7
     - 2e5d253
     - top
     - global routing (stopped)
     - -50.2 (after the tree)
     - -0.16
     - -99.2 (SS), -45.0 (FF)
     - 481
     -
     -
     - combine logic split by register cones, port registers fenced at slice pins; placed -1.2 ps; trunk insertion 664.1 ps, skew 193.5 ps; repair on global-route wires stopped by the session end after 108 minutes
   * - R2b
     - 1b96143
     - slice
     - sign-off, 6 routing passes
     - -278.2 (signoff)
     - -4.59
     - -52.2 (SS), -49.7 (FF)
     - 0
     - 181
     - 7,978.9
     - R2's global routes routed again with the scan ports behind their buffers, ECO not run (its rerouting crashed); equiv, gatesim, power (75.5 mW) and IR (0.53%) pass; SIGNOFF FAIL on routing, drc, lvs, slack, clocks, electrical
   * - E2
     - 1b96143
     - match
     - sign-off
     - -436.2 (signoff)
     - -537.3
     - -56.7 (SS), -66.7 (FF)
     - 238,631
     - 70,098
     - 12,571.2
     - R3 with the scan ports put back by the ECO and 24 nets left without detailed routes; equiv, structure, power and IR pass
   * - P8
     - 1b96143
     - top
     - detailed routing, 5 passes
     - -161.6 (global route)
     - -1.03
     - -153.7 (SS), -74.2 (FF)
     - 451
     - 2,694
     -
     - P7's placement on the routed partition views; clock tree again (insertion 648.8 ps, skew 152.0 ps), 676 hold buffers; ten routing passes in 134 minutes lost to a fill error, routed again with five in 67 minutes; the finish's extraction stopped (ODB-0420)
   * - S3
     - d4f0e22
     - slice
     - GDS and sign-off
     - -41.3 (signoff)
     - -0.12
     - -91.8 (SS), -85.1 (FF)
     - 0
     - 8
     - 7,850.1
     - from the floorplan again with the current flow, port registers at their pins; eight detailed passes; ECO without repair; SIGNOFF FAIL on its stale drc row, open routing, lvs, slack, clocks, electrical
   * - P9
     - d4f0e22
     - top
     - detailed routing, 6 passes
     - -115.6 (global route)
     - -1.38
     - -24.2 (SS), -39.0 (FF)
     - 447
     - 2,125
     - 2,698.1
     - made again from synthesis on the routed views (R2b, E2); third tree 652.5 ps, skew 170.8 ps; hold repair now reaches the flit lock's RX registers; the extraction stopped again (ODB-0420), traced to RX and TX ports drawn inside the slice pins
   * - P10
     - 0732496
     - top
     - GDS and sign-off
     - -363.1 (signoff)
     - -10.83
     - -71.9 (SS), -63.6 (FF)
     - 611
     - 3,056
     - 2,686.8
     - from the floorplan with the RX and TX ports on M7 over the slice pins, on S3's and E2's views; extraction passed; SIGNOFF FAIL with 21 passed (equiv, gatesim, power 372.9 mW, parasitics, macros); IR 7.72%; the GDS merge repeated the partitions' cell shapes, fixed afterwards
   * - S2
     - 535dd94
     - match
     - synthesis
     -
     -
     -
     -
     -
     - 10,291.6
     - RTL changed after the freeze (:doc:`match_rtl_change`): 60,145 cells, 14,181 flops; the size
       check counts 55,106 against 60,000
   * - P2h
     - 535dd94
     - match
     - placement
     - -51.0
     - -1.07
     -
     -
     -
     - 10,513.6
     - S2 placed for wire length as P2g, 51.6%; worst path the input port ``hdr0_valid`` into
       ``west_any``
   * - C4
     - 535dd94
     - match
     - clock tree
     - -103.1
     - -8.18
     - -26.3 (SS), -33.6 (FF)
     -
     -
     - 11,500.4
     - hand-built tree, flop skew 34.6 ps, mean insertion 268.5 ps, 4,495 hold buffers (3.99%)
   * - R4
     - 535dd94
     - match
     - global routing
     - -557.1 (global route)
     - -212.2
     - -107.8 (SS), -126.5 (FF)
     - 94,977
     -
     - 11,500.4
     - five passes with congestion allowed, as R3 (M2 80.6%, M4 77.6%); flop clock arrivals 259.7
       to 437.5 ps on its wires
   * - B4
     - 535dd94
     - match, top
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - S2's RTL: the 12 runs pass, on S2's netlist too from three random starts and all ones;
       coverage match 100% and 99.6%, top 100% and 99.1%; mutants match 28 of 30 and 17 of 20, top
       28 of 30 and 19 of 20
   * - B5
     - 1130407
     - all
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - the ``rules`` run with the near-miss sweep at its end (1,682 to 3,860 cycles): the 12 runs
       pass; coverage unchanged; mutants match 30 of 30 and 17 of 20, slice 27 of 30 and 18 of 20,
       top 28 of 30 and 19 of 20
   * - S4
     - 2cf9f2d
     - slice
     - GDS and sign-off
     - -84.1 (signoff)
     - -2.30
     - -59.0 (SS), -49.3 (FF), -108.4 (shift)
     - 0
     - 32
     - 7,998.7
     - S3's placement with RX and scan inputs held 100 ps early and the tree's wide leaves split; twelve detailed passes; ECO without repair; clocks pass, hold at the top's RX pins closes; setup, routing and VSS drop (0.82%) worse than S3; SIGNOFF FAIL
   * - P11
     - 2cf9f2d
     - top
     - GDS and sign-off (without lvs)
     - -206.2 (signoff)
     - -6.27
     - -7.9 (SS), -25.1 (FF), -26.5 (shift)
     - 628
     - 2,806
     - 2,689.0
     - from the floorplan with the clock port on M7, slack-weighted cone cut, a tie cell a pin, trunk fixed once balanced; S4's views at sign-off; clocks pass, RX hold closes; IR 4.31% with the bumps' pads as sources; finish's timing now equals sign-off's; SIGNOFF FAIL with 21 passed
   * - S5
     - 93ab147
     - slice
     - ECO (threshold swaps), GDS and sign-off
     - -0.7 (signoff), -40.5 on outputs
     -
     - -59.0 (SS), -49.3 (FF), -108.4 (shift)
     - 0
     - 32
     - 7,998.7
     - S4's routed database with 1,172 LVT cells on paths that miss setup swapped for their SLVT twins by the rewritten ECO stage; no net routed again; SIGNOFF OPEN, every miss on a pending row
   * - E3
     - 93ab147
     - match
     - one detailed pass, GDS and sign-off
     - -860.3 (signoff)
     - -596.8
     - -115.2 (SS), -136.7 (FF)
     - 94,977
     - 70,066
     - 11,500.4
     - the changed RTL (S2) from R4's global routes; the ECO passed the database on; no open net; size, equiv, structure and gatesim pass; SIGNOFF FAIL
   * - P12
     - 93ab147
     - top
     - GDS and sign-off (without lvs)
     - -170.6 (signoff)
     - -2.58
     - -41.4 (SS), -56.2 (FF), -25.4 (shift, TT)
     - 1,020
     - 12,541
     - 2,688.5
     - from synthesis with the trigger stages' own reset registers (RTL change) and the outer slices' syndromes captured in the match channels; S4's and E2's views, streamed and signed off with S5's and E3's; trigger reset closes, the FEC decoder's crossings of the match stay; east match channel at 78.9%; SIGNOFF PARTIAL with 22 passed
   * - M2
     - a36e30c
     - match
     - global routing
     - -475.2 (global route)
     - -253.3
     - -118.8 (SS), -131.4 (FF)
     - 59,512
     -
     - 11,908.8
     - datapath registers held in columns by DW bit during global placement, compare reduced by groups of four columns (RTL change); 24,000 of the overflow over the two SRAM pairs
   * - M3
     - a36e30c
     - match
     - global routing
     - -264.1 (global route)
     - -67.3
     - -53.4 (SS), -68.8 (FF)
     - 11,765
     -
     - 11,858.1
     - M2 with the SRAMs turned (R90) in a row along the north edge; detailed routing stopped in pin access (DRT-0073), since turned pins lie under the SRAM's own M4 obstruction
   * - M5a
     - a36e30c
     - match
     - global routing
     - -430.4 (global route)
     - -74.9
     - -108.1 (SS), -136.4 (FF)
     - 15,088
     -
     - 11,882.5
     - M2 with the upright SRAM pairs 14 um from the west and east edges; placed WNS -39.3 ps
   * - M5b
     - a36e30c
     - match
     - global routing
     - -530.9 (global route)
     - -47.8
     - -120.8 (SS), -136.3 (FF)
     - 14,365
     -
     - 11,947.5
     - M5a with a placement density of 0.56 in place of 0.64; no gain
   * - M5a route
     - 62ecaba
     - match
     - detailed routing, stopped
     -
     -
     -
     - 15,088
     - 358,252 (router, first pass)
     - 11,882.5
     - M5a's global routes on 8 threads; 347,454 violations at 40% of the second pass; stopped as not converging
   * - E4
     - e4cc30d
     - match
     - one detailed pass, GDS and sign-off
     - -744.0 (signoff)
     - -296.3
     - -113.0 (SS), -153.4 (FF)
     - 15,088
     - 66,476
     - 11,882.7
     - M5a's routes after one pass; the ECO's 40 hold and port-buffer nets left unrouted (40 opens); 144,460 router-rule violations, 1,216 lvs shorts, port skew 129.9 ps; SIGNOFF FAIL; E3 stays in place
   * - M6
     - 62ecaba
     - match
     - global routing
     - -298.6 (global route)
     - -37.7
     - -76.7 (SS), -97.7 (FF)
     - 22,531
     -
     - 11,904.6
     - M5a with the header pins packed below the SRAMs' rows; the edges' lower halves overflowed; not kept
   * - M7
     - 8232089
     - match
     - global routing
     - -336.3 (global route)
     - -98.0
     - -118.9 (SS), -152.4 (FF)
     - 9,404
     -
     - 11,966.3
     - M5a's placement with the chains stitched cluster by cluster in place order; scan wires 77 to 50 mm across, 70 to 27 mm up and down
   * - M7b
     - 8232089
     - match
     - global routing
     -
     -
     -
     - 9,023
     -
     -
     - M7 with a plain serpentine stitch in 2.16 um strips; 9,399 hold buffers (7.73%); not kept
   * - M8
     - 8232089
     - match
     - global routing
     -
     -
     -
     - 13,324
     -
     -
     - M7's stitching, from the floorplan with the east SRAM pair on the south edge; placed WNS -25.0 ps; not kept
   * - M9
     - 8232089
     - match
     - global routing
     - -437.0 (global route)
     - -53.3
     - -78.6 (SS), -114.4 (FF)
     - 8,669
     -
     -
     - M7's stitching, from the floorplan with every bank facing the middle and a 4.32 um channel in each pair; placed WNS -87.6 ps; not kept
   * - M10
     - 8c275b9
     - match
     - global routing
     - -388.7 (global route)
     - -46.4
     - -100.8 (SS), -132.8 (FF)
     - 10,717
     -
     -
     - M9 with the action pins at the south end of each edge, below the header pins; more header pins behind the pairs; placed WNS -65.3 ps; not kept
   * - M7 route
     - 8232089
     - match
     - one detailed pass
     -
     -
     -
     - 9,404
     - 297,183 (router, first pass)
     - 11,966.3
     - M7's global routes on 6 threads, 42 minutes, 15.6 GB
   * - E5
     - 8232089
     - match
     - one detailed pass, GDS and sign-off
     - -596.7 (signoff)
     - -342.4
     - -138.9 (SS), -171.4 (FF)
     - 9,404
     - 64,975
     - 11,966.3
     - M7's routes after one pass, the ECO without repair; 136,571 router-rule violations, 1,379 lvs shorts, no open net, port skew 155.1 ps; SIGNOFF OPEN with 21 passed; the match's run in place of E3
   * - S6
     - 4c67cbf
     - slice
     - detailed routing, stopped
     - -43.0 (global route)
     -
     - -49.9 (SS), -41.5 (FF), global route
     - 0
     - 435 (router, fifteenth pass)
     -
     - S4's placement with the tree balanced again on global routes, port-register groups 25 ps early, scan_en buffered and shift paths repaired before routing (patch, not adopted); hold buffers 6.29%
   * - F1
     - 540349e
     - top
     - global routing, stopped
     - -290.8 (global route, before repair)
     - -2.39
     - +24.5 (SS), +10.3 (FF) after the tree
     - 899
     -
     - 2,035.4 (synthesis)
     - the FEC decoder copied into both match channels (patch, not adopted); +3,124 cells; match channels at 93.4% and 88.7% after the tree; legalization after the repair on global routes stopped (DPL-0016)
   * - T1
     - 9b82ab3
     - top
     - ECO (threshold swaps), GDS and sign-off (without lvs)
     - -130.6 (signoff)
     - -0.43
     - -18.7 (SS), -56.2 (FF), -34.3 (shift)
     - 1,020
     - 12,541
     - 2,688.5
     - P12's routed database with 593 LVT cells on setup misses swapped for their SLVT twins and 38 on hold misses for their RVT twins; no cell moved and no net routed (frozen passes); SLVT 4.7%; 7 setup endpoints left, all on the FEC decoder's crossings; SIGNOFF PARTIAL with 23 passed
   * - T1f
     - 2406ebb
     - top
     - T1 streamed again with S14f's slice, sign-off (without lvs and record)
     - -130.6 (signoff)
     - -0.43
     - -18.7 (SS), -93.4 (FF), -34.3 (shift)
     - 1,020
     - 12,541
     - 2,688.5
     - T1's databases with S14f's views in place of S5's; the shift constraints now time scan_en and the hold of rst_n; 497 slew misses, IR 4.16% (VDD) and 3.70% (VSS) at 373.7 mW with every partition's own run; a run with lvs was killed for memory; SIGNOFF PARTIAL with 22 passed
   * - T1g
     - f48f344
     - top
     - T1 streamed again with S22's slice, sign-off (without lvs and record)
     - -130.6 (signoff)
     - -0.43
     - -18.7 (SS), -93.4 (FF), -34.3 (shift)
     - 1,020
     - 12,529 (sign-off's count)
     - 2,688.5
     - T1's databases with the signed-off slice's views and GDS; every figure as in T1f; levels now finds the slice's run passing and the match's failing; port_buffers still reads the slices as their Liberty views; SIGNOFF PARTIAL with 22 passed
   * - T1e5
     - 8d9f901
     - top
     - T1 streamed again with S22's slice and E5's match, sign-off (without lvs and record)
     - -130.6 (signoff)
     - -0.43
     - -18.7 (SS), -114.7 (FF), -34.3 (shift)
     - 1,020
     - 12,529 (sign-off's count)
     - 2,688.5
     - E5's abstract is E3's byte for byte; hold at FF now misses from u_slice1/hdr_data into u_match/hdr1_data (616 endpoints), E5's port registers being clocked later; drc sample 10,200; SIGNOFF PARTIAL with 22 passed
   * - S7
     - 6ad5736
     - slice
     - detailed routing, stopped
     - -59.5 (global route)
     -
     - +8.3 (SS), -9.3 (FF), global route
     - 0
     - 918 (router, twenty-second pass of thirty)
     -
     - S6's tree and global-routing scripts adopted; crossing hold split 30 ps with the match and the top; hold repair in rounds past stuck endpoints with HB1xp67 and HB2xp67; allow_slvt; hold buffers 6.34%
   * - S8
     - 6ad5736
     - slice
     - global routing, stopped (GRT-0183 in repair)
     - -28.9 (global route, before repair)
     -
     - -32.6 (SS), -52.6 (FF), before repair
     -
     -
     -
     - S7 with four boxes capped at 45% density during global placement (patch, not adopted); the RX band fell from 64% to 40% cells, but the densest bins moved beside the boxes
   * - S9
     - 36b38bb
     - slice
     - global routing
     - -95.8 (global route)
     - -1.67
     - -8.5 (SS), -27.6 (FF), global route
     - 0
     -
     -
     - S4's placement with the RX port registers pulled to their pins (settings copy, not adopted); five delay cells now stand in front of the worst RX register
   * - S10
     - cc03bc6
     - slice
     - global routing
     - -22.3 (global route)
     -
     - +7.2 (SS), -31.8 (FF), global route
     - 0
     -
     -
     - S4's placement, RX held from 50 ps before the mean, hold left to the global routes, trims on incremental routes (flops' spread 83.5 to 149.3 ps); delay cells 5.19%
   * - S11
     - cc03bc6
     - slice
     - global routing
     - -5.6 (global route)
     -
     - +3.1 (SS), -43.1 (FF), global route
     - 0
     -
     -
     - S10 with hold repaired after the tree as well (spread 123.3 to 229.3 ps after the trims); delay cells 7.37%
   * - S12
     - cc03bc6
     - slice
     - global routing, stopped in its repair step
     - -60.6 (global route, before repair)
     -
     - -126.8 (SS), -117.9 (FF), before repair
     - 0
     -
     -
     - S10 without trims; the stage's script was edited on disk while the run read it; not repeated
   * - S13
     - cc03bc6
     - slice
     - global routing (detailed routing stopped after 12 minutes)
     - -5.0 (global route)
     - -0.01
     - +5.6 (SS), -2.0 (FF), global route
     - 0
     -
     -
     - S11 without trims (spread 123.3 ps); delay cells 6.35%; ten 10 um bins over 80% cells
   * - S14
     - b73f1e7
     - slice
     - ECO (threshold swaps), GDS and sign-off
     - -12.1 (signoff)
     - -0.06
     - +13.3 (SS), -8.9 (FF), -8.9 (shift, FF)
     - 0
     - 55
     - 7,792.5
     - S10 with a full global route after each trim (spread 83.5 to 84.3 ps); hold met at both corners on the global routes (+13.8, +4.8 ps), delay cells 4.86%; 24 detailed passes; 190 cells swapped to SLVT; IR 0.53%, clock skew 79.8 ps, 10 slew misses, 8 lvs shorts; SIGNOFF OPEN with 22 passed, recorded in place of S3
   * - S14e
     - 4681445
     - slice
     - ECO (repair, detailed route again), GDS and sign-off
     - -5.0 (signoff, outputs)
     - -0.02
     - +12.6 (SS), +2.3 (FF)
     - 0
     - 48
     - 7,822.6
     - S14's routes through the full ECO (278 delay cells, 1,500 nets routed again); the first try stopped on DRT-1231, the second, with the pin's net stripped too, routed the whole slice in 21 passes (107 minutes); 26 slew misses, port skew 50.6 ps on one register, IR 0.53%, 27 router-rule violations, 4 lvs shorts, no DRC violation in the sample; SIGNOFF FAIL on drc (pending row left from S14) and clocks, both now pending rows; adopted
   * - S17
     - 6e6f66d
     - slice
     - second ECO round on S14e, routed, GDS
     - -46.8 (ECO, extracted)
     - -0.05
     - -44.5 (SS), -76.1 (FF)
     - 0
     - 4
     - 7,830.7
     - the ECO's second round (patch, not adopted): the clock root under S14e's markers routed without its double spacing, 8 late leaves swapped to SLVT, 147 cells changed and 683 nets routed again in 16 passes (79 minutes); the markers fell from 48 to 4, all at SRAM pins, but a leaf clock net of the delay line that crosses an SRAM column took a detour (wire 43.1 fF against 14.7 fF), and setup, hold and slews (62 misses) got worse; no sign-off run
   * - S14f
     - f9ab2fd
     - slice
     - ECO swap round on S14e, GDS and sign-off
     - +2.4 (signoff)
     - 0
     - +12.7 (SS), +2.1 (FF)
     - 0
     - 48
     - 7,822.6
     - a second ECO round that only swaps cells in place, now the slice's flow: 8 clock leaves of the rewrite table to SLVT, then 31 cells on the setup misses; port skew 38.5 ps; IR 0.53%; 26 slew misses, 27 router-rule violations and 4 lvs shorts left from S14e; SIGNOFF OPEN with 24 passed, recorded in place of S14; adopted
   * - S18a
     - 9ca9acb
     - slice
     - ECO design round on S14f, detailed routing, stopped
     -
     -
     -
     - 0
     - 10 (router, thirteenth pass)
     -
     - third ECO round: 10 buffers of slew repair, the clock root under the markers routed again without its double spacing, 46 nets routed again; stopped for S19
   * - S18b
     - 9ca9acb
     - slice
     - ECO design and swap rounds on S14f, GDS and views
     - +1.6 (ECO, extracted)
     - 0
     - +12.4 (SS), +2.3 (FF)
     - 0
     - 4
     -
     - as S18a with the clock nets under the markers kept in place; 44 nets routed in 96 minutes (7 threads); 4 markers at the pinless M4 edge of lane 1's and lane 3's SRAMs; 10 slew misses (worst 504 ps, a BUFx16f net routed 260 um for 80 um); no sign-off run
   * - S19b
     - 9ca9acb
     - slice
     - ECO design round on S14f, detailed routing, stopped
     -
     -
     -
     - 0
     -
     -
     - a 30% slew margin on every net: 270 buffers, 72 resized cells and 40 delay cells, 822 nets to route; stopped
   * - S19c
     - 9ca9acb
     - slice
     - fifth ECO round on S18b, detailed routing, stopped
     -
     -
     -
     - 0
     - 13 (router, twenty-fourth pass)
     -
     - repair of the 4 nets over the slew limit only (9 buffers), SRAM edge strips blocked on M4, 13 nets routed again; stopped for S20
   * - S19d
     - 9ca9acb
     - slice
     - ECO design and swap rounds on S14f, GDS and sign-off
     - +2.3 (signoff)
     - 0
     - +11.8 (SS), +2.1 (FF)
     - 0
     - 2
     - 7,823.7
     - third round repairing only the 3 nets over the slew limit (6 buffers), clock nets kept, SRAM edge strips blocked on M4 with 0.1 um outside, bus nets under markers found; 37 nets routed in 42 minutes; 2 markers (the blockage against a read data net's vias), 19 slew misses on nets routed again, lvs clean; SIGNOFF FAIL with 25 passed (the lvs row had nothing under it)
   * - S20
     - 9ca9acb
     - slice
     - fifth and sixth ECO rounds on S19d, GDS and sign-off
     - -1.5 (signoff, outputs)
     - -0.002
     - +16.3 (SS), +2.4 (FF)
     - 0
     - 0
     - 7,825.0
     - fifth round: 8 buffers on the 4 nets over the slew limit, blockage inside the SRAMs only, 17 nets routed in 23 minutes to 0 markers; sixth round swapped nothing at +2.0 ps by the ECO's timing; sign-off: routing, lvs and electrical pass, output setup -1.5 ps on part_rx_syn[2] (2 endpoints); SIGNOFF FAIL with 27 passed, on slack only
   * - S21
     - 9ca9acb
     - slice
     - sixth ECO round on S20, GDS and views
     - +2.0 (ECO, extracted)
     - 0
     - +16.3 (SS), +2.2 (FF)
     - 0
     - 0
     -
     - the swap round now also acts below the 5 ps setup margin, but found no LVT cell to swap on the worst paths: the launching flop of part_rx_syn[2] was kept by the hold guard; no sign-off run
   * - S22
     - 9ca9acb
     - slice
     - sixth ECO round on S20, GDS and sign-off
     - +1.8 (signoff)
     - 0
     - +16.3 (SS), +2.4 (FF)
     - 0
     - 0
     - 7,825.0
     - the swap round tries the cells kept by the hold guard one at a time (2 swapped, part_rx_syn[2] +20.0 ps by the ECO's timing); no slew miss, router-rule violation or lvs short; port skew 38.3 ps; IR 0.53%; SIGNOFF PASS with 27 passed on the committed configuration, recorded in place of S14f; adopted
   * - S23
     - 8336a11
     - slice
     - third to sixth ECO rounds again on S14f, GDS and sign-off
     - +1.8 (signoff)
     - 0
     - +16.3 (SS), +2.4 (FF)
     - 0
     - 0
     - 7,825.0
     - the committed flow's rounds 3 to 6 from S14f's rounds, 8 threads: final DEF and netlist identical to S22's; SIGNOFF PASS with 28 passed on a copy of the configuration
   * - S15
     - f1514c9
     - slice
     - global routing
     - -19.4 (global route)
     - -0.14
     - +2.2 (SS), -12.3 (FF), global route
     - 0
     -
     -
     - S14's flow with 7 free sites right of each of 4,200 pipeline flops at legalization (patch, not adopted); one bin over 85% against four, the densest unchanged at 88.8%; flops' spread 94.2 ps
   * - S16
     - a64bac8
     - slice
     - global routing, stopped
     -
     -
     -
     - overflow after 50 extra iterations
     -
     -
     - S14's tree routed with 0.45 of M2 and 0.30 of M3 held back (settings copy, not adopted)
   * - E6
     - 03769dc
     - match
     - one detailed pass, GDS and sign-off
     - -832.3 (signoff)
     - -261.7
     - -132.5 (SS), -168.3 (FF)
     - 10,769
     - 65,400
     - 12,047.1
     - the RTL with the replay and spanning-header mends from synthesis (65,060 cells), placed setup -59.7 ps; one pass left 324,733 violations; the ECO without repair; 140,455 router-rule violations, 1,377 lvs shorts, no open net, port skew 146.6 ps; SIGNOFF OPEN with 21 passed; a hold repair alone on its routed database (probe) took the hold buffers to 6.71% and left -168.0 ps at FF; the match's run in place of E5
   * - S24
     - 03769dc
     - slice
     - global routing, stopped (GRT-0183 in repair); with a full route in the repair step, detailed routing stopped (DRT-0222)
     - -22.3 (global route, with the route added)
     - -0.56
     - +9.6 (SS), -18.4 (FF), global route
     -
     -
     -
     - the committed flow from a clean export on a new machine, 8 threads; 44,267 cells at synthesis; the route added in the repair step kept as a patch, not adopted; rebuild stopped
   * - G1 to G5
     - b8571a8
     - match
     - global routing again on E6's tree, probes
     - -459.0 to -367.8 (global route)
     - -56.2 to -40.6
     - -127.6 (SS), global route
     - 10,769, 10,341
     -
     -
     - critical-net share (no change), routing by resistance (overflow 10,341, TNS -47.6 ns) and repair on the global routes; repair_design took WNS to -367.8 ps, repair_timing was stopped after 25 minutes in its first pass; G5, after E7, repaired E6's routes without routing by resistance (-501.7 ps)
   * - E7
     - b8571a8
     - match
     - global routing with slew repair, two detailed passes, GDS and sign-off
     - -695.5 (signoff)
     - -203.7
     - -145.2 (SS), -178.8 (FF)
     - 10,341 before the repair
     - 57,122
     - 12,262.7
     - E6's tree; routing by resistance and repair_design on the global routes (setup -331.0 ps there); two passes left 307,655 violations; 141,443 router-rule violations, 1,078 lvs shorts, DRC sample 13,112, 3,229 slew misses; SIGNOFF OPEN with 21 passed; worse than E5 in setup, hold, routing and DRC; the match's run in place of E6
   * - S25
     - b8571a8
     - slice
     - ECO's first round, lost with its machine
     - -42.4 (global route)
     - -0.79
     - -6.7 (SS), -12.0 (FF), global route
     - 0
     - 0
     -
     - S24's placement with the trim's unloaded buffers taken out and a route again in the repair step; detailed routing in 13 passes to no marker (3 h 23 min); the ECO's first round found setup -65.9 ps and its route stopped twice on DRT-1231; the machine was shut down in its third try, and the build folder with it
   * - E8
     - 5f6df13
     - match
     - global routing, probe
     - -389.0 (global route)
     - -193.0
     - -97.1 (SS), -134.7 (FF), global route
     - 10,376
     -
     -
     - E7's tree with six delay buffers on the message registers' clock leaves and scan inputs (commit dcdc293); the capture edge moved 123 ps, the worst path's data path 189 ps, so WNS on the global routes went from -331.0 to -389.0 ps and TNS from -39.5 to -193.0 ns; stopped in the first detailed pass, taken out again (1305f8c)
   * - T2
     - fbe6440
     - top
     - synthesis to the clock tree on the current RTL, trial
     - +0.6 (placement, ideal clocks)
     - 0
     - -12.5 (SS), -47.8 (FF), placement
     -
     -
     - 1,659.5 (synthesis)
     - slice abstracts from S25's placed database, E7's match views; insertion 669.5 ps, skew 235.3 ps after the tree, all of it E7's own tree; in global routing when its machine was shut down, build folder lost
   * - E9
     - 8b86f0d
     - match
     - GDS, views and sign-off, rebuilt from a clean export
     - -695.5 (signoff)
     - -203.7
     - -145.2 (SS), -178.8 (FF)
     - 10,341 before the repair
     - 57,122
     - 12,262.7
     - the committed flow from synthesis on a new machine, 8 threads on cores 0 to 6, 3 h 48 min to views; every stage and every sign-off figure equal to E7's (141,443 router-rule violations, 1,078 lvs shorts, DRC sample 13,112); SIGNOFF OPEN with 21 passed; the match's run in place of E7
   * - S26
     - 8e3db44
     - slice
     - ECO's third round, lost with its machine
     - -40.9 (ECO, third round's input)
     -
     - -4.4 (SS), ECO
     - 0
     - 0
     -
     - S25 built again from a clean export of 64f92bf with the ECO's six route tries; every stage through detailed routing equal to S25's; the ECO's first round routed to no marker in its third try, the second (swaps) left setup -56.1 ps and hold -4.2 ps; the machine was shut down in the third round, and the build folder with it
   * - E10
     - 8e3db44
     - match
     - GDS, views and sign-off, rebuilt from a clean export
     - -695.5 (signoff)
     - -203.7
     - -145.2 (SS), -178.8 (FF)
     - 10,341 before the repair
     - 57,122
     - 12,262.7
     - the committed flow from synthesis on another new machine (export of df01e38), 8 threads on cores 0 to 6, about 2 h 40 min to views; every stage and sign-off figure equal to E9's (141,443 router-rule violations, 1,078 lvs shorts, DRC sample 13,112); SIGNOFF OPEN with 21 passed; the worst path has -221.6 ps on its global routes, and three of its nets lose about 300 ps more to longer routed wires and slews; the match's run in place of E9
   * - T3
     - 4e22877
     - top
     - finish and ECO (threshold swaps), on the current RTL
     - -113.6 (ECO, on abstracts)
     - -0.84
     - -13.8 (SS), +2.5 (FF), ECO
     - 584
     - 9,983
     - 1,659.5 (synthesis)
     - abstracts written from S27's and E10's global-routed databases (estimates); setup +2.4 ps at placement, -24.0 ps on global routes, -143.0 ps at the finish; hold repair after the tree stopped at 1,756 buffers (RSZ-0060); seven detailed passes in 173 minutes; five top nets run on M2 in the match's north margin, which the abstract left open and E10's final wires use, so T3 cannot be signed off with the final views
   * - S27
     - aa71e4d
     - slice
     - ECO's third round
     - -40.9 (ECO, third round's input)
     -
     - -4.4 (SS), ECO
     - 0
     - 0
     -
     - export of df01e38 on another new machine, 8 threads on cores 7 to 14; every stage through the ECO's second round equal to S25's and S26's, detailed routing to no marker in 1 h 21 min; the third round's route was killed for memory beside the match's sign-off and the top's route, and resumed with ECO_FIRST_ROUND=3; its second route try was still at 1 violation after 60 passes when recorded
   * - T4
     - aa71e4d
     - top
     - detailed routing, on the current RTL
     - -36.4 (global route)
     - -0.24
     - +3.6 (SS), -67.9 (FF), global route
     - 287
     -
     - 1,659.5 (synthesis)
     - T3's flow with the slice's abstract stretched to its die and E10's hand-off views for the match; hold repair after the tree stopped at 1,756 buffers (RSZ-0060), hold -71.7 ps at FF after the tree
   * - E11
     - 5bfec67
     - match
     - ECO with repair and route, GDS, views and sign-off (a trial, not the run of record)
     - -744.0 (signoff)
     - -242.9
     - -94.9 (SS), -145.4 (FF)
     - 10,341 before the repair
     - 55,427
     - 12,459.4
     - export of ea45dc2, 8 threads on cores 0 to 6; every stage through detailed routing equal to E10's; the ECO repaired the 535 nets over the slew or capacitance limit and the hold below -130 ps, buffered scan_en and test_mode, and routed 3,186 nets again in two detailed passes (380,165 and 328,019 violations); sign-off OPEN with 143,114 router-rule violations, a DRC sample of 13,454, 1,030 lvs shorts and 330 slew misses at SS; a swap round after it (7,908 cells to SLVT, in a copy) gave -708.5 ps on its extraction and was stopped before its finish; worse than E10 in setup, routing and DRC, so E10's flow stays the match's
   * - T5
     - 5deb6ab
     - top
     - ECO on the final views and sign-off, on the current RTL
     - -145.8 (signoff)
     - -0.75 (ECO)
     - -24.4 (SS), -134.0 (FF)
     - 632
     - 12,473
     -
     - export of ea45dc2 with 4e64cf5's abstract rule, 8 threads on cores 0 to 14 at nice 5; abstracts of S28's and E11's global-routed databases, both stretched to their dies; hold repair after the tree stopped at 1,757 buffers (RSZ-0060); four detailed passes in 107 min (12,473 markers); on the abstracts, setup -158.7 ps and hold -2.9 ps (SS) and -44.8 ps (FF) at the finish; the ECO on S28's and E12's views swapped 572 cells to SLVT and 181 to RVT; sign-off of every check but lvs and record, after the relink with the hand-off abstracts: SIGNOFF PARTIAL (22 passed), 12,456 router-rule violations, DRC sample 11,644, 446 slew misses at SS, static drop 4.16%; hand-off views and clock table made (latest register 701.4 ps, block skew 248.8 ps at SS)
   * - S28
     - 5deb6ab
     - slice
     - GDS, views and sign-off, rebuilt from a clean export
     - -39.9 (signoff, output); -14.1 inside
     -
     - -7.7 (SS), -6.6 (FF)
     - 0
     - 0
     - 7,826.8
     - export of ea45dc2 (ECO routes stopped after 21 passes), 8 threads on cores 7 to 14; every stage through the ECO's second round equal to S25's to S27's; the third round's route stopped at 5 markers after 21 passes, the fifth routed them to none; ECO 3 h 20 min; SIGNOFF FAIL with slack and record failing (26 passed), no router-rule violation, lvs clean, no slew miss; wire length 457,310 um
   * - E12
     - 5deb6ab
     - match
     - GDS, views and sign-off, E11's routed database through the default ECO
     - -695.5 (signoff)
     - -203.7
     - -145.2 (SS), -178.8 (FF)
     - 10,341 before the repair
     - 57,122
     - 12,262.7
     - every sign-off figure equal to E7's and E10's; SIGNOFF OPEN with 21 passed; the match's run whose views T5 takes

Records of the runs that decided something are in this folder: :doc:`trial_synthesis`,
:doc:`placement`, :doc:`top_placed_setup`, :doc:`back_end_slice`, :doc:`back_end_match`,
:doc:`match_rtl_change`, :doc:`replay_mends` and :doc:`top_backend`, and the passes in :doc:`passes`.
