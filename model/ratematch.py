"""RV0 circular buffer, repetition combining and the soft stream."""

from dataclasses import dataclass, field

import numpy as np

from .standard import COLUMN_PERMUTATION, QPP_PARAMETERS, qpp

SATURATION = 127


@dataclass(frozen=True)
class Sizes:
    K: int
    f1: int
    f2: int
    D: int = field(init=False)
    R: int = field(init=False)
    K_PI: int = field(init=False)
    N_D: int = field(init=False)
    N_CB: int = field(init=False)
    k0: int = field(init=False)
    S: int = field(init=False)
    B: int = field(init=False)
    W: int = field(init=False)

    def __post_init__(self):
        if self.K % 8 or not 40 <= self.K <= 2560:
            raise ValueError(f"unsupported block size {self.K}")
        derived = {"D": self.K + 4}
        derived["R"] = -(-derived["D"] // 32)
        derived["K_PI"] = 32 * derived["R"]
        derived["N_D"] = derived["K_PI"] - derived["D"]
        derived["N_CB"] = 3 * derived["K_PI"]
        derived["k0"] = 2 * derived["R"]
        derived["S"] = self.K // 4
        derived["B"] = self.K // 8
        derived["W"] = -(-derived["S"] // 16)
        for name, value in derived.items():
            object.__setattr__(self, name, value)

    @classmethod
    def of(cls, K):
        return cls(K, *QPP_PARAMETERS[K])

    @property
    def interleaver(self):
        return qpp(self.K, self.f1, self.f2)


def buffer_map(sizes, permutation=COLUMN_PERMUTATION):
    """Stream (0, 1, 2) and stream index of every buffer position, with
    index -1 at a null position."""
    rows, width = sizes.R, sizes.K_PI
    stream = np.zeros(sizes.N_CB, dtype=np.int64)
    index = np.zeros(sizes.N_CB, dtype=np.int64)
    for k in range(width):
        stream[k] = 0
        index[k] = 32 * (k % rows) + permutation[k // rows] - sizes.N_D
    for q in range(width):
        stream[width + 2 * q] = 1
        index[width + 2 * q] = 32 * (q % rows) + permutation[q // rows] - sizes.N_D
        pi = (permutation[q // rows] + 32 * (q % rows) + 1) % width
        stream[width + 2 * q + 1] = 2
        index[width + 2 * q + 1] = pi - sizes.N_D
    index[index < 0] = -1
    return stream, index


def check_buffer_map(sizes, permutation=COLUMN_PERMUTATION):
    """Raise ValueError unless every stream index appears exactly once and
    there are 3 N_D null positions."""
    stream, index = buffer_map(sizes, permutation)
    nulls = int(np.count_nonzero(index < 0))
    if nulls != 3 * sizes.N_D:
        raise ValueError(f"{nulls} null positions, expected {3 * sizes.N_D}")
    for number in range(3):
        found = sorted(index[(stream == number) & (index >= 0)].tolist())
        if found != list(range(sizes.D)):
            raise ValueError(f"stream d{number} is not mapped one to one")


def repetition_order(sizes):
    """Buffer positions that take the values of one pass, from k0 on."""
    _, index = buffer_map(sizes)
    positions = np.roll(np.arange(sizes.N_CB), -sizes.k0)
    return positions[index[positions] >= 0]


def repetition_bits(streams, sizes, length):
    """The E code bits that every repetition sends."""
    stream, index = buffer_map(sizes)
    order = repetition_order(sizes)
    picks = order[np.arange(length) % len(order)]
    return [streams[stream[p]][index[p]] for p in picks]


def combine(values, sizes, length):
    """Buffer after adding the soft values of consecutive repetitions of
    `length` values, saturating after each addition."""
    order = repetition_order(sizes)
    buffer = np.zeros(sizes.N_CB, dtype=np.int64)
    values = np.asarray(values, dtype=np.int64)
    start = 0
    while start < len(values):
        offset = start % length
        # a run within one repetition and one pass touches each position once
        stop = min(len(values), start + length - offset,
                   start + len(order) - offset % len(order))
        positions = order[np.arange(offset, offset + stop - start) % len(order)]
        buffer[positions] = np.clip(buffer[positions] + values[start:stop],
                                    -SATURATION, SATURATION)
        start = stop
    return buffer


def pack_beats(values, spare=None):
    """32-bit beats of four 6-bit values, value n in bits 8n+5..8n; `spare`
    gives bits 8n+7..8n+6 of each value (sign extension when None)."""
    words = []
    for beat in range(len(values) // 4):
        word = 0
        for lane in range(4):
            value = int(values[4 * beat + lane])
            if not -32 <= value <= 31:
                raise ValueError(f"soft value {value} out of range")
            if spare is None:
                byte = value & 0xFF
            else:
                byte = (value & 0x3F) | (spare[4 * beat + lane] << 6)
            word |= byte << (8 * lane)
        words.append(word)
    return words


def unpack_beats(words):
    values = []
    for word in words:
        for lane in range(4):
            field6 = (word >> (8 * lane)) & 0x3F
            values.append(field6 - 64 if field6 & 0x20 else field6)
    return values
