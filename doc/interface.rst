Interface
=========

Douro-JAM has one clock, ``clk``, and one reset, ``rst_n``. Every port is sampled or driven at the
rising edge of ``clk``. Bit layouts and the flit format are in the specification (Function).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low
   * - ``rx{g}_data``
     - in
     - 256
     - RX beat of lane group ``g`` (lanes ``4g`` to ``4g+3``), ``g`` = 0 to 3
   * - ``rx{g}_valid``
     - in
     - 1
     - the beat carries data
   * - ``rx{g}_start``
     - in
     - 1
     - a flit begins in this beat, at lane byte ``rx{g}_pos``
   * - ``rx{g}_pos``
     - in
     - 3
     - lane byte at which the flit begins; read only with ``rx{g}_start``
   * - ``rx{g}_sds``
     - in
     - 1
     - the flit that begins in this beat is the first of a data stream; read only with
       ``rx{g}_start``
   * - ``tx{g}_data``, ``tx{g}_valid``, ``tx{g}_start``, ``tx{g}_pos``, ``tx{g}_sds``
     - out
     - 256, 1, 1, 3, 1
     - the RX beat of the same group, exactly ``L`` cycles later, rewritten where the flit is
   * - ``trig``
     - out
     - 16
     - trigger events, one cycle each (Trigger)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizer; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44, 44
     - scan chains: 8 per slice, 8 in the match partition, 4 in the top

RX contract
-----------

- ``rx{g}_valid`` is high in every beat that holds a byte of a flit. It may be low in any other beat,
  for any number of beats.
- A flit occupies 16 consecutive lane bytes from lane byte ``rx{g}_pos`` of its start beat, so it
  ends in the beat after the start beat (``rx{g}_pos`` = 0) or in the second beat after it.
- The next flit begins either right after it (packed): in the beat in which the flit ends, at the
  same ``rx{g}_pos`` when it is above 0, or for ``rx{g}_pos`` = 0 in the next beat. Or it begins in
  a later beat at any position.
- All four groups show the same ``rx{g}_valid``, ``rx{g}_start``, ``rx{g}_pos`` and ``rx{g}_sds``.
  Traffic that breaks this contract is passed, but not locked (Function, Flit lock).

TX behaviour
------------

Every RX beat appears on TX exactly ``L = 34`` cycles later. ``tx{g}_valid``, ``tx{g}_start``,
``tx{g}_pos`` and ``tx{g}_sds`` are copies of the RX signals. Lane bytes that belong to a flit carry
the flit's outgoing bytes: the received bytes, or the rewritten ones for a rewritten flit. Lane bytes
of a valid beat that belong to no flit leave unchanged while the ``rx{g}_pos`` of the last start
stays the same. Bytes before the first start after reset and bytes of beats with ``rx{g}_valid`` low
are not specified. Throughput is one flit per two cycles at every gap, with no back-pressure.

The **gap** between flits ``n`` and ``n+1`` is the number of beats by which the start of flit
``n+1`` comes later than the beat two after flit ``n``'s start beat (0 when packed). A header that
spans into flit ``n+1`` is compared when that gap is at most ``G = 4`` beats.

Rule table
----------

Each of the ``RULES`` rules has these fields in each of its two versions (Function, Rules and
actions). The index is the field index of a configuration write.

.. list-table::
   :header-rows: 1

   * - Field
     - Index
     - Bits
     - Meaning
   * - match value
     - 0 to 3
     - 32 each
     - expected header DW0 to DW3
   * - match mask
     - 4 to 7
     - 32 each
     - 1 where the header bit is compared
   * - control
     - 8
     - [0] valid, [2:1] action, [6:3] target, [7] trigger enable, [11:8] trigger bit
     - action 0: none, 1: replace, 2: null, 3: none
   * - replace value
     - 9
     - 32
     - kept in every slice
   * - replace mask
     - 10
     - 32
     - kept in every slice

Configuration messages
----------------------

A configuration message is a vendor-defined message of 5 DWs (Function, Configuration):

.. list-table::
   :header-rows: 1

   * - DW
     - Content
   * - DW0
     - Type 74 (hexadecimal), Length 1
   * - DW1
     - bits [7:0] are 7F (hexadecimal)
   * - DW2
     - 4A414D31 (hexadecimal)
   * - DW3
     - [31:28] operation (1 write, 2 commit), [27:24] rule, [23:20] field index
   * - DW4
     - data of a write

Trigger
-------

