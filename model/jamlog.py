# Jam log and replay

from typing import NamedTuple, Optional

from framing import CarryState, MESSAGES_PER_FLIT, TRIG_CONFIG, TRIG_FAIL, TRIG_REPLAY, frame_flit

SEQUENCE_MODULUS = 1024
HALF_RANGE = 512
WINDOW_LIMIT = 511


class Record(NamedTuple):
    rewrite_valid: bool = False
    carry_valid: bool = False
    carry: int = 0
    null: bool = False
    replace: Optional[tuple] = None
    version: int = 0
    span_hit: bool = False
    span_rule: int = 0

    def pack(self):
        word = int(self.rewrite_valid)
        word |= int(self.carry_valid) << 1
        word |= (self.carry & 0x7FF) << 2
        word |= int(self.null) << 13
        if self.replace is not None:
            rule, version, position = self.replace
            word |= 1 << 14
            word |= (rule & 15) << 15
            word |= (version & 1) << 19
            word |= (position & 63) << 20
        word |= (self.version & 1) << 26
        word |= int(self.span_hit) << 27
        word |= (self.span_rule & 15) << 28
        return word

    @classmethod
    def unpack(cls, word):
        replace = None
        if word >> 14 & 1:
            replace = ((word >> 15) & 15, (word >> 19) & 1, (word >> 20) & 63)
        return cls(bool(word & 1), bool(word >> 1 & 1), (word >> 2) & 0x7FF, bool(word >> 13 & 1),
                   replace, (word >> 26) & 1, bool(word >> 27 & 1), (word >> 28) & 15)

    def state(self):
        return CarryState(self.carry, self.null, self.replace)


class JamLog:
    """1,024 records in four banks of 256, bank s[1:0] at address s[9:2]."""

    def __init__(self):
        self.banks = [[None] * 256 for _ in range(4)]

    def read(self, number):
        word = self.banks[number & 3][number >> 2]
        return None if word is None else Record.unpack(word)

    def write(self, number, record):
        self.banks[number & 3][number >> 2] = record.pack()


class Outcome(NamedTuple):
    kind: str
    number: Optional[int]
    record: str
    carry_source: str
    state: Optional[CarryState]
    frame: object
    trig: int
    notes: tuple

    @property
    def framed(self):
        return self.frame is not None


class Carry(NamedTuple):
    state: CarryState
    number: int


class ReplayControl:
    """Expected number, window depth, skipped range, live and replay carries, and the per-flit decisions."""

    def __init__(self, table, log=None):
        self.table = table
        self.log = log or JamLog()
        self.reset()

    def reset(self):
        self.expected = 0
        self.depth = 0
        self.live = None
        self.replay = None
        self.skipped = None

    def behind(self, number):
        return (self.expected - number) % SEQUENCE_MODULUS

    def is_skipped(self, number):
        if self.skipped is None:
            return False
        low, high = self.skipped
        return (number - low) % SEQUENCE_MODULUS <= (high - low) % SEQUENCE_MODULUS

    def _move(self, number, jump):
        """Return the count of numbers by which a new flit moves E."""
        return (number - self.expected) % SEQUENCE_MODULUS + 1 if jump else 1

    def _drop_carries(self, count):
        # A carry 511 behind E lies 1,024 behind after a jump of 513, which reads as 0, so the
        # distance is taken before the move and the whole move is added to it
        if self.live is not None and self.behind(self.live.number) + count >= HALF_RANGE:
            self.live = None
        if self.replay is not None and self.behind(self.replay.number) + count >= HALF_RANGE:
            self.replay = None

    def _advance(self, number, jump):
        count = self._move(number, jump)
        if jump:
            low = self.expected if self.skipped is None else self.skipped[0]
            self.skipped = (low, (number - 1) % SEQUENCE_MODULUS)

        # Drop the range when its lowest number falls 512 behind
        if self.skipped is not None and self.behind(self.skipped[0]) + count >= HALF_RANGE:
            self.skipped = None
        self.expected = (number + 1) % SEQUENCE_MODULUS
        self.depth = min(self.depth + count, WINDOW_LIMIT)

    def good_flit(self, number, dws, sds, next_dws, first=False):
        notes = []
        self.table.notes = notes
        distance = self.behind(number)

        # Classify the flit and take its record
        record = None
        taken = "none"
        if self.depth == 0 or distance == 0:
            kind = "new"
        elif distance >= HALF_RANGE:
            kind = "jump"
        elif self.is_skipped(number) and number != self.skipped[0]:
            kind = "skipped"
        else:
            kind = "replay"
            if self.is_skipped(number):
                taken = "lowest skipped"
            elif distance > self.depth:
                taken = "outside"
            else:
                record = self.log.read(number)
                taken = "valid" if record is not None and record.rewrite_valid else "not valid"
        is_new = kind in ("new", "jump")

        # Choose the carry state
        live = True
        version = self.table.active
        usable = record if taken in ("valid", "not valid") else None
        if kind == "skipped":
            source, state = "held", None
        elif usable is not None and usable.rewrite_valid:
            source, state, version, live = "log", usable.state(), usable.version, False
        elif self.live is not None and self.live.number == number:
            source, state = "live", self.live.state
        elif self.replay is not None and self.replay.number == number:
            source, state = "replay carry", self.replay.state
        elif usable is not None and usable.carry_valid:
            source, state = "log carry", usable.state()
        elif first and sds:
            source, state = "sds", CarryState()
        else:
            source, state = "unframed", None

        # Drop the carries that the move of E leaves 512 or more behind
        if is_new:
            self._drop_carries(self._move(number, kind == "jump"))

        trig = 0 if is_new else 1 << TRIG_REPLAY
        frame = None
        if state is not None:
            logged_span = usable.span_rule if (not live and usable.span_hit) else None
            frame = frame_flit(dws, state, version, self.table, logged_span=logged_span,
                               next_dws=next_dws if live else None, live=live)
            trig |= frame.trig

            # Apply configuration messages
            for index, message in enumerate(frame.messages):
                if message["hit"]:
                    notes.append("configuration message hit a rule")
                if index >= MESSAGES_PER_FLIT or message["spans"]:
                    trig |= 1 << TRIG_CONFIG
                elif not self.table.apply(message["operation"], message["data"]):
                    trig |= 1 << TRIG_CONFIG

            # Write the record of a flit processed live
            if live:
                span = frame.spanning
                span_hit = span is not None and span["rule"] is not None
                self.log.write(number, Record(True, True, state.carry, state.null, state.replace, version,
                                              span_hit, span["rule"] if span_hit else 0))

            # Move the carries on
            following = (number + 1) % SEQUENCE_MODULUS
            if is_new or following == self.expected:
                self.live = Carry(frame.end, following)
            if not is_new and (self.replay is None or self.behind(following) < self.behind(self.replay.number)):
                self.replay = Carry(frame.end, following)
        elif is_new or taken == "lowest skipped":
            self.log.write(number, Record(version=version))

        # Narrow the skipped range past its lowest number
        if taken == "lowest skipped":
            low, high = self.skipped
            self.skipped = None if number == high else ((number + 1) % SEQUENCE_MODULUS, high)
        if is_new:
            self._advance(number, kind == "jump")

        self.table.flit_end(is_new)
        return Outcome(kind, number, taken, source, state, frame, trig, tuple(notes))

    def failed_flit(self):
        self.table.flit_end(False)
        return Outcome("failed", None, "none", "none", None, None, 1 << TRIG_FAIL, ())
