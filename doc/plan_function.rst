Function
========

Flit format
-----------

A flit is 256 bytes, numbered 0 to 255 in the order in which they are sent.
Byte ``b`` belongs to DW ``b div 4``, and byte ``4d`` is bits [31:24] of DW ``d``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - DWs
     - Content
   * - 0 to 235
     - 0 to 58
     - TLP bytes: TLPs and NOP DWs, continued from flit to flit
   * - 236 to 241
     - 59, first half of 60
     - Data-link payload. Bits [9:0] of bytes 236 and 237 (``{byte236, byte237}[9:0]``) hold the
       sequence number. The other DLP bits are passed and not read.
   * - 242 to 249
     - second half of 60, 61, first half of 62
     - CRC: CRC-A in bytes 242 to 245, CRC-B in bytes 246 to 249, most significant byte first
   * - 250 to 255
     - second half of 62, 63
     - FEC check bytes of the three codewords

Every flit carries a sequence number. The jammer never changes DLP bytes.

Lane striping
-------------

Byte ``b`` travels on lane ``b mod 16`` as lane byte ``b div 16``, so a flit takes 16 lane bytes on
every lane. At 8 lane bytes a beat, half 0 of a flit is lane bytes 0 to 7 and half 1 is lane bytes 8
to 15. Slice ``g`` carries lanes ``4g`` to ``4g+3``, which hold DWs ``4k+g`` for ``k`` = 0 to 15.
Local DW ``k`` of slice ``g`` is flit DW ``4k+g``, and half ``h`` holds local DWs ``8h`` to ``8h+7``.
The DLP, CRC and FEC bytes all lie in half 1.

On the RX and TX buses of group ``g``, bits ``[64l + 8i +: 8]`` carry lane byte ``i`` of the beat on
lane ``4g+l``, with ``i`` = 0 the first in time. Inside a slice an aligned half is 8 DWs of 32 bits,
local DW ``k mod 8`` in bits ``[32(k mod 8) +: 32]``, with lane ``4g`` in the DW's bits [31:24].

CRC
---

Two 32-bit CRCs protect the message ``M``, which is bytes 0 to 241 taken as a polynomial over GF(2)
with bit 7 of byte 0 as the highest power. There is no initial value, bit reflection or final XOR.

.. list-table::
   :header-rows: 1

   * - CRC
     - Generator (hexadecimal, x^32 implied)
     - Value
     - Bytes
   * - CRC-A
     - 04C11DB7
     - ``(M x^32) mod G_A``
     - 242 to 245
   * - CRC-B
     - 1EDC6F41
     - ``(M x^64) mod G_B``
     - 246 to 249

Equivalently, bytes 0 to 245 form a codeword of ``G_A``, and bytes 0 to 249 with bytes 242 to 245
taken as zero form a codeword of ``G_B``. A flit passes its CRC check when both hold after FEC correction.

FEC
---

The 256 bytes form three interleaved Reed-Solomon codewords over GF(2^8), with the field polynomial
x^8 + x^4 + x^3 + x^2 + 1 and alpha = 02 (hexadecimal). Codeword ``c`` holds bytes ``b`` with
``b mod 3 = c`` at position ``j = b div 3``: codeword 0 has 86 bytes, codewords 1 and 2 have 85.
Byte values are field elements with bit 7 as x^7. For each codeword

``S0 = sum of byte(j)`` and ``S1 = sum of byte(j) * alpha^j``,

and a valid codeword has ``S0 = S1 = 0``. The check bytes are the two highest positions of each
codeword: bytes 252 and 255 for codeword 0, 250 and 253 for codeword 1, 251 and 254 for codeword 2.

Decoding, for each codeword:

.. list-table::
   :header-rows: 1

   * - Syndromes
     - Result
   * - ``S0 = 0`` and ``S1 = 0``
     - no error
   * - both non-zero, ``alpha^j = S1 / S0`` with ``j`` below the codeword's length
     - one error at position ``j``, magnitude ``S0``: correctable
   * - any other
     - uncorrectable

A flit with an uncorrectable codeword fails, exactly as one that fails its CRC check after
correction.

