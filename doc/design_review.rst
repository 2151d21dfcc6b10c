Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in
writing it and who worked concrete cases through it. A second reading later added cases S1 to S6.
After trial synthesis the partitions came out 1.5 times (slice) and about 2.4 times (match) their
planned area, and the frozen strip is 931.338 by 97.2 um against about 600 by 98 um. A review of
that grown strip, made from the runs' records, added cases G1 to G10.
Each row gives the failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Bench runs are named by their ``+test`` plusarg (Top-level testbench).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four compare lanes a half-flit lose most small TLPs: back-to-back 64-bit memory reads start 15
       TLPs a flit, and 7 pass unmatched.
     - serious
     - One compare lane for each aligned triple of DW slots, 20 a flit. Every non-NOP TLP is at least
       3 DWs, so no TLP is missed. ``RULES`` is set by trial synthesis.
     - ``test=dense`` (every 3-DW and 4-DW header matched); match cell count at trial synthesis
   * - R2
     - Half 0 reaches the correction before its fix, so an error in byte 20 reaches the match
       uncorrected and the flit fails its CRC check.
     - serious
     - Half 0 is held one more stage and both halves are corrected together.
     - ``test=dense`` (a correctable error in each half of a matching flit)
   * - R3
     - With a fixed rewrite cycle, a header whose tail comes after a short RX gap misses its rewrite.
     - serious
     - One fixed latency ``L`` = 34 for every beat, with the rewrite placed where the latest
       tolerated action arrives, giving a gap tolerance ``G`` = 4. A later tail is passed unmatched
       and signalled on trigger bit 12.
     - ``test=gaps`` (gaps of ``G`` and ``G+1`` under a spanning header); the latency figure, equal in
       every run
   * - R4
     - A replayed flit framed with the live carry misreads the tail of an older TLP as new headers.
     - serious
     - The jam log keeps each flit's carry, and a replay is framed from its record. A separate
       replay carry, which only moves forward, frames a replay whose record is not valid (M3, M6).
     - replay Murphi model; ``test=replay``; ``test=replay_rules`` (cases M3a, M3b, M6, M7)
   * - R5
     - A record of rule and ordinal per rewrite cannot hold eight rewrites of one flit.
     - serious
     - The record keeps what a repeated compare cannot recover, and the compare is repeated under
       the logged version. The record fields are in the specification (Jam log and replay).
     - ``test=replay`` (a flit with eight rewrites, replayed and compared with its first pass)
   * - R6
     - After an uncorrectable error in a Length field, the next flits are parsed from a wrong carry,
       rewritten and sent with a valid CRC.
     - serious
     - An unframed state, entered on reset, on a failed flit and on loss of lock, in which nothing
       is rewritten.
     - ``test=lock`` (Length field error, loss of lock); ``test=reset`` (reset inside a long TLP)
   * - R7
     - After 1,024 flits every number lies in the replay window, so a flit after a short loss of lock
       takes stale rewrites.
     - serious
     - Serial-number comparison: only 1 to 511 behind is a replay, and only records written since
       reset or the last reload count (window depth ``W``).
     - replay Murphi model with wrap; ``test=replay``
   * - R8
     - A rule change at a flit boundary compares a spanning TLP under the new rule and rewrites its
       first part with the old one.
     - serious
     - Two rule versions with a commit. A TLP uses the version in force at its DW0, and the actions
       carry that version.
     - ``test=config`` (a commit between the parts of a spanning header, a replay after a commit)
   * - R9
     - The top's combine logic with x^32, x^64 and x^96 matrices fills 75 to 96% of two 10 um
       channels.
     - serious
     - Horner form with three copies of the x^32 matrix per CRC, 12 um channels beside the match, and
       the outer port registers in the outer channels.
     - top cell count at trial synthesis; placed channel utilization
   * - R10
     - The first partition outlines are too small for the cells and SRAMs at 52% and 54%.
     - serious
     - Outlines come from trial synthesis.
     - trial synthesis area; placed utilization per partition
   * - R11
     - A 250/450/250 ps split of a crossing fails by about 130 ps once uncertainty, derates and the
       port-register window are counted.
     - serious
     - 200 ps in each partition and 400 ps of top wire, with the derates and the window inside the
       split. The crossings into the slice split their hold too, 30 ps held by the sender (Physical
       design, Port budgets).
     - partition SDCs; crossing paths timed at placement
   * - S1
     - A configuration message in a flit that first failed its CRC is seen only in its replay, which
       the decoder ignores, so it is never applied.
     - serious
     - A replay whose record has no valid rewrite part is processed live, configuration included,
       and its record is then written. A replay with a valid record applies nothing. The replay model
       showed this incomplete after a jump of the expected number or a failed first replay (M4, M5),
       so a jump now marks the numbers it skips and a failed flit gets no number.
     - replay Murphi model; ``test=config``; ``test=replay_rules`` (cases M4, M5)
   * - S2
     - An odd RX gap shifts the flit phase, so a jam-log read and a record write can meet in one
       single-port bank.
     - serious
     - Reads go first. The write waits in a one-entry buffer of its bank, which forwards to reads.
     - pipeline Murphi model with odd gaps; ``test=gaps``
   * - S3
     - A replace whose header is in one flit and whose target DW is in the next one is lost when the
       replay starts at the second flit.
     - serious
     - The record holds the carried replace (rule, version, DW position) and the spanning header's
       result in place of per-lane hit bits, which a repeated compare reproduces.
     - replay Murphi model; ``test=replay``
   * - S4
     - A configuration write after a commit overwrites the version that a replay still needs.
     - serious
     - After a commit, writes are refused and signalled until 511 new flits have passed. The logged
       null carry is always applied.
     - replay Murphi model; ``test=config``
   * - S5
     - After retraining, the first flit of the new data stream is tracked with a carry of zero,
       although a TLP continues into it.
     - serious
     - Loss of lock keeps the expected number, the window and both carries. Carry 0 at ``rx_sds``
       is taken only by the first flit after reset (M2). A later flit takes the live carry, the
       replay carry or its record, or is unframed. A fresh link start is a reset.
     - replay Murphi model; ``test=lock``; ``test=replay_rules`` (cases M1a, M1b, M2)
   * - S6
     - A flit that fails its CRC during a replay invalidates a good record or takes the expected
       number forward.
     - serious
     - A failed flit gets no number. It writes no record and leaves the expected number, the window
       and both carries alone (M5).
     - replay Murphi model; ``test=failed_replay``; ``test=replay_rules`` (case M5)
   * - G1
     - The FEC decoder stands once, in the east match channel, so each of its stages crosses the
       match in the cycle of its own logic. T1 misses setup by 130.6 ps from the logarithm registers
       into slice 0's ``fix_pos`` copies, with every cell SLVT and 250 ps on two repeater spans
       (165.0 ps over the match, 85.4 ps over slice 1). Scaled to the planned spans, those would
       take about 132 ps, so the grown strip accounts for most of the miss.
     - serious
     - One more register stage after the position logic, so that the positions cross the match and
       slice 1 in a cycle without logic: either ``L`` = 35 with ``G`` = 4, or ``L`` = 34 with ``G``
       = 3. Both stay within the architecture's 35. This is an RTL change after the freeze in the
       top and the slice, with T1's report as its reason, and it has not been made. F1's copy of the
       decoder in both match channels overfilled them.
     - pending ``jam_top:slack`` and ``top-placed-setup`` (T1); after the change, ``test=gaps`` and
       the latency figure
   * - G2
     - Both clock limits fail. The own clock table on S22, E5 and T1e5 puts the latest flop at
       713.7 ps (match) against 595 ps, and the skew across the hierarchy at 242.1 ps at SS against
       100 ps. The trunk reaches the partition pins within its planned 250 ps (P12). The grown
       partitions are the cause: a slice's flops sit up to 398 ps behind its pin and the match's up
       to 471 ps on E3's routes and 714 ps on E5's, against 200 ps planned, and the four slices alone span 105.3 ps.
     - serious
     - Route the match first (G4), since it holds the latest flop and 242.1 ps of the skew. Then
       balance the trunk against the current views, at FF as well as at SS and with a finer step
       than 24 ps, and bring each slice's own spread under 80 ps.
     - pending ``clock-table`` and ``match-clock``, by the own clock table (S22, E5, T1e5)
   * - G3
     - The header crossings from a slice into the match keep a minimum delay of 0 ps at both ends
       (slice ``hdr_*`` outputs, match ``hdr{g}_*`` inputs), so neither level holds anything for the
       offset between the partitions' mean clock arrivals (up to the 100 ps skew limit) or for the
       derate on clock paths that part at the port. At FF slice 2's mean is 64.5 ps ahead of the
       match's. T1 timed with S14's views misses hold by 96.5 ps at FF from ``u_slice2/hdr_sds``
       into ``u_match/hdr2_sds`` (484 endpoints), and flat timing in shift by 110.3 ps into the
       match's east inputs.
     - serious
     - Reserve a hold share for these crossings, as R11's fix did for the crossings into the slice,
       and count the skew across the hierarchy in the crossing budget. Until then the trunk must
       hold the partitions' means together at FF as well as at SS.
     - pending ``jam_top:slack`` and ``flat-timing`` (T1, S14e, E3)
   * - G4
     - At the fixed height the match is 241.056 by 97.2 um, 2.5 times as wide as high, so its wiring
       runs along the strip on M2 and M4, the only horizontal layers that it owns (593 mm of x span
       against 215 mm of y on E3's placement). Global routing leaves 15,088 overflow with the
       datapath in columns (M5a) and 9,404 once the scan chains are stitched in place order (M7),
       and no detailed route of the match converges.
     - serious
     - None by the outline, which is frozen, and partitions route on M1 to M5 only. What remains is
       fewer long horizontal wires from the RTL, which is an architecture change that needs a review
       of its own.
     - pending ``match-back-end``, ``jam_match:routing`` and ``jam_match:slack`` (M5a, M7, E5)
   * - G5
     - The top misses its share of the static drop: 4.31% on VDD and 3.84% on VSS against 2.25% at
       384.8 mW (P12). The longer strip is not the cause, since each 50 um has its own bumps. The
       power density is: 4.25 W/mm2 against the plan's 2.6 W/mm2, and the grid estimate of the
       specification assumed 150 mW and ten cuts a layer where the grid keeps three rows.
     - serious
     - Size the M8 and M9 mesh for the measured power, with full via stacks under the strap nearest
       each partition's middle supply row, where the solver draws its current.
     - pending ``jam_top:ir`` (P11, P12)
   * - G6
     - Repeaters stand only in channels, so a net that crosses the match has one span of about 250
       um of M6 against about 110 um planned, and about five times the planned RC. T1 has 495 pins
       over the slew limit, the worst (668.7 ps) on a repeater of such a net.
     - moderate
     - Route the longest crossings of the match on the wider M6 width of the layer's width table,
       first the decoder's positions (G1) and the nets that miss slew. Repeater sites over the match
       would change its floorplan and pins.
     - pending ``jam_top:electrical:slew/*`` (T1)
   * - G7
     - Because a crossing of the match costs about 200 ps, every top stage that must meet its logic
       in one cycle stands beside the match. P12 moved slice 3's syndrome captures into the east
       match channel, which reached 78.9%, and detailed routing left 12,541 markers there.
     - moderate
     - Move cones with slack from the east match channel into the outer channels (50.4% and 65.7%),
       and reserve room for the repeaters and hold buffers that land later. P11's 68.9% left 2,806
       markers.
     - pending ``top-routing``, ``jam_top:routing``, ``jam_top:drc`` and ``top-trace`` (P12)
   * - G8
     - The lane order at the edges holds, since a mirrored slice reverses its bit order, but the
       lane positions do not fit a PCS of the planned width: the 16 RX lanes are centred from 24.6
       to 898.6 um, with 304.2 um between lanes 7 and 8, and lane 15 lies 335 um east of its planned
       place.
     - moderate
     - None for the block, whose outline is frozen. The integration notes give the x window of
       every lane at both edges (Integration notes, Connections), for a PCS placed at the block's lane pitch.
     - not covered; a comparison of the hand-off LEF's RX and TX pin windows with the PCS abstracts,
       once those exist
   * - G9
     - The strip is 9.6 times as long as high against about six in the requirements. At a ratio of
       six the same area would be about 737 by 123 um. This shape is the common cause of G1, G4, G6,
       G7 and G8. No limits file of the repository holds the outline, so the lock check cannot see a
       change of it.
     - moderate
     - None at this stage, because the outline was frozen with the RTL (a8fbb62). A later outline
       should start from about 123 um of height.
     - pending ``strip-outline``
   * - G10
     - Every scan port is on the west edge, so the chains of the match and of the east slices reach
       ``scan_out`` across up to about 900 um. In ``func`` the top gives ``scan_out`` 200 ps outside
       the block, and T1 misses that by 22.9 ps from ``u_match/scan_out[6]`` to ``scan_out[38]``.
     - minor
     - Place the scan ports of slices 2 and 3 and of the match's east chains on the east edge, which
       changes the interface, or give ``scan_out`` in ``func`` a written exception, since it carries
       no data there and ``shift`` times it at 100 MHz.
     - pending ``jam_top:slack`` (T1)
