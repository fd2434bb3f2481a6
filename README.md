# Colonial-TDEC

Colonial-TDEC is the NB-IoT NPDSCH turbo decoder of a Cat-NB2 modem die, with
repetition combining and early termination, built as one hard macro in IHP
SG13G2 at 128 MHz. It combines the repetitions of a transport block of up to
2,536 bits in a rate-matching circular buffer, copies the buffer into eight
decoder banks at checkpoints set by software, and decodes with four radix-2
max-log-MAP engines until CRC-24A passes. It also carries the application
subsystem's 64-bit AXI4 link across the block through two register slices.

![Routed layout: the eight banks along the south edge in four facing pairs, the two combining SRAMs at the north-west, the clock tree over the core](doc/layout.png)

The picture is drawn by `make eco-gds` (`flow/picture.tcl`) from the final DEF
of the release 1.2 ECO: SRAMs, pins and the routed clock network, with
signal and supply wires left out.

## Targets and results

Release 1.2 figures come from the ECO run of `make eco-gds` with the RTL
patch of 53f0f5c on a release 1.1 build (`runs/eco.rst`) and from the whole
sign-off run of `tdec_eco` on it, recorded at 8fa3982
(`runs/release-1.2.rst`); release 1.1 figures come from `make signoff` run
once from a clean checkout of ca33a1e (`runs/release-1.1.rst`), except where
the last column says otherwise. Release 1.0's figures are in
`runs/release-1.0.rst`.