Each bit of ``trig[15:0]`` is high for one cycle for a flit, in the flit's trigger cycle, which is
24 cycles after the RX beat two after the flit's start beat.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
   * - 0 to 11
     - the rule taken for a TLP of the flit (the lowest that hits) has its trigger enabled with this
       trigger bit (a rule's trigger bit 12 to 15 selects nothing)
   * - 12
     - a header that spans into the next flit was passed unmatched
   * - 13
     - a configuration message was refused or ignored
   * - 14
     - the flit failed (uncorrectable FEC or CRC) while locked
   * - 15
     - the flit is a replay

Reset
-----

``rst_n`` reaches the logic through four registers: two synchronizer stages in the top, which
``rst_n`` clears at once, one reset pipeline register in the top, and one register at each
partition's ``rst_n`` pin (the top's own logic has an equal one). The logic is held in reset at every
rising edge at which the last of these registers holds 0, so reset takes hold at the third edge after
``rst_n`` falls and the first RX beat taken is the one sampled at the 5th rising edge after ``rst_n``
rises. The minimum assertion is 4 cycles of ``clk``. Because the synchronizer clears at once, the
fall of ``rst_n`` reaches the last register in two edges and its rise in four, so an assertion of
``n`` cycles holds the logic in reset at ``n + 2`` rising edges, and the minimum, one cycle for
each of the four registers, gives six. With ``test_mode`` = 1 the synchronizer is bypassed and each
partition holds its reset inactive.

Reset clears, at every level together, the pipelines' valid bits, lock, the tracker, the live and
replay carries, the skipped range, the expected number and the window depth, and both rule
versions. The jam log's contents stay, and
the window depth keeps them out of use. A beat that is in the pipeline at an edge at which the logic
is held in reset is lost: its TX copy has ``tx{g}_valid`` = 0. While reset is in force, and until the
first beat taken after it reaches TX, ``tx{g}_valid``, ``tx{g}_start``, ``tx{g}_pos`` and
``tx{g}_sds`` are 0, and ``trig`` is 0 until the trigger cycle of the first flit taken. A flit with a
beat in the pipeline at an edge held in reset is lost with its trigger bits. Beats that reach TX
before a reset takes hold carry their outgoing bytes. The bytes of a flit that a group does not
carry whole are not specified on TX. No RX beat is taken while reset is in force.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - jam-log read and write to one single-port bank in one cycle
     - the read goes first; the write waits in a one-entry buffer and is written in the next cycle,
       which never holds a read because reads are at least two cycles apart; a read of a record that
       is still in the pipeline or in the buffer takes it from the bypass
   * - flit whose number was read fewer than 9 cycles before
     - a replay takes the record of the earlier flit of its number from the pipeline, as if written,
       so a copy leaves with that pass's rewrite and applies no message again (Function, Jam log
       and replay)
   * - flit whose number was read 9 cycles before or earlier, with that record still in flight
     - the read returns the in-flight record (bypass), so the flit sees the record as if written
   * - configuration write against a compare of the same rule
     - no conflict: compares use the active version, writes go to the inactive one
   * - commit in flit ``n``
     - TLPs whose DW0 lies in flit ``n+1`` or later use the new version; the rest keep the old one
   * - more TLP starts than compare lanes
     - cannot happen: one lane per aligned triple of DW slots, and every non-NOP TLP is at least
       3 DWs long
   * - header whose tail arrives after a gap above ``G``
     - passed unmatched, trigger bit 12
   * - two configuration messages in one flit
     - both applied or refused, in DW order, and a write after a commit is refused. A third and
       later one is ignored with trigger bit 13

Partition ports
---------------

Partition ports are registered at both ends, and every signal between levels takes one whole cycle.
The cycle column counts from cycle 0, the cycle in which the slice's RX pins carry the beat two
after the flit's start beat, and gives the cycle in which the sender's output register holds the
value. The receiver's input register holds it one cycle later.

