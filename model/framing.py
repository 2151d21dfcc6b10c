# TLP framing and rules

from typing import NamedTuple, Optional

FLIT_DWS = 59
RULES = 4
RULE_TRIGGERS = 12
CONFIG_TYPE = 0x74
CONFIG_CODE = 0x7F
CONFIG_MAGIC = 0x4A414D31
CONFIG_LENGTH = 5
OPERATION_WRITE = 1
OPERATION_COMMIT = 2
FIELDS = 11
FIELD_CONTROL = 8
FIELD_REPLACE_VALUE = 9
FIELD_REPLACE_MASK = 10
ACTION_REPLACE = 1
ACTION_NULL = 2
LOCKOUT_FLITS = 511
MESSAGES_PER_FLIT = 2
TRIG_SPAN = 12
TRIG_CONFIG = 13
TRIG_FAIL = 14
TRIG_REPLAY = 15
NULL = "null"


def tlp_type(dw0):
    return dw0 >> 24


def tlp_length(dw0):
    if tlp_type(dw0) == 0:
        return 1
    length = 4 if dw0 & (1 << 29) else 3
    if dw0 & (1 << 30):
        payload = dw0 & 0x3FF
        length += payload if payload else 1024
    return length


class CarryState(NamedTuple):
    carry: int = 0
    null: bool = False
    replace: Optional[tuple] = None


class RuleTable:
    def __init__(self, rules=RULES):
        self.rules = rules
        self.reset()

    def reset(self):
        self.fields = [[[0] * FIELDS for _ in range(self.rules)] for _ in range(2)]
        self.active = 0
        self.lockout = 0
        self.committed = False
        self.notes = []

    def control(self, version, rule):
        word = self.fields[version][rule][FIELD_CONTROL]
        return {
            "valid": word & 1,
            "action": (word >> 1) & 3,
            "target": (word >> 3) & 15,
            "trigger": (word >> 7) & 1,
            "trigger_bit": (word >> 8) & 15,
        }

    def hit(self, version, header):
        for rule in range(self.rules):
            fields = self.fields[version][rule]
            if not fields[FIELD_CONTROL] & 1:
                continue
            if all(((header[i] ^ fields[i]) & fields[4 + i]) == 0 for i in range(4)):
                return rule
        return None

    def replace(self, version, rule, old):
        fields = self.fields[version][rule]
        mask = fields[FIELD_REPLACE_MASK]
        return (old & ~mask & 0xFFFFFFFF) | (fields[FIELD_REPLACE_VALUE] & mask)

    def apply(self, operation_dw, data):
        """Apply one message; return True when it is accepted."""
        operation = operation_dw >> 28
        rule = (operation_dw >> 24) & 15
        field = (operation_dw >> 20) & 15
        if operation == OPERATION_COMMIT:
            self.active ^= 1
            self.lockout = LOCKOUT_FLITS
            self.committed = True
            return True
        if operation != OPERATION_WRITE:
            return False
        if rule >= self.rules or field >= FIELDS:
            return False
        if self.lockout:
            return False
        self.fields[self.active ^ 1][rule][field] = data
        return True

    def flit_end(self, new):
        # The commit flit itself is not one of the 511 new flits that must pass
        if self.committed:
            self.committed = False
            return
        if new and self.lockout:
            self.lockout -= 1


class FrameResult(NamedTuple):
    operations: list
    end: CarryState
    hits: list
    spanning: Optional[dict]
    messages: list
    trig: int
    used_next: bool


def frame_flit(dws, state, version, table, logged_span=None, next_dws=None, live=True):
    """Track TLP boundaries through one flit and return its actions.

    live is False for a replay with a valid record: the spanning header's
    result then comes from logged_span (a rule or None).
    """
    operations = [None] * FLIT_DWS
    hits = []
    messages = []
    spanning = None
    trig = 0
    used_next = False

    def stream(index):
        nonlocal used_next
        if index < FLIT_DWS:
            return dws[index]
        if next_dws is None:
            return None
        used_next = True
        return next_dws[index - FLIT_DWS]

    # Apply the carried TLP
    position = state.carry
    covered = min(state.carry, FLIT_DWS)
    if state.null:
        for index in range(covered):
            operations[index] = NULL
    if state.replace is not None:
        rule, rule_version, target = state.replace
        operations[target] = ("replace", rule, rule_version)
    if state.carry > FLIT_DWS:
        end = CarryState(state.carry - FLIT_DWS, state.null, None)
        return FrameResult(operations, end, hits, spanning, messages, trig, used_next)

    end = CarryState()
    while position < FLIT_DWS:
        dw0 = dws[position]
        if tlp_type(dw0) == 0:
            position += 1
            continue
        length = tlp_length(dw0)
        crosses = position + 4 > FLIT_DWS

        # Compare the four header DWs
        rule = None
        if not crosses:
            rule = table.hit(version, [dws[position + i] for i in range(4)])
        elif not live:
            rule = logged_span
        else:
            header = [stream(position + i) for i in range(4)]
            if None in header:
                trig |= 1 << TRIG_SPAN
            else:
                rule = table.hit(version, header)
        if crosses:
            spanning = {"position": position, "rule": rule, "compared": live and next_dws is not None}

        # Find configuration messages
        if live and tlp_type(dw0) == CONFIG_TYPE and (dw0 & 0x3FF) == 1:
            words = [stream(position + i) for i in range(CONFIG_LENGTH)]
            if words[1] is not None and words[2] is not None:
                if (words[1] & 0xFF) == CONFIG_CODE and words[2] == CONFIG_MAGIC:
                    messages.append({
                        "position": position,
                        "operation": words[3],
                        "data": words[4],
                        "spans": position + CONFIG_LENGTH > FLIT_DWS,
                        "hit": rule is not None,
                    })

        # Act on the hit
        if rule is not None:
            control = table.control(version, rule)
            hits.append((position, rule, version))
            if control["trigger"] and control["trigger_bit"] < RULE_TRIGGERS:
                trig |= 1 << control["trigger_bit"]
            if control["action"] == ACTION_REPLACE and control["target"] < length:
                target = position + control["target"]
                if target < FLIT_DWS:
                    operations[target] = ("replace", rule, version)
                else:
                    end = CarryState(0, False, (rule, version, target - FLIT_DWS))
            elif control["action"] == ACTION_NULL:
                for index in range(position, min(position + length, FLIT_DWS)):
                    operations[index] = NULL
                if position + length > FLIT_DWS:
                    end = CarryState(0, True, end.replace)

        position += length

    end = CarryState(max(position - FLIT_DWS, 0), end.null, end.replace)
    return FrameResult(operations, end, hits, spanning, messages, trig, used_next)


def rewrite_dws(dws, operations, table):
    result = list(dws)
    for index, operation in enumerate(operations):
        if operation == NULL:
            result[index] = 0
        elif operation is not None:
            _, rule, version = operation
            result[index] = table.replace(version, rule, dws[index])
    return result
