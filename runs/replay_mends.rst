Replay and spanning-header mends
================================

Three faults of the match partition's RTL were found against the specification, each with a bench
case that fails on the RTL before the mend and passes after it. The specification's 9-cycle rule
was changed at the same time (Function, Jam log and replay). The match was then laid out again from
synthesis (E6), and the slice was rebuilt from a clean checkout on a new machine (S24, Back end of
the slice, Rebuild on a new machine).

Faults and their cases
----------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Bench case, and its first miss on the RTL before the mend
   * - A header that spans into a flit that is not locked is compared against it
     - ``tail_ok`` in ``jam_match_lanes`` held the next flit's presence and number but not its lock,
       which reached the match only in the next flit's cycle 14
     - ``gaps``, headers at DW 56 to 58 at gaps 0 to 4 into a next flit unlocked four ways:
       ``cycle 829 trig expected 1000 seen 0008``
   * - A copy 2 to 8 cycles after a pass of its number is processed live, so it loses the rewrite or
       applies a commit twice
     - the ``recent`` term in ``jam_match_replay`` took the record as not valid for any read within
       9 cycles of another of the same number, on the argument that a replay follows a NAK, which
       does not hold for a replay timer
     - ``replay_rules`` and ``failed_replay``, copies at every distance from 2 to 8 cycles:
       ``cycle 2977 trig expected 8000 seen 8010`` (a commit applied twice),
       ``cycle 1743 trig expected 8002 seen 8000`` (a rewrite lost)
   * - A carry or the skipped range 511 behind ``E`` survives a jump of 513
     - each age was ``(s + 1 - number) mod 1024`` after the jump, so 511 + 513 wrapped to 0
     - ``replay``, live carry, replay carry and skipped range across the jump:
       ``cycle 3638 trig expected 0000 seen 0200``

The reference model had the third fault too, and took its expected outcome from the specification
once changed. Two corners of the first fault were found while it was mended, each with its own
case in ``gaps``: a next flit whose start beat has ``rx_valid`` low in every group reached no slice,
so the match compared the header against the flit after it, and a start shown by only some groups
in the beat before a flit kept that flit's first half off the header bus. The specification now
makes such a flit not well formed (Function, Flit lock), and a probe showed that a start inside a
flit left neither flit processed in the RTL while the model locked the inner one. The model follows
the specification there now, with three cases in ``lock``.

Mends
-----

- The top sends ``lock`` in cycle 10 (``lock_delay[8]``, cycle 14 before), 0 exactly for a flit that
  all four groups started and that is not well formed, so the match learns of a next flit that no
  slice took. The match shifts it through ``lock_chain[15:11]``, and ``tail_ok`` needs the lock of
  the stage that the next flit has reached. That gates the compare, trigger bit 12 and the
  recognition of a message with DW1 or DW2 in the next flit. ``lock_fix`` keeps its value and cycle.
- ``jam_flit_lock`` keeps one more beat of ``rx_start`` and judges a flit whose start beat follows a
  start not well formed.
- ``jam_match_replay`` finds, in cycle 12, the nearest earlier flit of the same number that writes
  a record (the previous flit under both CRC outcomes, or the flits in cycles 16, 18 and 20) and
  takes its rewrite bit and carry. The version, the null and replace carries and the spanning hit
  are taken from that flit's stages as they complete, so the copy is logged and applies no message.
- Each age is the 11-bit sum of the distance behind ``E`` before the update and the jump.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (0b00201)
     - After (3cd6047)
   * - match cells at synthesis (by hand, ABC delay 800)
     - 64,934
     - 65,060
   * - bench runs passing on the new cases
     - 8 of 12 (``gaps``, ``replay``, ``failed_replay``, ``replay_rules`` fail)
     - 12 of 12
   * - reference model self-test
     - 44 checks
     - 50 checks, all passing
   * - pipeline Murphi model
     - 4,848 states, the old rule
     - 79,735 states, no error; with the bypass off, a copy two cycles behind reads an old record
   * - ``signoff run --only lock,design,bench,coverage,mutants`` at every level
     - passed
     - passed at every level, 5 checks each

The replay model of the messages (``replay.m``) has no pipeline timing and was run again unchanged:
15,599,030 states, no error, in 258 s. The match's sign-off of its new layout (E6, Back end of the
match) passes equivalence, gate-level simulation, the bench, coverage and mutants. The top was not
laid out or signed off again on the new RTL.
