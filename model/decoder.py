"""Bank loader, SISO schedule and early stop."""

from dataclasses import dataclass, field

import numpy as np

from .encoder import (NEXT_STATE, PARITY, PREVIOUS_INPUT, PREVIOUS_PARITY,
                      PREVIOUS_STATE, STATE_COUNT)
from .ratematch import SATURATION, buffer_map, combine
from .standard import BANK_COUNT, crc_remainder

ENGINE_COUNT = 4
WINDOW = 16
METRIC_BITS = 12
METRIC_LIMIT = (1 << (METRIC_BITS - 1)) - 1
KNOWN_STATE_PENALTY = -512

EMPTY, FAILED, PASSED = 0, 1, 2


@dataclass
class Statistics:
    spread: int = 0
    comparison: int = 0

    def note(self, spread, comparison):
        self.spread = max(self.spread, int(spread))
        self.comparison = max(self.comparison, int(comparison))


STATISTICS = Statistics()


@dataclass
class Banks:
    words: np.ndarray
    tails: np.ndarray

    def field(self, byte):
        values = (self.words.reshape(-1).astype(np.int64) >> (8 * byte)) & 0xFF
        return np.where(values >= 128, values - 256, values)

    @property
    def empty(self):
        return not (self.words.any() or self.tails.any())


@dataclass
class Result:
    outcome: int
    iterations: int = 0
    remainder: int = 0
    decisions: list = field(default_factory=list)
    extrinsic: list = field(default_factory=list)


def load_banks(buffer, sizes):
    """Bank words (bank, address) and the tail values [stream, K + n]."""
    stream, index = buffer_map(sizes)
    streams = np.zeros((3, sizes.D), dtype=np.int64)
    valid = index >= 0
    streams[stream[valid], index[valid]] = buffer[valid]
    parity2 = np.zeros(sizes.K, dtype=np.int64)
    parity2[sizes.interleaver] = streams[2, :sizes.K]
    words = ((streams[0, :sizes.K] & 0xFF)
             | ((streams[1, :sizes.K] & 0xFF) << 8)
             | ((parity2 & 0xFF) << 16))
    words = words.astype(np.uint32).reshape(BANK_COUNT, sizes.B)
    return Banks(words, streams[:, sizes.K:].copy())


def select(first, second, statistics):
    """The larger of two candidates.  The metrics are kept exact here; the
    12-bit modulo compare picks the same one while they differ by at most
    2,047, which is asserted."""
    difference = first - second
    largest = int(np.abs(difference).max(initial=0))
    if largest > METRIC_LIMIT:
        raise AssertionError(f"ACS candidates differ by {largest}")
    statistics.note(0, largest)
    return np.maximum(first, second)


def check_spread(metrics, statistics):
    spread = int((metrics.max(axis=-1) - metrics.min(axis=-1)).max(initial=0))
    if spread > METRIC_LIMIT:
        raise AssertionError(f"state metrics spread over {spread}")
    statistics.note(spread, 0)


def forward(start, a_values, b_values, statistics):
    """alpha(k) for k = 0 .. n over lanes: start (L, 8), inputs (L, n)."""
    lanes, steps = a_values.shape
    gamma = (a_values[:, :, None, None] * (PREVIOUS_INPUT == 0)
             + b_values[:, :, None, None] * (PREVIOUS_PARITY == 0))
    alpha = np.zeros((lanes, steps + 1, STATE_COUNT), dtype=np.int64)
    alpha[:, 0] = start
    check_spread(start, statistics)
    for k in range(steps):
        candidates = alpha[:, k][:, PREVIOUS_STATE] + gamma[:, k]
        alpha[:, k + 1] = select(candidates[..., 0], candidates[..., 1], statistics)
        check_spread(alpha[:, k + 1], statistics)
    return alpha


def backward(start, a_values, b_values, valid, statistics):
    """beta(k) for k = n .. 0 over lanes, the last step first; an empty
    step (valid False) leaves the metrics unchanged."""
    lanes, steps = a_values.shape
    gamma = (a_values[:, :, None, None] * (np.arange(2) == 0)
             + b_values[:, :, None, None] * (PARITY == 0))
    beta = np.zeros((lanes, steps + 1, STATE_COUNT), dtype=np.int64)
    beta[:, steps] = start
    check_spread(start, statistics)
    for k in reversed(range(steps)):
        candidates = beta[:, k + 1][:, NEXT_STATE] + gamma[:, k]
        live = valid[:, k]
        beta[:, k] = beta[:, k + 1]
        if live.all():
            beta[:, k] = select(candidates[..., 0], candidates[..., 1], statistics)
        elif live.any():
            beta[live, k] = select(candidates[live, :, 0], candidates[live, :, 1],
                                   statistics)
        check_spread(beta[:, k], statistics)
    return beta


def known_state():
    metrics = np.full(STATE_COUNT, KNOWN_STATE_PENALTY, dtype=np.int64)
    metrics[0] = 0
    return metrics


def tail_metrics(tails, code, statistics):
    """beta(K) of one code from its three tail steps (x, z)."""
    offset = 2 * code
    x = [tails[0, offset], tails[2, offset], tails[1, offset + 1]]
    z = [tails[1, offset], tails[0, offset + 1], tails[2, offset + 1]]
    beta = backward(known_state()[None], np.array([x]), np.array([z]),
                    np.ones((1, 3), dtype=bool), statistics)
    return beta[0, 0]