On a rewritten flit, the jammer computes the CRC over the rewritten bytes 0 to 241, then the two
check bytes of each codeword so that all three syndromes are zero.

TLPs
----

The TLP bytes of consecutive flits form one DW stream, in which DLP, CRC and FEC bytes take no
part. A TLP starts at a DW boundary. Its first DW (header DW0) gives its length:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of DW0
     - Meaning
   * - Type
     - [31:24]
     - 00 (hexadecimal) is a NOP DW, one DW long and never compared
   * - header size
     - [29] (Type bit 5)
     - 0: 3 DWs, 1: 4 DWs
   * - payload present
     - [30] (Type bit 6)
     - 1: the header is followed by ``Length`` DWs of payload
   * - Length
     - [9:0]
     - payload DWs, 0 meaning 1,024

A TLP is therefore 1 DW (NOP), or 3 to 1,028 DWs. Because every other TLP is at least 3 DWs long,
at most one non-NOP TLP starts in each aligned triple of DW slots (DWs ``3t`` to ``3t+2`` of a flit,
``t`` = 0 to 19; triple 19 holds DWs 57 and 58 only).

The **carry** of a flit is the number of DWs of a TLP that began in an earlier flit and still
remain at DW 0 of this flit (0 when a new TLP or NOP starts at DW 0).

Framing
-------

The boundary tracker knows where TLPs start only while it is **framed**, that is, while it has a
carry for the flit. The carry state is the tuple (carry, null carry, carried replace), where the
carried replace is a replace action of a TLP that began earlier and whose target DW lies in this
flit (valid, rule, version and DW position). The top keeps two carry states, each with the number
that it applies to and a valid bit:

* The **live carry** is the state at the end of the last framed new flit, applying to the number
  after it, ``E``. A framed replay of ``E - 1`` sets it too.
* The **replay carry** is the state at the end of the last framed replayed flit, applying to the
  number after that flit. A framed replay replaces it only when the replay carry is not valid or
  the number after the replayed flit lies nearer ``E`` than the number it applies to, so a replay
  that starts again from an older number never moves it back.

For a good, locked flit with number ``s`` the carry state is chosen in this order:

#. a skipped number above the lowest one (see Jam log and replay): the flit is passed untouched;
#. a replay whose record has a valid rewrite part: the logged carry state;
#. the live carry, if it is valid and applies to ``s``;
#. the replay carry, if it is valid and applies to ``s``;
#. a replay whose record has a valid carry: the logged carry state;
#. the first flit after reset, if it is marked with ``rx_sds``: carry 0, nothing carried;
#. otherwise the flit is unframed: it is not rewritten, and its record (if written) is not valid.

The first flit after reset is the first flit whose start the top sees after reset, whatever its
kind. When the groups disagree on that flit's start beat, whether a later flit counts as the first
is left free. An ``rx_sds`` on any later flit, after a retrain, gives no carry, because the link keeps its
sequence numbers and a TLP can continue across the retrain. Neither carry is cleared by an
unframed flit, a failed flit or a loss of lock. Each is cleared by reset, and when the number it
applies to falls 512 or more behind ``E``. A link that starts afresh is reset by the exerciser
through ``rst_n``.

Rules and actions
-----------------

The rule table holds ``RULES`` rules in two versions. The RTL is built with ``RULES`` = 4, the value
chosen by trial synthesis (run S1). The accepted range is 4 to 16, and the throughput does not
depend on the count. The rule fields and their indexes are listed in the interface document
(Interface, Rule table).

A non-NOP TLP **hits** rule ``r`` when rule ``r`` is valid and ``(hdr xor value) and mask`` is zero
over the 128 bits of its header DW0 to DW3, where the header DWs are the four DWs of the DW stream
from the TLP's start (for a 3-DW header, DW3 is the DW after the header). The lowest-numbered rule
that hits is taken, under the version in force at the TLP's DW0.

