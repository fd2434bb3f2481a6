Release 1.0: one clean make signoff
===================================

Release 1.0 is commit dd3bd0d. Its design, constraints,
flow and sign-off configuration are those of a4a7179, which holds the design
limit on transitions (``slew-limit.rst``), the flow's extraction at the
sign-off corners (``flow-correlation.rst``), the hand-off views
(``views.rst``) and the estimate of shift power (``shift-power.rst``). The
commits after a4a7179 change documents, run records, ``runs/signoff.csv``,
the CI part of the Makefile and, in dd3bd0d, the way the Makefile renews its
stamp files (see "Second build" below).

The release stands on ``make signoff`` run to its end on a clean checkout of
dd3bd0d itself, followed by ``signoff run --release`` on the same build
("Run at dd3bd0d" below). Earlier runs, recorded first, gave the same
figures: ``make signoff`` on a clean checkout of a4a7179, ``signoff run
--release`` with the checkout of that build moved to 3e57eab, and, on a
second machine, ``make signoff`` on a clean checkout of 5ce19c6 followed by
the own checks at dd3bd0d on the same build.

Run at a4a7179
--------------

The run was started from a fresh clone of a4a7179 with an empty build
folder::

    git clone <repository> clone && cd clone
    make signoff THREADS=8 SIGNOFF_JOBS=8

``make signoff`` rebuilt synthesis and every layout stage to GDS, built the
hand-off views, ran the whole sign-off command with ``--record``, and then
ran the project's own checks. It took 1 h 55 min (at most 16 GB in one
process) and ended with exit status 0.

Changes since 3007554
---------------------

* No RTL change.
* The constraints of both modes hold every transition to 0.6 ns, and repair
  works with the test controls switching, after the tree, on global routes
  and on extracted wires (``slew-limit.rst``).
* The tree builder now uses inverters for most of the clock tree, and the
  SRAM branches are taken from drivers with a rising edge only.
* The flow extracts with the technology LEF's resistances and times each
  scene with the capacitance of its sign-off corner (``flow-correlation.rst``).
* ``make views`` builds the hand-off views, ``make check-views`` reads them
  back, and ``make shift-power`` estimates power and drop in scan shift.
* The locked limits hold the outline fixed at the freeze as a goal (die area
  at most 6,195,000 um2), and ``signoff/pending`` is empty.

Flow, stage by stage
--------------------

Slack in ns. Hold at placement is with ideal clocks; from the clock tree on,
both modes are timed at both corners, and the table gives the functional
mode, which binds.

=============  ===========  ==========  ==========  ==========  ====================
stage          setup slow   setup fast  hold slow   hold fast   other
=============  ===========  ==========  ==========  ==========  ====================
synthesis      --           --          --          --          149,648 cells and
                                                                10 SRAMs, 27,214
                                                                flops
placement      +0.318       --          -0.556      --          63.10% at start,
                                                                67.68% placed, 24 s
clock tree     +0.610       +2.149      +0.141      +0.100      68.86%, 163 s
global route   +0.555       +2.317      +0.140      +0.100      0 overflow, 8 diodes,
                                                                69.28%, 43 s
detailed       +0.594       +2.286      +0.272      +0.077      0 router DRC,
route                                                           0 antennas, 0 slew
                                                                violations, 183
                                                                repair cells, 86 s
final          +0.594       +2.281      +0.272      +0.077      69.31%, 32 s
=============  ===========  ==========  ==========  ==========  ====================

The netlist, the final DEF and the timing models were byte-equal to those of
the trial build in ``slew-limit.rst`` and ``views.rst``, so the figures of
those records and of ``shift-power.rst`` hold for this layout.

Sign-off
--------

::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        14 of 14 items passed, 26 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  crossings    8 of 8 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  parasitics   3 of 3 items passed, 427 s
    PASS  electrical   19 of 19 items passed, 428 s
    PASS  corners      12 of 12 items passed, 442 s
    PASS  slack        42 of 42 items passed, 447 s
    PASS  macros       11 of 11 items passed, 455 s
    PASS  exceptions   3 of 3 items passed, 982 s
    PASS  clocks       16 of 16 items passed, 983 s
    PASS  constrained  19 of 19 items passed, 983 s
    PASS  sdc          23 of 23 items passed, 984 s
    PASS  power        4 of 4 items passed, 1069 s
    PASS  equiv        6 of 6 items passed, 1663 s
    PASS  lvs          11 of 11 items passed, 1886 s
    PASS  gatesim      20 of 20 items passed, 2029 s
    PASS  rtl          7 of 7 items passed, 2066 s
    PASS  routing      6 of 6 items passed, 2112 s
    PASS  ir           2 of 2 items passed, 2235 s
    PASS  mutants      2 of 2 items passed, 2549 s
    PASS  drc          3 of 3 items passed, 6120 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tdec: 29 passed; not applicable: lock, frozen, levels, faults, record

