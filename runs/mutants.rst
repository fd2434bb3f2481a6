Mutants
=======

The sign-off command's mutant check on the first integrated design caught 25
of 30 mutants over all modules (the bar is 26) and 18 of 20 in control logic
(the bar is 14). Better tests followed, and the same draw then gave::

    all: 27 of 30 caught (2 others proved equivalent)
    control: 18 of 20 caught (3 others proved equivalent, 1 set aside)

==========  =======  ==========================================================
survivor    draw     outcome
==========  =======  ==========================================================
3           all      caught by ``limits``: the record walk of the combiner runs
                     at half rate, which the new check of the input rate before
                     the first checkpoint (99% of a beat a cycle at K of 512
                     and above) shows
22          all      caught by ``sizes``: the new case k40_tail depends on bit
                     10 of state 3 of the second code's tail metric
18          all      survives: the bit is cleared only during the first half of
                     the crossbar's constant walk and reloaded before the
                     constant is ready
7           all      survives: the crossbar's own busy output keeps its clock
                     on while it prepares its constants, so the extra clock
                     only moves SRAM pins whose enables are low
15          all      survives: the odd buffer SRAM makes extra reads while
                     idle, whose data nothing takes
105         control  survives: an abort pulse to idle engines and crossbar
                     after a STOP during the clear clears flags already low
110         control  survives: the captured interleaver parameter is read only
                     after the held registers have settled for two
                     synchronizer edges
==========  =======  ==========================================================

The five survivors were each built by hand and run through all ten bench
runs with a monitor of every output port: every output matched the
unmutated design cycle by cycle. A version of 18 as a plain stuck register,
and a version of 105 that changes the next state, are caught by ``sizes`` and
``stream``. The proofs that the sign-off command tried on these five did not
finish within its time, so they stand as survivors, not as proved.

Release 1.1 draw
----------------

The mutant check of the release 1.1 sign-off run (make signoff at ca33a1e)
and of its release run drew the same mutants from the gated RTL and gave 27
of 30 caught over all modules (1 other proved equivalent; the bar is 85%)
and 19 of 20 in control logic (2 others proved equivalent; the bar is 70%).
Four survive:

==========  =======  ==========================================================
survivor    draw     mutant
==========  =======  ==========================================================
7           all      ``rtl/tdec_scheduler.sv:680``: ``state == CLEAR`` inverted
                     in ``clear_phase``, a term of the crossbar's clock enable
15          all      ``rtl/tdec_combine_buffer.sv:71``: the odd buffer SRAM's
                     ``request`` stuck at 1
30          all      ``rtl/tdec_sync.sv:12``: the core-ready synchronizer's
                     output ``u_apb.u_slave.u_sync_core_ready.q`` never reset
103         control  ``rtl/tdec_scheduler.sv:208``: a constant bit inverted in
                     the logic of ``hi_abort_next``, the 0 that it takes on a
                     STOP in SETUP, DERIVE, CLEAR or CANCEL
==========  =======  ==========================================================

Each of the four was then built by hand as an RTL change
(``tests/mutants/mutate.py``, which states the change that stands for each
row of the sign-off table) and run through all ten bench runs of the design
description in Verilator, with the run options of the sign-off mutant runs
and a monitor that prints every output port at each falling edge of ``clk``
and ``apb_pclk`` (``tests/mutants/port_watch.py``). The unmutated RTL ran
beside them, and each trace was compared sample by sample
(``tests/mutants/compare.py``). The whole run is::

    sh tests/mutants/run.sh OUT 1 7 15 30 103

Mutant 1 of the same draw, which the sign-off check catches (``u_comb.tail``
bit 0 stuck at 1), is the bad input of the comparison: its traces part from
the unmutated ones at clock edge 789 (``s_soft_tready``) or, in the
checkpoints run, at APB edge 340 (``status_busy``, ``status_fail``), and 8 of
its 10 bench runs fail; the pass-through and register runs, which start no
block, pass with equal traces. All ten unmutated runs pass. For the four
survivors every output port equals the unmutated design's at every sample of
every run, and every bench run passes::

    run                   clk samples  apb_pclk samples  survivors 7, 15, 30, 103
    test=workload               65514             20474  equal
    test=resets,seed=3         116182             36308  equal
    test=stream                 47418             14819  equal
    test=checkpoints            37306             11659  equal
    (six further runs)                                   equal

So the bench can't see these four at the ports, on its own stimulus. What
follows on each is read from the RTL:

* 7: the clear-phase term feeds only the crossbar's clock enable
  (``en_xbar``), beside the crossbar's busy output; release 1.0's survivor 7
  also lay in the crossbar's clock enable.
* 15: release 1.0's survivor 15 again, extra reads of the odd buffer SRAM,
  whose data nothing takes.
* 30: a flop without reset behind one that is reset reads 0 one clock edge
  after the reset asserts while the clock runs, as in every bench run.
* 103: the sign-off mutant sets ``hi_abort_next`` on a STOP in SETUP, DERIVE,
  CLEAR or CANCEL; the abort then goes to the engines, the crossbar and the
  early-stop unit, which run no half-iteration in those states, as with
  release 1.0's survivor 105.

The equality holds at the samples that the monitor takes, on the bench's
stimulus; it is no proof of equivalence, and the sign-off check did not
prove these four equivalent. The testbench is locked for release 1.1 and must
pass unchanged, so no test was added to it; they stand as survivors of the
sign-off check, not as proved equivalent.

A better test beside the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 7 and 103 change when units are clocked, which the ports don't show.
``make unit-clocks`` runs the locked bench unchanged, all ten runs, in
Verilator, with a checker bound into the scheduler
(``tests/unit_clocks/tdec_unit_clock_check.sv``) that holds two rules of the
specification (sections "Clocks and resets" and "Early stop"): once the
scheduler has been idle for more than four cycles with the crossbar, the
engines, the early-stop unit and its output stage not busy, the clock
enables of the crossbar, the engines and the early-stop unit are low outside
configuration loads; and while a block starts (SETUP to CANCEL) with no
engine busy, no engine clock enable is high. At 1efa1a9 (design of ca33a1e)
every run passes the bench and breaks neither rule (86,050 idle cycles and
29,714 start cycles checked)::

    run                  idle checked  broken  start checked  broken
    test=resets,seed=3          50579       0          16948       0
    test=passthrough,seed=1     24233       0              0       0
    test=stream                  2696       0           4419       0
    (seven further runs)         8542       0           8347       0

``make test-unit-clocks`` builds mutants 7 and 103 and must see a rule
broken: mutant 7 keeps the crossbar clocked in every idle cycle (3,465 of
3,465 in the register run; every idle cycle of all ten runs when all are
run), and mutant 103 clocks the engines in one start cycle, after the STOP
during the clear in the stream run. Both targets run in CI's function lane,
3 minutes together. Mutants 15 and 30 break neither rule, as expected: the
odd buffer SRAM's extra reads and the late reset of one synchronizer stage
are not clocking matters. No test answers them yet; they are listed as
open in the README.