.. list-table::
   :header-rows: 1

   * - Action
     - Effect on the TLP's DWs
   * - none
     - the DWs are kept; only the trigger acts
   * - replace
     - DW number ``target`` of the TLP (0 is DW0) becomes ``(old and not mask) or (value and mask)``,
       with the replace value and mask of the same rule and version; nothing if the TLP is shorter
   * - null
     - every DW of the TLP, in this flit and the following ones, becomes 00000000 (a NOP DW)

A header **spans** when any of its four compared DWs lies in the next flit (a 3-DW header at DW 56
spans). A spanning header is compared only when the next flit is locked, its received and corrected
sequence field is one higher (whether or not that flit later passes its CRC), and the gap before it
is at most ``G`` beats (see Pipeline and latency). Otherwise it is passed unmatched, and trigger bit 12 pulses.

A flit is **rewritten** when it is good, the tracker is framed at its start, and at least one of its
DWs is replaced or nulled. A rewritten flit leaves with its FEC corrections applied, its DWs
rewritten, a new CRC and new FEC check bytes. Every other flit leaves exactly as it arrived,
errors included.

Configuration
-------------

Configuration arrives as vendor-defined messages (VDMs) among the TLPs. A configuration message is
a TLP of exactly 5 DWs that lies wholly in one flit, in the format given in the interface document
(Interface, Configuration messages). A message is applied as received, and rules act on it as on
any other TLP.

A message is applied only in a good flit while the tracker is framed, and only if the flit is new
or is a replay whose record shows no earlier processing. The first two messages of a flit, in DW
order, are applied or refused. A message is recognized by its DW0 (Type 74, Length 1), DW1[7:0] and
DW2. A message whose DW1 or DW2 lies in the next flit is recognized only when that flit is compared
for a spanning header, and is then refused. An unknown operation is one other than 1 or 2, and an
unknown field is 11 or above. A commit ignores the rule and field of DW3. A message that is refused
or ignored pulses trigger bit 13: a third or later message, one that spans into the next flit, a
write to a rule at ``RULES`` or above or to an unknown field, an unknown operation, and a write
refused as below.

Writes go to the inactive version. A commit makes the inactive version active for every TLP whose
DW0 lies in a later flit, and the previous version becomes inactive. After a commit, writes are
refused until 511 new flits have passed, so that a replay always finds the version under which it
was logged. The first write after that starts from the contents that the previous version had.
Reset clears both versions (every rule invalid) and makes version 0 active.
Reset clears every field of both versions to 0, so a field that is not written after reset
compares as 0.

Jam log and replay
------------------

The expected sequence number ``E`` and the window depth ``W`` track new flits. ``W`` counts the
numbers below ``E`` that the log may hold, up to 511, and is 0 after reset. For a good, locked flit
with number ``s`` and ``d = (E - s) mod 1024``:

.. list-table::
   :header-rows: 1

   * - Case
     - Kind
     - Effect
   * - ``W = 0``, or ``d = 0``
     - new
     - processed live, record ``s`` written, ``E = s + 1``, ``W`` counts up by 1
   * - ``W > 0`` and ``d`` from 512 to 1023
     - new, ahead of ``E``
     - as above, but ``E`` jumps: ``W`` counts up by the jump ``(s - E) mod 1024 + 1``, and the
       numbers from the old ``E`` to ``s - 1`` are marked skipped
   * - ``W > 0``, ``d`` from 1 to 511, ``s`` not skipped
     - replay
     - record ``s`` read, and taken as not valid if ``d > W``. With a valid rewrite part the logged
       rewrite is repeated and nothing is written. Otherwise the flit is processed live (see
       Framing for its carry) and, if framed, its record is written
   * - ``W > 0``, ``d`` from 1 to 511, ``s`` the lowest skipped number
     - replay
     - processed live as if its record were not valid, and its record is written (not valid if
       the flit is unframed). The skipped range then starts at ``s + 1``
   * - ``W > 0``, ``d`` from 1 to 511, ``s`` a higher skipped number
     - replay
     - passed untouched, nothing logged, and a message in it is neither applied nor refused. It
       raises trigger bit 15 alone. The receiver cannot take it before the lower skipped numbers

The skipped range is one range from its lowest to its highest number. A later jump extends it up to
the number below the new flit. It is dropped when its lowest number falls 512 or more behind ``E``.

