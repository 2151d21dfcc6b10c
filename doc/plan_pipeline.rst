Pipeline and latency
====================

Each slice aligns its lanes continuously. From every beat ``t`` it forms the aligned half
``beat(t)[p..7]`` followed by ``beat(t+1)[0..p-1]``, where ``p`` is the ``rx_pos`` of the last
``rx_start``, and on TX it puts every beat back together from the same halves. The half that
begins at a start beat is half 0 of a flit, and the next one is half 1.

Cycles count from cycle 0, in which the slice's RX pins carry the beat two after the flit's start
beat. That beat completes half 1 for any ``rx_pos``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slice
     - Top
     - Match
   * - 0 to 2
     - RX register, bit-order reversal of mirrored slices, alignment (half 0 in cycle 1, half 1 in
       cycle 2), delay-line write
     - marker registers, flit lock
     -
   * - 2 to 4
     - received syndrome partials per half, fold, output register
     -
     -
   * - 5 to 7
     -
     - input register, syndrome sum, error position and magnitude per codeword
     -
   * - 8 to 11
     - both halves corrected in cycle 8, header bus out (half 0 in cycle 9, half 1 in 10), check-CRC
       partial out in cycle 11
     - ``lock`` out in cycle 10
     - headers in (cycles 10 and 11), sequence number, jam-log read
   * - 12 to 14
     -
     - check-CRC combine, ``crc_ok`` out in cycle 14
     - replay decision, carry selection
   * - 15 to 20
     -
     -
     - boundary tracker (two stages), compare lanes, masked compare, rule priority, actions and
       configuration out in cycles 20 and 21
   * - 21 to 25
     - delay-line read, actions in, rewrite (corrections applied again, replace, null), outgoing
       partials out in cycle 25
     - trigger pipeline, ``trig`` in cycle 24
     -
   * - 26 to 30
     -
     - CRC combine, CRC bytes' syndrome terms, parity solve, ``ins_data`` out in cycle 30
     -
   * - 31 to 34
     - CRC and parity inserted into half 1, inverse alignment and reversal, TX register
     -
     -

The beat two after the start beat leaves in cycle 34, so ``L = 34`` for every beat, and one cycle
of the limit of 36 is left. The earliest beat of a flit needs half 0 by cycle 31 and the next beat
needs half 1 by cycle 32, which the table gives.

The match waits for the next flit's half 0 for a header that spans into it. That half reaches the
match in cycle ``12 + gap``, and the last stage that can still use it leaves the actions in cycle 20,
so the gap tolerance is ``G = 4`` beats. A flit must be followed by the next one in sequence, within
``G``, for such a header to be compared.

Slice data is held three times. A flop pipeline carries the aligned halves to the correction. The
delay line, a circular buffer in the four 64x64 SRAMs (one for each lane's 64 bits), carries the same
halves from cycle 1 to the rewrite, addressed by a free-running cycle count so that its delay is
fixed. A second flop pipeline carries the rewritten halves to the insertion and the TX register.
Half 0 is held one stage longer than half 1 before the correction, so both are corrected in the same
cycle with the correction of cycle 7.
