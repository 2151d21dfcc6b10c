# Flit codes

FLIT_BYTES = 256
MESSAGE_BYTES = 242
CRC_A_POLY = 0x04C11DB7
CRC_B_POLY = 0x1EDC6F41
FIELD_POLY = 0x11D
CODEWORD_LENGTH = (86, 85, 85)
CHECK_BYTES = ((252, 255), (250, 253), (251, 254))

# Build the GF(2^8) tables
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


# Position weights alpha^j of every flit byte
WEIGHT = [EXP[b // 3] for b in range(FLIT_BYTES)]


def syndromes(flit):
    result = [[0, 0], [0, 0], [0, 0]]
    for b, value in enumerate(flit):
        if value:
            pair = result[b % 3]
            pair[0] ^= value
            pair[1] ^= EXP[LOG[value] + b // 3]
    return result


def fec_decode(flit):
    """Return the corrected bytes and a status per codeword: 'clean', 'fixed' or 'fail'."""
    corrected = bytearray(flit)
    status = []
    for c, (s0, s1) in enumerate(syndromes(flit)):
        if s0 == 0 and s1 == 0:
            status.append("clean")
            continue
        if s0 == 0 or s1 == 0:
            status.append("fail")
            continue
        position = LOG[gf_div(s1, s0)]
        if position >= CODEWORD_LENGTH[c]:
            status.append("fail")
            continue
        corrected[3 * position + c] ^= s0
        status.append("fixed")
    return corrected, status


def fill_check_bytes(flit):
    """Set the six FEC check bytes so that every syndrome is zero."""
    for c, (first, second) in enumerate(CHECK_BYTES):
        flit[first] = 0
        flit[second] = 0
    for c, (s0, s1) in enumerate(syndromes(flit)):
        first, second = CHECK_BYTES[c]
        weight_first = WEIGHT[first]
        weight_second = WEIGHT[second]
        value_first = gf_div(s1 ^ gf_mul(s0, weight_second), weight_first ^ weight_second)
        flit[first] = value_first
        flit[second] = s0 ^ value_first
    return flit


# Build the CRC tables, most significant bit first
def _crc_table(poly):
    table = []
    for top in range(256):
        register = top << 24
        for _ in range(8):
            if register & 0x80000000:
                register = ((register << 1) ^ poly) & 0xFFFFFFFF
            else:
                register = (register << 1) & 0xFFFFFFFF
        table.append(register)
    return table


_TABLE_A = _crc_table(CRC_A_POLY)
_TABLE_B = _crc_table(CRC_B_POLY)


def _crc(table, data):
    register = 0
    for value in data:
        register = ((register << 8) & 0xFFFFFFFF) ^ table[(register >> 24) ^ value]
    return register


def crc_a(message):
    return _crc(_TABLE_A, message)


def crc_b(message):
    # Four zero bytes give the extra factor x^32 of CRC-B
    return _crc(_TABLE_B, bytes(message) + bytes(4))


def seal(flit):
    """Write CRC-A, CRC-B and the FEC check bytes over bytes 0 to 241."""
    flit = bytearray(flit)
    message = bytes(flit[:MESSAGE_BYTES])
    flit[242:246] = crc_a(message).to_bytes(4, "big")
    flit[246:250] = crc_b(message).to_bytes(4, "big")
    return fill_check_bytes(flit)


def crc_ok(flit):
    message = bytes(flit[:MESSAGE_BYTES])
    return (int.from_bytes(flit[242:246], "big") == crc_a(message)
            and int.from_bytes(flit[246:250], "big") == crc_b(message))


def check(flit):
    """Return (good, corrected bytes, FEC status per codeword)."""
    corrected, status = fec_decode(flit)
    good = "fail" not in status and crc_ok(corrected)
    return good, corrected, status


def flit_dw(flit, index):
    return int.from_bytes(flit[4 * index:4 * index + 4], "big")


def sequence_number(flit):
    return ((flit[236] << 8) | flit[237]) & 0x3FF