A flit that fails (uncorrectable FEC or CRC) gets no number. It writes no record and leaves ``E``,
``W``, the skipped range and both carries as they are, so its replay finds its carry in the live or
replay carry, or arrives as the lowest skipped number. Loss of lock keeps the same state. Reset
clears ``E``, ``W``, the skipped range and both carries. The log itself is not cleared: ``W`` keeps
every record written before reset out of use.

The log is read in pipeline cycle 11, and the record is complete and written in cycle 20 (see
Pipeline and latency). Every flit whose start all four groups show in one beat counts as read, with
its sequence field as received, corrected by FEC when the flit is locked, whether it was locked,
failed or wrote a record. A replay started by the transmitter's replay timer can follow its
original at any distance. A replay whose number was read fewer than 9 cycles before therefore sees
the record of every earlier flit of its number as if that record had been written in the cycle of
its read. It takes that flit's carry state, version and spanning result from the pipeline instead
of the log. Where the nearest earlier flit of its number writes no record (it failed, was not
locked, was a higher skipped number passed untouched, repeated its own logged rewrite, or was a
replay processed live while unframed), the next earlier record in flight stands, or else the record
in the log. A copy thus leaves with the earlier pass's rewrite and applies no configuration message
a second time. The 9-cycle rule concerns replays (``d`` from 1 to 511) only. A flit with ``d`` = 0 is new, also
after a failed read of its number.

A record of 32 bits is kept for each of the 1,024 numbers, in bank ``s[1:0]`` at address
``s[9:2]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - rewrite part valid (the flit was processed while framed and good)
   * - [1]
     - carry valid
   * - [12:2]
     - carry in (0 to 1,027)
   * - [13]
     - null carry: the TLP carried in is being nulled
   * - [14]
     - carried replace valid
   * - [18:15]
     - carried replace rule
   * - [19]
     - carried replace version
   * - [25:20]
     - carried replace DW position in this flit (0 to 58)
   * - [26]
     - version in force for TLPs that start in this flit
   * - [27]
     - spanning header hit: the TLP that starts in this flit and continues into the next one hit a rule
   * - [31:28]
     - that rule

A replay with a valid rewrite part repeats the compare of every header that lies wholly in the flit
under the logged version, takes the spanning header's result from the record, and applies the
logged carries. The previous version is still held (see Configuration), so the rewrite is the same.

Flit lock
---------

The top watches the four groups' markers. A flit is **well formed** when all four groups show
``rx_start`` in the same beat with the same ``rx_pos``, every beat that holds a byte of the flit is
valid in all four groups, no group shows ``rx_start`` in the beat before its start beat, and no
group shows another ``rx_start`` in a later beat that holds a byte of the flit, except in the beat
of its last byte at the same position, for ``rx_pos`` above 0. A start in that beat at another
position is a violation of the flit that ends there. Any other start inside a flit is a violation
of both flits. Any disagreement between groups is a violation. A flit is **locked** when it is well formed. A violation ends the flit in which it is seen, which
is then not locked, and the next well-formed flit is locked again, the first flit after reset
included. Groups disagree when ``rx_valid`` or ``rx_start`` differ in any beat, or ``rx_pos`` or
``rx_sds`` differ in a start beat. A disagreement in a beat that two flits share is a violation of
both. A start that not all four groups show in one beat begins no flit. It is not read, and it is
never the next flit of a spanning header. A flit that is not locked is not corrected, logged or
rewritten, and leaves ``E``, ``W``, the skipped range and both carries as they are.

Trigger
-------

The trigger bits are listed in the interface document (Interface, Trigger).

Bit 15 marks good replays only. A flit that fails during a replay raises bit 14 alone. A replay with
a valid record repeats bits 0 to 11, the logged spanning hit included, and never raises 12 or 13.
The write lockout counts new flits, one for each, whatever the jump of ``E``. Writes are refused
in the 511 new flits after the commit flit and accepted from the 512th. A replay
processed live uses the active version. A replace counts as a rewrite even when the value is
unchanged.
