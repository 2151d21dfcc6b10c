# Bench traffic

import codes
import framing
from framing import FLIT_DWS
from jam_model import GROUPS, Markers, lane_place

TYPE_READ32 = 0x03
TYPE_READ64 = 0x20
TYPE_WRITE32 = 0x40
TYPE_WRITE64 = 0x60
TYPE_COMPLETION = 0x0A
TYPE_COMPLETION_DATA = 0x4A
TYPE_MESSAGE = 0x34
TYPE_MESSAGE_DATA = 0x74
REQUESTER = 0x0100


# TLP builders
def header0(kind, length=1, attributes=0):
    return (kind << 24) | ((attributes & 0x3FFF) << 10) | (length & 0x3FF)


def nops(count):
    return [0] * count


def read32(address, tag, length=1):
    return [header0(TYPE_READ32, length), REQUESTER << 16 | (tag & 0xFF) << 8 | 0xFF, address & 0xFFFFFFFC]


def read64(address, tag, length=1):
    return [header0(TYPE_READ64, length), REQUESTER << 16 | (tag & 0xFF) << 8 | 0xFF,
            (address >> 32) & 0xFFFFFFFF, address & 0xFFFFFFFC]


def write32(address, payload):
    return [header0(TYPE_WRITE32, len(payload)), REQUESTER << 16 | 0xFF, address & 0xFFFFFFFC] + list(payload)


def write64(address, payload):
    return [header0(TYPE_WRITE64, len(payload)), REQUESTER << 16 | 0xFF, (address >> 32) & 0xFFFFFFFF,
            address & 0xFFFFFFFC] + list(payload)


def completion(tag, payload=None):
    kind = TYPE_COMPLETION if payload is None else TYPE_COMPLETION_DATA
    count = 4 * len(payload) if payload else 0
    tlp = [header0(kind, len(payload) if payload else 0), 0x0200 << 16 | (count & 0xFFF),
           REQUESTER << 16 | (tag & 0xFF) << 8]
    return tlp + list(payload or [])


def message(code, payload=None):
    if payload is None:
        return [header0(TYPE_MESSAGE, 0), REQUESTER << 16 | code, 0, 0]
    return [header0(TYPE_MESSAGE_DATA, len(payload)), REQUESTER << 16 | code, 0x00001AB4, 0] + list(payload)


def config_write(rule, field, data):
    return [header0(TYPE_MESSAGE_DATA, 1), REQUESTER << 16 | framing.CONFIG_CODE, framing.CONFIG_MAGIC,
            (framing.OPERATION_WRITE << 28) | (rule << 24) | (field << 20), data & 0xFFFFFFFF]


def config_commit():
    return [header0(TYPE_MESSAGE_DATA, 1), REQUESTER << 16 | framing.CONFIG_CODE, framing.CONFIG_MAGIC,
            framing.OPERATION_COMMIT << 28, 0]


class Rule:
    def __init__(self, value=(0, 0, 0, 0), mask=(0, 0, 0, 0), action=0, target=0, trigger_bit=None,
                 replace_value=0, replace_mask=0, valid=True):
        self.value = list(value)
        self.mask = list(mask)
        self.action = action
        self.target = target
        self.trigger_bit = trigger_bit
        self.replace_value = replace_value
        self.replace_mask = replace_mask
        self.valid = valid

    def fields(self):
        control = int(self.valid) | self.action << 1 | self.target << 3
        if self.trigger_bit is not None:
            control |= 1 << 7 | self.trigger_bit << 8
        return self.value + self.mask + [control, self.replace_value, self.replace_mask]

    def writes(self, index):
        if index >= framing.RULES:
            raise ValueError("rule %d is beyond the table's %d rules" % (index, framing.RULES))
        return [config_write(index, field, word) for field, word in enumerate(self.fields())]


def type_rule(kind, action=0, target=0, trigger_bit=None, replace_value=0, replace_mask=0,
              extra_value=(0, 0, 0, 0), extra_mask=(0, 0, 0, 0)):
    value = [kind << 24 | extra_value[0], extra_value[1], extra_value[2], extra_value[3]]
    mask = [0xFF000000 | extra_mask[0], extra_mask[1], extra_mask[2], extra_mask[3]]
    return Rule(value, mask, action, target, trigger_bit, replace_value, replace_mask)


