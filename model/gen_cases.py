#!/usr/bin/env python3
# Bench case generator

import os
import random
import sys

import codes
import framing
import jam_model
import traffic
from framing import FLIT_DWS, TRIG_CONFIG, TRIG_FAIL, TRIG_REPLAY, TRIG_SPAN
from traffic import (Link, Schedule, completion, config_commit, config_write, message, nops,
                     read32, read64, type_rule, write32, write64)

CASES = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
REPLACE = framing.ACTION_REPLACE
NULL = framing.ACTION_NULL
G = jam_model.GAP_TOLERANCE

# A record is written 9 cycles after its number is read. A flit sent again waits for that by
# default, and the cases that need a closer copy place it on purpose.
RECORD_DELAY = 9


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.schedule = Schedule(self.rng)
        self.link = Link(self.rng, self.rng.randrange(1024))
        self.checks = []
        self.requirements = []
        self.window = None

    # Send flits
    def send(self, flit, **placement):
        return self.schedule.send(flit, **placement)

    def new(self, corrupt=None, **placement):
        number, data = self.link.next_flit()
        if corrupt is not None:
            data = corrupt(data)
        return self.send((number, data), **placement)

    def resend(self, number, corrupt=None, soon=False, **placement):
        """Send a flit again, by default no sooner than the record of its number is written."""
        data = self.link.sent[number]
        if corrupt is not None:
            data = corrupt(data)
        if not soon and "at" not in placement:
            earlier = [flit["start"] for flit in self.schedule.flits if flit["number"] == number]
            if earlier:
                settled = earlier[-1] + RECORD_DELAY - self.schedule.base()
                placement["gap"] = max(placement.get("gap", 0), settled)
        return self.send((number, data), **placement)

    def junk(self, **placement):
        return self.send((None, self.rng.randbytes(codes.FLIT_BYTES)), **placement)

    def drain(self, **placement):
        starts = []
        while self.link.dws:
            starts.append(self.new(**placement))
            placement.pop("at", None)
            placement.pop("sds", None)
            placement.pop("gap", None)
        return starts

    def open(self, rules):
        """Start a data stream after reset and load the rules as version 1."""
        start = self.new(sds=True)
        self.configure(rules)
        self.link.add_whole(config_commit())
        self.drain()
        return start

    def configure(self, rules):
        messages = []
        for index, rule in rules.items():
            messages += rule.writes(index)
        self.link.configure(messages)
        self.drain()

    # Record what the model must show
    def expect(self, start, what, **wanted):
        self.checks.append((start, what, wanted))

    def require(self, what, test):
        self.requirements.append((what, test))

    def expect_same(self, first, second, what):
        def test(result):
            flits = {f.start: f for f in result.flits}
            return flits[first].outgoing == flits[second].outgoing
        self.require(what, test)

    def replay(self, first, last, **placement):
        starts = []
        number = first
        while True:
            starts.append(self.resend(number, **placement))
            placement = {}
            if number == last:
                return starts
            number = (number + 1) % 1024

    def message_flit(self, messages, filler=None):
        """Queue one flit that holds the messages, filled up with whole quiet TLPs."""
        link = self.link
        link.pad_to(0)
        for words in messages:
            link.add(words)
        while filler is not None:
            tlp = filler(self.rng)
            if link.position() == 0 or link.position() + len(tlp) > FLIT_DWS:
                break
            link.add(tlp)
        link.pad_to(0)

    def restart(self, jump=0, length=4, tlps=None, **placement):
        """Reset once the pipeline is empty, and start a fresh link with rx_sds at the first beat taken."""
        schedule = self.schedule
        first = schedule.reset(schedule.end_beat() + jam_model.LATENCY + 2, length)
        placement.pop("gap", None)
        return self.stream(jump, tlps, at=first, **placement)

    def stream(self, jump=0, tlps=None, **placement):
        """Drop the rest of the TLP stream and start a new data stream with rx_sds."""
        self.link.discard()
        self.link.sequence = (self.link.sequence + jump) % 1024
        for tlp in tlps or [quiet_tlp(self.rng)]:
            self.link.add(tlp)
        return self.new(sds=True, **placement)

    def reopen(self, rules, jump=0, **placement):
        """Restart the link and load the rules again, since reset clears them."""
        start = self.restart(jump, **placement)
        self.configure(rules)
        self.link.add_whole(config_commit())
        self.drain()
        return start

    def reset_into(self, length, make, offset=1):
        """Assert rst_n in mid-flit while traffic goes on, and start a flit at the first beat taken."""
        schedule = self.schedule
        cycle = schedule.last[0] + offset
        first = schedule.reset(cycle, length)
        while schedule.base() + 2 < first:
            self.traffic(1, make)
        return first

    def flits_numbered(self, starts):
        numbers = {flit["start"]: flit["number"] for flit in self.schedule.flits}
        return [numbers[start] for start in starts]

    def compare(self, original, again):
        self.expect_same(original, again, "flit at %d replayed at %d unchanged" % (original, again))

    def traffic(self, count, make, **placement):
        starts = []
        for _ in range(count):
            while len(self.link.dws) < FLIT_DWS:
                self.link.add(make(self.rng))
            starts.append(self.new(**placement))
            placement = {}
        return starts

    def finish(self, workload=False):
        lines = self.schedule.render()
        cycles = jam_model.parse_rx(lines)
        result = jam_model.run(cycles)
        flits = {f.start: f for f in result.flits}

        # Write the three case files
        info = [len(lines), int(workload), 0, 0, 0, 0, 0, 0]
        if self.window:
            info[2], info[3] = self.window
        base = os.path.join(CASES, self.name)
        with open(base + ".rx.hex", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(base + ".tx.hex", "w") as handle:
            handle.write("\n".join(jam_model.format_tx(word) for word in result.tx) + "\n")
        with open(base + ".info.hex", "w") as handle:
            handle.write("\n".join("%08x" % value for value in info) + "\n")
        # Check the case against the model
        errors = []
        for cycle, note in result.notes:
            errors.append("cycle %d: %s" % (cycle, note))
        for start, what, wanted in self.checks:
            flit = flits.get(start)
            if flit is None:
                errors.append("%s: no flit at cycle %d" % (what, start))
                continue
            got = observe(flit)
            for key, value in wanted.items():
                if key == "trig_has":
                    ok = got["trig"] & value == value
                elif key == "trig_not":
                    ok = got["trig"] & value == 0
                else:
                    ok = got[key] == value
                if not ok:
                    errors.append("%s (cycle %d): %s is %r, wanted %r" % (what, start, key, got.get(key), value))
        for what, test in self.requirements:
            if not test(result):
                errors.append("not shown: %s" % what)
        if errors:
            for error in errors:
                print("gen_cases: %s: %s" % (self.name, error))
            raise SystemExit("gen_cases: %s does not do what it claims" % self.name)

        verify_tx(self.name, lines, result)
        summarize(self.name, lines, result)
        return result


def verify_tx(name, lines, result):
    """Read every locked flit back from the TX lines and check its bytes and codes."""
    count = len(lines)
    checked = 0
    for flit in result.flits:
        if not flit.locked or flit.start + jam_model.LATENCY + 2 >= count:
            continue
        if any(flit.start + i in result.reset_edges for i in range(jam_model.LATENCY + 3)):
            continue
        sent = bytearray(codes.FLIT_BYTES)
        received = bytearray(codes.FLIT_BYTES)
        for byte in range(codes.FLIT_BYTES):
            beat, place, group = jam_model.lane_place(flit.start, flit.pos, byte)
            word = result.tx[beat + jam_model.LATENCY]
            if not (word >> (jam_model.MASK_BIT + 32 * group + place)) & 1:
                raise SystemExit("gen_cases: %s: byte %d of the flit at %d is not compared" % (name, byte, flit.start))
            sent[byte] = (word >> (256 * group + 8 * place)) & 0xFF
            received[byte] = int(lines[beat][-2 * (32 * group + place) - 2:][:2], 16)
        if flit.outgoing is not None:
            good, _, status = codes.check(sent)
            if not good or status != ["clean"] * 3:
                raise SystemExit("gen_cases: %s: rewritten flit at %d leaves with bad codes" % (name, flit.start))
        elif sent != received:
            raise SystemExit("gen_cases: %s: flit at %d is changed but not rewritten" % (name, flit.start))
        checked += 1
    print("gen_cases: %-14s %d flits read back from TX" % (name, checked))


def observe(flit):
    outcome = flit.outcome
    return {
        "locked": flit.locked,
        "good": flit.good,
        "number": flit.number,
        "kind": outcome.kind if outcome else None,
        "record": outcome.record if outcome else None,
        "source": outcome.carry_source if outcome else None,
        "rewritten": flit.outgoing is not None,
        "trig": flit.trig if flit.trig_shown else 0,
        "hits": len(outcome.frame.hits) if outcome and outcome.frame else 0,
        "outgoing": flit.outgoing,
    }


def summarize(name, lines, result):
    flits = result.flits
    locked = [f for f in flits if f.locked]
    counts = {
        "flits": len(flits),
        "locked": len(locked),
        "failed": sum(not f.good for f in locked),
        "fixed": sum(1 for f in locked if f.status and "fixed" in f.status),
        "replays": sum(1 for f in locked if f.outcome.kind == "replay"),
        "framed": sum(1 for f in locked if f.outcome.framed),
        "rewritten": sum(f.outgoing is not None for f in flits),
    }
    bits = [0] * 16
    for word in result.tx:
        trig = (word >> jam_model.TRIG_BIT) & 0xFFFF
        for bit in range(16):
            bits[bit] += trig >> bit & 1
    print("gen_cases: %-14s %6d cycles  %s" % (name, len(lines), "  ".join("%s %d" % item for item in counts.items())))
    print("gen_cases: %-14s trig bits %s" % ("", " ".join("%d:%d" % (b, n) for b, n in enumerate(bits) if n)))


def payload(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


# Rule kinds and the TLPs that hit them
KINDS = {
    "read32 replace": (
        lambda bit: type_rule(traffic.TYPE_READ32, REPLACE, 2, bit, 0x00000AB0, 0x0000FFF0,
                              extra_value=(0, 0, 0xA0000000, 0), extra_mask=(0, 0, 0xFFFF0000, 0)),
        lambda rng: read32(0xA0000000 | rng.getrandbits(14) << 2, rng.randrange(256), 4)),
    "read32 null": (
        lambda bit: type_rule(traffic.TYPE_READ32, NULL, 0, bit,
                              extra_value=(0, 0, 0xD0000000, 0), extra_mask=(0, 0, 0xFFFF0000, 0)),
        lambda rng: read32(0xD0000000 | rng.getrandbits(14) << 2, rng.randrange(256), 1)),
    "read32 trigger": (
        lambda bit: type_rule(traffic.TYPE_READ32, 0, 0, bit),
        lambda rng: read32(rng.getrandbits(32), rng.randrange(256), rng.randrange(1, 64))),
    "write32 null": (
        lambda bit: type_rule(traffic.TYPE_WRITE32, NULL, 0, bit,
                              extra_value=(0, 0, 0xB0000000, 0), extra_mask=(0, 0, 0xFFFF0000, 0)),
        lambda rng: write32(0xB0000000 | rng.getrandbits(14) << 2, payload(rng, rng.randrange(1, 40)))),
    "message trigger": (
        lambda bit: type_rule(traffic.TYPE_MESSAGE, 0, 0, bit, extra_value=(0, 0x50, 0, 0),
                              extra_mask=(0, 0xFF, 0, 0)),
        lambda rng: message(0x50)),
    "message null": (
        lambda bit: type_rule(traffic.TYPE_MESSAGE, NULL, 0, bit, extra_value=(0, 0x50, 0, 0),
                              extra_mask=(0, 0xF0, 0, 0)),
        lambda rng: message(0x51 + rng.randrange(15))),
    "read64 replace": (
        lambda bit: type_rule(traffic.TYPE_READ64, REPLACE, 3, bit, 0xC5C50000, 0xFFFF0000,
                              extra_value=(0, 0, 0, 0xC0000000), extra_mask=(0, 0, 0, 0xFFFF0000)),
        lambda rng: read64(0x00000001C0000000 | rng.getrandbits(14) << 2, rng.randrange(256), 8)),
    "write64 replace": (
        lambda bit: type_rule(traffic.TYPE_WRITE64, REPLACE, 9, bit, 0x5A005A00, 0xFF00FF00,
                              extra_value=(0, 0, 0x5, 0), extra_mask=(0, 0, 0xFFFFFFFF, 0)),
        lambda rng: write64(0x0000000500000000 | rng.getrandbits(20) << 2, payload(rng, rng.randrange(1, 30)))),
    "completion replace": (
        lambda bit: type_rule(traffic.TYPE_COMPLETION_DATA, REPLACE, 4, bit, 0x12345678, 0xFFFFFFFF,
                              extra_value=(0, 0, 0x7700, 0), extra_mask=(0, 0, 0xFF00, 0)),
        lambda rng: completion(0x77, payload(rng, rng.randrange(5, 20)))),
    "completion tail replace": (
        lambda bit: type_rule(traffic.TYPE_COMPLETION_DATA, REPLACE, 15, bit, 0xFFFFFFFF, 0x0000FFFF,
                              extra_value=(0, 0, 0x6600, 0), extra_mask=(0, 0, 0xFF00, 0)),
        lambda rng: completion(0x66, payload(rng, rng.randrange(1, 24)))),
}


class RuleSet:
    """Rules 0 upward, each a kind from KINDS with its trigger bit."""

    def __init__(self, *entries):
        if len(entries) > framing.RULES:
            raise ValueError("%d rules, the table holds %d" % (len(entries), framing.RULES))
        self.entries = entries

    def rules(self):
        return {index: KINDS[kind][0](bit) for index, (kind, bit) in enumerate(self.entries)}

    def hit(self, rng, rule):
        return KINDS[self.entries[rule][0]][1](rng)

    def busy(self, rng):
        if rng.random() < 0.35:
            return self.hit(rng, rng.randrange(len(self.entries)))
        return quiet_tlp(rng)

    def random(self, rng):
        draw = rng.random()
        if draw < 0.3:
            return self.hit(rng, rng.randrange(len(self.entries)))
        if draw < 0.38:
            return nops(rng.randrange(1, 4))
        if draw < 0.41:
            address = rng.choice((0xB0000000, 0x20000000)) | rng.getrandbits(14) << 2
            return write32(address, payload(rng, rng.choice((256, 511, 1024, rng.randrange(100, 1024)))))
        return quiet_tlp(rng)


STANDARD = RuleSet(("read32 replace", 0), ("write32 null", 1), ("message trigger", 2), ("read64 replace", 3))
REPLAY = RuleSet(("read32 replace", 0), ("write32 null", 1), ("read32 null", 6), ("read64 replace", 3))

# Random rule sets, committed in turn so that four rules reach trigger bits 0 to 11
RANDOM = (
    RuleSet(("read32 replace", 0), ("write32 null", 1), ("message trigger", 2), ("message null", 7)),
    RuleSet(("read64 replace", 3), ("completion replace", 4), ("write64 replace", 5),
            ("completion tail replace", 11)),
    RuleSet(("write32 null", 8), ("read32 replace", 6), ("read64 replace", 9), ("read32 trigger", 10)),
)


def standard_rules():
    return STANDARD.rules()


def hit_tlp(rng, rule):
    return STANDARD.hit(rng, rule)


def busy_tlp(rng):
    return STANDARD.busy(rng)


# Background TLPs that no standard rule hits
def quiet_tlp(rng):
    choice = rng.randrange(5)
    if choice == 0:
        return read32(0x10000000 | rng.getrandbits(20) << 2, rng.randrange(256), rng.randrange(1, 64))
    if choice == 1:
        return read64(0x0000000400000000 | rng.getrandbits(24) << 2, rng.randrange(256), rng.randrange(1, 64))
    if choice == 2:
        return write32(0x20000000 | rng.getrandbits(20) << 2, payload(rng, rng.randrange(1, 24)))
    if choice == 3:
        return completion(rng.randrange(0x70), payload(rng, rng.randrange(1, 16)))
    return message(0x20 + rng.randrange(16))


def slices_touched(result, kind):
    touched = set()
    for flit in result.flits:
        frame = flit.outcome.frame if flit.outcome else None
        if frame is None or flit.outgoing is None:
            continue
        for index, operation in enumerate(frame.operations):
            if operation is not None and (operation == framing.NULL) == (kind == "null"):
                touched.add(index % 4)
    return touched


def trig_seen(result, bit):
    return any((word >> (jam_model.TRIG_BIT + bit)) & 1 for word in result.tx)


def rule_taken(result, rule, test):
    """True when a TLP that passes test hit the given rule."""
    for flit in result.flits:
        frame = flit.outcome.frame if flit.outcome else None
        if frame is None:
            continue
        dws = flit.dws()
        for position, hit, _ in frame.hits:
            if hit == rule and position + 4 <= FLIT_DWS and test(dws[position:position + 4]):
                return True
    return False


def run_random():
    case = Case("random", 202)
    rng = case.rng
    link = case.link
    case.open(RANDOM[0].rules())
    pos = 0
    nak = None
    last_new = None
    previous_crossing = False

    def step(rule_set, errors=True):
        """Send one new flit with random placement, or the replay that a NAK asked for."""
        nonlocal pos, nak, last_new, previous_crossing
        gap = 0 if rng.random() < 0.85 else rng.choice((1, 2, 3, 4, 5, 6, 9))
        if (gap or pos == 0) and rng.random() < 0.25:
            pos = rng.randrange(8)
        placement = {"gap": gap, "pos": pos, "valid_gap": gap > 0 and rng.random() < 0.3}

        # Replay from the failed flit to the last new one
        if nak is not None and nak[0] == 0:
            number = nak[1]
            while True:
                corrupt = None
                if rng.random() < 0.06:
                    codewords = rng.sample((0, 1, 2), rng.randrange(1, 4))
                    corrupt = lambda data: traffic.correctable(data, rng, codewords)
                case.resend(number, corrupt=corrupt, **placement)
                placement = {}
                if number == last_new:
                    break
                number = (number + 1) % 1024
            previous_crossing = link.crossing[last_new]
            nak = None
            return

        # Send a new flit, damaged at random
        if errors:
            while link.pending() < 2:
                link.add(rule_set.random(rng))
        number, data = link.next_flit()
        draw = rng.random() if errors else 1.0
        if draw < 0.06:
            data = traffic.correctable(data, rng, rng.sample((0, 1, 2), rng.randrange(1, 4)))
        elif draw < 0.09 and not previous_crossing:
            if draw < 0.075:
                data = traffic.uncorrectable(data, rng.randrange(codes.FLIT_BYTES - 3), rng.randrange(1, 256))
            else:
                data = traffic.crc_error(data, rng.randrange(250), 1 << rng.randrange(8))
            if nak is None:
                nak = [rng.randrange(1, 4), number]
        elif nak is not None:
            nak[0] -= 1
        case.send((number, data), **placement)
        last_new = number
        previous_crossing = link.crossing[number]

    for index, rule_set in enumerate(RANDOM):
        # Commit the next rule set among the traffic once the last replay is done
        if index:
            while nak is not None:
                step(RANDOM[index - 1])
            messages = []
            for rule, fields in rule_set.rules().items():
                messages += fields.writes(rule)
            link.configure(messages)
            link.add_whole(config_commit())
            while link.dws:
                step(rule_set, errors=False)

        # Send new flits with errors, and replay after each failure
        for _ in range(640):
            step(rule_set)
    while nak is not None:
        step(RANDOM[-1])
    case.schedule.idle(8)

    case.require("replace on all four slices", lambda r: slices_touched(r, "replace") == {0, 1, 2, 3})
    case.require("null on all four slices", lambda r: slices_touched(r, "null") == {0, 1, 2, 3})
    for bit in list(range(12)) + [TRIG_SPAN, TRIG_FAIL, TRIG_REPLAY]:
        case.require("trigger bit %d" % bit, lambda r, bit=bit: trig_seen(r, bit))
    case.require("rule priority: message 50 takes rule 2, not the null of rule 3", lambda r: rule_taken(
        r, 2, lambda header: header[0] >> 24 == traffic.TYPE_MESSAGE and header[1] & 0xFF == 0x50))
    case.require("rule priority: read32 at A0000000 takes rule 1, not the trigger of rule 3", lambda r: rule_taken(
        r, 1, lambda header: header[0] >> 24 == traffic.TYPE_READ32 and header[2] >> 16 == 0xA000))
    return case.finish()


def run_replay():
    case = Case("replay", 303)
    rng = case.rng
    link = case.link
    link.sequence = 984
    case.open(REPLAY.rules())

    # Replay after a NAK
    starts = case.traffic(6, REPLAY.busy)
    first = case.flits_numbered(starts)
    replayed = case.replay(first[2], first[5], gap=3)
    for original, again in zip(starts[2:], replayed):
        case.expect(again, "replay after NAK", kind="replay", trig_has=1 << TRIG_REPLAY)
        case.compare(original, again)

    # Replay across the sequence-number wrap
    while link.sequence != 1020:
        case.traffic(1, REPLAY.busy)
    starts = case.traffic(8, REPLAY.busy)
    replayed = case.replay(1020, 3, gap=1)
    for original, again in zip(starts, replayed):
        case.expect(again, "replay across the wrap", kind="replay", source="log")
        case.compare(original, again)
    case.traffic(3, REPLAY.busy)

    # Review case R4: a replay framed by its logged carry
    case.drain()
    link.add(quiet_tlp(rng))
    link.pad_to(30)
    link.add(write32(0xB0000100, payload(rng, 36)))
    for rule in (0, 3, 0, 3):
        link.add(REPLAY.hit(rng, rule))
    link.pad_to(0)
    flit_a = case.new(gap=2)
    s = link.sequence
    starts = [case.new()]
    link.add(quiet_tlp(rng))
    starts += [case.new(), case.new()]
    link.pad_to(20)
    link.add(write32(0xB0000200, payload(rng, 76)))
    starts.append(case.new())
    replayed = case.replay(s, (s + 3) % 1024)
    case.expect(flit_a, "R4 TLP A nulled from here", rewritten=True, trig=1 << 1)
    case.expect(replayed[0], "R4 replay of s framed from the log", source="log", rewritten=True)
    for original, again in zip(starts, replayed):
        case.compare(original, again)
    tail = case.new()
    case.expect(tail, "R4 TLP C tail after the replay", source="live", rewritten=True)
    case.drain()

    # Review case R5: twelve rewrites in one flit, replayed
    for index in range(12):
        if index % 3 == 2:
            link.add(read32(0xA0000000 | index << 4, index, 1))
        else:
            link.add(read32(0xD0000000 | index << 4, index, 1))
        link.add(nops(1))
    link.add(quiet_tlp(rng))
    busy = case.new(gap=1)
    number = case.flits_numbered([busy])[0]
    case.traffic(2, REPLAY.busy)
    case.drain()
    again = case.replay(number, (link.sequence - 1) % 1024, gap=2)[0]
    case.expect(busy, "R5 flit with twelve rewrites", rewritten=True, hits=12, trig=(1 << 6) | 1)
    case.expect(again, "R5 replay", kind="replay", source="log", hits=12, trig=(1 << 6) | 1 | 1 << TRIG_REPLAY)
    case.compare(busy, again)

    # Review case R7: more than 1,024 flits, a gap and a loss of lock
    case.traffic(1100, REPLAY.busy)
    expected = link.sequence
    case.schedule.idle(6)
    case.junk(pos=2, faults=[(1, group, "valid", 0) for group in range(4)])
    case.junk(gap=3)
    behind = [case.resend((expected + 3 + i) % 1024) for i in range(4)]
    case.expect(behind[0], "R7 flit 1,021 behind moves E ahead", kind="jump", source="unframed", rewritten=False,
                trig=0)
    for start in behind[1:]:
        case.expect(start, "R7 flits after it are new", kind="new", source="unframed", rewritten=False, trig=0)
    def stale_records(result):
        numbers = {f.number for f in result.flits if f.start in behind}
        return any(f.outgoing is not None and f.number in numbers for f in result.flits if f.start < behind[0])
    case.require("R7 records 1,024 back hold rewrites", stale_records)
    link.sequence = (expected + 7) % 1024
    case.drain()

    # Jump 511 ahead, so that the skipped range from the loss of lock falls 512 behind E and is
    # dropped. Replays inside the old range then repeat the records of the previous lap.
    origin = link.sequence
    link.sequence = (origin + 511) % 1024
    link.add(quiet_tlp(rng))
    link.pad_to(0)
    far = case.new(gap=1)
    case.expect(far, "jump of 511 drops the skipped range", kind="jump", source="unframed", rewritten=False)
    numbers = [(origin + 508 + i) % 1024 for i in range(3)]
    firsts = {number: flit["start"] for flit in case.schedule.flits for number in numbers
              if flit["number"] == number and flit["start"] < far}
    lap = []
    for number in numbers:
        lap.append(case.resend(number))
        case.expect(lap[-1], "replay of %d from the previous lap" % number, kind="replay", record="valid",
                    source="log")
        case.compare(firsts[number], lap[-1])
    case.require("a replay from the previous lap is rewritten", lambda r: any(
        f.outgoing is not None for f in r.flits if f.start in lap))
    case.reopen(REPLAY.rules())
    fresh = case.traffic(12, REPLAY.busy)
    case.require("R7 rewrites resume after a reset and rx_sds", lambda r: any(
        f.outgoing is not None for f in r.flits if f.start in fresh))

    # A replace rule on Type 4D for the carries and the range that a jump of 513 leaves 1,024 behind
    lap_type = 0x4D
    lap_rule = type_rule(lap_type, REPLACE, 2, 9, 0x4D4D0000, 0xFFFF0000)

    def lap_flit(**placement):
        link.add([traffic.header0(lap_type, 4), traffic.REQUESTER << 16 | 0xFF,
                  0x40000000 | rng.getrandbits(20) << 2] + payload(rng, 4))
        link.add(quiet_tlp(rng))
        link.pad_to(0)
        return case.new(**placement)

    def quiet_flits(count):
        starts = []
        for _ in range(count):
            link.add(quiet_tlp(rng))
            link.pad_to(0)
            starts.append(case.new())
        return starts

    def fail_and_fill(behind):
        """Fail flit n and send new flits until n lies the given count behind E; return n."""
        number = link.sequence
        link.add(quiet_tlp(rng))
        link.pad_to(0)
        failed = case.new(corrupt=lambda data: traffic.uncorrectable(data, 90))
        case.expect(failed, "flit %d fails" % number, good=False, trig=1 << TRIG_FAIL)
        filled = quiet_flits(behind - 1)
        case.expect(filled[0], "flit after the failure moves E ahead", kind="jump", source="unframed")
        case.expect(filled[-1], "last flit before the jump", kind="new", source="unframed")
        return number

    def jump(to):
        link.sequence = to % 1024
        link.add(quiet_tlp(rng))
        link.pad_to(0)
        start = case.new()
        case.expect(start, "jump to %d" % (to % 1024), kind="jump", source="unframed", rewritten=False, trig=0)
        return start

    # Live carry 511 behind E, then a jump of 513
    case.reopen({0: lap_rule})
    shown = lap_flit()
    case.expect(shown, "Type 4D replaced", rewritten=True, trig=1 << 9)
    quiet_flits(2)
    number = fail_and_fill(511)
    jump(number + 1023)
    start = lap_flit()
    case.expect(start, "live carry 511 behind dropped by a jump of 513", kind="new", source="unframed",
                rewritten=False, trig=0)
    quiet_flits(2)

    # Replay carry 511 behind E, then a jump of 513
    case.reopen({0: lap_rule})
    first = quiet_flits(2)
    number = case.flits_numbered(first[:1])[0]
    again = case.resend(number)
    case.expect(again, "replay sets the replay carry", kind="replay", record="valid", source="log")
    for start in quiet_flits(510)[-1:]:
        case.expect(start, "stream framed up to the jump", kind="new", source="live")
    jump(number + 1024)
    start = lap_flit()
    case.expect(start, "replay carry 511 behind dropped by a jump of 513", kind="new", source="unframed",
                rewritten=False, trig=0)
    quiet_flits(2)

    # Skipped range 511 behind E, then a jump of 513 and replays of the numbers below it
    case.reopen({0: lap_rule})
    logged = [lap_flit() for _ in range(8)]
    for start in logged:
        case.expect(start, "flit logged with a hit", kind="new", rewritten=True, trig=1 << 9)
    quiet_flits(1)
    number = fail_and_fill(511)
    jump(number + 1023)
    numbers = case.flits_numbered(logged)
    for original, logged_number in zip(logged, numbers):
        start = case.resend(logged_number)
        case.expect(start, "range 511 behind dropped, replay of %d" % logged_number, kind="replay",
                    record="valid", source="log", rewritten=True, trig=1 << 9 | 1 << TRIG_REPLAY)
        case.compare(original, start)

    # Live carry 510 behind E, 1,023 behind after the jump of 513
    case.reopen({0: lap_rule})
    quiet_flits(2)
    number = fail_and_fill(510)
    jump(number + 1022)
    link.sequence = number
    start = lap_flit()
    case.expect(start, "live carry 510 behind dropped by a jump of 513", kind="jump", source="unframed",
                rewritten=False, trig=0)
    quiet_flits(2)
    case.schedule.idle(8)
    return case.finish()


def run_config():
    case = Case("config", 404)
    rng = case.rng
    link = case.link
    rules = standard_rules()

    # Stream traffic before any rule is loaded
    case.traffic(1, busy_tlp, sds=True)
    case.traffic(8, busy_tlp)
    case.drain()

    # Load version 1 in mid-traffic, two messages a flit
    messages = []
    for index, rule in rules.items():
        messages += rule.writes(index)
    for first in range(0, len(messages), 2):
        case.message_flit(messages[first:first + 2], quiet_tlp)
        link.add(quiet_tlp(rng))
        start = case.drain()[0]
        case.expect(start, "write to the inactive version", trig=0, rewritten=False)
    case.traffic(2, busy_tlp)
    case.drain()

    # Refuse or ignore bad messages
    # Rewrite rule 3's replace fields with their own values, so that only the ignored third one shows
    rewrites = [config_write(3, framing.FIELD_REPLACE_VALUE, rules[3].replace_value),
                config_write(3, framing.FIELD_REPLACE_MASK, rules[3].replace_mask)]
    third = config_write(3, framing.FIELD_REPLACE_VALUE, 0xBADBAD00)
    refused = (
        ("three messages, the third ignored", rewrites + [third]),
        ("write to a rule at RULES", [config_write(framing.RULES, 0, 0)]),
        ("write to rule 15", [config_write(15, framing.FIELD_CONTROL, 0)]),
        ("unknown field", [config_write(1, 11, 0)]),
        ("unknown operation", [config_write(1, 0, 0)[:3] + [3 << 28, 0]]),
    )
    for what, words in refused:
        case.message_flit(words, quiet_tlp)
        start = case.drain()[0]
        case.expect(start, what, trig=1 << TRIG_CONFIG, rewritten=False)

    # Refuse unknown fields in compare lane 7 of both halves while writes are still allowed, since
    # the write lockout after a commit refuses them anyway
    for position, field in ((22, 12), (54, 15)):
        link.pad_to(0)
        link.pad_to(position)
        link.add(config_write(1, field, 0xFFFFFFFF))
        link.add(quiet_tlp(rng))
        start = case.drain()[0]
        case.expect(start, "unknown field %d at DW %d" % (field, position), trig=1 << TRIG_CONFIG,
                    rewritten=False)
    link.pad_to(55)
    link.add(config_write(0, framing.FIELD_REPLACE_VALUE, 0x0000F0F0))
    link.add(quiet_tlp(rng))
    starts = case.drain()
    case.expect(starts[0], "message that spans into the next flit", trig=1 << TRIG_CONFIG)

    # Commit in a flit that fails its CRC, with a spanning header after the commit
    case.traffic(3, busy_tlp)
    case.drain()
    before = case.traffic(1, lambda r: hit_tlp(r, rng.randrange(framing.RULES)))[0]
    case.drain()
    link.add(config_commit())
    link.add(hit_tlp(rng, 0))
    link.pad_to(57)
    link.add(hit_tlp(rng, 3))
    link.add(quiet_tlp(rng))
    commit_number = link.sequence
    failed = case.new(corrupt=lambda data: traffic.crc_error(data, 33))
    unframed = case.traffic(2, busy_tlp)
    replayed = case.replay(commit_number, (commit_number + 2) % 1024, gap=1)
    case.expect(failed, "S1 commit in a failed flit", good=False, trig=1 << TRIG_FAIL)
    for start in unframed:
        case.expect(start, "S1 flits after the failure stay unframed", source="unframed", rewritten=False)
    case.expect(replayed[0], "S1 commit applied in the good replay of the lowest skipped number", kind="replay",
                source="live", trig_has=1 << TRIG_REPLAY)
    case.expect(replayed[1], "R8 spanning header compared under the old version", source="replay carry",
                rewritten=True)
    case.require("R8 header across the commit keeps the old version", lambda r: not (
        {f.start: f for f in r.flits}[replayed[0]].trig & (1 << 3)))

    # Refuse a write within 511 flits of the commit
    case.traffic(2, busy_tlp)
    case.drain()
    case.message_flit([config_write(0, framing.FIELD_REPLACE_VALUE, 0x00000F00)], quiet_tlp)
    start = case.drain()[0]
    case.expect(start, "write 3 flits after the commit is refused", trig=1 << TRIG_CONFIG)

    # Replay once more: the commit stays applied once, older flits keep version 0
    case.traffic(3, busy_tlp)
    case.drain()
    last = (link.sequence - 1) % 1024
    first = case.flits_numbered([before])[0]
    again = case.replay(first, last, gap=2)
    case.expect(again[0], "R8 replay logged under version 0", kind="replay", source="log", rewritten=False)
    case.compare(before, again[0])
    case.expect(again[1], "S1 commit not applied twice", kind="replay", source="log")
    later = case.traffic(4, busy_tlp)
    case.require("version 1 still active after the second replay", lambda r: any(
        f.outgoing is not None for f in r.flits if f.start in later))

    # Let 511 new flits pass, then load version 0 with other values
    case.traffic(515, busy_tlp)
    case.drain()
    second = standard_rules()
    second[3] = type_rule(traffic.TYPE_READ64, REPLACE, 3, 9, 0x3C3C0000, 0xFFFF0000,
                          extra_value=(0, 0, 0, 0xC0000000), extra_mask=(0, 0, 0, 0xFFFF0000))
    messages = []
    for index, rule in second.items():
        writes = rule.writes(index)
        if index == 0:
            del writes[framing.FIELD_REPLACE_VALUE]
        messages += writes
    for first in range(0, len(messages), 2):
        case.message_flit(messages[first:first + 2], quiet_tlp)
    starts = case.drain()
    for start in starts:
        case.expect(start, "write after the lockout is accepted", trig=0)

    # Commit between the two parts of a spanning header
    case.traffic(2, busy_tlp)
    case.drain()
    link.add(config_commit())
    link.pad_to(57)
    link.add(read64(0x00000001C0001230, 0x42, 8))
    link.add(hit_tlp(rng, 3))
    commit = case.new()
    carried = case.new()
    case.expect(commit, "R8 commit with a spanning header", trig=1 << 3)
    case.expect(carried, "R8 carried replace uses the old version", rewritten=True, trig_has=1 << 9)

    def old_value(result):
        flit = {f.start: f for f in result.flits}[carried]
        return codes.flit_dw(flit.outgoing, 1) >> 16 == 0xC5C5
    case.require("R8 carried replace value from version 1", old_value)

    # Replay across the second commit
    case.traffic(4, busy_tlp)
    case.drain()
    first = case.flits_numbered([commit])[0] - 2
    again = case.replay(first % 1024, (link.sequence - 1) % 1024, gap=1)
    case.expect(again[2], "R8 replay of the commit flit", source="log", trig=1 << 3 | 1 << TRIG_REPLAY)
    case.expect(again[3], "R8 replay of the carried replace", source="log", rewritten=True)
    case.compare(commit, again[2])
    case.compare(carried, again[3])
    case.traffic(6, busy_tlp)
    case.drain()

    # Refuse a write in the 511th new flit after the commit and accept one in the 512th. The
    # refused write would move rule 2 to trigger bit 10, the accepted one moves rule 1 to bit 11.
    commit_number = case.flits_numbered([commit])[0]
    while (link.sequence - commit_number) % 1024 < framing.LOCKOUT_FLITS - 8:
        case.traffic(1, busy_tlp)
    case.drain()
    while (link.sequence - commit_number) % 1024 < framing.LOCKOUT_FLITS:
        link.add(quiet_tlp(rng))
        link.pad_to(0)
        case.new()
    moved = standard_rules()
    moved[2].trigger_bit = 10
    moved[1].trigger_bit = 11
    edge = []
    for rule in (2, 1):
        control = moved[rule].fields()[framing.FIELD_CONTROL]
        case.message_flit([config_write(rule, framing.FIELD_CONTROL, control)], quiet_tlp)
        edge.append(case.new())

    def new_flits(result, last):
        return sum(1 for f in result.flits if commit < f.start <= last and f.outcome is not None
                   and f.outcome.kind in ("new", "jump"))
    for count, start in enumerate(edge, framing.LOCKOUT_FLITS):
        case.require("write in new flit %d after the commit" % count,
                     lambda r, count=count, start=start: new_flits(r, start) == count)
    case.expect(edge[0], "write in the 511th new flit after the commit is refused", kind="new",
                trig=1 << TRIG_CONFIG)
    case.expect(edge[1], "write in the 512th new flit after the commit is accepted", kind="new", trig=0)
    link.add_whole(config_commit())
    link.pad_to(0)
    case.new()
    link.add(hit_tlp(rng, 1))
    link.add(hit_tlp(rng, 2))
    link.pad_to(0)
    shown = case.new()
    case.expect(shown, "rule 1 on the accepted trigger bit, rule 2 on its own", rewritten=True,
                trig=1 << 11 | 1 << 2)
    case.traffic(6, busy_tlp)
    case.schedule.idle(8)
    return case.finish()


def run_lock():
    case = Case("lock", 505)
    rng = case.rng
    link = case.link
    case.open(standard_rules())
    case.traffic(10, busy_tlp)
    case.drain()

    # Groups disagree on rx_pos, then the link retrains with its numbers continuing
    link.pad_to(40)
    link.add(write32(0xB0000300, payload(rng, 40)))
    case.new()
    case.junk(gap=3, pos=0, faults=[(0, 2, "pos", 3)])
    case.junk(gap=1)
    start = case.new(sds=True, gap=2)
    case.expect(start, "retrain takes the live carry", source="live", kind="new", rewritten=True)
    case.traffic(6, busy_tlp)
    case.drain()

    # One group starts a beat late, then the exerciser resets the jammer for a fresh link
    case.junk(gap=2, faults=[(0, 1, "start", 0), (1, 1, "start", 1)])
    case.junk(gap=3)
    start = case.reopen(standard_rules(), jump=300)
    case.expect(start, "fresh link after a late rx_start and a reset", source="sds", kind="new")
    case.traffic(6, busy_tlp)
    case.drain()

    # One group misses rx_start, and the numbers simply continue
    case.junk(gap=1, pos=4, faults=[(0, 3, "start", 0)])
    case.junk(gap=1)
    start = case.traffic(1, busy_tlp, gap=1)[0]
    case.expect(start, "stream continues after a missing rx_start", source="live", kind="new")
    case.traffic(6, busy_tlp)
    case.drain()

    # rx_valid drops inside a flit of the stream, which is sent again after the flits behind it
    dropped = case.new(gap=2, pos=3, faults=[(1, group, "valid", 0) for group in range(4)])
    lost = case.flits_numbered([dropped])[0]
    ahead = case.new()
    case.expect(dropped, "rx_valid low inside a flit", locked=False)
    case.expect(ahead, "flit after a malformed one is locked and moves E ahead", locked=True, kind="jump",
                source="unframed", rewritten=False)
    for start in case.traffic(3, busy_tlp):
        case.expect(start, "stream after the lost flit", source="unframed", rewritten=False)
    case.drain()
    again = case.replay(lost, (link.sequence - 1) % 1024, gap=1)
    case.expect(again[0], "lost flit framed from the live carry", kind="replay", source="live")
    for start in again[1:]:
        case.expect(start, "flits after it framed from the replay carry", kind="replay", source="replay carry")
    start = case.traffic(1, busy_tlp, sds=True, gap=1)[0]
    case.expect(start, "retrain after the replay takes the live carry", source="live", kind="new")
    case.traffic(6, busy_tlp)
    case.drain()

    # Review case R6: uncorrectable error in a Length field
    if link.crossing[(link.sequence - 1) % 1024]:
        case.new()
    link.add(read32(0x10000100, 1, 4))
    link.pad_to(10)
    link.add(write32(0x20000040, payload(rng, 20)))
    for rule in (0, 3, 1):
        link.add(hit_tlp(rng, rule))
    s = link.sequence
    failed = case.new(corrupt=lambda data: traffic.uncorrectable(data, 43, 0x03), gap=1)
    following = case.traffic(3, busy_tlp)
    case.expect(failed, "R6 Length field error", good=False, trig=1 << TRIG_FAIL)
    for start in following:
        case.expect(start, "R6 good flits after it are not rewritten", source="unframed", rewritten=False)
    case.drain()
    last = (link.sequence - 1) % 1024
    replayed = case.replay(s, last, gap=2)
    case.expect(replayed[0], "R6 replay framed from the live carry", source="live", rewritten=True)
    for start in replayed[1:4]:
        case.expect(start, "R6 replayed flits reframed", source="replay carry", rewritten=True)
    case.traffic(10, busy_tlp)
    case.drain()

    # Start flit B inside a junk flit. B holds a correctable error and a hit of rule 0, and the flit
    # after it shows by its kind and carry whether B moved E.
    inner_starts = (
        ("start in the last beat at rx_pos 0", 0, 1, 0, False),
        ("start in the middle beat", 3, 1, 1, False),
        ("start in the last beat at another position", 3, 2, 5, True),
    )
    for what, outer_pos, offset, inner_pos, inner_locked in inner_starts:
        outer = case.junk(gap=3, pos=outer_pos)
        number = link.sequence
        link.add(quiet_tlp(rng))
        link.add(hit_tlp(rng, 0))
        link.pad_to(0)
        inner = case.new(corrupt=lambda data: traffic.byte_error(data, 20, 0x5A), at=outer + offset,
                         pos=inner_pos, inside=True)
        case.expect(outer, what + ", outer flit", locked=False)
        if inner_locked:
            case.expect(inner, what + ", inner flit", locked=True, kind="new", source="live", rewritten=True,
                        trig=1 << 0)
            link.add(hit_tlp(rng, 0))
            link.pad_to(0)
            after = case.new(gap=2)
        else:
            case.expect(inner, what + ", inner flit", locked=False)
            after = case.resend(number, gap=2)
        case.expect(after, what + ", flit after it", kind="new", source="live", rewritten=True, trig=1 << 0)
    case.traffic(10, busy_tlp)
    case.schedule.idle(8)
    return case.finish()


def run_gaps():
    case = Case("gaps", 606)
    rng = case.rng
    link = case.link
    case.open(standard_rules())
    case.traffic(6, busy_tlp)
    case.drain()

    # Review case R3: spanning headers at gaps around G
    spanning = (
        ("4-DW read at DW 57, replace in the next flit", 57, lambda: read64(0x00000001C0000010, 7, 8), 3,
         False, True),
        ("write at DW 57, null into the next flit", 57, lambda: write32(0xB0000010, payload(rng, 12)), 1,
         True, True),
        ("3-DW read at DW 56, compare window into the next flit", 56, lambda: read32(0xA0000010, 9, 4), 0,
         True, False),
    )
    for what, position, make, rule, head_rewritten, carried in spanning:
        for gap in range(0, G + 3):
            pos = rng.randrange(8) if gap else 0
            link.add(read32(0x10000000, 1, 2))
            link.pad_to(position)
            link.add(make())
            link.add(read32(0x10000200, 2, 2))
            link.pad_to(0)
            head = case.new(gap=3, pos=pos, valid_gap=gap % 2 == 1)
            tail = case.new(gap=gap, pos=rng.randrange(8) if gap else None, valid_gap=gap % 2 == 0)
            label = "%s, gap %d" % (what, gap)
            if gap <= G:
                case.expect(head, label, trig=1 << rule, rewritten=head_rewritten)
                case.expect(tail, label + ", tail", rewritten=carried, trig=0)
            else:
                case.expect(head, label, trig=1 << TRIG_SPAN, rewritten=False)
                case.expect(tail, label + ", tail", rewritten=False, trig=0)

    # Odd gaps shift the flit phase while replays run
    gaps = [1, 0, 3, 0, 1, 1, 5, 0, 3]
    for round_index in range(6):
        starts = [case.traffic(1, busy_tlp, gap=gaps[(round_index + i) % len(gaps)])[0] for i in range(5)]
        numbers = case.flits_numbered(starts)
        depth = rng.randrange(1, 5)
        placement = {"gap": gaps[round_index % len(gaps)]}
        number = numbers[-depth]
        for index in range(depth):
            again = case.resend((number + index) % 1024, **placement)
            placement = {"gap": gaps[(round_index + index + 2) % len(gaps)]}
            case.expect(again, "replay with odd gaps", kind="replay", source="log")
            case.compare(starts[5 - depth + index], again)
    case.traffic(6, busy_tlp, gap=1)
    case.drain()

    def quiet_flit(**placement):
        link.add(quiet_tlp(rng))
        link.pad_to(0)
        return case.new(**placement)

    # Before a reset, record J holds a nulled carry of 20 DWs
    jump = 300
    link.sequence = jump - 30
    case.reopen(standard_rules())
    while link.sequence != jump - 1:
        quiet_flit()
    link.add(quiet_tlp(rng))
    link.pad_to(40)
    link.add(write32(0xB0000500, payload(rng, 36)))
    case.new()
    old_pass = quiet_flit()
    case.expect(old_pass, "record J written with a nulled carry before the reset", rewritten=True)

    # After the reset, J moves E ahead right after J - 4, and the replay of J - 4 is read in the idle
    # write slot between them. J's write, in the next cycle, must not give way to a waiting write.
    link.sequence = jump - 40
    case.reopen(standard_rules())
    while link.sequence != jump - 4:
        quiet_flit()
    behind = quiet_flit()
    for _ in range(3):
        link.add(quiet_tlp(rng))
        link.pad_to(0)
        link.next_flit()
    ahead = quiet_flit()
    again = case.resend(jump - 4, at=behind + 10)
    early = case.resend(jump, at=behind + 12)
    resent = case.replay(jump - 3, jump, gap=1)
    case.expect(ahead, "J moves E ahead", kind="jump", source="unframed")
    case.expect(again, "replay of J - 4 read between the writes of J - 4 and J", kind="replay", record="valid")
    case.expect(early, "J read in the cycle after its write takes its own record", kind="replay",
                record="not valid", source="unframed", rewritten=False)
    case.expect(resent[0], "lowest skipped number framed", record="lowest skipped", source="live")
    case.expect(resent[-1], "J again takes its own record, not the one before the reset", record="not valid",
                source="replay carry", rewritten=False)
    case.compare(ahead, resent[-1])
    quiet_flit(gap=1)

    # A rule that compares DW2 and DW3, so that a header at DW 56 to 58 needs the next flit
    span_rule = traffic.Rule((0x5A000000, 0, 0x00C0FFEE, 0xBEEF0000), (0xFF000000, 0, 0x00FFFFFF, 0xFFFF0000),
                             REPLACE, 1, 3, 0x12345678, 0xFFFFFFFF)
    case.reopen({0: span_rule})
    case.traffic(4, quiet_tlp)
    case.drain()

    def span_tlp(rng):
        return [0x5A000004, traffic.REQUESTER << 16 | 0xFF, rng.getrandbits(8) << 24 | 0x00C0FFEE,
                0xBEEF0000 | rng.getrandbits(16)] + payload(rng, 3)

    # Break the RX contract in the next flit of a spanning header, so that it does not lock. A start
    # beat that the flit before ends in is left alone, since a fault there breaks both flits. The
    # rx_pos fault is put in a group whose DWs the header does not use for DWs 56 and 57, and into
    # the header's DWs for DW 58, since group 3 carries the sequence number.
    def violation(kind, pos, position):
        last = 1 if pos == 0 else 2
        if kind == "rx_valid low in group 1":
            return [(last, 1, "valid", 0)]
        if kind == "rx_valid low in all groups":
            return [(1, group, "valid", 0) for group in range(4)]
        if kind == "rx_valid low in all groups in the last beat":
            return [(last, group, "valid", 0) for group in range(4)]
        if kind == "rx_valid low in all groups in the start beat":
            return [(0, group, "valid", 0) for group in range(4)]
        if kind == "rx_valid low in group 1 in the start beat":
            return [(0, 1, "valid", 0)]
        if kind == "rx_pos differs in one group":
            return [(0, 2 if position < 58 else 0, "pos", (pos + 4) % 8)]
        return [(0, 3, "sds", 1)]

    def unlocked_next(label, position, tlp, gap, kind, again_gap=None):
        link.add(quiet_tlp(rng))
        link.pad_to(position)
        link.add(tlp)
        link.add(read32(0x10000300, 3, 2))
        link.pad_to(0)
        shared = gap == 0 and kind.startswith("rx_valid") and not kind.endswith("start beat")
        pos = 3 if shared else (0 if gap == 0 else rng.randrange(8))
        head = case.new(gap=3, pos=pos)
        number = link.sequence
        tail_pos = pos if shared else rng.randrange(8)

        # Keep a middle beat, which holds lane bytes of the first half, for rx_valid low in all groups
        if kind == "rx_valid low in all groups" and tail_pos == 0:
            tail_pos = 5
        tail = case.new(gap=gap, pos=tail_pos, faults=violation(kind, tail_pos, position))
        if again_gap is None:
            again = case.resend(number, gap=3)
        else:
            again = case.resend(number, gap=again_gap, soon=True)
        what = "%s, gap %d, %s" % (label, gap, kind)
        case.expect(head, what, kind="new", source="live", rewritten=False, trig=1 << TRIG_SPAN)
        case.expect(tail, what + ", next flit", locked=False)
        case.expect(again, what + ", next flit sent again", kind="new", source="live", rewritten=False, trig=0)

    kinds = ("rx_valid low in group 1", "rx_valid low in all groups", "rx_pos differs in one group",
             "rx_sds differs in one group")
    for gap in range(G + 1):
        for index, kind in enumerate(kinds):
            position = 56 + (gap + index) % 3
            unlocked_next("header at DW %d" % position, position, span_tlp(rng), gap, kind)
    unlocked_next("message at DW 57", 57, config_write(0, framing.FIELD_REPLACE_VALUE, 0), 1, kinds[0])
    unlocked_next("message at DW 58", 58, config_write(0, framing.FIELD_REPLACE_VALUE, 0), 3, kinds[2])
    for gap, position in ((0, 57), (3, 58)):
        unlocked_next("header at DW %d" % position, position, span_tlp(rng), gap,
                      "rx_valid low in all groups in the last beat")

    # Send the next flit again right behind a start beat with rx_valid low, within G of the header,
    # so that a compare against the copy shows
    for gap, position, kind in ((0, 57, "rx_valid low in all groups in the start beat"),
                                (1, 56, "rx_valid low in all groups in the start beat"),
                                (0, 57, "rx_valid low in group 1 in the start beat"),
                                (1, 58, "rx_valid low in group 1 in the start beat")):
        unlocked_next("header at DW %d" % position, position, span_tlp(rng), gap, kind, again_gap=0)

    # Show rx_start in some groups only in an idle beat of the gap after a spanning header. That start
    # is no flit. Two beats ahead of the next flit it leaves that flit locked, so the header is compared
    # against it. In the beat just before, with rx_valid high or low, it breaks the next flit, so the
    # header is passed with bit 12 and the next flit is sent again to keep the stream framed. That next
    # flit carries a correctable error, which must leave uncorrected.
    partial_starts = ((57, 2, 2, (0, 1), True), (58, 3, 1, (1, 2, 3), True), (57, 3, 1, (0,), True),
                      (57, 3, 1, (0,), False), (58, 3, 1, (1, 2, 3), False))
    for position, gap, before, groups, valid_gap in partial_starts:
        link.add(quiet_tlp(rng))
        link.pad_to(position)
        link.add(span_tlp(rng))
        link.add(read32(0x10000300, 3, 2))
        link.pad_to(0)
        head = case.new(gap=3, pos=0)
        tail_pos = rng.randrange(8)
        faults = [(-before, group, field, value) for group in groups
                  for field, value in (("start", 1), ("pos", tail_pos))]
        number = link.sequence
        corrupt = None if before > 1 else (lambda data: traffic.byte_error(data, 20, 0x5A))
        tail = case.new(corrupt=corrupt, gap=gap, pos=tail_pos, valid_gap=valid_gap, faults=faults)
        what = "header at DW %d, rx_start in groups %s %d beats before the next flit, rx_valid %d" % (
            position, ",".join(map(str, groups)), before, valid_gap)
        if before > 1:
            case.expect(head, what, kind="new", source="live", rewritten=position < 58, trig=1 << 3)
            case.expect(tail, what + ", next flit", locked=True, kind="new", rewritten=position == 58, trig=0)
            continue
        again = case.resend(number, gap=3)
        case.expect(head, what, kind="new", source="live", rewritten=False, trig=1 << TRIG_SPAN)
        case.expect(tail, what + ", next flit", locked=False)
        case.expect(again, what + ", next flit sent again", kind="new", source="live", rewritten=False, trig=0)

    # Check that the same headers hit when the next flit locks
    for position in (56, 57, 58):
        link.add(quiet_tlp(rng))
        link.pad_to(position)
        link.add(span_tlp(rng))
        link.add(read32(0x10000300, 3, 2))
        link.pad_to(0)
        head = case.new(gap=3, pos=1)
        tail = case.new(gap=2, pos=2)
        case.expect(head, "header at DW %d, next flit locked" % position, rewritten=position < 58, trig=1 << 3)
        case.expect(tail, "header at DW %d, next flit locked, tail" % position, rewritten=position == 58, trig=0)
    case.drain()
    case.schedule.idle(8)
    return case.finish()


def run_reset():
    case = Case("reset", 707)
    rng = case.rng
    link = case.link
    case.open(RANDOM[0].rules())
    case.traffic(40, RANDOM[0].random)
    case.drain()
    starts = case.traffic(6, busy_tlp)
    case.replay(case.flits_numbered(starts)[2], (link.sequence - 1) % 1024, gap=1)
    case.traffic(12, RANDOM[0].random, gap=1)

    # Minimum reset in mid-traffic, first beat taken starts a flit without rx_sds
    first = case.reset_into(4, RANDOM[0].random)

    # Open the flit with a rule that hits every TLP and its commit. Framed from carry 0, it would
    # null the stream after it, so the missing rx_sds must keep both messages unapplied.
    link.discard()
    link.add(config_write(0, framing.FIELD_CONTROL, 1 | NULL << 1 | 1 << 7))
    link.add(config_commit())
    link.add(quiet_tlp(rng))
    link.pad_to(0)
    start = case.new(at=first)
    case.expect(start, "first flit after reset is locked, and without rx_sds it is unframed", locked=True,
                kind="new", source="unframed", rewritten=False, trig=0)
    for start in case.traffic(4, busy_tlp):
        case.expect(start, "stream after reset is unframed", source="unframed", rewritten=False, trig=0)
    case.drain()
    start = case.stream(gap=1)
    case.expect(start, "rx_sds on a later flit gives no carry", source="unframed", rewritten=False)
    case.traffic(4, busy_tlp)
    case.drain()
    case.reopen(RANDOM[2].rules())
    case.traffic(30, RANDOM[2].random)
    case.drain()

    # Reset inside a long nulled TLP
    link.pad_to(20)
    link.add(write32(0xB0000400, payload(rng, 1024)))
    head = case.new(gap=1)
    case.expect(head, "long TLP nulled from its header", rewritten=True)
    for start in case.traffic(12, busy_tlp):
        case.expect(start, "long TLP nulled before reset", source="live", rewritten=True)
    first = case.reset_into(4, busy_tlp, offset=2)
    case.new(at=first)
    for start in case.traffic(8, busy_tlp):
        case.expect(start, "long TLP after reset is not nulled", source="unframed", rewritten=False)
    case.drain()
    case.reopen(standard_rules(), jump=40)
    later = case.traffic(20, busy_tlp)
    case.require("rules work again after the second reset", lambda r: any(
        f.outgoing is not None for f in r.flits if f.start in later))
    case.drain()

    # Longer reset, traffic stops and starts again with rx_sds
    case.traffic(10, STANDARD.random, gap=1)
    first = case.reset_into(37, STANDARD.random)
    case.schedule.idle(first - case.schedule.end_beat() + 3)
    start = case.stream(jump=500, gap=2, pos=3)
    case.expect(start, "first flit after the long reset framed with carry 0", source="sds", kind="new")
    case.configure(RANDOM[1].rules())
    case.link.add_whole(config_commit())
    case.drain()
    later = case.traffic(40, RANDOM[1].random)
    case.require("rules work again after the long reset", lambda r: any(
        f.outgoing is not None for f in r.flits if f.start in later))
    case.drain()
    case.schedule.idle(8)
    return case.finish()


def run_dense():
    case = Case("dense", 808)
    rng = case.rng
    link = case.link
    rules = {
        0: type_rule(traffic.TYPE_READ32, REPLACE, 1, 0, 0x0000EE00, 0x0000FF00,
                     extra_value=(0, 0, 0xE0000000, 0), extra_mask=(0, 0, 0xF0000000, 0)),
        1: type_rule(traffic.TYPE_READ64, REPLACE, 3, 1, 0x00000DD0, 0x00000FF0,
                     extra_value=(0, 0, 0x0000000E, 0), extra_mask=(0, 0, 0xFFFFFFFF, 0)),
    }
    case.open(rules)
    case.traffic(2, quiet_tlp)
    case.drain()

    def short_read(rng, wide):
        if wide:
            return read64(0x0000000E00000000 | rng.getrandbits(20) << 4, rng.randrange(256), rng.randrange(1, 32))
        return read32(0xE0000000 | rng.getrandbits(20) << 4, rng.randrange(256), rng.randrange(1, 32))

    # Review case R1: back-to-back short reads, every one matched
    patterns = (lambda r: False, lambda r: True, lambda r: r.random() < 0.5)
    dense = []
    total = 0
    for wide in patterns:
        link.add(nops(1 + rng.randrange(2)))
        for _ in range(15 * FLIT_DWS // 3):
            tlp = short_read(rng, wide(rng))
            link.add(tlp)
            total += 1
        dense += case.drain(gap=2)
    case.require("R1 every dense header matched", lambda r: sum(
        len(f.outcome.frame.hits) for f in r.flits if f.start in dense) == total)

    # Review case R2: a correctable error in each half of a matching flit
    link.add(nops(2))
    for _ in range(FLIT_DWS // 3):
        link.add(short_read(rng, False))
    link.pad_to(0)

    def both_halves(data):
        return traffic.byte_error(traffic.byte_error(data, 20, 0x5A), 168, 0x81)
    fixed = case.new(corrupt=both_halves, gap=3)
    case.expect(fixed, "R2 errors in both halves corrected before the compare", rewritten=True, hits=19)
    case.require("R2 both codewords corrected", lambda r: {f.start: f for f in r.flits}[fixed].status.count("fixed") == 2)
    case.traffic(4, lambda r: short_read(r, r.random() < 0.5), pos=6, gap=1)
    case.drain()
    case.schedule.idle(8)
    return case.finish()


def workload_tlp(rng):
    draw = rng.random()
    tag = rng.randrange(256)
    if draw < 0.2:
        return read32(0x80000000 | rng.getrandbits(18) << 6, tag, rng.choice((8, 16, 32)))
    if draw < 0.35:
        return read64(0x0000002000000000 | rng.getrandbits(28) << 6, tag, rng.choice((16, 32)))
    if draw < 0.6:
        return write64(0x0000002000000000 | rng.getrandbits(28) << 6, payload(rng, rng.choice((8, 16, 16, 32, 64))))
    if draw < 0.9:
        return completion(tag, payload(rng, rng.choice((8, 16, 32))))
    if draw < 0.95:
        return message(rng.choice((0x50, 0x20, 0x7E)))
    return nops(1)


def run_workload():
    case = Case("workload", 909)
    rules = {
        0: type_rule(traffic.TYPE_READ32, REPLACE, 1, 0, 0x00005A00, 0x0000FF00,
                     extra_value=(0, 0, 0x80000000, 0), extra_mask=(0, 0, 0xFF0000C0, 0)),
        1: type_rule(traffic.TYPE_MESSAGE, 0, 0, 1, extra_value=(0, 0x50, 0, 0), extra_mask=(0, 0xFF, 0, 0)),
        2: type_rule(traffic.TYPE_COMPLETION_DATA, REPLACE, 3, 2, 0xCAFEF00D, 0xFFFFFFFF,
                     extra_value=(0, 0, 0x00000700, 0), extra_mask=(0, 0, 0x00000F00, 0)),
        3: type_rule(traffic.TYPE_WRITE64, NULL, 0, 3,
                     extra_value=(0, 0, 0x20, 0x00000FC0), extra_mask=(0, 0, 0xFFFFFFFF, 0x00000FC0)),
    }
    case.open(rules)
    case.traffic(4, workload_tlp)

    # Sustained packed traffic, one flit every two cycles
    packed = case.traffic(640, workload_tlp)
    case.window = (packed[0] + jam_model.LATENCY, packed[-1] + 1 + jam_model.LATENCY)
    case.require("workload has rewrites", lambda r: sum(
        f.outgoing is not None for f in r.flits if f.start in packed) > 20)
    case.drain()
    case.schedule.idle(8)
    return case.finish(workload=True)


def run_failed_replay():
    case = Case("failed_replay", 1010)
    rng = case.rng
    link = case.link
    case.open(standard_rules())
    warm = case.traffic(30, busy_tlp)
    case.drain()

    # A replay whose record was never written since reset
    never = (case.flits_numbered(warm[:1])[0] - 100) % 1024
    resume = link.sequence
    link.sequence = never
    link.add(busy_tlp(rng))
    start = case.new(gap=2)
    link.sequence = resume
    case.expect(start, "replay of a record never written", kind="replay", source="unframed",
                rewritten=False, trig=1 << TRIG_REPLAY)
    after = case.traffic(6, busy_tlp, gap=1)
    case.expect(after[0], "stream goes on from the live carry", kind="new", source="live")
    case.drain()

    # A replay whose read comes 9 cycles after its flit's, in the cycle of the record write
    for rule in (0, 3, 1):
        link.add(hit_tlp(rng, rule))
    link.pad_to(0)
    fresh = case.new(gap=1)
    again = case.resend(case.flits_numbered([fresh])[0])
    case.require("replay 9 cycles after its flit", lambda r, gap=again - fresh: gap == RECORD_DELAY)
    case.expect(fresh, "flit with hits", rewritten=True, trig=0b1011)
    case.expect(again, "replay takes the record in flight", kind="replay", record="valid", source="log",
                rewritten=True, trig=0b1011 | 1 << TRIG_REPLAY)
    case.compare(fresh, again)
    after = case.traffic(8, busy_tlp)
    case.expect(after[0], "stream goes on after the replay", kind="new", source="live")
    case.drain()

    # A flit fails its CRC during a replay
    starts = case.traffic(3, busy_tlp)
    link.add(read32(0x10000000, 5, 4))
    link.pad_to(56)
    link.add(read32(0xA0000500, 6, 4))
    starts.append(case.new())
    starts += case.traffic(3, busy_tlp)
    starts += case.drain()
    numbers = case.flits_numbered(starts)
    expected = link.sequence

    def wrong_number(data):
        data = bytearray(data)
        data[236] = (data[236] & 0xFC) | expected >> 8
        data[237] = expected & 0xFF
        return bytes(codes.fill_check_bytes(data))
    replayed = [case.resend(numbers[2], gap=1), case.resend(numbers[3], corrupt=wrong_number)]
    replayed += [case.resend(number) for number in numbers[4:]]
    case.expect(replayed[1], "CRC failure during a replay", good=False, number=None, trig=1 << TRIG_FAIL)
    case.expect(replayed[2], "replay after the failure uses its record", source="log")
    case.compare(starts[4], replayed[2])
    again = case.replay(numbers[3], numbers[-1], gap=1)
    case.compare(starts[3], again[0])
    following = case.traffic(3, busy_tlp)
    case.expect(following[0], "next new flit after the replays", kind="new", source="live")
    case.drain()
    lone = case.resend(numbers[3], gap=2)
    case.expect(lone, "valid record kept through the failed replay", kind="replay", source="log",
                rewritten=True, trig=1 | 1 << TRIG_REPLAY)
    case.traffic(8, busy_tlp)
    case.drain()

    # Send copies soon after a copy that writes no record, so that the logged record stands
    marked = []
    for rule in (0, 3, 1):
        link.add(quiet_tlp(rng))
        link.add(hit_tlp(rng, rule))
        link.pad_to(0)
        marked.append(case.new(gap=1))
    case.traffic(3, busy_tlp)
    case.drain()
    numbers = case.flits_numbered(marked)
    failed = case.resend(numbers[0], corrupt=lambda data: traffic.crc_error(data, 90), gap=2)
    copy = case.resend(numbers[0], soon=True, gap=6)
    case.require("replay 8 cycles after a failed flit",
                 lambda r, gap=copy - failed: gap == RECORD_DELAY - 1)
    case.expect(failed, "failed flit of a logged number", good=False, trig=1 << TRIG_FAIL)
    case.expect(copy, "replay 8 cycles after a failed flit of its number", kind="replay", record="valid",
                source="log", rewritten=True, trig=1 | 1 << TRIG_REPLAY)
    case.compare(marked[0], copy)
    unlocked = case.resend(numbers[2], gap=2, faults=[(0, 3, "sds", 1)])
    copy = case.resend(numbers[2], soon=True)
    case.expect(unlocked, "flit whose groups disagree on rx_sds", locked=False)
    case.expect(copy, "replay 2 cycles after an unlocked flit of its number", kind="replay", record="valid",
                source="log", rewritten=True, trig=1 << 1 | 1 << TRIG_REPLAY)
    case.compare(marked[2], copy)
    failed = case.resend(numbers[1], corrupt=lambda data: traffic.crc_error(data, 90), gap=2)
    settled = case.resend(numbers[1])
    case.require("replay 9 cycles after a failed flit",
                 lambda r, gap=settled - failed: gap == RECORD_DELAY)
    case.expect(settled, "replay 9 cycles after a failed flit takes its record", kind="replay", record="valid",
                source="log", rewritten=True, trig=1 << 3 | 1 << TRIG_REPLAY)
    case.compare(marked[1], settled)
    case.traffic(4, busy_tlp, gap=2)
    case.drain()

    # Send a copy of a commit flit 5 cycles after its first pass. A replay of the flit before sets
    # the replay carry, and it waits 9 cycles for its own record, so the commit flit starts 6 cycles
    # after that flit.
    link.add(quiet_tlp(rng))
    link.pad_to(0)
    before = case.new(gap=1)
    case.message_flit([config_write(2, framing.FIELD_CONTROL, 0), config_commit()], quiet_tlp)
    commit = case.new(gap=4)
    chained = case.resend(case.flits_numbered([before])[0])
    copy = case.resend(case.flits_numbered([commit])[0], soon=True)
    case.require("copy 5 cycles after its first pass", lambda r, gap=copy - commit: gap == 5)
    case.expect(commit, "commit in a new flit, write refused in the lockout", kind="new", source="live",
                trig=1 << TRIG_CONFIG)
    case.expect(chained, "replay of the flit before sets the replay carry", kind="replay", source="log")
    case.expect(copy, "copy of the commit flit repeats its record", kind="replay", record="valid",
                source="log", rewritten=False, trig=1 << TRIG_REPLAY)
    hits = []
    for rule in range(framing.RULES):
        link.add(hit_tlp(rng, rule))
        link.pad_to(0)
        hits.append(case.new())
    for rule, start in enumerate(hits):
        case.expect(start, "rule %d out of force, the commit applied once" % rule, kind="new", source="live",
                    rewritten=False, trig=0)
    case.drain()

    # Pass a higher skipped number untouched with bit 15 alone. Its record from before a reset is
    # valid and lies inside the window, so only the skipped range keeps the record out of use.
    # Version 0, which holds no rules, is active here, so the rules are loaded again first.
    case.reopen(standard_rules())
    lowest = link.sequence
    link.add(quiet_tlp(rng))
    link.add(config_write(1, 11, 0))
    link.pad_to(0)
    held = [case.new(gap=1)]
    link.add(hit_tlp(rng, 0))
    link.add(config_write(1, 11, 0))
    link.pad_to(56)
    link.add(hit_tlp(rng, 3))
    held.append(case.new())
    link.add(hit_tlp(rng, 2))
    link.pad_to(0)
    held.append(case.new())
    case.expect(held[1], "flit logged before the reset", kind="new", rewritten=True,
                trig=1 | 1 << 3 | 1 << TRIG_CONFIG)
    case.restart(-len(held) - 30)
    case.configure(standard_rules())
    link.add_whole(config_commit())
    case.drain()
    while link.sequence != lowest:
        link.add(quiet_tlp(rng))
        link.pad_to(0)
        case.new()
    link.sequence = (lowest + len(held)) % 1024
    link.add(quiet_tlp(rng))
    link.pad_to(0)
    jump = case.new(gap=2)
    skipped = case.resend((lowest + 1) % 1024, gap=1)
    case.expect(jump, "jump over the numbers logged before the reset", kind="jump", source="unframed")
    case.expect(skipped, "higher skipped number with a valid record", kind="skipped", source="held",
                rewritten=False, trig=1 << TRIG_REPLAY)
    again = case.replay(lowest, (lowest + len(held)) % 1024, gap=1)
    case.expect(again[0], "lowest skipped number after the reset", kind="replay", record="lowest skipped",
                source="live", rewritten=False, trig=1 << TRIG_CONFIG | 1 << TRIG_REPLAY)
    case.expect(again[1], "former higher skipped number, now the lowest", kind="replay",
                record="lowest skipped", source="replay carry", rewritten=True,
                trig=1 | 1 << 3 | 1 << TRIG_CONFIG | 1 << TRIG_REPLAY)
    case.compare(held[1], again[1])
    case.expect(again[-1], "replay of the jump frames the stream again", source="replay carry")
    after = case.traffic(4, busy_tlp)
    case.expect(after[0], "new flit after the skipped range", kind="new", source="live")
    case.drain()

    # Send copies after a copy with an uncorrectable codeword and after a replay of its record
    marked = []
    for rule in (0, 1, 3):
        link.add(quiet_tlp(rng))
        link.add(hit_tlp(rng, rule))
        link.pad_to(0)
        marked.append(case.new(gap=1))
    case.traffic(3, busy_tlp)
    case.drain()
    numbers = case.flits_numbered(marked)
    failed = case.resend(numbers[0], corrupt=lambda data: traffic.uncorrectable(data, 60), gap=2)
    copy = case.resend(numbers[0], soon=True, gap=2)
    case.expect(failed, "copy with an uncorrectable codeword", good=False, trig=1 << TRIG_FAIL)
    case.expect(copy, "copy 4 cycles after it takes the logged record", kind="replay", record="valid",
                source="log", rewritten=True, trig=1 | 1 << TRIG_REPLAY)
    case.compare(marked[0], copy)
    repeated = case.resend(numbers[1], gap=2)
    copy = case.resend(numbers[1], soon=True)
    case.expect(repeated, "replay of a logged record", kind="replay", record="valid", source="log")
    case.expect(copy, "copy 2 cycles after it takes the same record", kind="replay", record="valid",
                source="log", rewritten=True, trig=1 << 1 | 1 << TRIG_REPLAY)
    case.compare(marked[1], copy)

    # Send a failed copy and a good one while the record of the first pass is still in flight
    link.add(quiet_tlp(rng))
    link.add(hit_tlp(rng, 3))
    link.pad_to(0)
    fresh = case.new(gap=2)
    number = case.flits_numbered([fresh])[0]
    failed = case.resend(number, corrupt=lambda data: traffic.crc_error(data, 90), soon=True)
    copy = case.resend(number, soon=True)
    case.require("copy 4 cycles after the first pass", lambda r, gap=copy - fresh: gap == 4)
    case.expect(failed, "failed copy 2 cycles after the first pass", good=False, trig=1 << TRIG_FAIL)
    case.expect(copy, "copy takes the record in flight past the failed copy", kind="replay", record="valid",
                source="log", rewritten=True, trig=1 << 3 | 1 << TRIG_REPLAY)
    case.compare(fresh, copy)
    after = case.traffic(4, busy_tlp)
    case.expect(after[0], "new flit after the copies", kind="new", source="live")
    case.drain()
    case.schedule.idle(8)
    return case.finish()


def run_directed():
    case = Case("directed", 101)
    rng = case.rng
    link = case.link
    case.open(standard_rules())

    # Single hits, one per flit, each after a gap
    for rule, what in ((0, "replace"), (1, "null"), (2, "trigger only")):
        link.add(quiet_tlp(rng))
        link.pad_to(10)
        link.add(hit_tlp(rng, rule))
        link.add(quiet_tlp(rng))
        start = case.new(gap=6)
        case.expect(start, "single %s hit" % what, rewritten=rule != 2, trig=1 << rule, hits=1)
        case.drain()

    # Header spanning two flits, replace carried into the second
    link.pad_to(57)
    link.add(hit_tlp(rng, 3))
    link.add(quiet_tlp(rng))
    first = case.new(gap=5)
    second = case.new()
    case.expect(first, "spanning header, first part", rewritten=False, trig=1 << 3)
    case.expect(second, "spanning header, carried replace", rewritten=True, trig=0)
    case.drain()

    # Null carried through a long write
    link.pad_to(50)
    link.add(write32(0xB0000040, payload(rng, 70)))
    link.add(quiet_tlp(rng))
    first = case.new(gap=3)
    second = case.new()
    third = case.new()
    case.expect(first, "long null, head", rewritten=True, trig=1 << 1)
    case.expect(second, "long null, all continuation", rewritten=True, source="live")
    case.expect(third, "long null, tail", rewritten=True)
    case.drain()

    # Packed flits at rx_pos 0 and 5
    for pos in (0, 5):
        for index in range(6):
            link.add(quiet_tlp(rng))
            link.add(hit_tlp(rng, index % framing.RULES))
            link.add(quiet_tlp(rng))
            link.pad_to(0)
        starts = case.drain(gap=7, pos=pos)
        for start in starts:
            case.expect(start, "packed at rx_pos %d" % pos, good=True, source="live")
    case.schedule.idle(10)
    return case.finish()


def run_rules():
    case = Case("rules", 1313)
    rng = case.rng
    link = case.link
    write_header = traffic.header0(traffic.TYPE_WRITE32, 8)
    exact = (0xFFFFFFFF,) * 4
    rules = {
        0: traffic.Rule((write_header, traffic.REQUESTER << 16 | 0xFF, 0xE0000100, 0xCAFEF00D), exact,
                        REPLACE, 6, 0, 0x5A5A5A5A, 0xFFFFFFFF),
        1: traffic.Rule((traffic.header0(traffic.TYPE_READ64, 2), traffic.REQUESTER << 16 | 0x5CFF, 0xE,
                         0xE0000040), exact, REPLACE, 3, 1, 0x11110000, 0xFFFF0000),
        2: KINDS["message trigger"][0](2),
        3: traffic.Rule((traffic.header0(traffic.TYPE_WRITE64, 12), traffic.REQUESTER << 16 | 0xFF, 0x7, 0x80),
                        exact, REPLACE, 9, 3, 0x0F0F0F0F, 0x00FFFF00),
    }

    def exact_write(rng):
        return write32(0xE0000100, [0xCAFEF00D] + payload(rng, 7))

    def exact_read(rng):
        return read64(0x0000000EE0000040, 0x5C, 2)

    def place(messages, first=0):
        """Queue each message alone in a flit, at positions 0, 1, 2 and so on."""
        for index, words in enumerate(messages):
            link.pad_to(0)
            link.pad_to((first + index) % 55)
            link.add(words)
        link.pad_to(0)

    # Load version 1 one message per flit, at every position that holds a whole message
    case.new(sds=True)
    messages = []
    for index, rule in rules.items():
        messages += rule.writes(index)

    # Repeat the last write to fill the remaining positions
    messages += [config_write(3, framing.FIELD_REPLACE_MASK, 0x00FFFF00)] * (55 - len(messages))
    place(messages)

    # Commit alone in compare lane 2, so that a lane taking itself for a second message shows
    place([config_commit()], first=6)
    case.drain()

    # Hit the exact rules at every position, with targets beyond the flit near its end
    hits = {}
    for make in (exact_write, exact_read):
        for position in range(FLIT_DWS):
            link.pad_to(0)
            link.pad_to(position)
            link.add(make(rng))
            link.pad_to(0)
            hits[make, position] = case.drain()[0]
    for position in (15, 16, 17, 48, 49, 50):
        case.expect(hits[exact_write, position], "replace target 6 at DW %d" % (position + 6),
                    rewritten=True, trig=1)
    for position in (53, 54, 55):
        case.expect(hits[exact_write, position], "replace target at DW %d beyond the flit" % (position + 6),
                    rewritten=False, trig=1)

    # Correct errors in slice 1's header DWs, magnitudes with bit 2 clear
    magnitudes = [m for m in range(1, 256) if not m & 4]
    for byte in (16 * row + 4 + lane for row in range(8) for lane in range(4)):
        word = byte // 4
        link.pad_to(0)
        link.pad_to(word - 1 - rng.randrange(2) if word > 1 else 0)
        link.add(exact_write(rng))
        link.pad_to(0)
        start = case.new(corrupt=lambda data: traffic.byte_error(data, byte, rng.choice(magnitudes)))
        case.drain()
        case.expect(start, "header byte %d corrected in slice 1" % byte, rewritten=True, trig=1)

    # Refuse a message at every position, the last four spanning into the next flit
    for position in range(FLIT_DWS):
        link.pad_to(0)
        link.pad_to(position)
        link.add(config_write(0, framing.FIELDS, 0x1234))
        link.add(quiet_tlp(rng))
        start = case.drain()[0]
        case.expect(start, "refused message at DW %d" % position, trig_has=1 << TRIG_CONFIG)

    # Pack flits at every rx_pos with errors in all three codewords. A new rx_pos needs a gap of one.
    for pos in range(8):
        for index in range(60):
            while len(link.dws) < FLIT_DWS:
                link.add(STANDARD.busy(rng) if rng.random() < 0.7 else exact_write(rng))
            corrupt = (lambda data: traffic.correctable(data, rng)) if index % 2 else None
            case.new(corrupt=corrupt, gap=1 if index == 0 else 0, pos=pos)
    case.drain()

    # Write control and masks of version 0 but no values, so that they compare against 0. Every mask
    # holds bit 18 and the last write to each rule is a mask, so a value that takes any other
    # write, or a reset that leaves a value bit set, misses the reads below.
    messages = []
    for rule in range(framing.RULES):
        control = 1 | 1 << 7 | (4 + rule) << 8
        messages.append(config_write(rule, framing.FIELD_CONTROL, control))
        masks = [1 << 18 | 1 << (10 + rule), 1 << 18, 1 << 18, 1 << 18]
        messages += [config_write(rule, 4 + word, mask) for word, mask in enumerate(masks)]

    # Start at DW 32, so that rule 0's control has its data in DW 36, the one DW of the first half
    # that the last copy of the lane select serves
    place(messages, first=32)

    # Commit alone in compare lane 13, the third lane of the second group
    place([config_commit()], first=39)
    case.drain()

    # Hit each rule once, with the attribute bits of the rules before it set
    for rule in range(framing.RULES):
        dws = read64(0x0000000300000000 | (rng.getrandbits(12) << 2) | 0x10000000, rng.randrange(256))
        dws[0] = traffic.header0(traffic.TYPE_READ64, 1, (1 << rule) - 1)
        link.pad_to(0)
        link.pad_to(7 * rule)
        link.add(dws)
        link.pad_to(0)
        start = case.drain(gap=2)[0]
        case.expect(start, "version 0 rule %d compared against zero values" % rule, trig=1 << (4 + rule))

    # Save the generator's state for the idle bytes, which are drawn last, so that the lines before
    # the sweep do not depend on it
    idle = rng.getstate()

    # Draw four exact rules on 4-DW reads, each replacing DW 3 with its own trigger bit
    headers = []
    for rule in range(framing.RULES):
        words = [rng.getrandbits(32) for _ in range(3)]
        headers.append([traffic.header0(traffic.TYPE_READ64, rng.getrandbits(10), rng.getrandbits(14))] + words)

    def near_rules(headers):
        return {rule: traffic.Rule(header, exact, REPLACE, 3, rule, 0xA5A5A5A5 ^ rule, 0xFFFFFFFF)
                for rule, header in enumerate(headers)}

    def sweep(headers, label):
        """Hit each rule once, then miss it by each header bit in turn."""
        print("gen_cases: %-14s %s sweep from cycle %d" % ("rules", label, case.schedule.base()))
        for rule, header in enumerate(headers):
            link.pad_to(0)
            link.pad_to(4 * rule + 1)
            link.add(list(header))
            link.pad_to(0)
            start = case.drain()[0]
            case.expect(start, "%s: rule %d hit exactly" % (label, rule), rewritten=True, trig=1 << rule)

        # Pack 14 misses into a flit from DW 0, 1, 2 or 3 as the bit steps, so that the misses reach
        # every compare lane. Bits 29 and 30 of DW 0 give the TLP's header length and are never flipped.
        for rule, header in enumerate(headers):
            for bit in range(128):
                if bit in (29, 30):
                    continue
                words = list(header)
                words[bit // 32] ^= 1 << (bit % 32)
                link.pad_to(0)
                link.pad_to((bit + rule) % 4)
                for _ in range(14):
                    link.add(list(words))
                link.pad_to(0)
                start = case.drain()[0]
                case.expect(start, "%s: rule %d missed by bit %d" % (label, rule, bit), rewritten=False, trig=0)

    # Load the drawn rules after a reset and sweep them. Every configuration message would hit the
    # rules of version 0 above, so the reset clears them first.
    case.reopen(near_rules(headers))
    committed = len(case.schedule.flits)
    sweep(headers, "near miss")

    # Wait out the lockout, then load every header bit but bits 29 and 30 inverted and sweep again,
    # so that each bit of each rule is compared against both a 1 and a 0
    case.traffic(framing.LOCKOUT_FLITS - (len(case.schedule.flits) - committed), quiet_tlp)
    inverted = [[header[0] ^ 0x9FFFFFFF] + [word ^ 0xFFFFFFFF for word in header[1:]] for header in headers]
    case.configure(near_rules(inverted))
    link.add_whole(config_commit())
    case.drain()
    sweep(inverted, "inverted near miss")
    case.schedule.idle(10)
    rng.setstate(idle)
    return case.finish()


# Rules of the replay model's counterexamples M1 to M7
RULE_MASK = 0xFFF00000
HIT_ADDRESS = 0x00001000
MISS_ADDRESS = 0x10001000
REPLACE_TARGET = 12
REPLACE_VALUE = 0xA5A5A5A5
REPLACE_MASK = 0xFFFF0000
COPY_TYPE = 0x41


def null_control():
    return 1 | NULL << 1 | 1 << 7


def replace_control():
    return 1 | REPLACE << 1 | REPLACE_TARGET << 3 | 1 << 7 | 1 << 8


def control_write(control):
    return config_write(0, framing.FIELD_CONTROL, control)


def mask_write():
    # Rule 0 compares header DW2[31:20] against 0, the value that reset leaves
    return config_write(0, 6, RULE_MASK)


def hit_write(rng, length):
    return write32(HIT_ADDRESS | rng.getrandbits(8) << 2, payload(rng, length))


def miss_write(rng, length):
    return write32(MISS_ADDRESS | rng.getrandbits(8) << 2, payload(rng, length))


def run_replay_rules():
    case = Case("replay_rules", 1414)
    rng = case.rng
    link = case.link
    flits = {}
    begun = set()

    def flit(label, *tlps, **placement):
        """Queue the TLPs from the flit's DW 0 and send one flit."""
        for tlp in tlps:
            link.add(tlp)
        flits[label] = case.new(**placement)
        return flits[label]

    def begin(label, number, *tlps, reset=True):
        """Start a fresh link at a number, with rx_sds on the first flit after reset."""
        link.sequence = number
        if reset:
            flits[label] = case.restart(tlps=list(tlps))
        else:
            link.discard()
            flits[label] = flit(label, *tlps, sds=True)
        name = label.split()[0]
        if name not in begun:
            begun.add(name)
            print("gen_cases: replay_rules   case %s from cycle %d" % (name, case.schedule.resets[-1][0]))
        return flits[label]

    def at(position, *tlps):
        link.pad_to(position)
        return [word for tlp in tlps for word in tlp]

    def outgoing(result, label):
        flit_result = {f.start: f for f in result.flits}[flits[label]]
        return flit_result

    def nulled(label, first, last, what):
        def test(result):
            f = outgoing(result, label)
            sent = [codes.flit_dw(f.outgoing, i) for i in range(first, last + 1)] if f.outgoing else None
            taken = [codes.flit_dw(f.corrected, i) for i in range(first, last + 1)]
            return sent == [0] * len(taken) and any(taken)
        case.require("%s: DWs %d to %d of %s leave as zeros" % (what, first, last, label), test)

    def kept(label, first, last, what):
        def test(result):
            f = outgoing(result, label)
            body = f.outgoing if f.outgoing is not None else f.corrected
            return all(codes.flit_dw(body, i) == codes.flit_dw(f.corrected, i) for i in range(first, last + 1))
        case.require("%s: DWs %d to %d of %s leave unchanged" % (what, first, last, label), test)

    # M1a: the first flit after reset locks and is framed with carry 0
    link.sequence = 0
    begin("M1a 0", 0, control_write(null_control()), mask_write(), reset=False)
    flit("M1a 1", config_commit())
    flit("M1a 2", miss_write(rng, 4), hit_write(rng, 6), miss_write(rng, 2))
    case.traffic(2, lambda r: nops(1))
    case.expect(flits["M1a 0"], "M1a first flit after reset", locked=True, kind="new", source="sds", trig=0)
    case.expect(flits["M1a 1"], "M1a commit applied", source="live", trig=0)
    case.expect(flits["M1a 2"], "M1a TLP hits the rule written in flit 0", rewritten=True, trig=1 << 0)
    nulled("M1a 2", 7, 15, "M1a")
    kept("M1a 2", 0, 6, "M1a")

    # M1b: the flit sent again after a malformed one is locked
    begin("M1b 0", 0, control_write(null_control()), mask_write())
    flit("M1b 1", config_commit())
    flit("M1b 2", at(40, hit_write(rng, 40)))
    flit("M1b 3", faults=[(1, group, "valid", 0) for group in range(4)])
    flits["M1b 3 again"] = case.resend(3)
    case.traffic(2, lambda r: nops(1))
    case.expect(flits["M1b 2"], "M1b TLP nulled from its header", rewritten=True, trig=1)
    case.expect(flits["M1b 3"], "M1b flit with rx_valid low in its second beat", locked=False)
    case.expect(flits["M1b 3 again"], "M1b flit sent again", locked=True, kind="new", source="live",
                rewritten=True, trig=0)
    nulled("M1b 3 again", 0, 23, "M1b")

    # M2: rx_sds on a later flit gives no carry
    begin("M2 0", 0, control_write(null_control()), mask_write())
    flit("M2 1", config_commit())
    flit("M2 2", miss_write(rng, 8))
    flit("M2 3", miss_write(rng, 8), corrupt=lambda data: traffic.crc_error(data, 40))
    tail = [traffic.header0(traffic.TYPE_WRITE32, 6), traffic.REQUESTER << 16 | 0xFF, HIT_ADDRESS] + payload(rng, 6)
    flit("M2 4", at(30, miss_write(rng, 26 + len(tail)))[:-len(tail)] + tail)
    link.pad_to(0)
    flit("M2 5", sds=True, gap=3)
    case.traffic(2, lambda r: nops(1))
    case.expect(flits["M2 3"], "M2 flit 3 fails", good=False, trig=1 << TRIG_FAIL)
    case.expect(flits["M2 4"], "M2 flit 4 moves E ahead, unframed", kind="jump", source="unframed", rewritten=False)
    case.expect(flits["M2 5"], "M2 flit with rx_sds after a retrain", kind="new", source="unframed",
                rewritten=False, trig=0)
    case.require("M2 flit 5 holds a header that the rule would hit from carry 0", lambda r: framing.frame_flit(
        outgoing(r, "M2 5").dws(), framing.CarryState(), 1, rule_copy(), live=False).hits)
    kept("M2 5", 0, 58, "M2")

    # M3a: a replay of an older flit leaves the live carry with E
    begin("M3a 100", 100, control_write(null_control()), mask_write())
    flit("M3a 101", config_commit())
    flit("M3a 102", at(30, hit_write(rng, 40)))
    flits["M3a 100 again"] = case.resend(100)
    flit("M3a 103", miss_write(rng, 4))
    case.traffic(2, lambda r: nops(1))
    case.expect(flits["M3a 100 again"], "M3a replay of 100", kind="replay", source="log", trig=1 << TRIG_REPLAY)
    case.expect(flits["M3a 103"], "M3a flit 103 after the replay", kind="new", source="live", rewritten=True)
    nulled("M3a 103", 0, 13, "M3a")

    # M3b: a malformed flit sent again after a newer one is framed, and so is the newer one
    begin("M3b 100", 100, control_write(null_control()), mask_write())
    flit("M3b 101", config_commit())
    flit("M3b 102", at(30, hit_write(rng, 40)))
    flit("M3b 103", miss_write(rng, 4), faults=[(1, group, "valid", 0) for group in range(4)])
    link.pad_to(0)
    flit("M3b 104", miss_write(rng, 4), hit_write(rng, 3))
    flits["M3b 103 again"] = case.resend(103)
    flits["M3b 104 again"] = case.resend(104)
    flit("M3b 105", hit_write(rng, 2))
    case.expect(flits["M3b 103"], "M3b flit 103 malformed", locked=False)
    case.expect(flits["M3b 104"], "M3b flit 104 moves E ahead, unframed", kind="jump", source="unframed",
                rewritten=False)
    case.expect(flits["M3b 103 again"], "M3b flit 103 again, the lowest skipped number", kind="replay",
                record="lowest skipped", source="live", rewritten=True, trig=1 << TRIG_REPLAY)
    nulled("M3b 103 again", 0, 13, "M3b")
    case.expect(flits["M3b 104 again"], "M3b flit 104 again framed from the replay carry", kind="replay",
                record="not valid", source="replay carry", rewritten=True, trig=1 | 1 << TRIG_REPLAY)
    nulled("M3b 104 again", 7, 12, "M3b")
    kept("M3b 104 again", 0, 6, "M3b")
    case.expect(flits["M3b 105"], "M3b next new flit", kind="new", source="live", rewritten=True, trig=1)

    # M4: a write in a flit lost to a loss of lock is applied once
    begin("M4 100", 100, control_write(null_control()))
    flit("M4 101", mask_write(), config_commit(), faults=[(1, group, "valid", 0) for group in range(4)])
    link.pad_to(0)
    flit("M4 102", miss_write(rng, 4))
    flits["M4 101 again"] = case.resend(101)
    flits["M4 101 third"] = case.resend(101)
    flits["M4 102 again"] = case.resend(102)
    flit("M4 103", miss_write(rng, 4), hit_write(rng, 3))
    case.expect(flits["M4 102"], "M4 flit 102 moves E ahead", kind="jump", source="unframed")
    case.expect(flits["M4 101 again"], "M4 first pass of 101 applies its messages", kind="replay",
                record="lowest skipped", source="live", rewritten=False, trig=1 << TRIG_REPLAY)
    case.expect(flits["M4 101 third"], "M4 second pass of 101 repeats its record", kind="replay", record="valid",
                source="log", rewritten=False, trig=1 << TRIG_REPLAY)
    case.expect(flits["M4 102 again"], "M4 flit 102 again", source="replay carry")
    case.expect(flits["M4 103"], "M4 rule with the written mask active", kind="new", source="live", rewritten=True,
                trig=1)
    kept("M4 103", 0, 6, "M4")
    nulled("M4 103", 7, 12, "M4")

    # M5: a replay that fails at the jammer takes no number
    begin("M5 100", 100, control_write(null_control()))
    flit("M5 101", mask_write(), config_commit())
    window = []
    for index in range(509):
        tlps = [miss_write(rng, rng.randrange(1, 30))]
        if index % 5 == 0:
            tlps.append(hit_write(rng, 4))
        window.append(flit("M5 window", *tlps))
    flits["M5 100 failed"] = case.resend(100, corrupt=lambda data: traffic.crc_error(data, 77))
    again = case.replay(100, 101) + case.replay(100, 101)
    flit("M5 611", miss_write(rng, 4), hit_write(rng, 3))
    case.expect(window[-1], "M5 flit 610 is new, 511 flits outstanding", kind="new", number=610)
    case.expect(flits["M5 100 failed"], "M5 replay of 100 fails at the jammer", good=False, number=None,
                trig=1 << TRIG_FAIL)
    for start in again:
        case.expect(start, "M5 resent flit is a replay of its record", kind="replay", record="valid", source="log",
                    trig_has=1 << TRIG_REPLAY, trig_not=1 << TRIG_CONFIG)
    case.expect(flits["M5 611"], "M5 rule with the written mask active", kind="new", rewritten=True, trig=1)
    kept("M5 611", 0, 6, "M5")
    nulled("M5 611", 7, 12, "M5")

    # M6: the replay carry moves only towards E
    begin("M6 98", 98, control_write(replace_control()), mask_write())
    flit("M6 99", config_write(0, framing.FIELD_REPLACE_VALUE, REPLACE_VALUE),
         config_write(0, framing.FIELD_REPLACE_MASK, REPLACE_MASK))
    flit("M6 100", config_commit())
    flit("M6 101", at(50, hit_write(rng, 20)), corrupt=lambda data: traffic.crc_error(data, 20))
    flit("M6 102")
    again = case.replay(100, 101)
    late = [case.resend(100), case.resend(101, corrupt=lambda data: traffic.crc_error(data, 20)), case.resend(102)]
    flit("M6 103", miss_write(rng, 4))
    case.expect(flits["M6 102"], "M6 flit 102 unframed", kind="jump", rewritten=False)
    case.expect(again[1], "M6 flit 101 again carries the replace into 102", record="lowest skipped",
                source="live", trig=1 << 1 | 1 << TRIG_REPLAY)
    case.expect(late[0], "M6 flit 100 replayed again", record="valid", source="log")
    case.expect(late[1], "M6 flit 101 fails again", good=False, trig=1 << TRIG_FAIL)
    case.expect(late[2], "M6 last flit 102", kind="replay", source="replay carry", rewritten=True,
                trig=1 << TRIG_REPLAY)
    flits["M6 102 last"] = late[2]

    def replaced(result):
        f = outgoing(result, "M6 102 last")
        old = codes.flit_dw(f.corrected, 3)
        return f.outgoing is not None and codes.flit_dw(f.outgoing, 3) == (old & ~REPLACE_MASK) | (
            REPLACE_VALUE & REPLACE_MASK) != old
    case.require("M6 target DW 3 of the last 102 replaced", replaced)
    kept("M6 102 last", 4, 58, "M6")

    # M7: a copy read fewer than 9 cycles after a pass of its number takes that pass's record from
    # the pipeline. Flit 100's record from before the reset, with a nulled carry, is still in the
    # bank when the second 100 is read, and would null DWs 0 to 23.
    begin("M7 old 96", 96, control_write(null_control()), mask_write())
    flit("M7 old 97", config_commit())
    flit("M7 old 98", miss_write(rng, 8))
    flit("M7 old 99", at(40, hit_write(rng, 40)))
    flit("M7 old 100", miss_write(rng, 4))
    begin("M7 96", 96, control_write(null_control()), mask_write())
    flit("M7 97", config_commit())
    flit("M7 98", miss_write(rng, 8))
    flit("M7 99", miss_write(rng, 8))
    flits["M7 99 again"] = case.resend(99)
    spanning = hit_write(rng, 10)
    flit("M7 100", at(57, spanning)[:2], miss_write(rng, 4))
    link.discard()
    flits["M7 100 second"] = case.resend(100, soon=True)
    flit("M7 101", spanning[2:], miss_write(rng, 4))
    link.pad_to(0)
    flits["M7 100 third"] = case.resend(100, at=flits["M7 100 second"] + RECORD_DELAY)
    flit("M7 102", miss_write(rng, 4), hit_write(rng, 3))
    link.pad_to(0)
    flits["M7 102 second"] = case.resend(102, at=flits["M7 102"] + RECORD_DELAY - 1)
    flits["M7 102 third"] = case.resend(102, at=flits["M7 102 second"] + RECORD_DELAY)
    case.traffic(3, lambda r: miss_write(r, 6))
    case.expect(flits["M7 old 100"], "M7 record 100 before the reset holds a nulled carry", rewritten=True)
    case.expect(flits["M7 99 again"], "M7 replay of 99 sets the replay carry", source="log")
    case.expect(flits["M7 100"], "M7 flit 100, spanning header not compared", kind="new", source="live",
                rewritten=False, trig=1 << TRIG_SPAN)
    case.expect(flits["M7 100 second"], "M7 second 100, read 2 cycles after the first", kind="replay",
                record="valid", source="log", rewritten=False, trig=1 << TRIG_REPLAY)
    kept("M7 100 second", 0, 58, "M7")
    case.expect(flits["M7 101"], "M7 flit 101 framed from the second 100", kind="new", source="live",
                rewritten=False, trig=0)
    case.expect(flits["M7 100 third"], "M7 third 100 takes the first's record", kind="replay", record="valid",
                source="log", rewritten=False, trig=1 << TRIG_REPLAY)
    case.expect_same(flits["M7 100 second"], flits["M7 100 third"], "M7 third 100 leaves as the second")
    case.expect(flits["M7 102"], "M7 flit 102 nulls its TLP", kind="new", source="live", rewritten=True, trig=1)
    case.expect(flits["M7 102 second"], "M7 102 again, read 8 cycles after the first", kind="replay",
                record="valid", source="log", rewritten=True, trig=1 | 1 << TRIG_REPLAY)
    case.expect_same(flits["M7 102"], flits["M7 102 second"], "M7 second 102 leaves as the first")
    case.expect(flits["M7 102 third"], "M7 102 a third time, read 9 cycles after the second", kind="replay",
                record="valid", source="log", rewritten=True, trig=1 | 1 << TRIG_REPLAY)
    case.expect_same(flits["M7 102"], flits["M7 102 third"], "M7 third 102 leaves as the first")

    # Rules on Types 40 and 41 for the copies below. No other TLP of these types is sent, so the
    # fillers are NOPs and 3-DW reads.
    copy_rules = {
        0: type_rule(traffic.TYPE_WRITE32, REPLACE, 1, 1, 0x0C0C0C0C, 0xFFFFFFFF),
        1: type_rule(COPY_TYPE, REPLACE, 1, 4, 0x0D0D0D0D, 0xFFFFFFFF),
    }

    def filler(rng):
        return read32(0x10000000 | rng.getrandbits(20) << 2, rng.randrange(256), 1)

    def load(label, number, rules):
        begin(label, number, filler(rng))
        case.configure(rules)
        link.add_whole(config_commit())
        case.drain()

    def copied(label, original, copy, trig):
        case.expect(flits[original], "%s: %s" % (label, original), kind="new", rewritten=True, trig=trig)
        case.expect(flits[copy], "%s: %s repeats its record" % (label, copy), kind="replay", record="valid",
                    source="log", rewritten=True, trig=trig | 1 << TRIG_REPLAY)
        case.expect_same(flits[original], flits[copy], "%s: %s leaves as %s" % (label, copy, original))

    # Packed copies: three flits, each copied 6 cycles after its first pass
    load("packed 300", 300, {0: copy_rules[0]})
    for number in range(3):
        flit("packed %d" % number, filler(rng), hit_write(rng, 4), filler(rng), gap=2 if number == 0 else 0)
    numbers = case.flits_numbered([flits["packed %d" % number] for number in range(3)])
    for index, number in enumerate(numbers):
        flits["packed %d again" % index] = case.resend(number, soon=True)
    for index in range(3):
        copied("packed", "packed %d" % index, "packed %d again" % index, 1 << 1)
        case.require("packed: copy %d 6 cycles after its first pass" % index, lambda r, index=index: (
            flits["packed %d again" % index] - flits["packed %d" % index] == 6))

    # Copies at every distance from 2 to 8 cycles
    case.traffic(2, filler)
    for distance in range(2, RECORD_DELAY):
        label = "distance %d" % distance
        flit(label, filler(rng), hit_write(rng, 3), gap=4)
        number = case.flits_numbered([flits[label]])[0]
        flits[label + " again"] = case.resend(number, at=flits[label] + distance)
        copied("distance", label, label + " again", 1 << 1)
    case.traffic(3, filler)

    # Commit in a copy: the inactive version gets rule 1 alone once the lockout has run out, and a
    # flit with the commit is copied 4 cycles after its first pass
    load("commit 400", 400, {0: copy_rules[0]})
    case.traffic(framing.LOCKOUT_FLITS + 4, filler)
    case.configure({1: copy_rules[1]})
    flit("commit before", filler(rng), gap=2)
    flit("commit flit", config_commit(), copy_write(rng, 3), gap=30)
    numbers = case.flits_numbered([flits["commit before"], flits["commit flit"]])
    flits["commit before again"] = case.resend(numbers[0])
    flits["commit flit again"] = case.resend(numbers[1], soon=True)
    link.pad_to(0)
    flit("commit after", hit_write(rng, 3), copy_write(rng, 3))
    case.traffic(2, filler)
    case.require("commit: copy 4 cycles after its first pass",
                 lambda r: flits["commit flit again"] - flits["commit flit"] == 4)
    case.require("commit: replay of the flit before 2 cycles before the copy",
                 lambda r: flits["commit flit again"] - flits["commit before again"] == 2)
    case.expect(flits["commit flit"], "commit: Type 41 compared under the old version", kind="new",
                rewritten=False, trig=0)
    case.expect(flits["commit before again"], "commit: replay of the flit before", kind="replay",
                record="valid", source="log")
    case.expect(flits["commit flit again"], "commit: copy repeats its record", kind="replay", record="valid",
                source="log", rewritten=False, trig=1 << TRIG_REPLAY)
    case.compare(flits["commit flit"], flits["commit flit again"])
    case.expect(flits["commit after"], "commit: new version in force, applied once", kind="new", source="live",
                rewritten=True, trig=1 << 4)
    case.schedule.idle(8)
    return case.finish()


def copy_write(rng, length):
    return [traffic.header0(COPY_TYPE, length), traffic.REQUESTER << 16 | 0xFF,
            0x30000000 | rng.getrandbits(20) << 2] + payload(rng, length)


def rule_copy():
    """Rule table with the null rule of the replay rules run in version 1."""
    table = framing.RuleTable()
    table.apply(control_write(null_control())[3], null_control())
    table.apply(mask_write()[3], RULE_MASK)
    return table


RUNS = {
    "directed": run_directed,
    "random": run_random,
    "replay": run_replay,
    "config": run_config,
    "lock": run_lock,
    "gaps": run_gaps,
    "reset": run_reset,
    "dense": run_dense,
    "workload": run_workload,
    "failed_replay": run_failed_replay,
    "rules": run_rules,
    "replay_rules": run_replay_rules,
}


def main():
    names = sys.argv[1:] or list(RUNS)
    os.makedirs(CASES, exist_ok=True)
    total = 0
    for name in names:
        print("gen_cases: building %s" % name)
        result = RUNS[name]()
        total += len(result.tx)
    print("gen_cases: %d cycles in %d runs" % (total, len(names)))


if __name__ == "__main__":
    main()