| target | specification | release 1.2 | release 1.1 | from |
| --- | --- | --- | --- | --- |
| core clock, setup | slack >= 0 at 7.8125 ns | +0.534 ns (bank 5 SRAM read, functional mode, slow corner) | +0.534 ns (bank 5 SRAM read, functional mode, slow corner) | sign-off slack check, both modes, every corner |
| hold | slack >= 0 | +0.043 ns (a combining SRAM data input, fast corner) | +0.043 ns (a combining SRAM data input, fast corner) | sign-off slack check, both modes, every corner |
| clock gating checks | slack >= 0, no enable excepted | same 2,743 gates, three with a new enable (sign-off slack check passed) | 2,743 gates: setup +1.056 ns, hold +0.204 ns at worst | sign-off slack check (gating), both modes, every corner |
| transition | <= 0.6 ns (specification, Design limits) | met (sign-off electrical check, 19 of 19) | met at every pin, every corner | sign-off electrical check |
| half-iteration at K = 2,560 | <= 720 cycles | 699 cycles | 699 cycles | sign-off goals (bench FIGURE) |
| pass-through latency | exactly 2 cycles | 2 | 2 | sign-off goals (bench FIGUREs) |
| die aspect ratio | 1.55 to 1.65 | 1.601 (outline frozen) | 1.601 | sign-off goals |
| die area | <= 6.195 mm2 (locked), release 1.1 goal <= 5.9 mm2 | 5.832 mm2 (outline frozen) | 5.832 mm2 (3,055.20 x 1,908.90 um) | sign-off goals |
| power on the workload | release 1.1 goal <= 150 mW | 140.3 mW | 140.2 mW | sign-off power check and goals (typical corner, 128 MHz) |
| utilization at the start of placement | 63% | 62.99% (placement frozen) | 62.99% | layout check |
| cells | about 100,000 planned, 200,000 as ceiling | 114,949 at synthesis of the patched RTL; 302 cells added and 88 removed by the ECO | 114,601 standard cells (2,743 clock gates) and 10 SRAMs | sign-off size check |
| fanout of engine, loader and crossbar flops | <= 32 sink pins | 30, routed database | 30, routed database | `make check-fanout` |
| signal layers | Metal1 to Metal5 | same | Metal2 to Metal5, Metal1 pin access | sign-off routing check |
| router DRC, antennas | none | 0, 0 | 0, 0 | sign-off routing and antenna checks |
| static IR drop | 3% per rail | 0.39% VDD, 0.38% VSS | 0.40% VDD, 0.38% VSS | sign-off ir check, fed at the strap ends only |
| power in scan shift | no limit | 69.2 mW, drop 0.22% VDD and 0.20% VSS (estimate) | 69.1 mW, drop 0.21% VDD and 0.20% VSS (estimate) | `make shift-power` |
| DRC of the GDS | clean, no waiver | 0 (862 rules) | 0 (862 rules) | sign-off drc check, the extra rules included |
| LVS of the GDS | clean | 11 of 11 items | 11 of 11 items | sign-off lvs check |
| coverage | 90% of lines and branches | passed (3 of 3), patched RTL and bench | 98.35% and 97.15% | sign-off coverage check |
| mutants | 85% of 30, 70% of 20 | passed (survivors 7, 15, 30, 103, as in release 1.1) | 90% and 95% | sign-off mutant check |
| equivalence of the last netlist to the RTL | proved | proved in two steps (ECO netlist to the patched synthesis to the patched RTL); sign-off equiv passed | proved in two steps | `make equivalence` |
| scan | full, balanced chains, capture through the gates | 16 chains (1,791 to 1,793 and 347 flops), shift and capture checked on the ECO netlist | 16 chains (1,791 to 1,792 and 344 flops), shift and capture checked on the final netlist | `make scan-flush`, `make scan-capture` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | built by `make eco-views`; the LEF holds release 1.1's lines with the supply pins first, the Liberty the same arcs; read back within 0.023 ns on inputs and 0.010 ns on outputs | built by `make views`, LEF and Liberty equal to a rebuild, read back within 0.023 ns on inputs and 0.010 ns on outputs | sign-off rebuilt check, `make check-views` |
| skew between gated and buffered flops of a unit | release 1.0's 0.221 ns (plan) | 0.219 ns (combining buffer) slow, 0.074 ns fast | 0.221 ns (0.22096, combining buffer) slow, 0.075 ns fast; sign-off's extraction 0.216 ns | `make check-clock-spread` |
| clock buffers below a register gate | plan: one buffer, held by the skew between gated and buffered flops | same | one buffer below each of the 2,735 register gates | `make check-clock-spread`; three trials without it in `runs/clock-gate-leaves.rst` |
| release run | `signoff run --release` passes | SIGNOFF PASS, 32 passed | SIGNOFF PASS, 31 passed | sign-off command |
| CI time | 30 minutes | the landed CI of 273e28a took 55 min (3,300 s), over the aim | 21 min 36 s (landed, 445f432) | CI |
| zero-word guard | specification, Early stop (release 1.2) | bench runs `zero_guard` and `zero_control` pass against the model; D20 to D23 covered | -- | sign-off bench check of `tdec_eco` |
| ECO cells added, removed, moved; nets rerouted | goals at most 307, 88, 0, 810 (derived in `signoff/tdec_eco.toml`) | 302, 88, 0, 742 | -- | sign-off frozen check and goals |

## Releases

A release is named by its commit; Git tags are not part of the repository.

- Release 1.2 adds the zero-word guard (specification, Early stop): a zero
  pass is rejected unless its checkpoint was written with ACCEPT_ZERO = 1,
  and STATUS.zero reports it. It also mends two faults of release 1.1's
  scheduler: SNAPSHOT and STATUS.late report only a snapshot that is taken,
  and a STOP during a copy no longer fires the bank's assertion. It is one
  functional ECO on the routed database of release 1.1: the RTL, model and
  bench changes are patches in `eco/`, and `make eco-gds` copies the changed
  cones into the database that make rebuilds for release 1.1
  (`runs/eco.rst`). Its sign-off configuration is `signoff/tdec_eco.toml`.
  The whole sign-off run of `tdec_eco` ended in SIGNOFF PASS (31 passed),
  its figures are recorded at 8fa3982, and `signoff run --release` on that
  build ended in SIGNOFF PASS (32 passed). Release 1.2 is the commit that
  adds this record to the README.
  The first ECO of release 1.2, with the zero-word guard alone, runs at
  2c86d69; it is not part of the build or CI.