The lock check had nothing to compare, because the fresh clone stood in a
folder without the locked limits beside it; the release run below compared
them. The record check wrote the run's figures to ``runs/signoff.csv``.

==========================  ===========================================
figure                      value
==========================  ===========================================
setup, worst                +0.600 ns (functional, slow corner)
hold, worst                 +0.077 ns (functional, fast corner)
goals                       die area 6,194,567 um2 (at most 6,195,000),
                            aspect 1.597, half-iteration 699 cycles,
                            pass-through 2 cycles
cells                       149,648 synthesized, 180,837 placed
cell area                   3,097,458 um2
wire                        9.60 m, 1,335,139 vias
power, workload             177.96 mW (clock 29.57, sequential 92.51,
                            combinational 24.09, SRAMs 31.80, typical)
static drop                 0.431% VDD (5.17 mV), 0.402% VSS (4.82 mV)
clock                       latency 1.958 ns, skew 0.221 ns, port skew
                            0.130 ns, slew 67 ps (typical)
rtl                         27,575 of 27,576 registers and 3,064 of 3,064
                            SRAM inputs proved; 0 differences in 64
                            random runs of 20,000 cycles
coverage, mutants           98.6% lines, 97.3% branches; 90% and 90%
DRC, LVS                    0 markers of 862 rules; 11 of 11
==========================  ===========================================

Worst paths
-----------

Setup binds on the registered read of a bank, as the plan expects. The SRAM
is clocked early (1.662 ns against 1.830 ns at its capture register) and its
clock-to-output takes 6.913 ns at the slow corner::

    Startpoint: u_bank4.u_sram.u_macro (clocked by clk)
    Endpoint: u_bank4.a_q[31]$_DFF_PP0_
      1.6618 ^ u_bank4.u_sram.u_macro/A_CLK
      8.5747 ^ u_bank4.u_sram.u_macro/A_DOUT[31]
      8.5750 ^ u_bank4.a_q[31]$_DFF_PP0_/D
      9.1746   data required time
      0.5996   slack (MET)

Hold binds on a combining SRAM's data input at the fast corner, whose clock
comes early by the same branch::

    Startpoint: u_cbuf.mem_din[10]$_DFFE_PP0P_
    Endpoint: u_cbuf.u_cbuf_even.u_macro (A_DIN[10])
      1.1924   data arrival time
      1.1149   data required time (hold 0.3636 ns)
      0.0775   slack (MET)

Flow against sign-off
---------------------

=====================  ===========  ===========
scene, check           flow, final  sign-off
=====================  ===========  ===========
func slow, setup       +0.594       +0.600
func slow, hold        +0.272       +0.263
func fast, setup       +2.281       +2.293
func fast, hold        +0.077       +0.077
shift slow, setup      +6.708       +6.714
shift slow, hold       +0.328       +0.326
shift fast, setup      +7.376       +7.377
shift fast, hold       +0.098       +0.098
=====================  ===========  ===========

Every flow reading lies within 9 ps of sign-off's, or below it.

Own checks
----------

All passed, each also failing on its bad input:

* floorplan and scan targets on the placed design, and the fanout cap on the
  routed database (most 29 sink pins); the broken layout failed all 13 of its
  checks;
* equivalence: the synthesized netlist against the RTL (21 s) and the final
  netlist against the synthesized one (287 s); both failed with an inverted
  output;
* the views read back within the tolerances; the late arc failed by 0.213 ns;
* the four-state start; it failed without the pass-through reset;
* the scan flush through all 16 chains; it failed on a broken chain;
* the shift power estimate, 68.73 mW, drop 0.207% VDD and 0.190% VSS; it
  failed with one feed point a rail.


Release run
-----------

On the same build, with the clone's checkout moved to 3e57eab (whose
commits after a4a7179 change only documents, run records,
``runs/signoff.csv`` and the CI part of the Makefile), and with the locked
limits beside it::

    signoff run signoff/tdec.toml --release -j 8

ended in ``SIGNOFF PASS tdec: 31 passed; not applicable: frozen, levels,
faults`` after 1,916 s, with exit status 0. The lock check compared the
locked limits (2 of 2 items), and the record check found the run's figures
equal to those in ``runs/signoff.csv`` (19 of 19). At more than 10,000
cells the release bars run the kit's DRC deck without the extra rules,
which the ``make signoff`` run above had included (862 rules, 0 markers).

Second build
------------

