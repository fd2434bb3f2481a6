Release 1.2: zero-word guard
============================

Release 1.2 adds the zero-word guard of the specification (Early stop), and
mends two scheduler faults of release 1.1, as one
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

Scheduler mends
---------------

The bench patch adds two tests. In the ``checkpoints`` run a reference block
(K = 40, case pass_sweep) times stop_req, and beat 61 is then released one
cycle later in each block, so that its snapshot falls before the pass, in
the pass's cycle (374 cycles after the first snapshot) and in the cycle
after it; SNAPSHOT must read 60 with STATUS.late set. In the ``copy_rate``
run a STOP lands about 40, 820 and 1,550 cycles into a K = 2,560 copy (case
copy_stop), each followed by the whole block checked against the model. On
the RTL patch before the mends the bench failed 3 of 16 items::

    checkpoints: pass_sweep checkpoint 1 (beat 60): SNAPSHOT is 0x3d, expected 0x3c
    copy_rate:   tdec_bank.sv:67: Assertion failed in tdec_tb.dut.u_bank1:
                 loader write without the bank grant
    zero_guard:  zero_sweep_pass, beat 2 after 225 cycles: SNAPSHOT is 0x2, expected 0x1

and on the mended patch it passed 16 of 16. The block after each STOP
decoded correctly on both, so only the assertion shows the copy fault.

Sign-off of the ECO database
----------------------------

``signoff run signoff/tdec_eco.toml -j 8 --record`` on the database of
``make eco-gds`` with the RTL patch of 53f0f5c and the bench of ad88200, on
a machine of 15 cores and 48 GB, ended after 1 h 51 min in::

    SIGNOFF PASS tdec_eco: 31 passed; not applicable: levels, faults, record

Its figures are in ``runs/signoff.csv`` (8fa3982). The mutant draw left the
survivors of release 1.1 (7, 15, 30, 103), none in the new logic. Goals:

==============  ==========  =========
figure          value       goal
==============  ==========  =========
power_mw        140.35      150
die_area_um2    5,832,071   5,900,000
cells_added     302         307
cells_removed   88          88
cells_moved     0           0
nets_rerouted   742         810
==============  ==========  =========

Slack: setup +0.534 ns (bank 5 SRAM read, slow corner), hold +0.043 ns (a
combining SRAM data input, fast corner), shift hold +0.092 ns. Static drop
0.395% on VDD and 0.378% on VSS. DRC 0 markers of 862 rules, LVS 11 of 11.

Release run
-----------

``signoff run signoff/tdec_eco.toml --release -j 8`` on the same build, with
the checkout at 8fa3982 plus document edits, ended after 51 min in::

    SIGNOFF PASS tdec_eco: 32 passed; not applicable: levels, faults

with the record check passing (19 of 19 figures within 2% of
``runs/signoff.csv``).

Own checks
----------

``make eco-own-checks`` passed every step in 11 min 14 s, each with its bad
input: the floorplan and scan targets, the fanout cap (30 sinks at most),
the clock spread (u_cbuf 0.219 ns slow), the views' read-back (within 0.023
ns on inputs and 0.010 ns on outputs), the four-state start with the new
flags watched, scan shift (chains of 1,791 to 1,793 and 347 flops, 0 wrong)
and capture, the two-step equivalence and the shift power (69.18 mW, drop
0.215% and 0.197%). A first run of the target failed its equivalence step,
because the sub-make inherited release 1.1's RTL and netlist through
exported variables; 3add3ca gives it the patched ones.

Not run
-------

The whole ``make signoff`` of release 1.2 from a clean checkout has not run;
release 1.1 was rebuilt here by ``make gds`` (its LEF and Liberty byte-equal
to the committed views), and the ECO, its views, sign-off and own checks ran
on that build one by one. The first ECO of release 1.2 (2c86d69) was not
signed off; its partial run is in the history of this file.
