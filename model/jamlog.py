# Jam log and replay

from typing import NamedTuple, Optional

from framing import CarryState, MESSAGES_PER_FLIT, TRIG_CONFIG, TRIG_FAIL, TRIG_REPLAY, frame_flit

SEQUENCE_MODULUS = 1024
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
    carry_source: str
    state: Optional[CarryState]
    frame: object
    trig: int
    notes: tuple

    @property
    def framed(self):
        return self.frame is not None


class ReplayControl:
    """Expected number, window depth, live carry and the per-flit decisions."""

    def __init__(self, table, log=None):
        self.table = table
        self.log = log or JamLog()
        self.reset()

    def reset(self):
        self.expected = 0
        self.depth = 0
        self.good_depth = 0
        self.live = None
        self.last_number = None

    def _advance(self, number, good):
        self.expected = (number + 1) % SEQUENCE_MODULUS
        self.depth = min(self.depth + 1, WINDOW_LIMIT)
        self.good_depth = min(self.good_depth + int(good), WINDOW_LIMIT)

    def _in_window(self, number, notes):
        distance = (self.expected - number) % SEQUENCE_MODULUS
        inside = self.depth > 0 and 0 < distance <= self.depth
        if inside != (self.good_depth > 0 and 0 < distance <= self.good_depth):
            notes.append("window depth differs when failed flits are not counted")
        return inside

    def good_flit(self, number, dws, sds, next_dws):
        notes = []
        self.table.notes = notes
        distance = (self.expected - number) % SEQUENCE_MODULUS
        record = None
        if self.depth == 0 or distance == 0:
            kind = "new"
            self._advance(number, True)
        elif distance >= 512:
            kind = "reload"
            self.expected = (number + 1) % SEQUENCE_MODULUS
            self.depth = 1
            self.good_depth = 1
        else:
            kind = "replay"
            if self._in_window(number, notes):
                record = self.log.read(number)
        is_new = kind != "replay"

        # Choose the carry state
        live = True
        version = self.table.active
        if record is not None and record.rewrite_valid:
            source, state, version, live = "log", record.state(), record.version, False
        elif self.live is not None and self.live[1] == number:
            source, state = "live", self.live[0]
        elif record is not None and record.carry_valid:
            source, state = "log carry", record.state()
        elif sds:
            source, state = "sds", CarryState()
        else:
            source, state = "unframed", None

        trig = 0 if is_new else 1 << TRIG_REPLAY
        frame = None
        if state is not None:
            logged_span = record.span_rule if (not live and record.span_hit) else None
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

            # Write the record of a live flit
            if live:
                span = frame.spanning
                span_hit = span is not None and span["rule"] is not None
                self.log.write(number, Record(True, True, state.carry, state.null, state.replace, version,
                                              span_hit, span["rule"] if span_hit else 0))
            self.live = (frame.end, (number + 1) % SEQUENCE_MODULUS)
        else:
            if is_new:
                self.log.write(number, Record(version=version))
            self.live = None

        self.table.flit_end(is_new, True)
        self.last_number = number
        return Outcome(kind, number, source, state, frame, trig, tuple(notes))

    def failed_flit(self, sds):
        notes = []
        if self.last_number is None:
            self.table.flit_end(False, False)
            return Outcome("failed", None, "none", None, None, 1 << TRIG_FAIL, ("failed flit without a number",))
        number = (self.last_number + 1) % SEQUENCE_MODULUS
        advances = number == self.expected
        record = self.log.read(number) if self._in_window(number, notes) else None

        # Write a record only where it is the expected number or no valid record stands
        if advances or record is None or not record.rewrite_valid:
            if self.live is not None and self.live[1] == number:
                stored = Record(False, True, *self.live[0], version=self.table.active)
            elif record is not None and record.carry_valid:
                stored = record._replace(span_hit=False, span_rule=0)
            elif sds:
                stored = Record(False, True, version=self.table.active)
            else:
                stored = Record(version=self.table.active)
            self.log.write(number, stored)
        if advances:
            self._advance(number, False)

        self.live = None
        self.table.flit_end(advances, False)
        self.last_number = number
        return Outcome("failed", number, "none", None, None, 1 << TRIG_FAIL, tuple(notes))
