Models of the replay rules
==========================

The replay rules of the jam log and the log's pipeline are checked by two Murphi models, which
Rumur turns into verifiers. You run both with ``make model`` in ``model/murphi`` (Debian package
``rumur``). The target fails when a model finds an error, leaves a case unreached, or runs past
five minutes on four threads. Both models hold the rule changes listed below. Each change is a
constant at the top of its model, and setting it to false brings back the earlier rule and its
counterexample.

The reference model and the bench cases follow the changed rules, and every case under Cases for
the testbench is checked by the bench run ``replay_rules``. A bench run that fails on the RTL is
listed among the open sign-off items with its reason.

Replay model
------------

The replay model holds the link's go-back-N replay as the jammer sees it. The transmitter sends new
flits within its window and replays from a NAKed number, or from the oldest unacknowledged flit when
its replay timer expires. The receiver accepts good flits in order, NAKs the first bad or missing
one, and returns a cumulative ack, and the ack or nak waits in the return path while newer flits go
out. The jammer holds ``E``, ``W``, the log, the live carry, the carry selection, the failed-flit
rules, the two rule versions with commit and write lockout, and the flit lock.

Every flit is sent through the jammer to the receiver with one of four events:

.. list-table::
   :header-rows: 1

   * - Event
     - Jammer
     - Receiver
   * - clean
     - good
     - good
   * - failure before the jammer
     - fails its CRC, passed unchanged
     - bad
   * - failure after the jammer
     - good, processed and logged
     - bad
   * - loss of lock
     - violation, not well formed
     - bad, and the link retrains, so the next flit carries ``rx_sds``

A reset of the jammer starts a fresh link at number 0 and keeps the log's contents.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - sequence numbers
     - 8
     - 1,024
   * - replay range, window depth ``W``, write lockout
     - 3
     - 511
   * - transmitter window
     - 3 flits
     - 511 flits
   * - rules, versions
     - 1 rule, 2 versions, actions keep, null and replace
     - ``RULES``, 2 versions
   * - flit contents
     - no new TLP, a TLP that runs into the next flit (its replace target lies there), a write or a
       commit
     - any

The model checks the following. A message that a state does not expect is an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Error when
   * - data
     - an accepted flit differs from an earlier pass of its number that wrote or repeated a valid
       record, or a TLP is rewritten in one accepted flit and not in the next
   * - ownership of the carry
     - a flit is framed with a carry that does not belong to its number, or two carries for one
       number differ
   * - order
     - the receiver accepts a flit that the transmitter did not send under that number
   * - configuration
     - a message is applied twice, or an accepted flit that the jammer framed carries a message
       that was never applied or refused
   * - window
     - a record out of use is read (every record outside the window is marked stale)
   * - messages
     - an ack, nak or sequence number that no state expects
   * - deadlock
     - a state with no move

Every number is shifted so that the oldest unacknowledged flit is 0, so every wrap position is seen
by the arithmetic of each state. The review's cases are reached as cover points, and an unreached
one fails the run: a replay from its record after newer flits (R4), a reset with valid records in
the log and a flit lost to a loss of lock (R7), a configuration applied on the replay of a lost flit
(1), a replace carried from the record alone (3), a write refused after a commit and a replay under
the inactive version (4), a continuing TLP framed after retraining (5), and a flit failing during a
replay of a valid record (6).

The model leaves out headers that span two flits (the logged spanning hit and the gap tolerance
``G``), TLPs longer than two flits, more than one TLP or message in a flit, the trigger, and the
compare itself (every header matches the one rule). The replay timer does not expire while an ack
or nak waits, which keeps the run under five minutes. Change 6 below was found in a run without that
limit, which did not finish.

The run explores 15,599,030 states and fires 102,336,734 rules in 167 s on four threads, with no
error.

Pipeline model
--------------

The pipeline model runs the jam log cycle by cycle. A flit's number is registered at the end of
its cycle 10, the log is read in cycle 11, and the record is complete and written in cycle 20. The
log has four single-port banks, bank ``s[1:0]``, two numbers a bank in the model. A read and a write
to one bank in one cycle are served read first, and the write waits in the bank's one-entry buffer
and is written in the next cycle. A read returns the youngest record of its number in flight, at
any stage from cycle 11 to cycle 20, else the buffered record of its address, else the bank. Flits
arrive at most one every two cycles, after any gap, and with any number, so every replay distance
and both cycle phases are seen. There are no stalls.

