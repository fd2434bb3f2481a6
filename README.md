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
the flow at commit 3007554: SRAMs, pins and the routed clock network, with
signal and supply wires left out.

## Targets and results

Figures come from the flow and the whole sign-off run on the layout built at
commit 3007554 (`runs/packed-signoff.rst`), except where the last column
says otherwise.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup | slack >= 0 at 7.8125 ns | +0.356 ns (functional mode, slow corner) | sign-off slack check, both modes, every corner |
| hold | slack >= 0 | +0.059 ns (fast corner) | sign-off slack check, both modes, every corner |
| half-iteration at K = 2,560 | <= 720 cycles | 699 cycles | sign-off goals (bench FIGURE) |
| pass-through latency | exactly 2 cycles | 2 (least and most over every transfer) | sign-off goals (bench FIGUREs) |
| die aspect ratio | 1.55 to 1.65 | 1.597 | sign-off goals |
| die area | <= 7 mm2 | 6.195 mm2 (3,145.44 x 1,969.38 um) | sign-off goals |
| utilization at the start of placement | 63% | 63.04% (outline fixed at freeze) | layout check |
| cells | about 100,000 | 149,296 standard cells and 10 SRAMs after synthesis | sign-off size check |
| fanout of engine, loader and crossbar flops | <= 32 sink pins | 30, routed database | `make check-fanout` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 pin access | sign-off routing check |
| router DRC, antennas | none | 0, 0 | sign-off routing and antenna checks |
| static IR drop | 3% per rail | 0.49% VDD, 0.40% VSS, fed at the strap ends only | sign-off ir check |
| static IR drop in scan shift | 3% per rail | 0.29% VDD, 0.31% VSS (estimate) | `make shift-power` |
| power on the workload | no limit | 183 mW (typical corner, 128 MHz) | sign-off power check |
| power in scan shift | no limit | 70.8 mW (estimate, typical corner, 25 MHz, all 16 chains) | `make shift-power` |
| DRC of the GDS | clean, no waiver | 0 (862 rules, the extra rules included) | sign-off drc check |
| LVS of the GDS | clean | 11 of 11 items | sign-off lvs check |
| coverage | 90% of lines and branches | 98.6% and 97.3% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 | 90% and 90% | sign-off mutant check |
| equivalence of the last netlist to the RTL | proved | proved in two steps | `make equivalence` |

## Status

The whole sign-off run on the layout of commit 3007554 ended in **SIGNOFF
PASS**: 29 checks passed in both modes at every corner, and five had nothing
to judge (frozen, rebuilt, levels, faults, record). It ran on a layout built
from an empty build folder (`make gds`), and the project's own checks passed
in CI on a clean clone of the same commit. `make signoff` runs these steps in
one command; it has not been run as one command at this commit.

The RTL is frozen, as the specification's section RTL freeze states. The
cell area at the start of placement was 2,815,602 um2 at the freeze (flops
counted as their scan twins) next to 1,505,406 um2 of SRAMs, and 63%
utilization at 1.6:1 gave the fixed outline of 3,145.44 x 1,969.38 um
(6.195 mm2). One RTL change followed, with its reason from a report: the
register arrays are declared packed, so that the sign-off rtl check can pair
their bits (`runs/freeze-signoff.rst`, `runs/packed-signoff.rst`).

Closed, at commit 3007554:

- Function: the bench's ten runs pass bit-exact against the model on the RTL
  and on the synthesized and final netlists (gate-level simulation from three
  random starts and from all ones), with coverage and mutants above their
  bars, in CI.
- Layout through GDS at full size: floorplan, grid, 16 scan chains, clock tree
  with the early SRAM branch, routing with no router DRC and no antenna
  violation, fill, GDS.