- Release 1.1 is commit 2928856: register clock gating, a 5.832 mm2 outline
  and the goals of at most 150 mW on the workload and 5.9 mm2 of die
  (`runs/release-1.1.rst`). Its RTL is frozen from fb14428. It keeps two
  scheduler faults that release 1.2 mends: an untaken snapshot loads
  SNAPSHOT and STATUS.late, and a STOP during a copy fires the bank's
  assertion "loader write without the bank grant" in simulation.
- Release 1.0.1 is commit 473b304: the design of release 1.0 with the sign-off
  configuration's time-outs tripled (`runs/release-1.0.rst`, "Release
  1.0.1"). Release 1.0 (dd3bd0d) is rebuilt from this commit, whose
  time-outs it needs.
- Release 1.0 is commit dd3bd0d.

A release is rebuilt from a clean checkout of its commit, with an empty
build folder and the locked limits beside the checkout:

    git checkout COMMIT
    make signoff THREADS=8 SIGNOFF_JOBS=8

This rebuilds synthesis, every layout stage, the GDS and the views, runs the
whole sign-off command, and then the project's own checks. From release 1.2
on it then runs the ECO stage on that build (`make eco-gds`), the ECO's
views, the sign-off of `tdec_eco` and the ECO's own checks
(`make eco-own-checks`), so release 1.2 needs the release 1.1 database first.
On this machine the ECO stage took 6 min 0 s at 8 threads, its views 28 s,
the ECO's own checks 11 min 14 s and the whole sign-off run of `tdec_eco`
1 h 51 min, as long as its DRC check (6,651 s); the whole `make signoff`
of release 1.2 has not been timed. The run took
1 h 52 min for release 1.0.1 and 2 h 6 min for release 1.1 on a machine of 15
cores and 48 GB. The slowest run seen, on another machine of the same kind
at 7f8d1b2, took 3 h 43 min and ended in the DRC time-out that release 1.0.1
removes. With the present time-outs a run that reaches its end can last up to
about 10 hours on a slow machine, so a whole run should be started early in
a session. The run needs the machine to itself: beside a CI run on the same
machine, one release 1.1 sign-off ran out of memory.