Slice ``jam_slice`` (instances ``u_slice0`` to ``u_slice3``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Cycle
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - clock; reset, synchronous, active low, registered at the pin
   * - ``slice_id``
     - in
     - 2
     - static
     - slice number; ``slice_id[1]`` = 1 reverses the RX and TX bit order (mirrored slices)
   * - ``rx_data``, ``rx_valid``, ``rx_start``, ``rx_pos``, ``rx_sds``
     - in
     - 256, 1, 1, 3, 1
     - every beat
     - RX beat from the group's top ports (``rx_data`` bit-reversed at the top for slices 2 and 3)
   * - ``tx_data``, ``tx_valid``, ``tx_start``, ``tx_pos``, ``tx_sds``
     - out
     - 256, 1, 1, 3, 1
     - every beat
     - TX beat to the group's top ports
   * - ``part_rx_valid``, ``part_rx_syn``
     - out
     - 1, 48
     - 4
     - partial syndromes of the received flit, codeword ``c`` in bits ``[16c +: 16]``, S1 in the upper byte
   * - ``fix_valid``, ``fix_pos``, ``fix_mag``
     - in
     - 3, 21, 24
     - 7
     - correction per codeword ``c``: valid, position ``j`` in ``fix_pos[7c +: 7]``, magnitude in
       ``fix_mag[8c +: 8]``
   * - ``hdr_valid``, ``hdr_half``, ``hdr_sds``, ``hdr_data``
     - out
     - 1, 1, 1, 256
     - 9 (half 0), 10 (half 1)
     - corrected aligned half to the match partition
   * - ``part_chk_valid``, ``part_chk_crc``
     - out
     - 1, 64
     - 11
     - check-CRC partial of the corrected flit, CRC-A in [63:32], CRC-B in [31:0]
   * - ``act_valid``, ``act_half``, ``act_rewrite``, ``act_op``, ``act_rule``
     - in
     - 1, 1, 1, 16, 40
     - 20 (half 0), 21 (half 1)
     - actions for the half's 8 DWs: ``act_op[2k +: 2]`` (0 keep, 1 replace, 2 null) and
       ``act_rule[5k +: 5]`` (rule in [3:0], version in [4]); ``act_rewrite`` marks a rewritten flit
   * - ``cfg_valid``, ``cfg_version``, ``cfg_rule``, ``cfg_field``, ``cfg_data``
     - in
     - 1, 1, 4, 1, 32
     - 20 and 21
     - replace-table write: field 0 value, 1 mask
   * - ``part_tx_valid``, ``part_tx_syn``, ``part_tx_crc``
     - out
     - 1, 48, 64
     - 25
     - partial syndromes and CRC of the rewritten flit, CRC and FEC bytes taken as 0
   * - ``ins_data``
     - in
     - 32
     - 30
     - flit DW ``60 + slice_id`` with the new CRC and FEC bytes; slice 0 uses bits [15:0]
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     -
     - scan

Each slice partial is taken over the slice's own DWs, as if the slice were slice 0:
``P = sum over k of DW'(k) x^(128(15-k)) mod G`` for the CRCs, where ``DW'(k)`` is local DW ``k``
with the bytes outside the partial's byte set taken as 0. The byte sets are bytes 0 to 245 for the
CRC-A check, bytes 0 to 241 and 246 to 249 for the CRC-B check, and bytes 0 to 241 for both outgoing
CRCs. Syndrome partials are the codewords' sums over the slice's bytes with their true positions
``j``, over every byte for the check and with bytes 242 to 255 taken as 0 for the outgoing flit.

Match ``jam_match`` (instance ``u_match``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Cycle
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - as for the slice
   * - ``hdr{g}_valid``, ``hdr{g}_half``, ``hdr{g}_sds``, ``hdr{g}_data``
     - in
     - 1, 1, 1, 256
     - 9, 10
     - the four slices' header buses
   * - ``crc_ok``
     - in
     - 1
     - 14
     - the flit passed FEC and CRC
   * - ``lock``
     - in
     - 1
     - 10
     - 0 for a flit that all four groups started in one beat, with ``rx_valid`` high or low, and
       that is not locked; 1 in every other cycle
   * - ``act{g}_valid``, ``act{g}_half``, ``act{g}_rewrite``, ``act{g}_op``, ``act{g}_rule``
     - out
     - 1, 1, 1, 16, 40
     - 20, 21
     - actions to slice ``g``
   * - ``cfg_valid``, ``cfg_version``, ``cfg_rule``, ``cfg_field``, ``cfg_data``
     - out
     - 1, 1, 4, 1, 32
     - 20 for the flit's first message, 21 for its second
     - replace-table writes, to every slice
   * - ``evt_trig``
     - out
     - 16
     - 21
     - trigger bits of the flit
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     -
     - scan

Top combine
-----------

The top adds the four slices' syndrome partials (XOR), decodes each codeword, and sends the same
correction to every slice. It combines the CRC partials in Horner form,
``((P0 x^32 + P1) x^32 + P2) x^32 + P3 mod G``, for each CRC. For the check, a flit passes when both
results are zero. For the outgoing flit, CRC-A is the result times ``x^-80`` and CRC-B the result
times ``x^-48``, modulo their generators. The top then adds the CRC bytes' terms to the outgoing
syndromes and solves each codeword for its two check bytes.
