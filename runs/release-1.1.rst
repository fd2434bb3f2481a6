Release 1.1: register clock gating
==================================

Release 1.1 gates the clock at the register level. Release 1.0 (dd3bd0d,
rebuilt as release 1.0.1 from 473b304) gated only whole units, so every
register that holds its value was a multiplexer in front of a flop that took
a clock edge in every cycle of its unit. Release 1.1 is commit 2928856. Its
RTL is frozen from fb14428 (specification, RTL freeze, "Release 1.1
freeze"). The commits from fb14428 to 2928856 add the views, the feed
points of the drop check and the figures of the sign-off run
(``runs/signoff.csv``), run records and documents; later commits change
only documents and records.

The release stands on ``make signoff`` run to its end on a clean checkout of
ca33a1e ("Sign-off run" below), after the runs recorded first, and on
``signoff run --release`` on that build with the checkout at the files of
2928856 ("Release run" below).

Measurement before the change
-----------------------------

The hold multiplexers of the release 1.0 netlist and the load fraction of
each group under the sign-off workload are recorded in
``register-enables.rst``: 21,087 of 27,214 flops sat behind a hold
multiplexer, 15,448 of them in groups of four or more that load in 5.9% of
cycles on average, and the estimate for release 1.1 was 153.1 mW against
178.0 mW.

RTL
---

Every group of four or more flops of one clock domain that load under one
enable became a ``tdec_gated_register``, which splits the group evenly into
parts of at most eight flops, each behind its own ``tdec_clock_gate``
driven by the group's enable. Synchronous clears were folded into the
enables. Synchronizers, reset synchronizers and the banks' capture registers
are not gated, and the hard-decision bits keep their multiplexers (design
review, D17). ``scan_en`` drives the test pin (SCE) of every gate, the eight
unit gates included (D19).

Two findings of the first bench runs changed the gated register:

* A gated register with a non-zero reset value read 0 in the bench. The
  bench holds its resets low from time zero, so in two-state simulation the
  reset has no falling edge, and a flop behind a closed gate keeps its start
  value. The flops of a gated register now hold its value exclusive-or its
  reset value, so that every flop resets to 0, as the kit's flops do (the
  kit has no flop that sets). The APB configuration registers, whose reset
  values are not 0, were first left with their multiplexers for this reason
  and are gated since.
* The bench's simulations slowed from 4.0 s to about 150 s in all, because
  each of the 2,743 gated clocks is a clock of its own in the simulator. A
  trial in which the gated registers were modelled as enable flops ran at
  the old speed, which located the cost; the design was left as it is. The
  sign-off mutant check took 1,163 s on 4 jobs with the machine otherwise
  free (2,998 s in the sign-off run below, on 8 jobs beside the other
  checks).

Synthesis, release 1.0 against 1.1:

=======================  ==========  ==========  ============  ============  =======
unit                     cells 1.0   cells 1.1   area 1.0,     area 1.1,     change
                                                 um2           um2
=======================  ==========  ==========  ============  ============  =======
engines (4)              76,842      53,736      1,295,224     1,147,979     -11.4%
loader                   27,604      21,390      420,464       375,274       -10.7%
early-stop unit          18,239      17,604      272,067       268,078       -1.5%
crossbar                 7,523       6,618       126,296       121,376       -3.9%
combiner                 5,886       5,107       92,445        87,067        -5.8%
combining buffer         1,399       1,284       25,056        24,357        -2.8%
banks (8)                1,248       1,244       21,188        21,298        +0.5%
scheduler                943         566         17,572        15,066        -14.3%
APB register file        2,120       1,247       41,638        36,070        -13.4%
pass-through (2)         4,352       2,669       82,014        70,793        -13.7%
unit gates, resets, top  3,492       3,136       29,727        27,785        -6.5%
total                    149,648     114,601     2,423,691     2,195,144     -9.4%
=======================  ==========  ==========  ============  ============  =======

The flops are 27,214 in both. Release 1.1 has 2,743 clock gates (8 at
release 1.0), 17,995 flops behind a register gate, and 4,013 flops with a
multiplexer in front (21,087 at release 1.0 by the measurement above; the
synthesis record counts 27,214 less those loaded in every cycle). The
multiplexers left, by reason:

==========================  ======  ==================================================
unit                        flops   reason
==========================  ======  ==================================================
early-stop unit             2,604   the hard-decision bits (D17) and the output
                                    register
loader                      859     enables behind the bank arbiter, the column ready
                                    chain and group compares (deep), narrow fields
combiner                    312     allocation hazard compares and the checkpoint
                                    compare (deep), narrow fields
engines (4)                 148     the add-compare-select of state 7 (a select, not
                                    a hold; behind gates too) and a 1-bit field