def half_iteration(a_values, b_values, boundaries, sizes, statistics):
    """Extrinsic values Le (code order) of one half-iteration; updates the
    boundary metrics for the next iteration of the same code."""
    S, W = sizes.S, sizes.W
    a_segments = a_values.reshape(ENGINE_COUNT, S)
    b_segments = b_values.reshape(ENGINE_COUNT, S)

    # windows of 16 steps, the last one padded with empty steps
    padding = W * WINDOW - S
    a_windows = np.pad(a_segments, ((0, 0), (0, padding))).reshape(ENGINE_COUNT * W, WINDOW)
    b_windows = np.pad(b_segments, ((0, 0), (0, padding))).reshape(ENGINE_COUNT * W, WINDOW)
    valid = (np.arange(W * WINDOW) < S).reshape(W, WINDOW)
    valid = np.tile(valid, (ENGINE_COUNT, 1))

    # training from zero over every window
    zeros = np.zeros((ENGINE_COUNT * W, STATE_COUNT), dtype=np.int64)
    training = backward(zeros, a_windows, b_windows, valid, statistics)[:, 0]
    training = training.reshape(ENGINE_COUNT, W, STATE_COUNT)

    # backward recursion, window w starting from the training over w + 1
    starts = np.empty_like(training)
    starts[:, :W - 1] = training[:, 1:]
    starts[:, W - 1] = boundaries["end"]
    beta = backward(starts.reshape(ENGINE_COUNT * W, STATE_COUNT), a_windows, b_windows,
                    valid, statistics)
    beta_next = beta[:, 1:].reshape(ENGINE_COUNT, W * WINDOW, STATE_COUNT)[:, :S]
    segment_start_beta = beta[:, 0].reshape(ENGINE_COUNT, W, STATE_COUNT)[:, 0]

    # forward recursion, continuous over the segment
    alpha = forward(boundaries["start"], a_segments, b_segments, statistics)

    # boundaries for the next iteration
    boundaries["start"] = np.concatenate([known_state()[None], alpha[:ENGINE_COUNT - 1, S]])
    boundaries["end"] = np.concatenate([segment_start_beta[1:], boundaries["end"][-1:]])

    # LLR against state 0
    relative_alpha = alpha[:, :S] - alpha[:, :S, :1]
    relative_beta = beta_next - beta_next[..., :1]
    metric = (relative_alpha[..., :, None]
              + b_segments[..., None, None] * (PARITY == 0)
              + relative_beta[..., NEXT_STATE])
    extrinsic = metric[..., 0].max(axis=-1) - metric[..., 1].max(axis=-1)
    return extrinsic.reshape(-1)


def scale_extrinsic(values):
    return np.clip((3 * values) // 4, -SATURATION, SATURATION)


def decode(banks, sizes, limit, statistics=STATISTICS):
    """Decode one copy until CRC-24A passes or `limit` iterations are spent."""
    if banks.empty:
        return Result(EMPTY)
    systematic = banks.field(0)
    parity1 = banks.field(1)
    parity2 = banks.field(2)
    extrinsic = np.zeros(sizes.K, dtype=np.int64)
    interleaver = sizes.interleaver
    natural = np.arange(sizes.K)

    end_metrics = [tail_metrics(banks.tails, code, statistics) for code in (0, 1)]
    boundaries = []
    for code in (0, 1):
        start = np.zeros((ENGINE_COUNT, STATE_COUNT), dtype=np.int64)
        start[0] = known_state()
        end = np.zeros((ENGINE_COUNT, STATE_COUNT), dtype=np.int64)
        end[-1] = end_metrics[code]
        boundaries.append({"start": start, "end": end})

    decisions = np.zeros(sizes.K, dtype=np.int64)
    remainder = 0
    for iteration in range(1, limit + 1):
        for code, (addresses, parity) in enumerate(((natural, parity1), (interleaver, parity2))):
            a_values = systematic[addresses] + extrinsic[addresses]
            b_values = parity[addresses]
            unscaled = half_iteration(a_values, b_values, boundaries[code], sizes, statistics)
            extrinsic[addresses] = scale_extrinsic(unscaled)
            if code == 1:
                decisions[addresses] = (a_values + unscaled < 0).astype(np.int64)
        remainder = crc_remainder(decisions)
        if remainder == 0:
            return Result(PASSED, iteration, 0, decisions.tolist(), extrinsic.tolist())
    return Result(FAILED, limit, remainder, decisions.tolist(), extrinsic.tolist())


def decoded_words(decisions, size):
    bits = list(decisions[:size - 24])
    bits += [0] * (-len(bits) % 32)
    return [sum(bits[32 * n + b] << b for b in range(32)) for n in range(len(bits) // 32)]


def checkpoint(values, beats, sizes, length, limit, statistics=STATISTICS):
    """Result of a checkpoint taken after `beats` beats of the soft stream."""
    buffer = combine(values[:4 * beats], sizes, length)
    return decode(load_banks(buffer, sizes), sizes, limit, statistics)
