#!/usr/bin/env python3
# Douro-JAM cycle-level model

import argparse
import os
import random
import sys
from typing import NamedTuple, Optional

import codes
import framing
import jamlog

GROUPS = 4
LATENCY = 34
TRIGGER_DELAY = 26
GAP_TOLERANCE = 4
TX_DIGITS = 304
CONTROL_BIT = 1024
RESET_BIT = 1048
COMPARE_BIT = 1048
TRIG_BIT = 1056
MASK_BIT = 1072


class Markers(NamedTuple):
    valid: int
    start: int
    pos: int
    sds: int

    @classmethod
    def from_field(cls, field):
        return cls(field & 1, (field >> 1) & 1, (field >> 2) & 7, (field >> 5) & 1)

    def field(self):
        return self.valid | self.start << 1 | self.pos << 2 | self.sds << 5


class Cycle(NamedTuple):
    data: list
    markers: list
    control: int
    rst_n: int


def parse_rx(lines):
    cycles = []
    for text in lines:
        text = text.strip()
        if not text:
            continue
        word = int(text, 16)
        raw = word.to_bytes(132, "little")
        data = [raw[32 * g:32 * g + 32] for g in range(GROUPS)]
        control = (word >> CONTROL_BIT) & 0xFFFFFF
        markers = [Markers.from_field(control >> 6 * g) for g in range(GROUPS)]
        cycles.append(Cycle(data, markers, control, (word >> RESET_BIT) & 1))
    return cycles


def lane_place(start, pos, byte):
    """Return (beat, index in the group's 32 data bytes, group) of a flit byte."""
    lane = byte % 16
    offset = pos + byte // 16
    return start + offset // 8, 8 * (lane % 4) + offset % 8, lane // 4


class Candidate:
    def __init__(self, start, pos, sds, segment):
        self.start = start
        self.pos = pos
        self.sds = sds
        self.segment = segment
        self.end = start + (1 if pos == 0 else 2)
        self.well_formed = False
        self.locked = False
        self.raw = None
        self.good = False
        self.corrected = None
        self.status = None
        self.number = None
        self.outcome = None
        self.outgoing = None
        self.trig = 0
        self.trig_shown = False

    def dws(self):
        return [codes.flit_dw(self.corrected, i) for i in range(framing.FLIT_DWS)]


class Result(NamedTuple):
    tx: list
    flits: list
    notes: list
    reset_edges: set
    first_reset_edge: Optional[int]


def reset_edges(cycles):
    """Edges at which the logic is held in reset: rst_n low two to four cycles earlier."""
    count = len(cycles)
    low = [c.rst_n == 0 for c in cycles]
    edges = set()
    for edge in range(count):
        if any(low[j] for j in range(max(edge - 4, 0), edge - 1)):
            edges.add(edge)
    return edges