crossbar                    46      division remainders behind a 12-bit compare,
                                    narrow fields
scheduler                   17      the half-iteration maximum behind a 10-bit compare
APB register file           16      command codes and narrow fields
pass-through (2)            10      the 1-bit full flags
combining buffer            1       a narrow field
==========================  ======  ==================================================

The 18-bit rows of the engine buffers are three parts of six, 144 gates a
buffer, with no multiplexed row bit (D18). The pass-through slices' output
and skid data registers are gated, although their enables come from the
AXI handshake inputs. Routed timing allows it: their gating checks are the
worst of all 2,743 at sign-off, +1.056 ns of setup at the slow corner (from
``s_axi_rready``) and +0.204 ns of hold at the fast corner (from
``m_axi_rvalid``). The decoded
stream's output register keeps its multiplexer, because its enable comes
straight from ``m_dec_tready``.

Outline and first layout
------------------------

At the start of placement the cells cover 2.591 mm2 (2.816 mm2 at release
1.0). At 63% and 1.6:1 this gives a core of 3,014.88 by 1,863.54 um and a die
of 3,055.20 by 1,908.90 um, 5.832 mm2, with the floorplan of release 1.0
(``flow/config.mk`` holds the outline in one place; the scripts find the
macros and ports by query). Every region of the floorplan was budgeted at
63% and came to 65.7% to 75.6% after repair at the first placement.

The first layout at the new outline reached GDS with no router violation.
Its flow and sign-off slack (ns):

==================  ===========  ==========
scene, check        flow         sign-off
==================  ===========  ==========
func slow, setup    +0.505       +0.534
func fast, hold     +0.047       +0.042
==================  ===========  ==========

The setup differed by 29 ps, over the 25 ps allowed. The flow's worst path,
a 6.5 ns logic path in the loader, read +0.505 in the flow and +0.607 at
sign-off, with equal clock arrivals: the data path was 0.10 ns longer in
the flow. On the same routed wires the router's extraction reads 2.6% more
capacitance in all than the sign-off extraction (5.6% at the median net;
equal rules file, equal via resistances, and its merge and coupling options
changed nothing). The flow's corner factors 1.12 and 0.88 are now divided
by 1.03 (1.087 and 0.854). After that change, at the layout of the release:

==================  ===========  ==========
scene, check        flow         sign-off
==================  ===========  ==========
func slow, setup    +0.527       +0.534
func slow, hold     +0.251       +0.263
func fast, setup    +2.350       +2.357
func fast, hold     +0.043       +0.043
shift slow, setup   +6.818       +6.823
shift slow, hold    +0.251       +0.263
shift fast, setup   +7.412       +7.414
shift fast, hold    +0.090       +0.091
==================  ===========  ==========

Every reading now lies within 12 ps of sign-off's, the flow on the
pessimistic side in each.

Clock tree
----------

The tree builder sees each gate and puts one buffer below each of the
2,735 register gates, which drives the gate's flops; the gate is a level of
the tree above that buffer, not a leaf driver as the plan has it
(``clock-gate-leaves.rst``, with three trials of gates as leaf drivers). At
the clock tree stage (``5_cts_clock_spread.rpt``, slow corner, arrival at
the flops' clock pins):

=========================  =========  ===========  ===========
registers of clk           count      1.0, ns      1.1, ns
=========================  =========  ===========  ===========
all                        27,095 /   1.950 to     2.243 to
                           26,870     2.123        2.411
mean                                  1.987        2.304
engine 0, behind gates     2,712      --           2.267 to 2.322
engine 0, leaf buffers     896        --           2.255 to 2.329
loader, behind gates       3,114      --           2.245 to 2.343
loader, leaf buffers       1,089      --           2.243 to 2.340
crossbar, behind gates     645        --           2.271 to 2.353
crossbar, leaf buffers     737        --           2.276 to 2.366
=========================  =========  ===========  ===========

In every unit the mean arrival of the flops behind register gates lies
within 15 ps of that of the flops on the unit's leaf buffers. The spread of
all registers is 168 ps against 173 ps at release 1.0; the latency grew by
about 0.32 ns, the delay of a gate level. The sign-off figures are in the
table below.

On the routed layout with its extracted parasitics (the scripts of ``make
check-clock-spread`` at 7e56e45 run on this build, and ``make
check-clock-spread`` in the CI dry run below; ``clock-gate-leaves.rst``),
the skew between the gated and the buffered flops of one unit is at most
0.221 ns (0.22096, the combining buffer, from its SRAM read-data capture
registers to its address registers behind gates) at the slow corner and
0.075 ns at the fast one, against release 1.0's clock skew of 0.221 ns;
sign-off's own extraction reads 0.216 ns for that unit. The whole clock
spreads over 0.270 ns at sign-off, from the register slices' and the
scheduler's earliest flops (2.140 ns) to the combining buffer's read-data
capture registers (2.411 ns); at release 1.0 its extremes were a slice's
skid registers and the banks' capture registers.

Checks that the change needs
----------------------------

* Four-state start (``make xcheck``): after the resets, every one of the
  2,743 gates' enable and gated clock is sampled at each rising edge of the
  core clock, 710,437 samples with none unknown, beside the 374 samples of
  control outputs. With the asynchronous reset taken from the crossbar
  sequencer's state register (a sed script on a copy of the RTL), the run
  fails and names the unit gate and the register gates behind that state
  (``make test-xcheck``).
* Scan capture (``make scan-capture``), on the final netlist: eight rounds
  of a random shift, one capture pulse with ``test_mode`` 1 and ``scan_en``
  0, and a judgement of each gate whose gates above it are open. In the CI
  dry run below, 2,721 gates with GATE 0 held their flops (14,381 gate
  captures) and 1,861 gates with GATE 1 loaded theirs (3,954), none wrong. On
  a copy with every gate's SCE moved back to ``test_mode`` (the release 1.0
  hookup) all 14,381 GATE 0 captures were wrong and the check failed
  (``make test-scan-capture``).