The machine of the runs above was replaced, and its build was lost. On the
new machine a fresh clone of 5ce19c6 (documents only after 3e57eab), with an
empty build folder and the locked limits beside it, ran the same
``make signoff THREADS=8 SIGNOFF_JOBS=8``:

* every stage to GDS and the views as before (placement 21 s, tree 151 s,
  global route 45 s, detailed route 79 s, final 37 s, GDS 23 s); the views
  had the sizes given in ``views.rst``;
* the whole sign-off command::

      PASS  lock         2 of 2 items passed, 0 s
      ...
      PASS  drc          3 of 3 items passed, 6176 s
      PASS  goals        6 of 6 items passed, 0 s
      SIGNOFF PASS tdec: 30 passed; not applicable: frozen, levels, faults, record

  This time the lock check compared the locked limits. The figures that
  ``--record`` wrote to ``runs/signoff.csv`` were byte-equal to the committed
  ones, so every figure of the run at a4a7179 holds for this build.
* The own checks then stopped at once, with exit status 2 after 1 h 56 min:
  two lanes of ``make own-checks`` renewed the stamp
  ``build/synth/synth.inputs`` at the same moment through one temporary
  file, and the second rename found it gone. No check had run or failed.
  Commit dd3bd0d gives each renewal a temporary file of its own; three makes
  renewing the stamp at once, 30 times over, failed 27 times before the
  change and never after it.

With the clone moved to dd3bd0d, ``make own-checks THREADS=8`` on the same
build resynthesized (the stamp had been deleted with the failed rule), found
the netlist's digest unchanged and so redid no layout stage, and passed every
own check in 6 min 52 s, each also failing on its bad input: the floorplan
and scan targets and the fanout cap (most 29 sink pins; the broken layout
failed all 13 checks), the views read back (largest difference 0.017 ns on
inputs and 0.005 ns on outputs; the late arc failed by 0.213 ns), the
four-state start, the scan flush of all 16 chains, the shift-power estimate
(68.73 mW, drop 0.207% VDD and 0.190% VSS; one feed point a rail gave 13.8%
and failed), and the equivalence proofs (21 s and 374 s; both failed with
an inverted output).

The fast-corner timing model was written in a session of its own, with the
fast libraries alone: its clock-to-output of ``apb_pready`` at the smallest
load is 0.468 ns, against 1.072 ns in the slow model, so the fast view does
not carry slow delays.

Run at dd3bd0d
--------------

On the second machine, a fresh clone checked out at dd3bd0d, with an empty
build folder (a link to a cache folder) and the locked limits beside it,
ran::

    make signoff THREADS=8 SIGNOFF_JOBS=8

It ended with exit status 0 after 1 h 58 min 6 s (527 min of user time):

* every stage to GDS: placement 32 s, tree 196 s, global route 48 s,
  detailed route 88 s, final 37 s, GDS 29 s; 0 router violations,
  0 antenna violations, 0 slew violations, 183 repair buffers on extracted
  wires, 69.31% utilized; the flow's slack at each stage equal to the table
  above;
* the views, with the sizes given in ``views.rst``; the LEF and both
  Liberty files byte-equal to those in ``views/``;
* the whole sign-off command, with ``--record``::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  rebuilt      3 of 3 items passed, 2 s
      ...
      PASS  slack        42 of 42 items passed, 460 s
      ...
      PASS  power        4 of 4 items passed, 1097 s
      PASS  lvs          11 of 11 items passed, 1401 s
      PASS  equiv        6 of 6 items passed, 1997 s
      PASS  mutants      2 of 2 items passed, 2371 s
      PASS  drc          3 of 3 items passed, 6150 s
      PASS  goals        6 of 6 items passed, 0 s
      SIGNOFF PASS tdec: 30 passed; not applicable: frozen, levels, faults, record

  The figures it wrote to ``runs/signoff.csv`` were byte-equal to the
  committed ones, so every figure of the run at a4a7179 above holds for
  dd3bd0d;
* the own checks, all passing and each failing on its bad input: the
  floorplan and scan targets and the fanout cap (most 29 sink pins; the
  broken layout failed all 13 checks), the views read back (largest
  difference 0.017 ns on inputs and 0.005 ns on outputs, against 0.050 and
  0.020; the late arc failed by 0.213 ns), the four-state start, the scan
  flush of all 16 chains, the shift-power estimate (68.73 mW, drop 0.207%
  VDD and 0.190% VSS; one feed point a rail gave 13.76% and failed), and the
  equivalence proofs (28 s and 386 s; both failed with an inverted output).

On the same build, with the same checkout::

    signoff run signoff/tdec.toml --release -j 8