def run(cycles, rules=framing.RULES):
    count = len(cycles)
    in_reset = reset_edges(cycles)
    first_edge = min(in_reset) if in_reset else None
    notes = []

    # Find the beats taken and the reset segments
    taken = [first_edge is not None and c >= first_edge and c not in in_reset for c in range(count)]
    segment = []
    current = 0
    for c in range(count):
        if c in in_reset and (c - 1) not in in_reset:
            current += 1
        segment.append(current)

    def alive(beat, span):
        return 0 <= beat < count and taken[beat] and not any((beat + i) in in_reset for i in range(span))

    # Mark the marker violations between groups
    violation = [False] * count
    for c in range(count):
        if not taken[c]:
            continue
        markers = cycles[c].markers
        if len({m.valid for m in markers}) > 1 or len({m.start for m in markers}) > 1:
            violation[c] = True
        elif markers[0].start and (len({m.pos for m in markers}) > 1 or len({m.sds for m in markers}) > 1):
            violation[c] = True

    # Collect the flits, which begin where all four groups show rx_start
    candidates = []
    partial = []
    for c in range(count):
        if not taken[c] or not any(m.start for m in cycles[c].markers):
            continue
        markers = cycles[c].markers
        if all(m.start for m in markers):
            candidates.append(Candidate(c, markers[0].pos, markers[0].sds, segment[c]))
        else:
            partial.append(c)
    starts = {f.start: f for f in candidates}

    # Find the starts inside a flit that break both flits. A start in the last beat at another
    # position breaks only the flit that ends there, and for rx_pos 0 that beat is wholly the
    # flit's own, so the model leaves that outcome open.
    inside = set()
    for f in candidates:
        for beat in range(f.start + 1, f.end + 1):
            other = starts.get(beat)
            if other is None or (beat == f.end and f.pos > 0 and other.pos == f.pos):
                continue
            if beat == f.end and other.pos != f.pos:
                if f.pos == 0:
                    notes.append((beat, "start in the last beat of a flit at rx_pos 0, at another position"))
                continue
            inside.add(beat)

    # Judge every flit. A start in the beat before, in any group and with rx_valid high or low,
    # breaks the flit, because the slice that took it still sends that start's second half.
    for f in candidates:
        before = f.start - 1
        started_before = before >= 0 and taken[before] and any(m.start for m in cycles[before].markers)
        ok = not violation[f.start] and f.start not in inside and not started_before and f.end < count
        ok = ok and all(m.valid for m in cycles[f.start].markers)
        for beat in range(f.start + 1, f.end + 1):
            if not ok:
                break
            ok = taken[beat] and not violation[beat] and all(m.valid for m in cycles[beat].markers)
            if ok and beat in starts:
                ok = beat == f.end and f.pos > 0 and starts[beat].pos == f.pos
        f.well_formed = ok

    # Lock every well-formed flit
    for f in candidates:
        f.locked = f.well_formed

    # Find the first flit of each reset segment
    first_flits = set()
    for index, f in enumerate(candidates):
        if index == 0 or candidates[index - 1].segment != f.segment:
            first_flits.add(f.start)
            if violation[f.start]:
                notes.append((f.start, "first flit after reset starts with groups that disagree"))
            if any(segment[c] == f.segment and c < f.start for c in partial):
                notes.append((f.start, "first flit after reset comes after a start that not all groups show"))

    # Check and correct every locked flit
    for f in candidates:
        if f.end >= count:
            continue
        f.raw = bytearray(codes.FLIT_BYTES)
        for byte in range(codes.FLIT_BYTES):
            beat, index, group = lane_place(f.start, f.pos, byte)
            f.raw[byte] = cycles[beat].data[group][index]
        if not f.locked:
            continue
        f.good, f.corrected, f.status = codes.check(f.raw)
        if f.good:
            f.number = codes.sequence_number(f.corrected)

    # Process the flits in order
    table = framing.RuleTable(rules)
    control = jamlog.ReplayControl(table)
    log = control.log
    active_segment = None
    for index, f in enumerate(candidates):
        if f.segment != active_segment:
            control = jamlog.ReplayControl(table, log)
            table.reset()
            active_segment = f.segment
        if not f.locked:
            continue
        if not f.good:
            f.outcome = control.failed_flit()
        else:
            # Take the tail of a spanning header only from a locked next flit
            next_dws, next_failed = None, False
            if index + 1 < len(candidates):
                following = candidates[index + 1]
                gap = following.start - (f.start + 2)
                if following.segment == f.segment and gap <= GAP_TOLERANCE and following.locked:
                    if not following.good:
                        # A failed flit's CRC result comes too late, so its received number decides
                        if codes.sequence_number(following.corrected) == (f.number + 1) % jamlog.SEQUENCE_MODULUS:
                            next_failed = True
                            next_dws = following.dws()
                    elif following.number == (f.number + 1) % jamlog.SEQUENCE_MODULUS:
                        next_dws = following.dws()
            f.outcome = control.good_flit(f.number, f.dws(), f.sds, next_dws, f.start in first_flits)
            frame = f.outcome.frame
            if frame is not None and next_failed and alive(f.start, TRIGGER_DELAY):
                if frame.used_next or frame.trig & (1 << framing.TRIG_SPAN):
                    notes.append((f.start, "spanning header into a flit that is failed"))
            if frame is not None and any(op is not None for op in frame.operations):
                dws = framing.rewrite_dws(f.dws(), frame.operations, table)
                body = bytearray(f.corrected)
                for i, dw in enumerate(dws):
                    body[4 * i:4 * i + 4] = dw.to_bytes(4, "big")
                f.outgoing = codes.seal(body)
        f.trig = f.outcome.trig
        for note in f.outcome.notes:
            notes.append((f.start, note))

    # Place the trigger of each flit
    trig = [0] * count
    for f in candidates:
        cycle = f.start + TRIGGER_DELAY
        if f.trig and cycle < count and alive(f.start, TRIGGER_DELAY):
            trig[cycle] |= f.trig
            f.trig_shown = True
    for edge in in_reset:
        if edge + 1 not in in_reset:
            after = [f.start for f in candidates if f.start > edge]
            quiet_until = min(after[0] + TRIGGER_DELAY if after else count, count)
            for cycle in range(edge + 1, quiet_until):
                if trig[cycle]:
                    notes.append((cycle, "trigger before the trigger cycle of the first flit after reset"))

    # Build the TX stream from the RX beats
    data = [None] * count
    masks = [0] * count
    controls = [0] * count
    for c in range(count - LATENCY):
        if alive(c, LATENCY):
            k = c + LATENCY
            data[k] = [bytearray(cycles[c].data[g]) for g in range(GROUPS)]
            controls[k] = cycles[c].control

    # Put the outgoing bytes of every flit a group carries whole. Bytes of a flit in or after the
    # beat of a later start are left out, except for a packed start, because the slices rotate
    # every later byte to that start.
    rewritten = {f.start: f for f in candidates if f.outgoing is not None}
    for group in range(GROUPS):
        group_starts = [(c, cycles[c].markers[group].pos) for c in range(count)
                        if taken[c] and cycles[c].markers[group].start]
        for index, (start, pos) in enumerate(group_starts):
            end = start + (pos + 15) // 8
            if end >= count or not all(taken[b] and cycles[b].markers[group].valid for b in range(start, end + 1)):
                continue
            cut = end + 1
            if index + 1 < len(group_starts):
                after, after_pos = group_starts[index + 1]
                if not (after == end and after_pos == pos and pos > 0):
                    cut = min(cut, after)
            flit = rewritten.get(start)
            if flit is not None and flit.pos != pos:
                flit = None
            for byte in range(codes.FLIT_BYTES):
                beat, place, byte_group = lane_place(start, pos, byte)
                if byte_group != group or beat >= cut or beat + LATENCY >= count or data[beat + LATENCY] is None:
                    continue
                k = beat + LATENCY
                if flit is not None:
                    data[k][group][place] = flit.outgoing[byte]
                masks[k] |= 1 << (32 * group + place)

    tx = []
    for k in range(count):
        word = 0
        if data[k] is not None:
            word = int.from_bytes(b"".join(bytes(d) for d in data[k]), "little")
        word |= controls[k] << CONTROL_BIT
        if first_edge is not None and k > first_edge:
            word |= 1 << COMPARE_BIT
        word |= trig[k] << TRIG_BIT
        word |= masks[k] << MASK_BIT
        tx.append(word)
    return Result(tx, candidates, notes, in_reset, first_edge)