* Scan shift through every chain of the final netlist (``make scan-flush``)
  and the layout check of the chains (16 chains, 1,791 to 1,792 flops in the
  core chains, a spread of 0.06%, at most 8 scan enables a net).
* Clock gating checks: every gate's GATE pin is a setup and a hold
  endpoint in both modes at the slow, typical and fast corners (2,743 of
  each in each session), with the flops' uncertainty and derates and no
  exception. The worst are the slices' skid registers, from ports: +1.056 ns
  of setup at the slow corner and +0.204 ns of hold at the fast one.
* Fanout: at most 30 sink pins on a flop of the engines, loader and
  crossbar on the routed database (``make check-fanout``), every gate drives
  at most eight flops, and the sign-off electrical check holds the Liberty
  fanout limit of eight, on clock nets too.

Sign-off run
------------

A fresh clone checked out at ca33a1e, with an empty build folder (a link to
a cache folder) and the locked limits beside it::

    make signoff THREADS=8 SIGNOFF_JOBS=8

rebuilt synthesis, every layout stage, the GDS and the views, and ran the
whole sign-off command with ``--record``, which ended in::

    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, levels, faults, record

with the lock compared (3 of 3 locked files, the testbench included) and
the committed LEF and Liberty equal to the rebuilt ones (3 of 3). The goals
of release 1.1 passed: power 140.23 mW (at most 150), die 5,832,071 um2 (at most 5,900,000 and the locked 6,195,000), aspect 1.6005, half-iteration 699 cycles, pass-through 2 cycles. The project's own checks then passed: the
layout check of the floorplan and scan targets and its broken layout (13
faults found), the fanout cap (30 sink pins at most), the two-step
equivalence proof and its inverted outputs, the read-back of the views
(within 0.023 ns on inputs and 0.010 ns on outputs) and its late arc, the
four-state start with its two bad runs, the scan flush and its broken chain,
the scan capture and its SCE moved to ``test_mode``, and the shift power and
its single feed point. Exit status 0 after 7,575 s (2 h 6 min), at most
14.9 GB in one process.

A first run of the same command on a clean clone of ca33a1e was killed by
the kernel for want of memory 31 minutes in, during the sign-off checks,
while a CI dry run ran beside it on the same machine; it gave no verdict,
and its orphaned DRC and LVS processes were stopped by hand. The run above
had the machine to itself but for the last minutes of that CI run.

DRC decks (start of each tool to its log's last line; the deck's own count
in the last column):

DRC took 6,603 s, 862 rules with the extra ones, 0 markers. The wall time
runs from the tool's command file to its log's last line, so it includes
the wait for a free core.

==========  =================  =======  ========  ===========
deck        rules              threads  wall, s   deck's own
==========  =================  =======  ========  ===========
extra0      extra              1        5893      5121
extra1      extra              1        669       595
extra2      extra              1        1730      1628
extra3      extra              1        1641      1639
extra4      extra              1        2165      1793
extra5      extra              1        896       891
back        main, back end     2        857       660
front       main, front end    2        703       699
wells       main, wells        1        459       454
==========  =================  =======  ========  ===========

Against release 1.0.1 (``release-1.0.rst``), ``extra0`` took 5,121 s against
5,196 s, on a die 5.9% smaller.

Release run
-----------

On the build of the sign-off run, with the checkout holding the files of
2928856 (its ``runs/signoff.csv`` and feed points)::

    signoff run signoff/tdec.toml --release -j 8 --out <folder of its own>

