Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case. The table keeps the case, its severity, the fix taken into the
specification, and the bench run (``+test=NAME``) or flow run that covers it.
Findings D12 to D16 come from a second review of the plan against the
specification, D17 to D19 from a review of register clock gating for
release 1.1, and D20 to D23 from a review of the zero-word guard of release
1.2 and its ECO method. The release 1.2 runs are in the bench patch of
``eco/`` and run with the sign-off configuration ``tdec_eco``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - K = 2,560, checkpoint after 24 beats: values 93 to 96 are still in the
       even line register of word 32 while the SRAM holds zero, so the copy
       reads a word four values short or four too many.
     - high
     - Checkpoints count beats. At the snapshot the combiner completes the
       accepted beats, writes back its current and pending words, and adds
       nothing to a word until it is copied.
     - ``checkpoints``: every beat offset within a word, both line registers,
       across the wrap, against the model
   * - D2
     - After one START the APB toggle is 1. A core reset alone makes the
       released synchronizer see an edge and start a block with no command;
       an APB reset alone does the same in the other direction.
     - high
     - Four-phase request and acknowledge, each side sees the other's reset
       state, the first synchronized level after reset is the reference,
       commands during the other side's reset end with PSLVERR.
     - ``resets``: each reset alone at each handshake phase, an access in the
       first cycle after each reset
   * - D3
     - The middle band of 2,640 x 740 um holds 1.23 mm2 at 63%; its units
       need 1.53 to 1.65 mm2 while the floor beside the bank row stays empty.
     - high
     - Every region budgeted at 63%; combiner, loader and west slice in the
       west column, output stage and east slice in the east column, APB and
       scheduler in the north strip.
     - trial placement: density per region
   * - D4
     - 3,040 values a repetition, checkpoint at the end of repetition 1: the
       combiner needs word 20 while the copy started at word 404, so the input
       stalls for about 2,500 cycles.
     - medium
     - The loader starts at the combiner's next word, serves demand first and
       keeps a queue so banks are written in parallel.
     - ``copy_rate``: longest ``s_soft_tready`` low run, bound 32 cycles
   * - D5
     - A checkpoint reaches the core about 13 cycles after PSEL; written at
       3,040 when the count is 3,000, an equality compare never fires.
     - medium
     - Compare at or above, fire at once on a passed count, flag it late,
       report the snapshot's beat count.
     - ``checkpoints``: late checkpoint compared with the model at the count
       used
   * - D6
     - A beat held valid across a pass (or a core reset) becomes values 1 to 4
       of the next block.
     - medium
     - With no block active the input accepts, discards and counts beats.
     - ``stream``: a beat held across a pass and across a core reset
   * - D7
     - About 19,000 flops at 63.5 um2 leave 7.4 um2 for each other cell within
       1.8 mm2.
     - medium
     - The outline is derived from about 2.2 mm2 and fixed from the measured
       area at RTL freeze.
     - first synthesis: flops and area by unit
   * - D8
     - Two 320-bit hard-decision segments and two banks' capture registers
       fill 79% of a 100 um channel before any other logic.
     - medium
     - Each segment sits in the band above its bank.
     - trial placement: channel density
   * - D9
     - Each window-phase bit selects the 16:1 read of the 96-bit
       backward-metric store, several hundred select pins on one register.
     - medium
     - Steering registers replicated so that each copy drives at most 32
       sink pins.
     - fanout check on the placed and routed design
   * - D10
     - SRAM address and data hold (up to about 1 ns slow) exceeds what a
       register beside the pins gives, even with the early SRAM clock.
     - low
     - Hold buffers budgeted in the bank channels.
     - hold at both corners after the clock tree
   * - D11
     - The 12-bit modulo metrics are not shown to hold the metric spread.
     - low
     - Spread bound derived in the specification (1,274 after a known start,
       1,655 at a comparison, below 2,048).
     - model assertion on every comparison; ``limits``: saturated input
   * - D12
     - Block A passes and streams 80 beats; the receiver stalls after ten.
       START for block B leads to B's hard decisions overwriting A's before
       they leave.
     - high
     - START leaves the output stage alone; no second half-iteration starts
       until the last decoded beat of the earlier block is accepted.
     - ``stream``: START while decoded beats wait
   * - D13
     - A checkpoint on a buffer of zeros gives all-zero decisions whose CRC-24A
       is zero, so a false pass stops the radio.
     - high
     - A copy with no non-zero value is an empty checkpoint and starts no
       decode.
     - ``limits``: all-zero input
   * - D14
     - START for B while block A is active: a last beat of A, held valid
       through the clear, becomes beat 0 of B.
     - medium
     - STOP ends the active block and enters discarding; START while a block
       is active is refused.
     - ``stream``: STOP then START, START refused
   * - D15
     - A one-cycle core reset during a command hides the request's rise from
       the core, which never acknowledges; every later command ends with
       PSLVERR.
     - medium
     - A receiver that leaves reset with the request high acknowledges it
       without executing it and reports it as aborted.
     - ``resets``: one-cycle core reset during a command
   * - D16
     - An APB reset just after START returns the held configuration to its
       defaults while the core captures it.
     - medium
     - Crossing data sit in registers that the source's reset does not clear,
       loaded only when a request is raised; likewise for status.
     - ``resets``: APB reset during a command
   * - D17
     - At K = 2,560 in the second half-iteration a hard-decision segment
       takes one bit a cycle at an interleaved position. A gate on an 8-bit
       word with its multiplexers removed loads the write data into all eight
       flops, seven decisions are lost and CRC-24A fails on a block that
       should pass.
     - medium
     - The hard-decision bits are no gated group and keep their
       multiplexers.
     - the bench's early-stop runs (``fail_then_pass``, ``checkpoints``,
       ``limits``) on the RTL and on the synthesized and final netlists; the
       synthesis count by unit keeps 2,604 multiplexed flops in the
       early-stop unit (specification, Clocks and resets)
   * - D18
     - The window-buffer row was given as 18 bits written once in sixteen
       cycles, and a split into parts of eight left a 2-bit part that keeps
       its multiplexer.
     - low
     - The buffer has 48 rows of 18 bits, one written each cycle; a group
       wider than eight flops is split evenly, an 18-bit row into three
       parts of six.
     - the synthesis count of gates and multiplexed flops in the engine
       buffers (144 gates a buffer, no multiplexed row bit)
   * - D19
     - With ``test_mode`` 1, ``scan_en`` 0 and one capture pulse, a row whose
       enable is 0 captures if the gates are open in test mode and holds if
       ``scan_en`` drives their test pin, so capture patterns written for one
       miscompare on the other. The pin of the unit gates was left open.
     - low
     - ``scan_en`` drives the test pin of every gate, the unit gates
       included.
     - ``make scan-flush`` (shift through every chain of the final netlist)
       and ``make scan-capture`` (a gate with its enable low holds its flops,
       one with its enable high loads them)
   * - D20
     - At K = 2,560 with a transport block of all zeros, every repetition
       arrives, and a guard bit captured only at START is 0. Each
       checkpoint decodes to the zero word, is rejected, and fails after
       eight iterations, so ``stop_req`` never rises and software cannot
       accept the block, because only START captures the bit and START
       clears the buffer.
     - medium
     - ACCEPT_ZERO is bit 24 of CHECKPOINT, carried with each checkpoint
       command and applied to the decode that its snapshot starts; software
       sets it on the checkpoint after the last repetition.
     - ``zero_guard``: the all-zero block ``zero_block`` is rejected at two
       early checkpoints and passes and streams zeros at the last one,
       written with ACCEPT_ZERO = 1; ``zero_control``: the flag of a later
       checkpoint write replaces the earlier, arming during a decode leaves
       the running decode's flag alone
   * - D21
     - The pass rule and STATUS.zero need new nets from the early-stop unit
       to the scheduler and the APB slave, several hundred micrometres long.
       Cells copied from synthesis are mostly of size 1, and an
       ``sg13g2_a21oi_1`` reaches the 0.6 ns transition limit at about
       45 fF at the slow corner, so without repair the electrical check
       fails.
     - medium
     - The new nets get their own repair of transition, capacitance,
       fanout, setup and hold, with buffers and sizes on new cells only,
       legalized with every other cell fixed; the cell goals allow for the
       buffers.
     - the ECO stage's repair (``runs/eco.rst``) and the sign-off
       electrical and slack checks of ``tdec_eco``
   * - D22
     - An incremental detailed route also moves neighbouring wires and clock
       trunks, whatever is marked fixed, and its run time grows with the
       block. A goal on rerouted nets taken from synthesis fails, and moved
       trunks put the combining buffer's skew (0.22096 ns against 0.221 ns)
       and the hold margin (+0.043 ns) at risk.
     - medium
     - The ECO records the nets rerouted and the route time, and measures
       clock spread, skew and hold again; where the router disturbs them, the
       changed nets are routed with every other net held as special wiring.
     - the ECO record (``runs/eco.rst``), ``make check-clock-spread`` on the
       ECO database, and the sign-off slack and ``[frozen]`` checks of
       ``tdec_eco``
   * - D23
     - ``passed`` is cleared only by START while ``failed`` is also cleared
       by a snapshot and an abandon, so after a failed decode with a zero
       pass, a snapshot and a passing decode, "cleared when passed and
       failed are" gives STATUS.zero as 1 or 0, and a zero pass in the cycle
       of a snapshot has no stated outcome. "ACCEPT_ZERO = 1 behaves exactly
       as release 1.1" is not true of STATUS.zero, ID and the new field.
     - low
     - STATUS.zero is set only by a CRC result that counts and cleared on
       the events that clear ``failed``, the clear winning in a shared
       cycle. ACCEPT_ZERO = 1 matches release 1.1 in the outcome,
       ``stop_req``, the stream and the release 1.1 status bits.
     - ``zero_guard``: STATUS.zero is 0 after the snapshot and after the
       passing decode, and a sweep of the snapshot cycle by cycle across
       the CRC result finds the shared cycle from the ports alone (no
       abandon counted, no failure pulse) and reads STATUS.zero = 0 there;
       with ACCEPT_ZERO = 1 the same sweep shows the pass winning
