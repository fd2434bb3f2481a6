"""AXI4 pass-through between the west and east edges."""

SLICES = 2


def latency():
    """Cycles from an input at the west edge to the output at the east edge,
    the same on every channel."""
    return SLICES
