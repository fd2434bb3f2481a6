"""Reference model of the Colonial-TDEC turbo decoder.

The model follows the specification step for step: RV0 rate matching and
repetition combining, the copy into the decoder banks, the windowed
max-log-MAP schedule of four engines with 12-bit modulo state metrics, and
the CRC-24A early stop.  ``python3 -m model.cases`` regenerates the test
cases in tests/cases and ``python3 -m model.selftest`` checks the model.
"""