The model checks that every read returns the latest record written or in flight for its number,
that no completed record is lost, that the buffer never overflows, and that a buffered write is
never drained in a cycle that reads its bank. It reaches a read and a write meeting in one bank,
and a read taken from a record in flight. It leaves out the cycles before the read and the contents
of a record, which it tracks only as the latest or an older one. Each flit may or may not write a
record. The run explores 79,735 states in about a second, with no error. With ``BYPASS_EARLY`` set
to false, so that a read finds no record younger than cycle 20, it fails on a copy two cycles
behind its original.

Findings
--------

Each counterexample below was found with the changes above it in the table already made. The
trace numbers are the model's.

.. list-table::
   :header-rows: 1

   * - Id
     - Counterexample
     - Rule change
   * - M1
     - After reset, flit 0 carries ``rx_sds`` and a configuration write. It is not locked, because no
       flit came before it, so the write is never applied and no flit of the stream is framed. After
       a loss of lock the first well-formed flit is not locked either: when it is the tail of a
       nulled TLP, or a replay of a logged flit, the receiver accepts it unrewritten. Repeated, such
       flits, which the receiver takes and the jammer never sees, move the jammer's window away from
       the link until a record out of use is read.
     - A flit is locked when it is well formed.
   * - M2
     - After reset, flit 0 fails, flit 1 starts a TLP that runs into flit 2 and is passed unframed,
       and the link retrains. Flit 2 arrives with ``rx_sds`` and is framed with carry 0, so the
       tail of the TLP is parsed as headers.
     - Carry 0 at ``rx_sds`` applies only to the first flit after reset. After a retrain the flit
       takes the live carry, the replay carry or its record, or it is unframed.
   * - M3
     - Flits 0 (write of a null rule), 1 (commit) and 2 (a TLP that is nulled) are accepted. The
       timer replays flit 0, an ack ends the replay, and new flit 3 carries the TLP's tail. The live
       carry now applies to flit 1, so flit 3 is unframed and its tail is not nulled. In a second
       trace flit 4 is lost, flit 5 reloads ``E`` and clears the live carry, and the replay of flit 4
       finds no carry.
     - The live carry applies to ``E`` and is changed only by a framed new flit, or by a replayed
       flit just below ``E``. A separate replay carry holds the end of the last framed replayed
       flit. Neither is cleared by an unframed or failed flit, only by reset or when its number
       falls 512 behind ``E``.
   * - M4
     - Flit 1, with a configuration write, is lost to a loss of lock, and flit 2 reloads ``E`` with
       ``W`` = 1. The replay of flit 1 lies outside the window, is processed live and applies the
       write. Its next replay lies outside the window too and applies the write again.
     - A flit ahead of ``E`` adds its jump to ``W`` and marks the numbers it skips. A replay of the
       lowest skipped number is processed as if its record were not valid, and the skipped range
       then starts one higher. A replay of a higher skipped number is passed untouched and logs
       nothing, since the receiver cannot take it before the lower one. The range is dropped when
       it falls 512 behind ``E``.
   * - M5
     - Flits 0 to 2 fill the window. Flit 0 is corrupted after the jammer, and its replay fails at
       the jammer, which numbers it 3 and moves ``E`` to 4. The next replay of flit 0 is then 4
       behind, counts as new and reloads ``E``. The replay of flit 1 then applies its write a second
       time, or records of the previous lap come back into use.
     - A failed flit gets no number. It writes no record and leaves ``E``, ``W`` and both carries
       alone. Its replay finds its carry in the live or replay carry, or arrives as a skipped
       number.
   * - M6
     - Flit 1 starts a replaced TLP and fails, flit 2 is passed unframed, and the replays of flits 0
       and 1 set the replay carry to flit 2. The timer restarts the replay at flit 0, which sets the
       replay carry back to flit 1, the replay of flit 1 fails, and the replay of flit 2 is
       unframed.
     - The replay carry only moves forward: a replayed flit replaces it only when its successor is
       nearer ``E``.
   * - M7
     - In the pipeline model, flit 5 and its replay come two cycles apart. The replay's read in
       cycle 11 comes before flit 5's record is complete, so no bypass can return it.
     - A replay whose number was read fewer than 9 cycles earlier takes the record of every earlier
       flit of its number from the pipeline, as if it had been written in the cycle of the read,
       because a timer replay can follow its original at any distance. The pipeline model checks
       that the read bypasses every record in flight of its number.

The pipeline model also shows that forwarding from a bank's write buffer is never used. The buffer
is drained in the cycle after a collision, and the next read comes two cycles after the last one,
so the bypass of the record in flight serves every read of a number being written.

