Register gates in the clock tree
================================

The plan (section "Register clock gating (release 1.1)") asks that a
register gate drive at most eight flops "so that it is a leaf driver of the
tree and no tree is built below it", and that flops behind a gate and flops
on a leaf buffer of the same unit keep the skew of release 1.0 (0.221 ns,
the sign-off clock skew of dd3bd0d). This record reads the release 1.1
layout against both, and records one layout trial that did not serve.

Release 1.1 layout
------------------

Build of ``make signoff`` on a clean checkout of ca33a1e (the design of
release 1.1, 2928856). The arrivals come from the two scripts of ``make
check-clock-spread`` at 7e56e45 (``checks/clock_spread.tcl`` and
``checks/clock_spread.py``), run on that build's final database: the routed
database with each corner's extracted parasitics, functional constraints,
clocks propagated, a register's arrival taken halfway between its early
and late arrival.

What drives the gated flops. The tree builder put one buffer below each of
the 2,735 register gates (2,371 ``sg13g2_buf_4``, 284 ``sg13g2_buf_8`` and 80
``sg13g2_buf_2``, named ``clkbuf_0_`` after the gate's net), and that buffer
drives the gate's flops. All 17,699 gated flops of ``clk`` and the 296 of
``apb_pclk`` are clocked through exactly one tree cell below their gate.
These buffers are 2,735 of the 4,869 cells of the tree. So each gate is a
level of the tree above a leaf buffer, not a leaf driver: the plan's "no tree
is built below it" is not met.

Skew between the kinds in each unit, slow corner (ns; fast corner at most
0.075 in every unit):

==============  =====  ========  ==============  ==============  =======
unit            gated  buffered  gated           buffered        between
==============  =====  ========  ==============  ==============  =======
u_apb           220    19        2.143 - 2.197   2.141 - 2.166   0.057
u_cbuf          155    134       2.177 - 2.353   2.195 - 2.398   0.221
u_comb          482    476       2.198 - 2.259   2.174 - 2.252   0.085
u_engine0       2,712  896       2.201 - 2.263   2.180 - 2.270   0.083
u_engine1       3,000  920       2.216 - 2.298   2.207 - 2.291   0.091
u_engine2       3,000  920       2.268 - 2.321   2.259 - 2.333   0.065
u_engine3       2,808  912       2.241 - 2.292   2.225 - 2.299   0.067
u_es            282    2,735     2.165 - 2.218   2.148 - 2.239   0.074
u_load          3,114  1,089     2.198 - 2.310   2.206 - 2.316   0.118
u_sched         193    43        2.142 - 2.216   2.135 - 2.353   0.211
u_slice_east    544    15        2.164 - 2.290   2.123 - 2.242   0.167
u_slice_west    544    15        2.167 - 2.282   2.123 - 2.291   0.159
u_xbar          645    737       2.202 - 2.283   2.151 - 2.316   0.132
u_apb (pclk)    296    46        0.686 - 0.715   0.666 - 0.703   0.049
==============  =====  ========  ==============  ==============  =======

"between" is the larger of (latest gated - earliest buffered) and (latest
buffered - earliest gated). Every unit keeps within release 1.0's 0.221 ns,
and the combining buffer lies on it: 0.22096 ns, from the capture registers
of its SRAM read data (``u_cbuf.rdata``, the latest registers of the clock)
to its address registers behind gates. Sign-off's own extraction of the same
layout reads 0.216 ns for that unit and 0.204 ns for the scheduler.

The whole clock spreads over 0.276 ns here (0.270 ns at sign-off), from the
register slices' and scheduler's earliest flops
(``u_slice_west.g_channel[4].ready`` at 2.123 ns) to the combining buffer's
read-data capture registers (2.398 ns). At release 1.0 the extremes were a
slice's skid registers (1.867 ns) and the banks' capture registers
(2.088 ns). The earlier statement that the growth lay at the banks' capture
registers was wrong; it lies at the combining buffer's.

``make check-clock-spread`` in a CI dry run at 7e56e45, whose layout is
byte-equal to the release build's (final DEF and SPEF), read the same
figures. The check fails where a unit's reading exceeds 0.221 ns; its test
moves the gated flops of engine 0 0.3 ns later at the slow corner and must
fail on engine 0 (``make test-check-clock-spread``). The count of cells
below each gate is reported and not judged, since the release layout has
one under every gate.

Trials: register gates as leaf drivers
--------------------------------------

Three layout trials, each from the synthesis netlist of the release build,
4 threads, on a branch (none adopted). The release's own clock tree stage is
the reference. The trials' changes to the layout scripts are kept as patches
on 445f432 in ``runs/trials/`` (``clock-gate-leaves-1.patch``,
``clock-gate-leaves-2-3.patch``).

1. Trees on the clock sources and the unit gates only. The tree builder was
   given the list of nets to build on (``-clk_nets``): the nets of the two
   clock ports and of the eight unit gates, so that the nets behind register
   gates stay as they are and each gate drives its flops directly. Placement
   of the release build.
2. As 1, with each register gate and its flops made one cluster of global
   placement, and the trees built in two passes: below the unit gates first,
   then on the clock sources, so that the root tree meets the unit gates
   with their subtrees standing.
3. As 2, with a buffer below the 371 gates of eight flops (the 2,364 gates
   of four to seven flops drive their flops directly), from the slews that
   trial 2 gave.

===============================  ============  ============  ============  ============
clock tree stage, func slow      release 1.1   trial 1       trial 2       trial 3
===============================  ============  ============  ============  ============
cells of the tree                4,869         2,588         2,789         3,455
slowest edge at a register       86 ps         333 to        172 to        188 to
(slow corner, by tree)                         1,559 ps      227 ps        209 ps
arrival, slow corner, ns         2.243 -       1.436 -       1.943 -       1.948 -
                                 2.411         3.525         2.190         2.727
setup WNS, ns                    +0.553        -0.160        +0.515        +0.278
===============================  ============  ============  ============  ============

Trial 1 left slews over the design limit of 0.6 ns (``u_xbar.reg_mode``:
1.44 ns at the gate, 1.56 ns at its flops) and the units behind unit gates
up to 2 ns late, since the root tree did not allow for the subtrees built
beside it. Trial 3 left the root tree 0.78 ns from balanced; routed, its
flow slack was +0.286 ns of setup, and ``make check-clock-spread`` on it
failed in four units (the early stop unit by 0.805 ns between the kinds at
the slow corner). Trial 2 was routed and read by ``signoff run --only
placement,electrical,slack,clocks`` (sign-off's extraction):

==============================  ====================  ====================
sign-off reading                release 1.1           trial 2
==============================  ====================  ====================
setup, hold                     +0.534, +0.043 ns     +0.451, +0.054 ns
clock latency, skew             2.265, 0.270 ns       2.078, 0.333 ns
slowest edge at a clock pin,    65 ps (an SRAM)       148.9 ps (a register
typical (limit 150 ps)                                of ``u_apb``)
electrical                      pass                  fail: two scan-enable
                                                      pins of ``u_cbuf.rdata``
                                                      at 0.616 and 0.601 ns
                                                      (limit 0.6)
between kinds, worst unit       0.216 ns (u_cbuf)     0.217 ns (u_engine3)
cell area                       2,890,040 um2         2,910,100 um2
routed utilization (flow)       70.27%                70.75%
==============================  ====================  ====================

Cause. In trial 2 the clusters held each gate's flops within 34 um
(half-perimeter, median; 49 um at most, against 57 and 268 um in the
release placement), but the load is mostly the flops' own clock pins: on
the routed trial the edge at the typical corner fits 11.5 ps + 13.4 ps for
each flop + 0.37 ps for each um of half-perimeter (2.4 ps rms over the
2,735 gates). A gate of eight flops gives 134 to 149 ps, of seven 119 to
130 ps, of six 104 to 117 ps. ``sg13g2_slgcp_1``, the kit's only clock gate
with a test enable, has drive strength 1, so a leaf-driving gate of eight
flops meets sign-off's 150 ps with almost nothing to spare, and setup came
out 83 ps lower than the release's. Buffering only the eight-flop gates
(trial 3) unbalanced the tree.

Outcome. Release 1.1 keeps the tree with one buffer below each register
gate: clock edges of 65 ps at most at typical, setup +0.534 ns. The plan's
"no tree is built below it" stays open (``signoff/pending``, with trial 2 as
the best figure). Gates as leaf drivers would need smaller groups (at most
five or six flops to a gate, an RTL change after the freeze) or a stronger
clock gate with a test enable, which the kit does not have.
