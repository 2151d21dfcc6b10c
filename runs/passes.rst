Passes
======

The implementation was taken through the flow in passes, each with its own run ids (Runs). The
passes from the sixth on changed the standing figures of a level and are summarized here.

Sixth pass
----------

The top's trigger registers took their reset from register copies beside them, an RTL change after
the freeze, and the top was built again from synthesis (P12). The slice's ECO stage was rewritten
and repaired S4's setup by threshold swaps (S5), and the match's changed RTL was routed, streamed
and signed off (E3). The trigger path now closes, but the FEC decoder's crossings of the match still
miss setup by 171 ps, and P12's routing is dirtier than P11's, with its east match channel at 79%.
The match still cannot be routed. ``signoff``'s ``lvs`` on the top cannot run in this machine's
memory, with signoff 1.6d as before. The own wiring trace ``top_trace`` stands in and finds the
router's shorts. Nothing is signed off.

Seventh pass
------------

The match's datapath was placed in columns by DW bit, its compare reduced by groups of four columns
(an RTL change after the freeze), and its SRAM pairs moved next to the port registers at the west
and east edges. Its global-routing overflow fell from 94,977 to 15,088 (M5a) and its placed setup
from -51.0 ps to -39.3 ps, but the detailed router did not converge on those routes. Signed off
after one pass (E4), it misses setup by 744 ps against E3's 860 ps but has more router-rule
violations, so E3 still stands for the match. The FEC decoder copied into both match channels (F1)
closed the top's crossings at placement but did not fit the channels, and was not adopted.

Eighth pass
-----------