Under the changed rules the record's carry-valid bit always equals its rewrite-valid bit, and the
rule that a replay takes the carry from a record whose rewrite part is not valid is no longer used.

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - S1, a message in a flit that failed and is replayed good is applied once
     - confirmed with M3, M4 and M5 changed; M4 and M5 refute it under the earlier rules
   * - S2, an odd gap makes a log read and write meet in one bank
     - confirmed: packed flits never meet, an odd gap does, and the one-entry buffer never
       overflows
   * - S3, a replace carried into the next flit is repeated on a replay that starts there
     - confirmed with M6 changed
   * - S4, a write after a commit keeps the version that a replay needs
     - confirmed: a lockout one flit shorter fails, so 511 new flits is the least that holds
   * - S5, after a retrain a continuing TLP is framed from its carry
     - confirmed with M1 and M2 changed; M2 refutes it under the earlier rules
   * - S6, a flit failing during a replay leaves a valid record
     - confirmed, and with M5 a failed flit writes nothing at all

Decisions
---------

The models needed these rules, which the specification left open.

.. list-table::
   :header-rows: 1

   * - Question
     - Rule taken
   * - a failed flit right after an unlocked flit
     - it gets no number, as after reset
   * - the log read and write cycles
     - read in cycle 11, record complete and written in cycle 20
   * - the receiver's answer to a bad or missing flit
     - one nak for the expected number, then silence until that number arrives good
   * - a violation's effect on the far receiver
     - the flit is bad there too, and the link retrains
   * - a message in a pass that is passed untouched as a higher skipped number
     - it is neither applied nor refused on that pass

Two known limits remain. When the first flit after reset fails or is lost, no later flit can give
the jammer a carry, so nothing is rewritten until the next reset.

The skipped range is dropped when its lowest number falls 512 behind ``E``, while its higher
numbers can still lie within the window. After a jump of 511, a replay of such a number reads the
record of the previous lap, or one written before a reset, and repeats it. The model cannot reach
this, because its transmitter window of three flits allows no jump as long as half the number
space. The ``replay`` run shows it as the rule stands (a jump of 511 and replays of three numbers
from inside the dropped range). Dropping the range when its highest number falls 512 behind ``E``
would close the gap, but that rule has not been model-checked and is not made.

Cases for the testbench
-----------------------

Each case starts from reset, numbers from the first flit of the fresh link, and lists the changed
rule's outcome.

.. list-table::
   :header-rows: 1

   * - Id
     - Flits and events
     - Expected outcome
     - Bench run
   * - M1a
     - 0 (``rx_sds``) writes rule 0 with a null action, 1 commits, 2 holds a TLP that matches
     - flit 0 is locked and framed with carry 0, both messages are applied, the TLP in flit 2 is
       nulled
     - ``replay_rules``
   * - M1b
     - 0 and 1 configure a null rule, 2 starts a matching TLP that runs into 3, 3 has ``rx_valid``
       low in its second beat, 3 is sent again without ``rx_sds``
     - the resent flit 3 is locked, and the TLP's DWs in it are nulled
     - ``replay_rules``
   * - M2
     - 0 fails its CRC, 1 starts a TLP that runs into 2, the link retrains, 2 carries ``rx_sds``
       and payload that looks like a matching header
     - flit 2 is passed unchanged, no header in it hits
     - ``replay_rules``, with flit 3 failing in place of flit 0
   * - M3a
     - 100 writes a null rule, 101 commits, 102 starts a matching TLP that runs into 103, 100 is
       resent alone, then 103 is sent
     - the TLP's DWs in 103 are nulled
     - ``replay_rules``
   * - M3b
     - 102 starts a nulled TLP that runs into 103, 103 is malformed, 104 is sent, then 103 and 104
       are resent
     - the resent 103 nulls the TLP's tail, and 104 is framed
     - ``replay_rules``
   * - M4
     - 100, then 101 with a write is malformed, 102 is sent, 101 is resent twice
     - the write is applied once, trigger bit 13 stays low, both passes of 101 leave the same
     - ``replay_rules``
   * - M5
     - 511 flits from 100 are outstanding, 100 leaves corrupted after the jammer, its replay fails
       its CRC at the jammer, then 100 and 101 (with a write) are resent twice
     - every resent flit is a replay (trigger bit 15), and the write is applied once
     - ``replay_rules``
   * - M6
     - 100 commits, 101 starts a replaced TLP whose target is in 102 and fails, 102 is sent, 100
       and 101 are resent, then 100, 101 (failing) and 102 are resent
     - the target DW in the last 102 is replaced
     - ``replay_rules``
   * - M7
     - 100, then 100 again packed two cycles later, then 100 again nine cycles after the second
     - the second and third flits are replays (trigger bit 15) that leave as the first did, the
       second with the first's record taken from the pipeline
     - ``replay_rules``
