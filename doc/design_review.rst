Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in
writing it and who worked concrete cases through it. A second reading later added cases S1 to S6.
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
