"""Self-test of the reference model, run as ``python3 -m model.selftest``.

Every check is also run once on a corrupted input, where it must fail.
"""

import dataclasses
import random
import sys
import time
from pathlib import Path

import numpy as np

from .cases import CASES, build, check as check_case
from .decoder import (EMPTY, FAILED, PASSED, Result, Statistics, checkpoint,
                      decode, decoded_words, forward, load_banks)
from .encoder import STATE_COUNT, transition, turbo_encode
from .ratematch import (SATURATION, Sizes, buffer_map, check_buffer_map,
                        combine, pack_beats, repetition_bits, unpack_beats)
from .standard import (COLUMN_PERMUTATION, QPP_PARAMETERS, check_interleaver,
                       crc_remainder, attach_crc, qpp)

STATISTICS = Statistics()


# slot-by-slot schedule in 12-bit modulo arithmetic

TRANSITIONS = [[transition(s, u) for u in (0, 1)] for s in range(STATE_COUNT)]
ARRIVALS = [[(s, u, p) for s in range(STATE_COUNT) for u, (n, p) in enumerate(TRANSITIONS[s])
             if n == target] for target in range(STATE_COUNT)]


def wrap(value):
    return ((value + 2048) & 4095) - 2048


def larger(first, second):
    return first if wrap(first - second) >= 0 else second


def gamma(bit, parity, a_value, b_value):
    return (a_value if bit == 0 else 0) + (b_value if parity == 0 else 0)


def beta_step(beta, a_value, b_value):
    result = []
    for state in range(STATE_COUNT):
        (next0, parity0), (next1, parity1) = TRANSITIONS[state]
        result.append(wrap(larger(wrap(beta[next0] + gamma(0, parity0, a_value, b_value)),
                                  wrap(beta[next1] + gamma(1, parity1, a_value, b_value)))))
    return result


def alpha_step(alpha, a_value, b_value):
    result = []
    for target in range(STATE_COUNT):
        first, second = [wrap(alpha[s] + gamma(u, p, a_value, b_value))
                         for s, u, p in ARRIVALS[target]]
        result.append(wrap(larger(first, second)))
    return result


def llr(alpha, beta, b_value):
    best = [None, None]
    for state in range(STATE_COUNT):
        for bit, (target, parity) in enumerate(TRANSITIONS[state]):
            metric = (wrap(alpha[state] - alpha[0]) + (b_value if parity == 0 else 0)
                      + wrap(beta[target] - beta[0]))
            if best[bit] is None or metric > best[bit]:
                best[bit] = metric
    return best[0] - best[1]


def signed_byte(word, byte):
    value = (int(word) >> (8 * byte)) & 0xFF
    return value - 256 if value >= 128 else value