def format_tx(word):
    return "%0*x" % (TX_DIGITS, word)


def describe(f):
    if not f.locked:
        return "%6d pos %d sds %d  malformed, not locked" % (f.start, f.pos, f.sds)
    outcome = f.outcome
    text = "%6d pos %d sds %d  %-7s seq %4s  %-34s" % (
        f.start, f.pos, f.sds, "good" if f.good else "failed",
        "-" if f.number is None else f.number, "/".join((outcome.kind, outcome.record, outcome.carry_source)))
    if outcome.state is not None:
        text += " carry %4d%s" % (outcome.state.carry, " null" if outcome.state.null else "")
    if f.outgoing is not None:
        text += " rewritten"
    if f.trig:
        text += " trig %04x%s" % (f.trig, "" if f.trig_shown else " (lost)")
    fixed = [c for c, s in enumerate(f.status) if s == "fixed"]
    if fixed:
        text += " fixed cw %s" % ",".join(map(str, fixed))
    return text


# Self-test of the code definitions
def self_test(corrupt=False):
    checks = []

    def expect(name, value, wanted):
        checks.append((name, value, wanted))

    expect("alpha^8", codes.EXP[8], 0x1D)
    expect("alpha^25", codes.EXP[25], 0x03)
    expect("inverse of 02", codes.gf_div(1, 2), 0x8E)
    expect("02 times 8E", codes.gf_mul(2, 0x8E), 0x01)
    expect("CRC-A of 123456789", codes.crc_a(b"123456789"), 0x89A1897F)
    expect("CRC-B of 123456789", codes.crc_b(b"123456789"), 0x999A59CD)
    expect("CRC-A of one zero byte", codes.crc_a(b"\x00"), 0)
    expect("CRC-A of 01", codes.crc_a(b"\x01"), 0x04C11DB7)
    expect("CRC-B of 01", codes.crc_b(b"\x01"), 0x3AAB4576)

    body = bytearray((17 * b + 3) & 0xFF for b in range(codes.FLIT_BYTES))
    flit = codes.seal(body)
    good, corrected, status = codes.check(flit)
    expect("sealed flit passes", (good, status), (True, ["clean"] * 3))
    expect("sealed flit syndromes", codes.syndromes(flit), [[0, 0], [0, 0], [0, 0]])
    for byte, error in ((20, 0x5A), (150, 0x01), (255, 0xFF), (0, 0x80)):
        damaged = bytearray(flit)
        damaged[byte] ^= error
        good, corrected, status = codes.check(damaged)
        expect("byte %d error corrected" % byte, (good, corrected == flit, status[byte % 3]),
               (True, True, "fixed"))
    damaged = bytearray(flit)
    damaged[30] ^= 0x21
    damaged[60] ^= 0x21
    good, _, status = codes.check(damaged)
    expect("equal errors in one codeword", (good, status[0]), (False, "fail"))
    damaged = bytearray(flit)
    damaged[100] ^= 0x10
    codes.fill_check_bytes(damaged)
    good, _, status = codes.check(damaged)
    expect("data error under fresh FEC fails CRC", (good, status), (False, ["clean"] * 3))

    expect("NOP length", framing.tlp_length(0x00000000), 1)
    expect("3-DW read length", framing.tlp_length(0x03000020), 3)
    expect("4-DW write of 1,024 DWs", framing.tlp_length(0x60000000), 1028)
    expect("configuration message length", framing.tlp_length(0x74000001), 5)
    record = jamlog.Record(True, True, 1027, True, (5, 1, 58), 1, True, 9)
    expect("record packing", record.pack(), 0x9FAAF00F)
    expect("record unpacking", jamlog.Record.unpack(0x9FAAF00F), record)

    # Replay rules on a bare log
    table = framing.RuleTable()
    control = jamlog.ReplayControl(table)
    quiet = [0] * framing.FLIT_DWS
    long_write = [0] * 50 + [0x40000014, 0x010000FF, 0x20000000] + [1] * 6
    outcome = control.good_flit(100, long_write, True, None, True)
    expect("first flit after reset framed at rx_sds", (outcome.kind, outcome.carry_source), ("new", "sds"))
    expect("live carry after a new flit", (control.live.number, control.live.state.carry), (101, 14))
    control.failed_flit()
    expect("failed flit leaves E and W", (control.expected, control.depth), (101, 1))
    outcome = control.good_flit(102, quiet, True, None)
    expect("flit ahead of E jumps, rx_sds gives no carry", (outcome.kind, outcome.carry_source), ("jump", "unframed"))
    expect("jump counted in W and skipped", (control.depth, control.skipped), (3, (101, 101)))
    outcome = control.good_flit(101, long_write, False, None)
    expect("lowest skipped number takes the live carry", (outcome.kind, outcome.record, outcome.carry_source),
           ("replay", "lowest skipped", "live"))
    expect("skipped range dropped after its last number", control.skipped, None)
    expect("replay below E - 1 leaves the live carry", control.live.number, 101)
    outcome = control.good_flit(102, quiet, False, None)
    expect("next replay takes the replay carry", (outcome.record, outcome.carry_source, outcome.state.carry),
           ("not valid", "replay carry", 14))
    expect("replay of E - 1 sets both carries", (control.live.number, control.replay.number), (103, 103))
    outcome = control.good_flit(102, quiet, False, None)
    expect("copy of a framed pass takes its record", (outcome.record, outcome.carry_source), ("valid", "log"))
    outcome = control.good_flit(100, long_write, False, None)
    expect("older replay leaves the replay carry", (outcome.carry_source, control.replay.number), ("log", 103))
    outcome = control.good_flit(103, quiet, False, None)
    expect("new flit after the replays", (outcome.kind, outcome.carry_source), ("new", "live"))
    control.good_flit(104, quiet, False, None)
    expect("new flit framed from the live carry", control.live.number, 105)
    control.good_flit(110, quiet, False, None)
    outcome = control.good_flit(107, quiet, False, None)
    expect("higher skipped number passed untouched", (outcome.kind, outcome.frame, outcome.trig),
           ("skipped", None, 1 << framing.TRIG_REPLAY))
    control.good_flit(111 + 510, quiet, False, None)
    expect("carries and range dropped 512 behind E", (control.live, control.replay, control.skipped),
           (None, None, None))
    table.lockout = 5
    control.good_flit(700, quiet, False, None)
    control.failed_flit()
    control.good_flit(701, quiet, False, None)
    expect("lockout counts new flits once each", table.lockout, 3)
    control.failed_flit()
    outcome = control.good_flit(700, quiet, False, None)
    expect("copy after a failed copy takes the log", outcome.record, "not valid")

    # Carries and range 511 behind E, then a jump of 513 that leaves them 1,024 behind
    control = jamlog.ReplayControl(framing.RuleTable())
    control.good_flit(0, quiet, True, None, True)
    control.failed_flit()
    for number in range(2, 512):
        control.good_flit(number, quiet, False, None)
    expect("live carry and range 511 behind", (control.behind(control.live.number), control.skipped),
           (511, (1, 1)))
    control.good_flit(0, quiet, False, None)
    expect("jump of 513 drops live carry and range", (control.live, control.skipped), (None, None))
    control = jamlog.ReplayControl(framing.RuleTable())
    control.good_flit(0, quiet, True, None, True)
    control.good_flit(1, quiet, False, None)
    control.good_flit(0, quiet, False, None)
    for number in range(2, 512):
        control.good_flit(number, quiet, False, None)
    expect("replay carry 511 behind", control.behind(control.replay.number), 511)
    control.good_flit(0, quiet, False, None)
    expect("jump of 513 drops the replay carry", control.replay, None)

    # Lock on the first well-formed flit after reset
    import traffic
    schedule = traffic.Schedule(random.Random(1))
    link = traffic.Link(random.Random(2), 7)
    link.add([0x40000014, 0x010000FF, 0x20000000] + [0] * 20)
    schedule.send(link.next_flit(), sds=True)
    result = run(parse_rx(schedule.render()))
    first = result.flits[0]
    expect("first flit after reset locked", (first.locked, first.outcome.kind, first.outcome.carry_source),
           (True, "new", "sds"))

    # Starts inside a flit, and a start that only two groups show
    outer = schedule.send(link.next_flit(), gap=2, pos=3)
    inner = schedule.send(link.next_flit(), at=outer + 1, pos=1, inside=True)
    ending = schedule.send(link.next_flit(), gap=3, pos=3)
    after = schedule.send(link.next_flit(), at=ending + 2, pos=5, inside=True)
    last = schedule.send(link.next_flit(), gap=4, pos=0, faults=[(-2, 0, "start", 1), (-2, 1, "start", 1)])
    behind = schedule.send(link.next_flit(), gap=4, pos=2, faults=[(-1, 3, "start", 1), (-1, 3, "valid", 0)])
    flits = {f.start: f for f in run(parse_rx(schedule.render())).flits}
    expect("start inside a flit locks neither", (flits[outer].locked, flits[inner].locked), (False, False))
    expect("start in the last beat elsewhere", (flits[ending].locked, flits[after].locked), (False, True))
    expect("partial start begins no flit", (last - 2 in flits, flits[last].locked), (False, True))
    expect("start in the beat before breaks lock", (behind - 1 in flits, flits[behind].locked), (False, False))

    if corrupt:
        name, value, wanted = checks[0]
        checks[0] = (name + " (corrupted on purpose)", value, wanted ^ 1)
    failed = 0
    for name, value, wanted in checks:
        ok = value == wanted
        failed += not ok
        print("self-test %-40s %s" % (name, "ok" if ok else "FAIL: got %r, expected %r" % (value, wanted)))
    print("self-test: %d passed, %d failed" % (len(checks) - failed, failed))
    return failed == 0