- Sign-off in both modes at every corner: slack, clocks, electrical rules,
  constraints, exceptions, parasitics, placement, macros, grid, routing,
  antennas, power, static drop, DRC (862 rules, 0 findings), LVS, structure, crossings, equivalence
  of the final netlist to the synthesized one, and the final netlist against
  the RTL (rtl: 27,575 of 27,576 registers proved, one left to random runs).
- The project's own checks: the four-state start, the scan flush through
  every chain of the routed netlist, the fanout cap on the routed database,
  the floorplan and scan targets on the placed design, and the two-step
  equivalence proof; each is seen to fail on a bad input.

Open:

- The static drop is judged with the chip's feed assumed at both ends of
  every TopMetal1 strap (specification, Power grid); the chip's TopMetal2
  straps are not placed yet.
- Sign-off's setup slack on the frozen layout was 0.24 ns below the flow's
  own; a trial with a wire-length limit for repair was not adopted
  (`runs/wire-length-trial.rst`). On the present layout sign-off reads
  +0.356 ns and the flow +0.476 ns.
- Metal density is left to the chip's fill and was not checked.
- The hand-off views are built by `make views`, and the top's port slacks
  read back within 0.068 ns of the block's own timing
  (`runs/views.rst`). `make signoff` does not build them yet, so no whole
  sign-off run has judged the committed views.
- Metal density is left to the chip's fill. `make density` measures it
  against the kit's rules without judging it: every metal layer is below
  its global minimum (`doc/integration.rst`).
- The shift power and drop are the project's own estimate, without capture
  cycles and glitches (`runs/shift-power.rst`).
- The cell count is 1.5 times the planned 100,000, because the kit has no
  flip-flop with an enable and each held register costs a multiplexer; four
  engines stay, since two would break the 720-cycle half-iteration bound.
  The locked limits plan 200,000 cells, not the 100,000 of the requirements
  (listed in `signoff/pending`).

The design is one level, so no flat-timing script is needed: the sign-off
command's timing is the flat timing of the block.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs the model's self-test, the sign-off
command's function checks (lock, design, bench, coverage, mutants), the flow
at full size through GDS, the sign-off command's early checks on the placed
design and its layout and timing checks on the routed one, the equivalence
proofs of the last netlist, and the project's own checks, each also on a bad
input.

| command | result |
| --- | --- |
| `python3 -m model.cases` | regenerates `tests/cases/` from the reference model |
| `python3 -m model.selftest` | checks the model and the committed cases |
| `make synth` | synthesis, with cells, flops and area by unit in `build/synth/units.txt` |
| `make place` | floorplan, power grid, scan, placement, each with a saved database |
| `make check-layout` | holds the placed design to the floorplan and scan targets |
| `make check-fanout` | holds the routed database to the fanout cap |
| `make equivalence` | proves the synthesized netlist equal to the RTL and the final netlist equal to the synthesized one |
| `make xcheck`, `make scan-flush` | four-state start of the RTL, scan shift through every chain of the routed netlist |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, and an SDC for each mode |
| `make update-views` | copies the built LEF and Liberty into `views/`, where sign-off compares them with a rebuild |
| `make check-views` | reads the LEF and Liberty back in a minimal top and compares the port slacks with the block's flat timing |
| `make shift-power` | power and static drop of the routed layout while random data shifts through every chain |
| `make density` | metal density of the GDS against the kit's density rules |
| `make ci` | everything that CI runs |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the project's own checks |

`build/` is written by the flow and is not part of the repository; it may be a
link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS is signed off. Synthesis, placement and
routing, simulation and equivalence checking use the tools named in
`tools/README.rst`, with their versions and the step each one runs. Open
tools do the rest: Verilator for the bench, OpenROAD for pictures, KLayout for
the GDS and its metal density. The process kit is IHP SG13G2 from the
installed PDK.

## Documents

- `doc/specification.rst`: the function, units, schedule, memories, clocks,
  test, floorplan and power grid.
- `doc/interface.rst`: ports, registers, commands, conflicts and resets.
- `doc/integration.rst`: what the chip and its test program must provide.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
