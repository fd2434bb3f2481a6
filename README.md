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
the flow at the release: SRAMs, pins and the routed clock network, with
signal and supply wires left out.

## Targets and results

Figures come from `make signoff` run once from a clean checkout of the
release commit dd3bd0d (`runs/release-1.0.rst`), except where the last
column says otherwise.

| target | specification | measured | from |
| --- | --- | --- | --- |
| core clock, setup | slack >= 0 at 7.8125 ns | +0.600 ns (functional mode, slow corner) | sign-off slack check, both modes, every corner |
| hold | slack >= 0 | +0.077 ns (fast corner) | sign-off slack check, both modes, every corner |
| transition | <= 0.6 ns (specification, Design limits) | met at every pin, every corner | sign-off electrical check |
| half-iteration at K = 2,560 | <= 720 cycles | 699 cycles | sign-off goals (bench FIGURE) |
| pass-through latency | exactly 2 cycles | 2 (least and most over every transfer) | sign-off goals (bench FIGUREs) |
| die aspect ratio | 1.55 to 1.65 | 1.597 | sign-off goals |
| die area | <= 6.195 mm2 (outline fixed at the freeze), within the 7 mm2 slot | 6.195 mm2 (3,145.44 x 1,969.38 um) | sign-off goals |
| utilization at the start of placement | 63% | 63.10% | layout check |
| cells | about 100,000 planned, 200,000 as ceiling | 149,648 standard cells and 10 SRAMs after synthesis | sign-off size check |
| fanout of engine, loader and crossbar flops | <= 32 sink pins | 29, routed database | `make check-fanout` |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5, Metal1 pin access | sign-off routing check |
| router DRC, antennas | none | 0, 0 | sign-off routing and antenna checks |
| static IR drop | 3% per rail | 0.43% VDD, 0.40% VSS, fed at the strap ends only | sign-off ir check |
| power on the workload | no limit | 178.0 mW (typical corner, 128 MHz) | sign-off power check |
| power in scan shift | no limit | 68.7 mW, drop 0.21% VDD and 0.19% VSS (estimate) | `make shift-power` |
| DRC of the GDS | clean, no waiver | 0 (862 rules, the extra rules included) | sign-off drc check |
| LVS of the GDS | clean | 11 of 11 items | sign-off lvs check |
| coverage | 90% of lines and branches | 98.6% and 97.3% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 | 90% and 90% | sign-off mutant check |
| equivalence of the last netlist to the RTL | proved | proved in two steps | `make equivalence` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make views`, LEF and Liberty equal to a rebuild, read back within 0.017 ns | sign-off rebuilt check, `make check-views` |

## Releases

A release is named by its commit. Release 1.0 is commit dd3bd0d and release
1.0.1 is commit 473b304, the same design, constraints and flow with the
sign-off configuration's time-outs tripled (`runs/release-1.0.rst`, "Release
1.0.1"). Git tags are not part of the repository.

A release is rebuilt from a clean checkout of its commit, with an empty
build folder and the locked limits beside the checkout:

    git checkout 473b304
    make signoff THREADS=8 SIGNOFF_JOBS=8

This rebuilds synthesis, every layout stage, the GDS and the views, runs the
whole sign-off command, and then the project's own checks. Release 1.0 is
rebuilt the same way from 473b304, whose time-outs it needs. The run took
1 h 52 min on the release machine at 473b304. The slowest run seen, on
another machine of the same kind at 7f8d1b2, took 3 h 43 min and ended in
the DRC time-out that release 1.0.1 removes. With the present time-outs a
run that reaches its end can last up to about 10 hours on a slow machine, so
a whole run should be started early in a session.

- From a clean checkout of dd3bd0d, `make signoff THREADS=8
  SIGNOFF_JOBS=8` ended in **SIGNOFF PASS** at the level `tdec` (30 passed,
  the lock compared, the outline goal in) and the project's own checks
  passed; exit status 0 after 1 h 58 min. On that build, `signoff run
  signoff/tdec.toml --release` passed (31 passed, the lock and the recorded
  figures compared) in 37 min.
- From a clean checkout of 473b304, `make signoff THREADS=8
  SIGNOFF_JOBS=8` ended in **SIGNOFF PASS** (30 passed, the lock compared)
  and the own checks passed; exit status 0 after 1 h 52 min. Its recorded
  figures, netlist, LEF, Liberty, SPEF and SDC views are byte-equal to those
  of release 1.0, and its GDS differs only in time stamps. The DRC time of
  each deck is in the release record.
- `signoff/pending` is empty.

Closed:

- Function: the bench's runs pass bit-exact against the model on the RTL and
  on the synthesized and final netlists, with coverage and mutants above
  their bars; both latency bounds are measured in the bench.
- Layout at full size: floorplan, grid, 16 scan chains, clock tree with the
  early SRAM branch, routing with no router DRC and no antenna violation,
  fill, GDS; every transition within the design limit of 0.6 ns.
- Sign-off in both modes at every corner: slack, clocks, electrical rules,
  constraints, exceptions, parasitics, placement, macros, grid, routing,
  antennas, power, static drop, DRC, LVS, structure, crossings, equivalence,
  the final netlist against the RTL, the committed views against a rebuild.
- The project's own checks, each seen to fail on a bad input: the four-state
  start, the scan flush through every chain of the routed netlist, the fanout
  cap on the routed database, the floorplan and scan targets, the two-step
  equivalence proof, the read-back of the views, and the static drop in
  shift.
- The flow's own routed slack lies within 9 ps of sign-off's at the slow and
  fast corners, in both modes (`runs/flow-correlation.rst`,
  `runs/release-1.0.rst`).

Open, or only estimated:

- Clock gating is at unit level (one gate for each engine, the crossbar, the
  loader, the early-stop unit and the combiner), and every register enable is
  a multiplexer in front of its flop, since the kit has no flop with an
  enable. This puts the cell count at 1.5 times the first estimate.
- Metal density is below the kit's minimum on every layer and is left to the
  chip's fill (`make density`, doc/integration.rst); it is not signed off.
- Power and static drop in scan shift are the project's own estimate
  (`runs/shift-power.rst`); capture cycles, glitches and dynamic drop are
  not estimated.
- The static drop is judged with the chip's feed assumed at both ends of
  every TopMetal1 strap (specification, Power grid); the chip's TopMetal2
  straps are not placed yet.
- The SRAMs are the kit's macros, taken with their own layout and models;
  their insides are not checked here.
- The flow's timer read port budgets counted from a reference register
  0.15 ns more pessimistically than sign-off on the layout of 3007554
  (`runs/flow-correlation.rst`); the flow then repairs more than it needs to.
- The flow does not time the typical corner, which sign-off also times.

The design is one level, so no flat-timing script is needed: the sign-off
command's timing is the flat timing of the block.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs the model's self-test and the sign-off
command's function checks (lock, design, bench, coverage, mutants) beside the
flow at full size through GDS, the sign-off command's early checks on the
placed design, its layout and timing checks on the routed one, the
equivalence proofs of the last netlist, the hand-off views and their
read-back, and the project's own checks, each also on a bad input. A dry
run of `.ci/run` on a clean clone of 9763071, with an empty HOME, took
22 min 36 s (43 min before the checks ran side by side); on the second
machine, a dry run on a clean clone of dd3bd0d passed in 24 min 43 s, and
the CI run of 2518d2e took 27 min 53 s.

| command | result |
| --- | --- |
| `python3 -m model.cases` | regenerates `tests/cases/` from the reference model |
| `python3 -m model.selftest` | checks the model and the committed cases |
| `make synth` | synthesis, with cells, flops and area by unit in `build/synth/units.txt` |
| `make place` | floorplan, power grid, scan, placement, each with a saved database |
| `make gds` | every stage through the final database, the GDS and the layout picture |
| `make check-layout` | holds the placed design to the floorplan and scan targets |
| `make check-fanout` | holds the routed database to the fanout cap |
| `make equivalence` | proves the synthesized netlist equal to the RTL and the final netlist equal to the synthesized one |
| `make xcheck`, `make scan-flush` | four-state start of the RTL, scan shift through every chain of the routed netlist |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, and an SDC for each mode |
| `make update-views` | copies the built LEF and Liberty into `views/`, where sign-off compares them with a rebuild |
| `make check-views` | reads the LEF and Liberty back in a minimal top and compares the port slacks with the block's flat timing |
| `make shift-power` | power and static drop in scan shift, from the scan bench's activity on the routed netlist (an estimate) |
| `make density` | metal density of the GDS by layer and window against the kit's rules (not a sign-off check) |
| `make ci` | everything that CI runs |
| `make signoff` | every stage from a clean checkout and the views, then the whole sign-off with its figures recorded in `runs/signoff.csv`, and the project's own checks |

`build/` is written by the flow and is not part of the repository; it may be a
link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS is signed off. Synthesis, placement and
routing, simulation and equivalence checking use the tools named in
`tools/README.rst`, with their versions and the step each one runs. Open
tools do the rest: Verilator for the bench, OpenROAD for pictures, KLayout for
the GDS and the density measure. The process kit is IHP SG13G2 from the
installed PDK.

## Documents

- `doc/specification.rst`: the function, units, schedule, memories, clocks,
  test, design limits, floorplan and power grid.
- `doc/interface.rst`: ports, registers, commands, conflicts and resets.
- `doc/integration.rst`: outline, pins, clocks, resets, supply, test, density
  and the hand-off files, for the chip team.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
- `views/`: the committed LEF and Liberty models of the release.