def read_lines(path):
    with open(path) as handle:
        return handle.read().split()


def main():
    parser = argparse.ArgumentParser(description="Douro-JAM reference model")
    parser.add_argument("--self-test", action="store_true", help="check the code definitions")
    parser.add_argument("--corrupt", action="store_true", help="break one self-test value on purpose")
    parser.add_argument("--rx", help="RX case file to run")
    parser.add_argument("--tx", help="write the expected TX lines here")
    parser.add_argument("--check", metavar="NAME", help="compare tests/cases/NAME.tx.hex with the model")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--flits", action="store_true", help="print one line per flit")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args.corrupt) else 1

    rx_path = args.rx
    if args.check:
        rx_path = os.path.join(args.cases, args.check + ".rx.hex")
    if rx_path is None:
        parser.error("give --self-test, --rx or --check")
    print("model: reading %s" % rx_path)
    cycles = parse_rx(read_lines(rx_path))
    print("model: %d cycles" % len(cycles))
    result = run(cycles)
    print("model: %d flits, %d locked, %d rewritten" % (
        len(result.flits), sum(f.locked for f in result.flits),
        sum(f.outgoing is not None for f in result.flits)))
    if args.flits:
        for f in result.flits:
            print(describe(f))
    for cycle, note in result.notes:
        print("model: note at cycle %d: %s" % (cycle, note))
    lines = [format_tx(word) for word in result.tx]
    if args.tx:
        with open(args.tx, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("model: wrote %s" % args.tx)
    if args.check:
        expected = read_lines(os.path.join(args.cases, args.check + ".tx.hex"))
        wrong = [k for k, (a, b) in enumerate(zip(lines, expected)) if a != b]
        if len(expected) != len(lines):
            wrong.append(min(len(expected), len(lines)))
        for k in wrong[:10]:
            print("model: mismatch in TX line %d" % k)
        print("model: %s %s" % (args.check, "matches" if not wrong else "differs in %d lines" % len(wrong)))
        return 1 if wrong else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