def slot_half_iteration(code, words, extrinsic, decisions, boundary, sizes, interleaver):
    S, W = sizes.S, sizes.W
    steps = [[None] * (16 * W) for _ in range(4)]
    training = [[None] * W for _ in range(4)]
    stored = [[None] * (16 * W) for _ in range(4)]
    alpha = [list(boundary["start"][e]) for e in range(4)]
    start = [list(v) for v in boundary["start"]]
    end = [list(v) for v in boundary["end"]]
    for slot in range(W + 3):
        for engine in range(4):
            if slot < W:
                beta = [0] * STATE_COUNT
                for k in reversed(range(16 * slot, 16 * slot + 16)):
                    if k >= S:
                        continue
                    step = engine * S + k
                    address = step if code == 0 else int(interleaver[step])
                    a_value = signed_byte(words[address], 0) + extrinsic[address]
                    b_value = signed_byte(words[address], 1 + code)
                    steps[engine][k] = (a_value, b_value, address)
                    beta = beta_step(beta, a_value, b_value)
                training[engine][slot] = beta
            window = slot - 2
            if 0 <= window < W:
                beta = training[engine][window + 1] if window < W - 1 else boundary["end"][engine]
                for k in reversed(range(16 * window, 16 * window + 16)):
                    if k >= S:
                        continue
                    stored[engine][k] = beta
                    beta = beta_step(beta, *steps[engine][k][:2])
                if window == 0 and engine > 0:
                    end[engine - 1] = beta
            window = slot - 3
            if 0 <= window < W:
                for k in range(16 * window, 16 * window + 16):
                    if k >= S:
                        continue
                    a_value, b_value, address = steps[engine][k]
                    value = llr(alpha[engine], stored[engine][k], b_value)
                    extrinsic[address] = max(-127, min(127, (3 * value) // 4))
                    if code == 1:
                        decisions[address] = int(a_value + value < 0)
                    alpha[engine] = alpha_step(alpha[engine], a_value, b_value)
                if window == W - 1 and engine < 3:
                    start[engine + 1] = alpha[engine]
    boundary["start"], boundary["end"] = start, end


def slot_decode(banks, sizes, limit):
    if not (banks.words.any() or banks.tails.any()):
        return Result(EMPTY)
    words = banks.words.reshape(-1).tolist()
    known = [0] + [-512] * 7
    boundaries = []
    for code in (0, 1):
        tails = banks.tails.tolist()
        offset = 2 * code
        x = [tails[0][offset], tails[2][offset], tails[1][offset + 1]]
        z = [tails[1][offset], tails[0][offset + 1], tails[2][offset + 1]]
        beta = known
        for n in (2, 1, 0):
            beta = beta_step(beta, x[n], z[n])
        zeros = [0] * STATE_COUNT
        boundaries.append({"start": [known, zeros, zeros, zeros],
                           "end": [zeros, zeros, zeros, beta]})
    extrinsic = [0] * sizes.K
    decisions = [0] * sizes.K
    interleaver = sizes.interleaver.tolist()
    remainder = 0
    for iteration in range(1, limit + 1):
        for code in (0, 1):
            slot_half_iteration(code, words, extrinsic, decisions, boundaries[code], sizes,
                                interleaver)
        remainder = crc_remainder(decisions)
        if remainder == 0:
            return Result(PASSED, iteration, 0, list(decisions), list(extrinsic))
    return Result(FAILED, limit, remainder, list(decisions), list(extrinsic))


# checks

def require(condition, message):
    if not condition:
        raise AssertionError(message)


def interleaver_tables():
    for size, (f1, f2) in QPP_PARAMETERS.items():
        check_interleaver(qpp(size, f1, f2))


def interleaver_typo():
    check_interleaver(qpp(2560, 39, 81))


def interleaver_contention():
    table = np.arange(2560)
    table[[0, 321]] = table[[321, 0]]
    check_interleaver(table)


def message_bits(text):
    return [(byte >> (7 - n)) & 1 for byte in text for n in range(8)]


def crc_known(text=b"123456789"):
    # check value of CRC-24/LTE-A, Catalogue of parametrised CRC algorithms
    parity = crc_remainder(message_bits(text) + [0] * 24)
    require(parity == 0xCDE703, f"parity {parity:06x}")
    require(crc_remainder(attach_crc(message_bits(text))) == 0, "codeword remainder")


def null_positions(permutation=COLUMN_PERMUTATION):
    for size in QPP_PARAMETERS:
        check_buffer_map(Sizes.of(size), permutation)


def serial_combine(values, sizes, length, saturate=True):
    _, index = buffer_map(sizes)
    buffer = [0] * sizes.N_CB
    position = None
    for number, value in enumerate(values):
        if number % length == 0:
            position = sizes.k0
        else:
            position = (position + 1) % sizes.N_CB
        while index[position] < 0:
            position = (position + 1) % sizes.N_CB
        buffer[position] += value
        if saturate:
            buffer[position] = max(-SATURATION, min(SATURATION, buffer[position]))
    if not saturate:
        buffer = [max(-SATURATION, min(SATURATION, value)) for value in buffer]
    return buffer


def combining(saturate=True):
    generator = random.Random(7)
    sizes = Sizes.of(40)
    values = [generator.choice((31, 31, 31, -32, 5, -7)) for _ in range(160 * 7 + 44)]
    buffer = combine(values, sizes, 160).tolist()
    require(max(abs(value) for value in buffer) == SATURATION, "no position saturated")
    require(buffer == serial_combine(values, sizes, 160, saturate), "combining differs")


def beat_packing(corrupt=False):
    generator = random.Random(8)
    values = [generator.randint(-32, 31) for _ in range(64)]
    spare = [generator.randint(0, 3) for _ in values]
    words = pack_beats(values, spare)
    if corrupt:
        words[3] ^= 1 << 13
    require(unpack_beats(words) == values, "beats do not unpack to their values")


def encoded(size, generator, corrupt=False):
    sizes = Sizes.of(size)
    block = attach_crc([generator.randint(0, 1) for _ in range(size - 24)])
    if corrupt:
        block[size // 2] ^= 1
    return sizes, block, turbo_encode(block, sizes.f1, sizes.f2)


def round_trip(corrupt=False):
    generator = random.Random(9)
    for size in QPP_PARAMETERS:
        sizes, block, streams = encoded(size, generator, corrupt)
        length = 4 * (3 * size // 8 + size // 2)
        bits = repetition_bits(streams, sizes, length)
        values = [max(-32, min(31, round(8 * (1 - 2 * bit) + generator.gauss(0, 1))))
                  for bit in bits]
        result = decode(load_banks(combine(values, sizes, length), sizes), sizes, 8, STATISTICS)
        require(result.outcome == PASSED and result.iterations == 1,
                f"K = {size}: outcome {result.outcome} after {result.iterations}")
        require(result.decisions == block, f"K = {size}: wrong block")


def noisy_banks():
    generator = random.Random(10)
    for size, length, noise in ((40, 160, 10), (40, 120, 4), (1056, 1344, 6), (2560, 3040, 5.5)):
        sizes, _, streams = encoded(size, generator)
        bits = repetition_bits(streams, sizes, length)
        values = [max(-32, min(31, round(6 * (1 - 2 * bit) + generator.gauss(0, noise))))
                  for _ in range(2) for bit in bits]
        yield sizes, load_banks(combine(values, sizes, length), sizes)


def slot_schedule(corrupt=False):
    for sizes, banks in noisy_banks():
        expected = decode(banks, sizes, 8, STATISTICS)
        if corrupt:
            banks.words[0, 1] ^= 0xFF
        found = slot_decode(banks, sizes, 8)
        require(dataclasses.astuple(found) == dataclasses.astuple(expected),
                f"K = {sizes.K}: slot schedule gives {found.outcome} after {found.iterations} "
                f"({found.remainder:06x}), model {expected.outcome} after "
                f"{expected.iterations} ({expected.remainder:06x})")


def metric_bound():
    generator = np.random.default_rng(11)
    sizes = Sizes.of(2560)
    for buffer in (generator.integers(-127, 128, sizes.N_CB),
                   127 * generator.choice((-1, 1), sizes.N_CB)):
        _, index = buffer_map(sizes)
        buffer[index < 0] = 0
        result = decode(load_banks(buffer, sizes), sizes, 8, STATISTICS)
        require(result.outcome == FAILED, f"outcome {result.outcome}")


def metric_bound_exceeded():
    values = np.full((1, 4), 3000)
    forward(np.zeros((1, STATE_COUNT), dtype=np.int64), values, values, Statistics())


def empty_copy(value=0):
    sizes = Sizes.of(2560)
    buffer = np.zeros(sizes.N_CB, dtype=np.int64)
    buffer[sizes.k0 + 1] = value
    result = decode(load_banks(buffer, sizes), sizes, 1, STATISTICS)
    require(result.outcome == EMPTY, f"outcome {result.outcome}")


def case_outcomes(corrupt=False):
    case = next(case for case in CASES if case.name == "k40_wrap")
    if corrupt:
        case = dataclasses.replace(case, expected=[(PASSED, 1, 1)] + case.expected[1:])
    _, block, _, results = build(case)
    check_case(case, block, results)


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def case_files(corrupt=False):
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for case in CASES:
        config = read_words(folder / f"{case.name}.cfg.hex")
        beats = read_words(folder / f"{case.name}.beats.hex")
        output = read_words(folder / f"{case.name}.out.hex")
        if corrupt:
            beats[0] ^= 0x3F
        size, f1, f2, length, limit, count, checkpoints = config[:7]
        sizes = Sizes(size, f1, f2)
        require(count == len(beats) and checkpoints == len(case.checkpoints), case.name)
        values = unpack_beats(beats)
        expected = []
        for number in range(checkpoints):
            beat_count = config[7 + 4 * number]
            result = checkpoint(values, beat_count, sizes, length, limit, STATISTICS)
            expected += [beat_count, result.outcome, result.iterations, result.remainder]
            if result.outcome == PASSED:
                require(output == decoded_words(result.decisions, size), f"{case.name} output")
        expected.append(-(-(size - 24) // 32))
        require(config[7:] == expected, f"{case.name} configuration")
        if not any(config[8 + 4 * n] == PASSED for n in range(checkpoints)):
            require(output == [], f"{case.name} output")


CHECKS = [
    ("interleaver tables", interleaver_tables, False),
    ("interleaver with f2 mistyped", interleaver_typo, True),
    ("interleaver with bank contention", interleaver_contention, True),
    ("CRC-24A of 123456789", crc_known, False),
    ("CRC-24A of 123456788", lambda: crc_known(b"123456788"), True),
    ("null positions", null_positions, False),
    ("null positions, permutation mistyped",
     lambda: null_positions((31,) + COLUMN_PERMUTATION[1:]), True),
    ("combining against serial adds", combining, False),
    ("combining against adds saturated once", lambda: combining(False), True),
    ("beat packing", beat_packing, False),
    ("beat packing, bit flipped", lambda: beat_packing(True), True),
    ("round trip, one iteration", round_trip, False),
    ("round trip, block with a wrong CRC", lambda: round_trip(True), True),
    ("slot schedule in 12-bit arithmetic", slot_schedule, False),
    ("slot schedule, one systematic value inverted", lambda: slot_schedule(True), True),
    ("metric bound on random and saturated copies", metric_bound, False),
    ("metric bound, branch metrics too large", metric_bound_exceeded, True),
    ("empty copy", empty_copy, False),
    ("empty copy, one value set", lambda: empty_copy(1), True),
    ("case outcomes", case_outcomes, False),
    ("case outcomes, expectation changed", lambda: case_outcomes(True), True),
    ("case files against the model", case_files, False),
    ("case files, first beat changed", lambda: case_files(True), True),
]


def main():
    started = time.time()
    passed = failed = 0
    for name, function, must_fail in CHECKS:
        try:
            function()
            message = None
        except (AssertionError, ValueError) as error:
            message = str(error) or type(error).__name__
        if (message is not None) == must_fail:
            passed += 1
            note = f" (fails: {message})" if must_fail else ""
            print(f"pass  {name}{note}")
        else:
            failed += 1
            note = message if message else "did not fail"
            print(f"FAIL  {name}: {note}")
    print(f"largest metric spread {STATISTICS.spread}, "
          f"largest ACS difference {STATISTICS.comparison}")
    print(f"{time.time() - started:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
