# Colonial-TDEC

Colonial-TDEC is the NB-IoT NPDSCH turbo decoder of a Cat-NB2 modem die, with
repetition combining and early termination, built as one hard macro in IHP
SG13G2 at 128 MHz. It combines the repetitions of a transport block of up to
2,536 bits in a rate-matching circular buffer, copies the buffer into eight
decoder banks at checkpoints set by software, and decodes with four radix-2
max-log-MAP engines until CRC-24A passes. It also carries the application
subsystem's 64-bit AXI4 link across the block through two register slices.

@@PICTURE@@

## Targets and results

@@TABLE@@

## Status

@@STATUS@@

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs the model's self-test, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow
at full size, the sign-off command's early checks on the placed design, the
equivalence check and the project's own checks.

| command | result |
| --- | --- |
| `python3 -m model.cases` | regenerates `tests/cases/` from the reference model |
| `python3 -m model.selftest` | checks the model and the committed cases |
| `make synth` | synthesis, with cells, flops and area by unit in `build/synth/units.txt` |
| `make place` | floorplan, power grid, scan, placement, each with a saved database |
| `make check-layout` | holds the placed design to the floorplan and scan targets |
| `make ci` | everything that CI runs |
| `make signoff` | every stage from a clean checkout, then the whole sign-off |

`build/` is written by the flow and is not part of the repository; it may be a
link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS is signed off. Synthesis, placement and
routing, simulation and equivalence checking use the tools named in
`tools/README.rst`, with their versions and the step each one runs. Open
tools do the rest: Verilator for the bench, OpenROAD for pictures, KLayout for
the GDS. The process kit is IHP SG13G2 from the installed PDK.

## Documents

- `doc/specification.rst`: the function, units, schedule, memories, clocks,
  test, floorplan and power grid.
- `doc/interface.rst`: ports, registers, commands, conflicts and resets.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