ended in ``SIGNOFF PASS tdec: 31 passed; not applicable: frozen, levels,
faults`` after 2,212 s (37 min 9 s), with exit status 0. The lock check
compared the locked limits (2 of 2 items), the rebuilt check found the
committed LEF and Liberty equal to a rebuild (3 of 3), and the record check
found the run's figures equal to those in ``runs/signoff.csv`` (19 of 19).
At more than 10,000 cells the release bars run the kit's DRC deck without
the extra rules, which the ``make signoff`` run had included (862 rules,
0 markers). ``signoff/pending`` is empty.

Release 1.0.1: sign-off that does not depend on the machine's speed
--------------------------------------------------------------------

Release 1.0.1 is commit 473b304. Its design, constraints and flow are those
of release 1.0; only the sign-off configuration changes. On another machine
of the same kind (15 cores, 48 GB), ``make signoff THREADS=8
SIGNOFF_JOBS=8`` on a clean clone of 7f8d1b2 rebuilt every stage and the
views, recorded figures byte-equal to ``runs/signoff.csv``, and then ended
after 3 h 43 min with::

    ERROR drc          2 of 3 items passed, 12550 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/tdec/drc/extra0.log
    SIGNOFF FAIL tdec (not signed off): 29 passed; failed: drc; not applicable: frozen, levels, faults, record

The deck that timed out, ``extra0``, holds the kit's 181 extra front-end
rules and runs flat on one thread. The sign-off command allows a deck of a
die over its size limit 180 minutes, multiplied by the configuration's
``patience`` (1 until then). The other five extra decks took 27 to 57
minutes there, 1.7 to 2.7 times as long as here, so at 2.7 times ``extra0``
needs about 240 minutes. The configuration now sets ``patience = 3``, so
that every tool's time-out is three times the command's own and a large
deck may take 540 minutes, more than twice that estimate. The extra rules
stay in the DRC of ``make signoff``.

Run at 473b304
~~~~~~~~~~~~~~

A fresh clone of 473b304 with an empty build folder (a link to a cache
folder) and the locked limits beside it::

    make signoff THREADS=8 SIGNOFF_JOBS=8

rebuilt synthesis, every layout stage, the GDS and the views, and ran the
whole sign-off command, which ended in ``SIGNOFF PASS tdec: 30 passed;
not applicable: frozen, levels, faults, record`` with the lock compared
(3 of 3 locked files), and then the project's own checks, which passed.
Exit status 0 after 6,744 s (1 h 52 min). The machine also ran other work
meanwhile, up to its 15 cores.

* The figures that the run wrote to ``runs/signoff.csv`` are byte-equal to
  the committed file (setup +0.600 ns, hold +0.077 ns, 177.96 mW, die
  6,194,567 um2, 149,648 cells).
* The netlist, LEF, both Liberty models, both SPEF files and both SDC files
  of ``make views`` are byte-equal to those of the release 1.0 build of
  dd3bd0d, and so is the final DEF.
* The GDS differs from that of release 1.0 only in the time stamps of its
  library and of its 364 cell definitions: read record by record, with the
  BGNLIB and BGNSTR dates set aside, the 21,416,030 records are equal.

DRC took 6,004 s. Its decks, from the start of each tool to its log's last
line on this machine (the deck's own count in the last column):

==========  =================================  ==========  ==========  ===========
deck        rules                              threads     wall, s     deck's own
==========  =================================  ==========  ==========  ===========
extra0      extra front end                    1           5,223       5,196
extra1      extra                              1           1,076       731
extra2      extra                              1           1,791       1,777
extra3      extra                              1           1,659       1,656
extra4      extra                              1           2,201       2,139
extra5      extra                              1           949         947
back        main, back end                     2           842         754
front       main, front end                    2           712         710
wells       main, wells                        1           462         461
==========  =================================  ==========  ==========  ===========

At release 1.0 on this machine ``extra0`` took 5,331 s and the other extra
decks 608 to 2,043 s. On the slower machine it exceeded 10,800 s, so a whole
run can take 3 h 43 min or more there; with the new time-outs a run that
reaches its end can last up to about 10 hours in the worst case. A whole run
should be started early in a session.

CI
--

A dry run of ``.ci/run`` on a clean clone of 9763071, with an empty HOME,
passed in 22 min 36 s; before the checks ran side by side it took 43 min.
The commits after 9763071 change only documents and run records.
On the second machine, a dry run on a clean clone of dd3bd0d passed in
24 min 43 s, and the CI run of 2518d2e (documents only after dd3bd0d) in
27 min 53 s, within the requirements' aim of 30 minutes.

Open
----

Nothing of the release runs is left open: ``make signoff`` and
``signoff run --release`` have both run to their end on dd3bd0d itself.
What the design leaves open or only estimates is listed in the README.
