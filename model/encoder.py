"""LTE turbo encoder and the constituent trellis."""

import numpy as np

from .standard import qpp

STATE_COUNT = 8


def transition(state, bit):
    r1, r2, r3 = (state >> 2) & 1, (state >> 1) & 1, state & 1
    feedback = bit ^ r2 ^ r3
    parity = feedback ^ r1 ^ r3
    return (feedback << 2) | (r1 << 1) | r2, parity


# next state and parity bit indexed by [state, input]
NEXT_STATE = np.array([[transition(s, u)[0] for u in (0, 1)] for s in range(STATE_COUNT)])
PARITY = np.array([[transition(s, u)[1] for u in (0, 1)] for s in range(STATE_COUNT)])

# the two transitions into each state: [state, branch]
PREVIOUS_STATE = np.zeros((STATE_COUNT, 2), dtype=np.int64)
PREVIOUS_INPUT = np.zeros((STATE_COUNT, 2), dtype=np.int64)
PREVIOUS_PARITY = np.zeros((STATE_COUNT, 2), dtype=np.int64)
_filled = [0] * STATE_COUNT
for _state in range(STATE_COUNT):
    for _bit in (0, 1):
        _next = NEXT_STATE[_state, _bit]
        _branch = _filled[_next]
        PREVIOUS_STATE[_next, _branch] = _state
        PREVIOUS_INPUT[_next, _branch] = _bit
        PREVIOUS_PARITY[_next, _branch] = PARITY[_state, _bit]
        _filled[_next] += 1
if _filled != [2] * STATE_COUNT:
    raise ValueError("trellis does not have two transitions into every state")


def constituent(bits):
    """Parity bits and the three tail steps (x, z) of one RSC encoder."""
    state = 0
    parities = []
    for bit in bits:
        state, parity = transition(state, bit)
        parities.append(parity)
    tail = []
    for _ in range(3):
        bit = ((state >> 1) ^ state) & 1
        state, parity = transition(state, bit)
        tail.append((bit, parity))
    if state != 0:
        raise ValueError("trellis termination did not reach state 0")
    return parities, tail


def turbo_encode(block, f1, f2):
    """Streams d0, d1 and d2 of K + 4 bits each."""
    size = len(block)
    interleaved = [block[i] for i in qpp(size, f1, f2)]
    parity1, tail1 = constituent(block)
    parity2, tail2 = constituent(interleaved)
    (x0, z0), (x1, z1), (x2, z2) = tail1
    (y0, w0), (y1, w1), (y2, w2) = tail2
    d0 = list(block) + [x0, z1, y0, w1]
    d1 = parity1 + [z0, x2, w0, y2]
    d2 = parity2 + [x1, z2, y1, w2]
    return d0, d1, d2
