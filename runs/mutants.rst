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
                     in ``clear_phase``, a clock enable of the units
15          all      ``rtl/tdec_combine_buffer.sv:71``: the odd buffer SRAM's
                     ``request`` stuck at 1
30          all      ``rtl/tdec_sync.sv:12``: the core-ready synchronizer's
                     output ``u_apb.u_slave.u_sync_core_ready.q`` never reset
103         control  ``rtl/tdec_scheduler.sv:208``: bit 0 of the constant
                     ``CANCEL`` inverted in the next state of a stop during
                     the clear (``hi_abort_next``)
==========  =======  ==========================================================

Read from the RTL only; none was run by hand as the release 1.0 survivors
were. 15 is release 1.0's survivor 15 again: extra reads of the odd buffer
SRAM while idle, whose data nothing takes. 30 leaves a flop without reset
behind one that is reset, so it reads 0 one clock edge after the reset
asserts while the clock runs, as in every bench run. 7 makes the clear-phase
term of the units' clock enables true in every state but CLEAR and false in
CLEAR, and 103 sends a stop during the clear to another state's code; why
the bench does not see these two was not established. The testbench is
locked for release 1.1 and must pass unchanged, so no test was added for any
of them; they stand as survivors, not as proved equivalent.