# Link transmitter with a replay buffer
class Link:
    def __init__(self, rng, sequence=0):
        self.rng = rng
        self.sequence = sequence % 1024
        self.dws = []
        self.sent = {}
        self.cut = 0
        self.starts = set()
        self.crossing = {}

    def position(self):
        return len(self.dws) % FLIT_DWS

    def add(self, tlp):
        if tlp[0] >> 24:
            self.starts.add(self.cut + len(self.dws))
        self.dws.extend(tlp)

    def pad_to(self, position):
        while self.position() != position:
            self.dws.append(0)

    def add_whole(self, tlp):
        if self.position() + len(tlp) > FLIT_DWS:
            self.pad_to(0)
        self.add(tlp)

    def configure(self, messages, per_flit=2):
        self.pad_to(0)
        for index, words in enumerate(messages):
            if index and index % per_flit == 0:
                self.pad_to(0)
            self.add(words)
        self.pad_to(0)

    def discard(self):
        self.dws.clear()
        self.starts.clear()

    def pending(self):
        return (len(self.dws) + FLIT_DWS - 1) // FLIT_DWS

    def next_flit(self):
        body = self.dws[:FLIT_DWS]
        del self.dws[:FLIT_DWS]
        crossing = any(self.cut + index in self.starts for index in range(FLIT_DWS - 3, FLIT_DWS))
        self.starts = {start for start in self.starts if start >= self.cut + FLIT_DWS}
        self.cut += FLIT_DWS
        body += [0] * (FLIT_DWS - len(body))
        data = bytearray(codes.FLIT_BYTES)
        for index, word in enumerate(body):
            data[4 * index:4 * index + 4] = word.to_bytes(4, "big")
        usage = self.rng.randrange(64)
        data[236] = usage << 2 | self.sequence >> 8
        data[237] = self.sequence & 0xFF
        for byte in range(238, 242):
            data[byte] = self.rng.randrange(256)
        data = bytes(codes.seal(data))
        number = self.sequence
        self.sent[number] = data
        self.crossing[number] = crossing
        self.sequence = (self.sequence + 1) % 1024
        return number, data

    def resend(self, number):
        return number, self.sent[number]


# Error injection
def correctable(data, rng, codewords=(0, 1, 2)):
    data = bytearray(data)
    for codeword in codewords:
        byte = 3 * rng.randrange(codes.CODEWORD_LENGTH[codeword]) + codeword
        data[byte] ^= rng.randrange(1, 256)
    return bytes(data)


def byte_error(data, byte, error):
    data = bytearray(data)
    data[byte] ^= error
    return bytes(data)


def uncorrectable(data, byte, error=0x24):
    data = bytearray(data)
    data[byte] ^= error
    data[byte + 3 if byte + 3 < codes.FLIT_BYTES else byte - 3] ^= error
    return bytes(data)


def crc_error(data, byte, error=0x08):
    data = bytearray(data)
    data[byte] ^= error
    return bytes(codes.fill_check_bytes(data))


class Schedule:
    """Flits placed on the RX beats, with resets and marker faults."""

    def __init__(self, rng, reset_cycles=4):
        self.rng = rng
        self.flits = []
        self.resets = [(0, reset_cycles)]
        self.last = None
        self.cursor = reset_cycles + 4
        self.valid_idle = set()
        self.faults = []

    def earliest(self, pos):
        if self.last is None:
            return self.cursor
        start, last_pos = self.last
        packed = start + 2
        if last_pos > 0 and pos != last_pos:
            packed += 1
        return max(packed, self.cursor)

    def base(self):
        return self.cursor if self.last is None else self.last[0] + 2

    def send(self, flit, gap=0, pos=None, sds=False, at=None, faults=(), valid_gap=False, inside=False):
        number, data = flit
        if pos is None:
            pos = self.last[1] if self.last else 0
        start = at if at is not None else self.base() + gap
        if not inside and start < self.earliest(pos):
            raise ValueError("flit at cycle %d overlaps the one before" % start)
        if valid_gap:
            self.valid_idle.update(range(self.end_beat() + 1, start))
        self.flits.append({"start": start, "pos": pos, "sds": sds, "data": data, "number": number})
        for fault in faults:
            self.faults.append((start + fault[0],) + tuple(fault[1:]))
        self.last = (start, pos)
        self.cursor = start
        return start

    def end_beat(self):
        if self.last is None:
            return self.cursor
        start, pos = self.last
        return start + (1 if pos == 0 else 2)

    def idle(self, beats):
        self.cursor = max(self.cursor, self.end_beat() + 1) + beats
        self.last = None

    def reset(self, cycle, length=4):
        self.resets.append((cycle, length))
        return cycle + length + 4

    def render(self, drain=48):
        count = max([self.end_beat() + 1, self.cursor] + [c + n + 4 for c, n in self.resets]) + drain
        filler = self.rng
        data = [[bytearray(filler.randbytes(32)) for _ in range(GROUPS)] for _ in range(count)]
        markers = [[Markers(0, 0, 0, 0) for _ in range(GROUPS)] for _ in range(count)]
        for flit in self.flits:
            start, pos = flit["start"], flit["pos"]
            end = start + (1 if pos == 0 else 2)
            for byte in range(codes.FLIT_BYTES):
                beat, index, group = lane_place(start, pos, byte)
                data[beat][group][index] = flit["data"][byte]
            for beat in range(start, end + 1):
                for group in range(GROUPS):
                    old = markers[beat][group]
                    if beat == start:
                        markers[beat][group] = Markers(1, 1, pos, int(flit["sds"]))
                    elif not old.start:
                        markers[beat][group] = Markers(1, 0, pos, 0)
        for beat in self.valid_idle:
            for group in range(GROUPS):
                if not markers[beat][group].valid:
                    markers[beat][group] = Markers(1, 0, 0, 0)
        for beat, group, field, value in self.faults:
            markers[beat][group] = markers[beat][group]._replace(**{field: value})
        rst_n = [1] * count
        for cycle, length in self.resets:
            for c in range(cycle, min(cycle + length, count)):
                rst_n[c] = 0
        lines = []
        for c in range(count):
            word = int.from_bytes(b"".join(bytes(d) for d in data[c]), "little")
            control = 0
            for group in range(GROUPS):
                control |= markers[c][group].field() << 6 * group
            word |= control << 1024 | rst_n[c] << 1048
            lines.append("%0264x" % word)
        return lines