- From a clean checkout of ca33a1e (release 1.1's design), `make signoff
  THREADS=8 SIGNOFF_JOBS=8` ended in **SIGNOFF PASS** at the level `tdec`
  (30 passed, the lock compared, the goals of release 1.1 in) and the
  project's own checks passed; exit status 0 after 2 h 6 min. Release 1.1
  is 2928856, which adds the run's figures (`runs/signoff.csv`) and feed
  points. `signoff run --release -j 8` on that build, with the checkout
  holding the files of 2928856, ended in **SIGNOFF PASS** (31 passed, the
  record equal to `runs/signoff.csv`) in 41 min.
- From a clean checkout of dd3bd0d, `make signoff` ended in SIGNOFF PASS (30
  passed) and the own checks passed, after 1 h 58 min; `signoff run
  --release` passed on that build (31 passed) in 37 min.
- From a clean checkout of 473b304, `make signoff` ended in SIGNOFF PASS (30
  passed, the lock compared) and the own checks passed after 1 h 52 min. Its
  recorded figures and views are byte-equal to those of release 1.0, and its
  GDS differs only in time stamps.
- `signoff/pending` is empty. Release 1.1 listed the plan's register gate as
  a leaf driver of the clock tree there. The plan now accepts one clock
  buffer between a register gate and its flops (below).

Closed:

- Release 1.2 sign-off: the whole run of `tdec_eco` on the ECO database
  ended in SIGNOFF PASS (31 passed; levels, faults and record not
  applicable) with the lock compared, the goals of release 1.1 and the ECO
  goals in, and its figures recorded in `runs/signoff.csv`
  (`runs/release-1.2.rst`).
- Release 1.2 function: the patched RTL passes the locked bench's ten runs
  (with the register map's expectations moved to release 1.2) and the two
  new runs `zero_guard` and `zero_control`, bit-exact against the patched
  model, with coverage and mutants above their bars. The `checkpoints` run
  sweeps a snapshot across a pass at the ports and reads SNAPSHOT and
  STATUS.late, and the `copy_rate` run stops three copies with the design's
  assertions on and decodes each block again; both fail on the RTL before
  the scheduler mends. Every case regenerates byte-equal from the patched
  model.
- The ECO stage on the release 1.1 database: 11 new scan flops and their
  cones, no existing cell moved or resized, the clock spread within 0.221 ns
  by the held-wire route, no router DRC or antenna violation
  (`runs/eco.rst`).
- The ECO's own checks on its database and netlist (`make eco-own-checks`,
  11 min 14 s): the floorplan and scan targets, the fanout cap, the clock
  spread, the four-state start with the new flags watched (`make
  test-xcheck-zero` fails on an unreset zero record), scan shift and
  capture through every chain, the two-step equivalence, the read-back of
  the views and the shift power, each also on its bad input.

- Function: the bench's runs pass bit-exact against the model on the RTL and
  on the synthesized and final netlists, with coverage and mutants above
  their bars; both latency bounds are measured in the bench. The locked
  testbench passes unchanged on release 1.1.
- Register clock gating: 2,735 register gates below the 8 unit gates, each
  driving its flops through one clock buffer (the plan's rule since its
  correction after release 1.1: the kit's only clock gate with a test input
  has drive strength 1, and three trials in which the gates drove their
  flops directly left the clock edge at its limit, in
  `runs/clock-gate-leaves.rst`), every gate's test pin on `scan_en`, gating checks timed in both modes at every
  corner with no enable excepted, and in each unit the skew between flops
  behind register gates and flops on leaf buffers within release 1.0's
  0.221 ns on the routed layout (the combining buffer on the limit, 0.22096
  ns; `make check-clock-spread`). The pass-through slices' output and skid
  data registers are gated, though their enables come from the AXI
  handshake inputs, because routed timing allows it: their gating checks are
  the worst of all 2,743 and pass, +1.056 ns of setup at the slow corner and
  +0.204 ns of hold at the fast one. The slices' 1-bit full flags keep their
  multiplexers (groups under four flops).
- `signoff run --release` on release 1.1's build: SIGNOFF PASS, 31 passed.
- The landed CI of 445f432 (release 1.1's design) took 21 min 36 s, within
  its aim.
- Layout at full size: floorplan, grid, 16 scan chains, clock tree with the
  early SRAM branch, routing with no router DRC and no antenna violation,
  fill, GDS; every transition within the design limit of 0.6 ns.
- Sign-off in both modes at every corner: slack, clocks, electrical rules,
  constraints, exceptions, parasitics, placement, macros, grid, routing,
  antennas, power, static drop, DRC, LVS, structure, crossings, equivalence,
  the final netlist against the RTL, the committed views against a rebuild,
  and the goals of release 1.1.
- The project's own checks, each seen to fail on a bad input: the four-state
  start (control outputs, every gate's enable and gated clock), the scan
  flush through every chain and the capture through the gates of the routed
  netlist, the fanout cap on the routed database, the floorplan and scan
  targets, the two-step equivalence proof, the read-back of the views, the
  static drop in shift, the skew between gated and buffered flops of
  each unit, and the unit clock rules on the bench's runs.
- The flow's own routed slack lies within 12 ps of sign-off's at the slow
  and fast corners, in both modes (`runs/release-1.1.rst`).

Open, or only estimated:

- CI runs the ECO's function checks (lock, design, bench) and the ECO stage
  through GDS. The ECO's equivalence and own checks run only in `make
  signoff`. The landed CI of 273e28a took 55 minutes, over its aim of 30.
- The whole `make signoff` of release 1.2 from a clean checkout has not
  run; its parts ran one by one on one build (`runs/release-1.2.rst`).
- Mutant survivors of the `tdec_eco` draw (7, 15, 30, 103, the same as
  release 1.1's) have no better test in the ECO's bench patch: each was
  seen equal to the unmutated design at every output sample, so a test at
  the ports cannot see it.
- No bench run puts a STOP in the cycle of a CRC result; the RTL gives the
  STOP precedence there (STATUS.zero keeps its value), as the interface
  specification says, by reading only.
- No bench run puts a STOP and a snapshot in one cycle, or a snapshot in
  the cycle after a STOP; the RTL leaves that snapshot untaken, as the
  interface specification says, by reading only.
- After a STOP during a copy, the following block decodes correctly also on
  the RTL before the mend, so only the bank's assertion shows that fault in
  the bench.
- The apb_presetn removal check in shift mode lost 23 ps of hold margin to
  the ECO's copies of clock leaf buffers (+0.067 ns by the flow), and the
  flow's setup slack in functional mode fell by 24 ps (+0.503 ns) through
  the clock nets that the held-wire route released; sign-off reads +0.534
  ns, the same as release 1.1.

- 4,013 flops keep a multiplexer: the 2,560 hard-decision bits (each has its
  own enable), groups narrower than four flops, and groups whose enable would
  come from deep logic (the loader's bank arbiter and column ready chain, the
  combiner's allocation compares); these are listed by unit in the
  specification (Clocks and resets) and the release record.
- The RTL bench runs about 30 times slower than at release 1.0, because each
  gated clock is a clock of its own in the simulator; the bench, coverage and
  mutant checks still end within their time-outs.
- Metal density is below the kit's minimum on every layer and is left to the
  chip's fill (`make density`, doc/integration.rst); it is not signed off.
- Power and static drop in scan shift are the project's own estimate
  (`runs/shift-power.rst`, `runs/release-1.1.rst`); capture cycles, glitches
  and dynamic drop are not estimated.
- The static drop is judged with the chip's feed assumed at both ends of
  every TopMetal1 strap (specification, Power grid); the chip's TopMetal2
  straps are not placed yet.
- The SRAMs are the kit's macros, taken with their own layout and models;
  their insides are not checked here.
- The whole clock's sign-off skew is 0.270 ns against 0.221 ns at release
  1.0; the extremes are the register slices' and the scheduler's earliest
  flops and the combining buffer's read-data capture registers. It is
  reported, not a target; the clocks check passes.
- Four mutants of the release 1.1 draw survive (`runs/mutants.rst`). Each
  was built by hand and run through all ten bench runs: every output port
  equals the unmutated design's at every sample (`tests/mutants/run.sh`).
  The testbench is locked for release 1.1, so no test was added to it.
  `make unit-clocks`, a checker of the specification's unit clock rules bound
  into the scheduler beside the unchanged bench, catches 7 and 103; 15 (extra
  reads of the odd buffer SRAM while idle) and 30 (one synchronizer stage
  reset a clock edge late) have no test that sees them.
- The flow's extraction reads 2.6% more capacitance than sign-off's on the
  same wires; the flow divides its corner factors by 1.03 to match
  (`runs/release-1.1.rst`). It does not time the typical corner, which
  sign-off also times.

The design is one level, so no flat-timing script is needed: the sign-off
command's timing is the flat timing of the block.


## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the
Debian packages it needs. It runs the model's self-test and the sign-off
command's function checks (lock, design, bench, coverage, mutants), the
unit clock rules and the function checks of `tdec_eco` (lock, design,
bench) on the patched copy beside the
flow at full size through GDS, the sign-off command's early checks on the
placed design, its layout and timing checks on the routed one, the
equivalence proofs of the last netlist, the hand-off views and their
read-back, and the project's own checks, each also on a bad input, and
then the release 1.2 ECO stage through GDS. The
landed CI of 445f432 (release 1.1's design) took 21 min 36 s, and that of
release 1.0 (2518d2e) 27 min 53 s, against an aim of 30 minutes. A dry run
of cb57c52 on a machine with nothing else running took 55 min 51 s, where
the same design took 17 min before (`runs/release-1.1.rst`, "CI"); the CI
time depends on the machine, and the 30-minute aim is met only where CI
runs at the landed speed.

| command | result |
| --- | --- |
| `python3 -m model.cases` | regenerates `tests/cases/` from the reference model |
| `python3 -m model.selftest` | checks the model and the committed cases |
| `make synth` | synthesis, with cells, flops and area by unit in `build/synth/units.txt` |
| `make place` | floorplan, power grid, scan, placement, each with a saved database |
| `make gds` | every stage through the final database, the GDS and the layout picture |
| `make check-layout` | holds the placed design to the floorplan and scan targets |
| `make check-fanout` | holds the routed database to the fanout cap |
| `make check-clock-spread` | holds the skew between gated and buffered flops of each unit to release 1.0's 0.221 ns on the routed database, at both corners |
| `make equivalence` | proves the synthesized netlist equal to the RTL and the final netlist equal to the synthesized one |
| `make xcheck`, `make scan-flush` | four-state start of the RTL (control outputs, every clock gate's enable and gated clock), scan shift through every chain of the routed netlist |
| `make scan-capture` | one capture pulse after a shift on the routed netlist: gates with their enable low hold their flops, gates with it high load them |
| `make unit-clocks` | the locked bench's ten runs in Verilator with a checker of the specification's unit clock rules bound into the scheduler (`test-unit-clocks`: mutants 7 and 103 must break them) |
| `make enable-groups` | the flops behind a hold multiplexer in a synthesized netlist, grouped by enable with their load fraction in the sign-off workload (`runs/register-enables.rst`) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, and an SDC for each mode |
| `make update-views` | copies the built LEF and Liberty into `views/`, where sign-off compares them with a rebuild |
| `make check-views` | reads the LEF and Liberty back in a minimal top and compares the port slacks with the block's flat timing |
| `make shift-power` | power and static drop in scan shift, from the scan bench's activity on the routed netlist (an estimate) |
| `make density` | metal density of the GDS by layer and window against the kit's rules (not a sign-off check) |
| `make eco-source`, `make eco-synth` | the sources copied to `build/eco/src` with the patches of `eco/` applied, and their synthesis with the release 1.1 script |
| `make eco-insert`, `make eco-repair` | the changed cones copied into the release 1.1 database with new cells placed and scan stitched, then the repair of the new nets |
| `make eco-route`, `make eco-final`, `make eco-gds` | the incremental route (held-wire route where the plain one disturbs the clock or slack), fill, final database, GDS and picture of release 1.2 |
| `make eco-views`, `make eco-update-views` | the release 1.2 views in `build/eco/views`, and the LEF and Liberty copied to `views/eco/` |
| `make eco-signoff-run` | the whole sign-off of `tdec_eco`, recorded |
| `make eco-own-checks` | the project's own checks on the ECO database, netlist and patched RTL, each also on a bad input (`test-xcheck-zero`: a zero record without reset) |
| `make ci` | everything that CI runs |
| `make signoff` | every stage from a clean checkout and the views, then the whole sign-off with its figures recorded in `runs/signoff.csv`, and the project's own checks |

`build/` is written by the flow and is not part of the repository; it may be a
link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS is signed off. Synthesis, placement and
routing, simulation and equivalence checking use the tools named in
`tools/README.rst`, with their versions and the step each one runs. Open
tools do the rest: Verilator for the bench, the unit clock rules and the
mutant runs by hand, OpenROAD for pictures, KLayout for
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
