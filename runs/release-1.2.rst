Release 1.2: zero-word guard
============================

Release 1.2 adds the zero-word guard of the specification (Early stop) as a
functional ECO on the routed database of release 1.1 (``eco.rst``). Its
sign-off configuration is ``signoff/tdec_eco.toml`` with the locked limits
of ``tdec``, release 1.1's goals on power and die, a ``[frozen]`` table
generated from the ECO stage's cell reports (``flow/eco/frozen.py``), and
goals on the ECO figures derived in the configuration.

Function
--------

``signoff run signoff/tdec_eco.toml --only lock,design,bench,coverage,mutants``
on the first RTL patch (before the STOP precedence of STATUS.zero was
added to it): lock, design, bench (16 of 16), coverage (3 of 3) and mutants
(2 of 2) passed. The bench's runs took 258 s in all. The draw left the four
survivors of release 1.1 (7, 15, 30, 103), none in the new logic. The same
checks ran again on the final patch in the whole run below.

The bench patch adds two runs. ``zero_guard`` runs the two cases that the
specification names, the all-zero block (D20), a short block after a long
one, an accepted weak case, the clear rules of STATUS.zero and a sweep of
the snapshot across the CRC result, one cycle a block, which finds the shared
cycle from the ports (D23). ``zero_control`` covers ACCEPT_ZERO read-back
and reset, a later checkpoint's flag replacing an earlier one, arming during
a decode, STOP, and a reset of each domain alone. Both fail on the release
1.1 RTL. A copy of the patched RTL in which the set of STATUS.zero wins over
the snapshot's clear failed the sweep at the shared cycle.

Sign-off of the ECO database
----------------------------

``signoff run signoff/tdec_eco.toml -j 8 --record`` on the database of
``make eco-gds`` at 2c86d69, begun at 20:40 on a machine of 15 cores and
48 GB beside the ECO's own checks. At the end of the session it had passed
these checks and not yet ended the others (routing, drc, gatesim, mutants,
goals, record):

::

    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 172 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  placement    3 of 3 items passed, 200 s
    PASS  antenna      1 of 1 items passed, 288 s
    PASS  grid         7 of 7 items passed, 368 s
    PASS  macros       11 of 11 items passed, 499 s
    PASS  crossings    9 of 9 items passed, 538 s
    PASS  parasitics   3 of 3 items passed, 685 s
    PASS  electrical   19 of 19 items passed, 687 s
    PASS  equiv        6 of 6 items passed, 696 s
    PASS  corners      12 of 12 items passed, 781 s
    PASS  slack        42 of 42 items passed, 788 s
    PASS  coverage     3 of 3 items passed, 941 s
    PASS  frozen       6 of 6 items passed, 1292 s
    PASS  exceptions   3 of 3 items passed, 1687 s
    PASS  constrained  19 of 19 items passed, 1690 s
    PASS  clocks       16 of 16 items passed, 1690 s
    PASS  sdc          23 of 23 items passed, 1691 s
    PASS  power        4 of 4 items passed, 2373 s
    PASS  rtl          7 of 7 items passed, 2525 s
    PASS  lvs          11 of 11 items passed, 2870 s
    PASS  ir           2 of 2 items passed, 3202 s

An earlier run on the first ECO database failed two checks that the
configuration then took up: the crossing of ``status_hold_zero`` (a plain
register beside the gated status copy, now listed as qualified data with its
reason) and the frozen clock tree, where two copied leaf buffers were not
excepted (the generator now lists every clock buffer that the ECO adds).

The goals on the ECO figures were judged by ``signoff run
signoff/tdec_eco.toml --only frozen,goals`` on the same database, since they
entered the configuration after the whole run began. The frozen check
passed (6 of 6) and the four ECO goals passed; the other goals need figures
that only a whole run measures:

==============  =====  ====
figure          value  goal
==============  =====  ====
cells_added     283    300
cells_removed   62     62
cells_moved     0      0
cells_resized   0      --
nets_rerouted   650    750
==============  =====  ====

The route stage itself counts 590 rewired nets and 62 removed ones; the
sign-off count of 650 takes the removed nets in as well.

Own checks
----------

``make eco-own-checks``, run step by step with three threads beside the
sign-off run, passed every step: the floorplan and scan targets on the ECO
database (scan_balance 1,791 to 1,793 flops, scan_enable_tree 27,225 of
27,225), the fanout cap (most 30 sinks), the clock spread at both corners
(u_cbuf 0.221 ns slow, 0.075 ns fast), the four-state start with the new
flags watched and its three faults, the scan shift (chain 15 of 347 flops,
0 wrong) and capture, the two equivalence proofs and their faults, and the
shift power. The views' read-back (``make check-views``) reads sign-off's
report and has not run.

Release 1.1 against 1.2
-----------------------

=================================  ==================  ==================
figure                             release 1.1         release 1.2
=================================  ==================  ==================
cells, synthesis (FLOW-040)        114,611             114,647
flops                              27,214              27,225
cell area, synthesis               2,195,144 um2       2,195,626 um2
cells added, removed (sign-off)    --                  283, 62
setup, func slow (flow)            +0.527 ns           +0.528 ns
hold, func fast (flow)             +0.043 ns           +0.043 ns
hold, shift fast (flow)            +0.090 ns           +0.066 ns
clock spread, widest unit, slow    0.221 ns (u_cbuf)   0.221 ns (u_cbuf)
clk arrival spread, slow           0.276 ns            0.274 ns
shift power (estimate)             69.10 mW            69.17 mW
shift drop, VDD and VSS            0.214%, 0.197%      0.215%, 0.197%
ECO stage, ``make eco-gds``        --                  9 min 25 s
=================================  ==================  ==================

Power by group on the workload, the static drop figures and the sign-off
time of release 1.2 are not recorded yet: their checks passed, but the whole
run, which writes the figures, had not ended. The release
1.1 build that the ECO started from was made by the CI run of c04dadd. Make
found every release 1.1 stage of it up to date with the files of this
commit, whose release 1.1 stages and their inputs are unchanged, and its
LEF and Liberty are byte-equal to the committed views of release 1.1. The netlist and DEF of
that build were not compared with those of 2928856 in this session.
