"""Figures taken from 3GPP TS 36.212 (Multiplexing and channel coding)."""

import numpy as np

# table 5.1.3-3, section 5.1.3.2.3
QPP_PARAMETERS = {
    40: (3, 10),
    1056: (17, 66),
    1536: (71, 48),
    2560: (39, 80),
}

# inter-column permutation, section 5.1.4.1.1
COLUMN_PERMUTATION = (
    0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
    1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
)

# g_CRC24A, section 5.1.1, coefficients of D^23 down to D^0
CRC24A_POLYNOMIAL = 0x864CFB

BANK_COUNT = 8


def qpp(size, f1, f2):
    steps = np.arange(size, dtype=np.int64)
    return (f1 * steps + f2 * steps * steps) % size


def check_interleaver(table):
    """Raise ValueError unless the table is a permutation in which steps
    j + m K/8 (m = 0 to 7) always lie in eight different banks."""
    size = len(table)
    if sorted(table.tolist()) != list(range(size)):
        raise ValueError(f"interleaver of size {size} is not a permutation")
    depth = size // BANK_COUNT
    banks = table.reshape(BANK_COUNT, depth) // depth
    for offset in range(depth):
        if len(set(banks[:, offset].tolist())) != BANK_COUNT:
            raise ValueError(f"interleaver of size {size} has bank contention at offset {offset}")


def crc_remainder(bits):
    """Remainder of c(0) D^(n-1) + ... + c(n-1) divided by g_CRC24A, with
    bit i of the result holding the coefficient of D^i."""
    register = 0
    for bit in bits:
        register = (register << 1) | int(bit)
        if register >> 24:
            register ^= (1 << 24) | CRC24A_POLYNOMIAL
    return register


def attach_crc(payload):
    parity = crc_remainder(list(payload) + [0] * 24)
    return list(payload) + [(parity >> (23 - n)) & 1 for n in range(24)]


for _size, (_f1, _f2) in QPP_PARAMETERS.items():
    check_interleaver(qpp(_size, _f1, _f2))
if sorted(COLUMN_PERMUTATION) != list(range(32)):
    raise ValueError("column permutation is not a permutation")