The top's ECO stage swapped the LVT cells on its setup and hold misses for their SLVT and RVT twins
in place (T1, now the stage's default), which took the top's setup from -170.6 ps to -130.6 ps and
its hold at SS from -41.4 ps to -18.7 ps without moving a cell. The slice took over S6's tree and
global-routing scripts (S7), and the crossings into the slice now split their hold as their setup is
split: the match and the top hold them 30 ps past their mean arrival, and the slice sees them change
no earlier (Physical design, Port budgets). On S7's global routes the slice's hold is +8.3 ps at SS
and -9.3 ps at FF, against -49.9 ps and -41.5 ps in S6, while RX paths miss setup by 59.5 ps. S7's
detailed routing converged as slowly as S6's (918 violations after 22 passes, stopped), because the
densest 10 um bins of the slice, at the RX edge and near the north corners, hold 88 to 91% cells,
100 to 185 of them hold delay cells. Capping those bins during placement (S8) only moved the
crowding, and pulling the RX registers to their pins (S9) left the five delay cells of the RX
inputs' 100 ps hold budget in front of them.

Ninth pass
----------

The slice was routed again (S14), and the ECO on its routes (S14e) now stands for the slice. Its RX
inputs are held from 50 ps before its mean arrival instead of 100 ps, since the routed top met hold
on every RX pin by at least 67.9 ps at FF (Physical design, Port budgets), and its hold is repaired
only on the global routes, after the clock's trims. S7's repair after the tree had left 466 of the
715 register pins fed straight by a delay cell with more than 20 ps to spare. Each trim now routes
the whole slice again, because the incremental route detoured the upper clock nets and made 6,230
flops 30 ps later or more (S10). On its global routes S14 met hold at both corners with 4.86% of the
cell area in delay cells, and its detailed routing came down to 55 markers in 24 passes (S7: 918
after 22). At sign-off, after the ECO's threshold swaps, it misses setup by 12.1 ps and hold by 8.9
ps at FF (S5: -0.7 and -40.5 ps of setup, -108.4 ps of hold in shift), has 10 slew misses (S5: 361),
passes IR (0.53% against 0.75%) and port skew, is recorded in place of S3, and keeps 50 router-rule
violations with 8 lvs shorts. The ECO's full repair on S14's routes (S14e), whose detailed route now
strips the net of a pin left without an access point and tries again, routed the whole slice again
in 21 passes to 48 markers. S14e meets hold at every corner, misses setup by 5.0 ps on 5 outputs and
has 27 router-rule violations, 4 lvs shorts and no DRC violation in the deck's sample, but 26 slew
misses and one port register 0.6 ps over the 50 ps port skew. S14e now stands for the slice.


Tenth pass
----------

A second round of the slice's ECO (S17) cleared the clock hotspot above the SRAM of lane 2 and took
the markers from 48 to 4, but its router sent a clock leaf of the delay line around the same SRAM
corner, and hold fell to -76.1 ps at FF. The slice's second round now only swaps cells in place
(S14f), which met setup, hold and the port skew at sign-off without moving a wire. T1 was streamed
again and signed off with S14f's views (T1f), where hold between slice 2 and the match misses by
93.4 ps at FF. The top's shift constraints now time ``scan_en`` and the hold of ``rst_n``, which T1
meets, and the top's abstract carries its M9 straps as supply pins. The bench gained cases for the
four rules that had none, and a review of the grown strip added rows G1 to G10 to the design review.
The flat timing and clock table checks were shown to fail on damaged parasitics in items that pass
undamaged.


Eleventh pass
-------------

The slice is signed off. Its ECO gained rounds that repair only the nets over the slew limit and
route the nets under the markers again, with the clock wires under them kept and the SRAMs' pinless
M4 edges blocked, and its swap rounds now also take setup below the ECO's margin. From S14f's 27
router-rule violations, 4 lvs shorts and 26 slew misses, two such rounds (S19d, S20) and a swap
round (S22) left none, and S22 gives SIGNOFF PASS with the committed configuration. T1 was streamed
again with S22's slice (T1g) and its figures did not change. The committed flow's rounds 3 to 6, run
again from S14f's rounds (S23), gave a database identical to S22's.


Twelfth pass
------------

The match's global routes were measured cut by cut, and a tenth of its wiring turned out to be scan
nets, which the tree stage had stitched by clock arrival across 30 um bands. Stitched cluster by
cluster in place order (M7), the chains took half the wire and the overflow fell from 15,088 to
9,404. Two moves of the SRAM pairs (M8, M9) gave no clear gain, since the nets that cross the pairs
come from pins behind them. One detailed pass on M7's routes, signed off as it stands (E5), replaced
E3 as the match's run, since E3 predates the compare's column groups. T1 was streamed again with
E5's match (T1e5), and trials of the top's M8 straps showed that moving them to the partitions'
middle row does not bring the static drop under the top's share.


Thirteenth pass
---------------

Three faults of the match's RTL were mended with bench cases that fail before the mend (a header
compared against a next flit that is not locked, copies within 9 cycles processed live, and ages
that wrapped after a jump of 513), and the specification's 9-cycle rule changed so that a copy
takes its original's record from the pipeline. The top's lock pin moved to cycle 10. The match was
laid out again from synthesis (E6) and signs off OPEN as E5 did, with setup 236 ps worse. The
build folder was lost with a change of machine, and the slice's rebuild from a clean checkout
stopped in global routing (S24), so the top was not built again. The hand-off now carries the
clock table by partition instance and sink group from the sign-off runs.



Fourteenth pass
---------------

The slice's global-routing stage now takes out the clock buffers that its trim leaves with no load
and routes the trimmed placement again before its repair, and the slice's rebuild from the
committed flow (S25) routed in detail to no marker; its ECO rounds had not finished when the pass
was recorded, so the top was still not built from the current RTL and the hand-off's clock table
did not run. The Makefile now gives each partition the router and ECO settings of its run of
record, so that ``make signoff`` rebuilds them as recorded. The match's global-routing stage now
routes its critical nets by resistance and repairs slew on the global routes, and its run from
E6's tree (E7) signs off with setup -695.5 ps, 137 ps better than E6 but 99 ps worse than E5, with
hold, router-rule violations and the DRC sample also worse than E5's. The README states the
present results once and leaves the story of each change to the run records.