ended after 41 min (2,459 s of wall time, 07:20 to 08:01) in::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  routing      6 of 6 items passed, 2032 s
    PASS  mutants      2 of 2 items passed, 2447 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tdec: 31 passed; not applicable: frozen, levels, faults

(lines taken from its output). The record check found the run's figures
equal to ``runs/signoff.csv``. DRC ran without the extra rules, as the
command does for a release of over 10,000 cells; the extra rules passed in
the sign-off run above. The mutant check's draw left four survivors, listed
in ``mutants.rst``, each run by hand through the bench with every output
port equal to the unmutated design's.

Release 1.0 against 1.1
-----------------------

Sign-off figures of the whole run of each release (release 1.0 from
dd3bd0d, ``release-1.0.rst``), unless the row says otherwise.

==========================  ===================  ===================
figure                      release 1.0          release 1.1
==========================  ===================  ===================
power, workload             177.96 mW            140.23 mW
- clock network             29.57 mW             28.24 mW
- sequential                92.51 mW             59.26 mW
- combinational             24.09 mW             20.93 mW
- SRAMs                     31.80 mW             31.80 mW
cells, synthesis            149,648              114,601
cell area, synthesis        2,423,691 um2        2,195,144 um2
cells, placed and routed    180,837              146,616
cell area, routed           3,097,458 um2        2,890,040 um2
clock gates                 8                    2,743
flops with a multiplexer    21,087 (measured)    4,013
die                         6,194,567 um2        5,832,071 um2
utilization, start, routed  63.10%, 69.31%       62.99%, 70.27%
wire                        9.60 m               8.47 m
setup, worst                +0.600 ns            +0.534 ns
hold, worst                 +0.077 ns            +0.043 ns
clock latency, skew         1.958 ns, 0.221 ns   2.265 ns, 0.270 ns
port skew, clock slew       0.130 ns, 67 ps      0.145 ns, 58 ps
static drop, VDD and VSS    0.431%, 0.402%       0.395%, 0.378%
shift power (estimate)      68.73 mW             69.10 mW
shift drop, VDD and VSS     0.207%, 0.190%       0.214%, 0.197%
half-iteration, K = 2,560   699 cycles           699 cycles
pass-through latency        2 cycles             2 cycles
coverage, lines, branches   98.6%, 97.3%         98.35%, 97.15%
mutants, all, control       90%, 90%             90%, 95%
bench simulation in all     4.0 s                149 s
CI, landed                  27 min 53 s          21 min 36 s
==========================  ===================  ===================

Cells and cell area by unit are in the synthesis table above. The power
fell by 37.7 mW, 21% (the estimate before the change was 153.1 mW), nearly
all of it in the sequential group, the flops' clock pins and their
multiplexers. The clock network's own power fell by only 1.3 mW, since the
gates take the place of leaf-buffer load. The latency grew by 0.31 ns, a gate
level, and the sign-off skew by 49 ps.

CI
--

The CI run of the stop that landed 445f432 (design equal to ca33a1e) passed
in 1,296 s, 21 min 36 s, within the aim of 30 minutes; release 1.0's took 27
min 53 s. A dry run of ``.ci/run`` on a clean clone of 7e56e45, with an
empty HOME and the machine otherwise idle, passed in 1,017 s (17 min), with
``make check-clock-spread`` in its layout lane; its final DEF, SPEF and LEF
are byte-equal to those of the sign-off run's build, so the comment changed
in the clock tree script at 7e56e45 leaves the layout as it was. An earlier
dry run of ``.ci/run`` on a clean clone of 7ccaaf9 took 44 min 55 s, with
the thread and job counts halved and beside the sign-off run, and is no
measure of CI's own time. A dry run of ``.ci/run`` on a clean clone of
cb57c52 (records only changed since 7e56e45), empty HOME, on a machine with
nothing else running, passed in 55 min 51 s; there the sign-off command's
routed-layout checks took 2,322 s and its mutant check 1,092 s, and the
flow's clock tree stage 481 s; its LEF and both Liberty views are byte-equal
to the committed ones. The figure is that machine's; the landed CI
time is the measure against the aim.

Open
----

* The plan's register gate as a leaf driver, with no tree below it: the
  release has one buffer below each register gate. Three layout trials of
  gates as leaf drivers are recorded in ``clock-gate-leaves.rst``; the best
  met it for every gate but left 1 ps of the 150 ps clock-edge limit at
  typical and 83 ps less setup. It is listed in ``signoff/pending``.
* The whole clock's sign-off skew, 0.270 ns against 0.221 ns at release 1.0,
  is reported, not a target; within each unit the gated and buffered flops
  keep release 1.0's skew, the combining buffer on the limit.
* What the design leaves open or only estimates is listed in the README.
