# Colonial-TDEC

Colonial-TDEC is the NB-IoT NPDSCH turbo decoder of a Cat-NB2 modem die, with
repetition combining and early termination, built as one hard macro in IHP
SG13G2 at 128 MHz. It combines the repetitions of a transport block of up to
2,536 bits in a rate-matching circular buffer, copies the buffer into eight
decoder banks at checkpoints set by software, and decodes with four radix-2
max-log-MAP engines until CRC-24A passes. It also carries the application
subsystem's 64-bit AXI4 link across the block through two register slices.

![Routed layout: the eight banks along the south edge in four facing pairs, the two combining SRAMs at the north-west, the clock tree over the core](doc/layout.png)

The picture is drawn by `make gds` (`flow/picture.tcl`) from the final DEF of
the flow at commit 12ec3c0: SRAMs, pins and the routed clock network, with
signal and supply wires left out.

## Targets and results

Figures come from the flow and the sign-off command at commit 12ec3c0,
as named in the last column; `runs/` has the records.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup at the slow corner | slack >= 0 at 7.8125 ns | +0.340 ns | sign-off slack check, routed layout |
| hold at the slow and fast corners | slack >= 0 | +0.056 ns | sign-off slack check, routed layout |
| half-iteration at K = 2,560 | <= 720 cycles | 699 cycles | bench run workload |
| pass-through latency | exactly 2 cycles | 2 (least and most over every transfer) | bench runs passthrough and resets |
| die aspect ratio | 1.55 to 1.65 | 1.600 | floorplan |
| die area | <= 7 mm2 | 6.18 mm2 (3,145.44 x 1,965.60 um) | floorplan |
| utilization at the start of placement | 63% | 63.00% | placement report |
| cells | about 100,000 | 148,617 after synthesis | synthesis |
| fanout of engine, loader and crossbar flops | <= 32 sink pins | 29, placed design | layout check |
| router DRC, antennas | none | 0, 0 | routing and antenna checks |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 pin access | routing check |
| coverage | 90% of lines and branches | 98.3% and 96.9% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 | 90% and 90% | sign-off mutant check |
| static IR drop | 3% per rail | not measured | |
| DRC and LVS of the GDS | clean | not run to the end | |

## Status

The design is **not signed off**. No whole run of the sign-off command has
finished yet; the open items are listed in `signoff/pending` and below.

Closed, at commit 12ec3c0:

- Function: the bench's ten runs pass bit-exact against the model, with
  coverage and mutants above their bars, in CI.
- Layout through GDS at full size (four engines, ten SRAMs): floorplan, grid,
  scan with 16 chains, clock tree with the early SRAM branch, routing with no
  router DRC and no antenna violation, fill, GDS.
- The sign-off command's checks of placement, macros, grid, routing,
  antennas, slack in both modes at every corner, electrical rules, clocks and
  constraints pass on the routed layout.
- Equivalence of the synthesized netlist to the RTL is proved; the
  four-state simulation, the scan flush of every chain and the latency and
  outline targets pass.

Open:

- A whole sign-off run: two attempts ran out of the machine's memory while
  other runs shared it. DRC, LVS, gate-level simulation, equivalence of the
  final netlist, crossings, power and static IR drop therefore have no result
  yet.
- Equivalence of the placed netlist (scan flops, register copies, repair
  buffers) to the RTL gave no answer within its time.
- The RTL is not frozen yet; the outline above follows the measured area and
  is fixed at the freeze.
- The cell count is 1.5 times the planned 100,000, because the kit has no
  flip-flop with an enable and each held register costs a multiplexer; four
  engines stay, since two would break the 720-cycle half-iteration bound.

The design is one level, so no flat timing script is needed: the sign-off
command's timing is the flat timing of the block.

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
