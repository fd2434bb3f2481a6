Colonial-TDEC specification
===========================

Colonial-TDEC is the downlink turbo decoder of a Cat-NB2 modem die. It combines
the repetitions of one NPDSCH transport block in a rate-matching circular
buffer, copies that buffer into decoder banks at checkpoints chosen by
software, and decodes the block with four radix-2 max-log-MAP engines until
CRC-24A passes or the iteration limit is spent. It also carries the
application subsystem's 64-bit AXI4 link across the die through two register
slices. The block is one hard macro in IHP SG13G2, implemented flat as one
level named ``tdec``, with a core clock of 128 MHz.

Ports, registers and the outcome of every conflict seen at the ports are
given in the interface specification (doc/interface.rst). This document gives
the function, the units and their schedule, the memories, the clocks and
resets, test and the physical plan. Every result of the decoder is bit-exact
against the reference model in ``model/``, which implements exactly the
arithmetic and the schedule below.

Block sizes
-----------

The turbo block size K is a size of the QPP interleaver table (3GPP TS 36.212,
section 5.1.3.2.3, Table 5.1.3-3) from 40 to 2,560 bits. A transport block of
K-24 bits with its CRC-24A fills the turbo block exactly, so there are no
filler bits and no code block segmentation. Software writes K and the
interleaver parameters f1 and f2 of that size. The design supports every K of
the table up to 2,560; the testbench uses 40, 1,056, 1,536 and 2,560.

The following sizes are derived from K at START and held for the block.

=============  ==========================  =========  ===========
name           value                       K = 40     K = 2,560
=============  ==========================  =========  ===========
D              K + 4                       44         2,564
R              ceil(D / 32), rows          2          81
K_PI           32 R                        64         2,592
N_D            K_PI - D, dummy bits        20         28
N_CB           3 K_PI, buffer positions    192        7,776
k0             2 R, start position         4          162
S              K / 4, segment length       10         640
B              K / 8, bank depth           5          320
W              ceil(S / 16), windows       1          40
=============  ==========================  =========  ===========

K is a multiple of 8, so N_D is 4, 12, 20 or 28 and never zero.

Soft values
-----------

The demapper delivers descrambled soft values, four per beat of
``s_soft_tdata``. Value n of a beat is bits 8n+5 to 8n of the beat, a 6-bit
two's complement number from -32 to 31; bits 8n+7 and 8n+6 are ignored.
Value 0 of a beat comes first. A positive value favours the bit 0. Every
soft value, buffer value, extrinsic value and LLR below has this sign
convention.

Rate matching and combining
---------------------------

The encoder output streams d0 (systematic), d1 (parity 1) and d2 (parity 2)
have D = K + 4 bits each, including the tail bits of 3GPP TS 36.212, section
5.1.3.2.2. Each stream passes through the sub-block interleaver of 3GPP TS
36.212, section 5.1.4.1.1, with 32 columns, R rows, N_D leading dummy bits and
the inter-column permutation P below.

::

    P = 0 16 8 24 4 20 12 28 2 18 10 26 6 22 14 30
        1 17 9 25 5 21 13 29 3 19 11 27 7 23 15 31

The circular buffer has N_CB = 3 K_PI positions.

* Position k < K_PI holds d0 index 32 r + P[j] - N_D, with j = floor(k / R)
  and r = k mod R.
* Position K_PI + 2q holds d1 index 32 r + P[j] - N_D, with j = floor(q / R)
  and r = q mod R.
* Position K_PI + 2q + 1 holds d2 index pi(q) - N_D, with
  pi(q) = (P[floor(q / R)] + 32 (q mod R) + 1) mod K_PI.

A negative index marks a null position, which holds no value. Each stream
has exactly N_D null positions.

The buffer holds one 8-bit two's complement value per position. START sets
every position to 0. The values of a transport block arrive as repetitions of
E values each, where E is a multiple of 4 written by software. Value v of a
repetition (v = 0, 1, ... E-1) goes to the v-th position that is not null,
counting from k0 = 2R upward and wrapping from N_CB - 1 to 0. A repetition
longer than the N_CB - 3 N_D valid positions goes round the buffer again
within the repetition. The first value
of every repetition goes to k0 again (redundancy version 0 in every
repetition). Each value is added to its position and the sum is saturated to
the range -127 to 127 after every addition, in stream order.

Beats are counted from START. A repetition boundary always falls on a beat
boundary because E is a multiple of 4.

Bank contents
-------------

At a checkpoint the buffer is copied into eight decoder banks. Trellis step i
(0 to K-1) of the first constituent code lies in bank floor(i / B) at address
i mod B. Each bank word holds four bytes.

=====  ==========================================================
byte   content of the word at natural step i
=====  ==========================================================
0      systematic value, d0 index i
1      parity-1 value, d1 index i
2      parity-2 value of interleaved step j, d2 index j, where QPP(j) = i
3      extrinsic value, 0 after the copy
=====  ==========================================================

QPP(j) = (f1 j + f2 j^2) mod K is the turbo interleaver of 3GPP TS 36.212,
section 5.1.3.2.3. Storing parity 2 of interleaved step j at address QPP(j)
lets the second constituent decoder read one word a step.

The twelve tail values (d0, d1 and d2 indices K to K+3) are held in registers
of the loader. They map to the tail bits as follows, where x and z belong to
the first constituent encoder and x' and z' to the second.

======  ==============  ==============  ==============  ==============
stream  index K         index K+1       index K+2       index K+3
======  ==============  ==============  ==============  ==============
d0      x(K)            z(K+1)          x'(K)           z'(K+1)
d1      z(K)            x(K+2)          z'(K)           x'(K+2)
d2      x(K+1)          z(K+2)          x'(K+1)         z'(K+2)
======  ==============  ==============  ==============  ==============

The plan placed the tail values at addresses 504 to 509 of bank 7. They are
kept in loader registers instead, because only the tail metric calculation
reads them and it runs once per copy.

Constituent code
----------------

Both constituent encoders are the recursive systematic code of 3GPP TS
36.212, section 5.1.3.2.1, with feedback g0 = 1 + D^2 + D^3 and feedforward
g1 = 1 + D + D^3. The state is (r1, r2, r3), the contents of the three delay
elements, with index s = 4 r1 + 2 r2 + r3. For input bit u:

* feedback f = u xor r2 xor r3,
* parity p = f xor r1 xor r3,
* next state (f, r1, r2).

A tail step uses u = r2 xor r3, so that f = 0, and sends x = u and z = p.
Three tail steps return the encoder to state 0.

Branch and state metrics
------------------------

For a step with systematic value Ls, a priori value La and parity value Lp,
let A = Ls + La and B = Lp. The branch metric of a transition with input bit u
and parity bit p is

    gamma(u, p) = (A if u = 0, else 0) + (B if p = 0, else 0).

In tail steps La is 0.

State metrics are 12-bit two's complement values kept modulo 4,096. The
forward recursion is alpha(k+1, s') = max over the two transitions s -> s' of
alpha(k, s) + gamma(k). The backward recursion is beta(k, s) = max over the
two transitions s -> s' of beta(k+1, s') + gamma(k). Each sum is formed modulo
4,096, and the larger of two candidates is chosen by the sign of their
difference modulo 4,096. Every recursion advances one trellis step a cycle.
No normalisation is applied.

The comparison is exact while all metrics of one step lie within 2,047 of
each other. With |A| <= 254 and |B| <= 127 one step spreads the branch metrics
by at most 381. Every state of the code is reached from every other in three
steps, so after three steps the spread is at most 3 x 381 = 1,143, whatever
the start. A start with spread 512 (below) grows to at most 512 + 2 x 381 =
1,274 within the first two steps. The largest difference that a comparison
sees is therefore 1,274 + 381 = 1,655, below 2,048, so 12 bits suffice. The
model asserts this bound on every comparison.

Start values are:

* a known state 0 (start of the first constituent segment, end of the tail):
  0 for state 0 and -512 for the other seven states,
* training start and unknown boundaries in the first iteration: 0 for all
  states.

The metric beta(K) at the end of each code's trellis is computed once per
copy from the tail values, by three backward steps from the known state 0 at
step K+3, using A = x and B = z of each tail step. A tail step is computed
like any other step, with both transitions of each state and the larger
candidate kept; the transitions are not forced to the tail input.

LLR and extrinsic values
------------------------

For step k, let a(s) = alpha(k, s) - alpha(k, 0) and b(s) = beta(k+1, s) -
beta(k+1, 0), each taken modulo 4,096 as a signed 12-bit value. Over the
sixteen transitions s -> s' of the step,

    M(u) = max over transitions with input u of a(s) + (B if p = 0, else 0) + b(s')

in exact integer arithmetic, and Le = M(0) - M(1).

* The extrinsic value written back is floor(3 Le / 4), rounded toward minus
  infinity (an arithmetic shift of 3 Le), then saturated to the range -127
  to 127. Le itself needs 14 bits.
* The hard decision is 1 when A + Le < 0 and 0 otherwise, with the A and Le
  of the second code. Hard decisions come only from the second
  half-iteration.

Decoding schedule
-----------------

An iteration is two half-iterations. The first decodes the first constituent
code in natural order, with Lp = parity 1. The second decodes the second code
in interleaved order: its step j reads the word at natural address QPP(j),
with Lp = parity 2 (byte 2) and La = byte 3. In both, La is the extrinsic
byte of the word read and the new extrinsic value is written back to the same
byte of the same word. The second half-iteration also writes the hard
decision of natural bit QPP(j).

Each of the four engines owns one segment of S = K/4 steps: engine e decodes
steps e S to (e+1) S - 1 of the code. Engine e therefore reads banks 2e and
2e+1 in the first half-iteration. A segment is cut into W windows of 16 steps;
window w holds steps 16w to 16w+15 of the segment, and steps at or beyond S
are empty. Only the last window can hold empty steps. An empty step leaves
every recursion unchanged and writes nothing.

The half-iteration runs in slots of 16 cycles. In slot t an engine

* reads window t, last step first, and runs a training backward recursion
  over it from all-zero metrics (t < W),
* runs the backward recursion over window t-2, last step first, and stores
  beta(k+1) of each step k (2 <= t <= W+1),
* runs the forward recursion over window t-3, first step first, forming the
  LLR of each step from the stored backward metrics and writing its extrinsic
  value (3 <= t <= W+2).

The backward recursion over window w < W-1 starts from the result of the
training over window w+1. Over the last window it starts from the segment's
end boundary at step S. The training over the last window still runs, and
its result is not used. The forward recursion over window 0 starts from the segment's
start boundary, and continues from window to window.

Segment boundaries use the metrics of the previous iteration of the same
code:

* the start boundary of engine 0 is the known state 0 in every iteration,
* the start boundary of engine e > 0 is the forward metric alpha at the end of
  engine e-1's segment,
* the end boundary of engine 3 is beta(K) from the tail values in every
  iteration,
* the end boundary of engine e < 3 is the backward metric beta at the start
  of engine e+1's segment.

In the first iteration after a copy the inner boundaries are 0 for all
states. Boundary values found in a half-iteration take effect from the next
iteration.

All engines use the same offset within their segments in the same cycle.
QPP is contention-free for every divisor of K, so the eight steps j + m K/8
(m = 0 to 7) always lie in eight different banks. The engines' reads are four
of those, as are their writes, so port A of each bank sees at most one read
and port B at most one write in any cycle. A half-iteration starts only after
the last write of the one before, so a read and a write never meet on one
address in one cycle. The testbench asserts both rules.

From its first bank read to its last bank write, both counted, a
half-iteration takes S + 59 cycles: 699 at K = 2,560, against the bound of
K/4 + 80 = 720. Where S is below 16, it takes 2 S + 43. The read path takes
3 cycles from the address register to the engine input, the engine 6 cycles
beyond its slot schedule, and the write path 3 cycles to the SRAM write.

Early stop
----------

After the second half-iteration of each iteration the CRC-24A of the K hard
decisions c(0) ... c(K-1) in natural order is checked, 32 bits a cycle, while
the next half-iteration runs. The generator is

    g(D) = D^24 + D^23 + D^18 + D^17 + D^14 + D^11 + D^10 + D^7 + D^6 + D^5 + D^4 + D^3 + D + 1

(3GPP TS 36.212, section 5.1.1). The check passes when c(0) D^(K-1) + ... +
c(K-1) is divisible by g(D). The remainder of that polynomial itself (not of
its product with D^24) is reported in the CRC register, bit i holding the
coefficient of D^i. Iterations are counted from 1.

On a pass the running half-iteration is abandoned, the K-24 transport block
bits c(0) ... c(K-25) stream out on ``m_dec``, ``stop_req`` rises, combining
stops and the decoder idles with its clocks gated until software starts the
next block. After the iteration limit (8 by default) is spent without a pass,
the decode has failed and the decoder waits for the next checkpoint while
combining continues.

A copy in which every copied value is 0, the tail values included, carries
no received information. Such a checkpoint is counted as empty and no decode
is started; the decoder waits for the next checkpoint. A transport block of
all zeros still decodes, because its soft values are not zero.

The all-zero word is a codeword and passes CRC-24A. A copy that holds only
a few non-zero values can therefore decode to all zeros and pass in the
first iteration. In release 1.1 this raises ``stop_req``, the radio stops
receiving repetitions, and the block ends with false bits. The model shows
this with a single non-zero value in an empty buffer, and with a checkpoint
at beat 1 of K = 40.

Release 1.2 guards against it. While the CRC of an iteration is computed,
the early-stop unit also records whether any of the K hard decisions is 1.
It reads exactly the words that the CRC reads, so bits of the array beyond
K, left by an earlier and longer block, never count. The record is cleared
when each CRC computation starts. A CRC pass in which all K bits are 0 is a
zero pass.

Each checkpoint carries a flag, ACCEPT_ZERO (bit 24 of CHECKPOINT), which is
armed with its beat count and applies to the decode that its snapshot
starts. A checkpoint armed while another is armed replaces both its count
and its flag, and arming a checkpoint never changes the flag of the decode
already running. A CRC result that counts is accepted when the CRC passes
and either the pass is not a zero pass or the decode's flag is 1:

=============  =========  ==============================================
CRC            flag       outcome of the iteration
=============  =========  ==============================================
fails          either     failure, as in release 1.1
passes, not    either     pass, as in release 1.1
zero
zero pass      0          failure: the decode goes on to its next
                          iteration, and after the iteration limit it
                          has failed (no ``stop_req``, no stream,
                          combining continues, the decoder waits for the
                          next checkpoint)
zero pass      1          pass, as in release 1.1
=============  =========  ==============================================

A later iteration whose pass is not a zero pass passes as usual. With the
flag at 1 the outcome of the decode, ``stop_req``, the stream, the CRC
register, DECODE and every status bit of release 1.1 are as in release 1.1.

STATUS.zero is 1 when the last decode had at least one zero pass, accepted
or not. It is set only by a CRC result that counts (not by the CRC of an
abandoned decode), and cleared by the events that clear STATUS.failed:
START, a snapshot that the scheduler takes and the abandon of a decode. Where
a set and a clear fall in one cycle, the clear wins, as a snapshot wins over
a failure. A pass and a snapshot in one cycle leave the snapshot untaken, so
a zero pass accepted in that cycle sets STATUS.zero.

The scheduler takes a snapshot only where the block moves to the copy. A
snapshot that meets a pass or a STOP in its cycle, or that the combiner
gives in the cycle after either, is not taken: SNAPSHOT, STATUS.late and the
decode's ACCEPT_ZERO keep their values, and no copy starts.

Software leaves ACCEPT_ZERO at 0 on early checkpoints and sets it on the
checkpoint after the last repetition. By then every repetition has been
combined, and a zero pass is as credible as any other pass, so a transport
block of all zeros still decodes and streams out. What remains is a zero
pass at that last checkpoint with too little signal, which the CRC cannot
tell from a true all-zero block. Software that sets ACCEPT_ZERO earlier
takes the risk of release 1.1 again.

Units
-----

======================  ============================  ========================================
unit                    module                        function
======================  ============================  ========================================
soft combiner           ``tdec_combiner``             accepts beats, maps values to buffer
                                                      positions, combines, checkpoint compare
combining buffer        ``tdec_combine_buffer``       two 512x64 SRAMs, the clear and the
                                                      arbiter between combiner and loader
bank loader             ``tdec_loader``               copy into the banks, parity-2 addresses,
                                                      tail metrics
crossbar                ``tdec_crossbar``,            read and write address generators, engine
                        ``tdec_qpp``                  to bank routing, hard-decision writes
banks                   ``tdec_bank``                 one two-port 512x32 SRAM with its capture
                                                      register and port-B selection
SISO engines            ``tdec_engine`` (x4)          max-log-MAP with window 16 and training
early-stop unit         ``tdec_early_stop``           hard-decision array, CRC-24A, decoded
                                                      stream
scheduler               ``tdec_scheduler``            block state, checkpoints, half-iterations,
                                                      clock enables, status
APB register file       ``tdec_apb_regs``             APB slave, command and status crossings
pass-through            ``tdec_axi_slice`` (x2)       full register slices on five channels
wrappers                ``tdec_sram_sp512x64``,       SRAM macros, clock gates, synchronizers
                        ``tdec_sram_tp512x32``,
                        ``tdec_clock_gate``,
                        ``tdec_sync``,
                        ``tdec_reset_sync``
======================  ============================  ========================================

The engine count ``NUM_ENGINES`` is 4. It sets the half-iteration time, and
two engines would exceed the 720-cycle bound at K = 2,560.

Memories
--------

==================  =================================  ===========================================
instance            macro                              content
==================  =================================  ===========================================
``u_cbuf`` even,    RM_IHPSG13_1P_512x64_c2_bm_bist    buffer words 2n and 2n+1 at address n, eight
odd                                                    8-bit values a word, 972 words at K = 2,560
``u_bank0`` to      RM_IHPSG13_2P_512x32_c2_bm_bist    bank b holds steps b K/8 to (b+1) K/8 - 1 at
``u_bank7``                                            addresses 0 to K/8 - 1; port A reads, port B
                                                       writes with a byte mask
==================  =================================  ===========================================

Every SRAM output goes straight into a register beside the macro, because the
clock-to-output is about 6.6 ns of the 7.8 ns period at the slow corner. The
SRAM inputs have about 5 ns of setup margin, which pays for the hold buffers
that the macros' hold times need (design review D10). DLY is tied high and the
BIST inputs are tied inactive. In test mode every macro is disabled.

Pipelines
---------

The bank read path runs from the address register in the crossbar through
the per-bank select to port A of the SRAM, which reads at the next edge. The
capture register in the bank takes the data at the edge after, and the
per-engine 8:1 select feeds the engine input register one edge later, three
cycles from the address register. A step that lies beyond the segment keeps
its cycle but reads no SRAM.

The engine takes 6 cycles beyond its slot schedule: input stage (A = Ls + La,
B), one ACS step of each recursion with the store access and the
normalisation, the 16 branch sums with the first max level, the group maxima
and M(u), and Le with scaling, saturation and the hard decision.

The write path registers the engine output in the crossbar, forms the write
address and the one-hot bank select in the next stage and writes the SRAM and
the hard-decision array at the edge after. The write addresses advance with
each write in forward step order. The interleaved address of engine e is the
walk of QPP(t) with its bank field rotated by 2 (e f1 mod 4), which holds for
every even f2 of the table.

Combining and copy
------------------

The combiner keeps a line register for the current word of each SRAM, reads
the next word ahead and writes the finished one back, so a single-port SRAM
is busy about half the cycles at one beat a cycle. With a beat offered in
every cycle outside copies, it accepts at least 0.96 of a beat a cycle at K
of 512 and above and at least 0.6 at smaller K, less up to 7 cycles at each
repetition restart.

The copy works on groups: group g is systematic word g and the parity words
4R + 2g and 4R + 2g + 1, which hold the same trellis steps. The loader copies
groups in the combiner's order, starting at the combiner's next group, and
reads a group that the combiner asks for first. Up to four groups are held
while their values are written, one port-B write per bank per cycle: the
systematic and parity-1 values and a zero extrinsic byte of a step go in one
write, parity 2 in another. The combiner adds to a word only after its group
has been read. A copy takes 1,640 to 1,740 cycles at K = 2,560, and
``s_soft_tready`` was low for at most 17 cycles in a row through a copy at one
beat a cycle. The bound of 32 cycles holds while the bank grant follows the
snapshot within 30 cycles, which the scheduler gives once a running decode is
stopped.

Clocks and resets
-----------------

===========  =========  ==========  ======================================
clock        port       period      domain
===========  =========  ==========  ======================================
core         clk        7.8125 ns   every unit but the APB slave
APB          apb_pclk   25 ns       APB slave and its registers
scan shift   both       40 ns       mode ``shift``
===========  =========  ==========  ======================================

Each reset asserts asynchronously and is released by a two-stage reset
synchronizer of its own clock (``tdec_reset_sync``). Commands cross from the
APB clock to the core by a four-phase request and acknowledge; the command
and its configuration sit in held registers without reset, loaded with the
request, and are captured by the core when the synchronized request rises.
Status crosses back the same way in a loop, a copy at most about 280 ns old.
Each side also sees the other's reset state through a synchronizer. After a
core reset the core side waits 16 cycles before it answers or sends, and a
request still high then is answered as aborted.

Every synchronizer is a ``tdec_sync`` of two stages:

==================================  ==================================  ================
instance (in                        ``u_apb``)                          source
==================================  ==================================  ================
``u_slave.u_sync_cmd_ack``          ``u_core_side.cmd_ack``             clk to apb_pclk
``u_slave.u_sync_core_ready``       ``u_core_side.core_ready``          clk to apb_pclk
``u_slave.u_sync_status_req``       ``u_core_side.status_req``          clk to apb_pclk
``u_core_side.u_sync_cmd_req``      ``u_slave.cmd_req``                 apb_pclk to clk
``u_core_side.u_sync_bus_ready``    ``u_slave.settle[1]``               apb_pclk to clk
``u_core_side.u_sync_status_ack``   ``u_slave.status_ack``              apb_pclk to clk
==================================  ==================================  ================

Clock gates (``tdec_clock_gate`` on ``sg13g2_slgcp_1``) work at two levels.
A unit gate stops the clock of each engine, the crossbar, the loader, the
early-stop unit and the combiner while the scheduler sees no work for them. A
unit keeps its state with its clock stopped, and its busy output needs no
clock edge to fall. Below the unit gates, and on the free clocks, register
gates clock a register only in the cycles in which it loads.

Register gating follows one rule, built into ``tdec_gated_register``:

* A group of four or more flops of one clock domain that load under one
  enable gets a gate. A smaller group keeps a multiplexer in front of each
  flop, because a gate takes as much area as two multiplexed bits and its
  clock pin switches like a flop's.
* A group wider than eight flops is split evenly into parts of at most eight,
  each with its own gate and the same enable (an 18-bit buffer row is three
  parts of six). A gate then drives at most eight clock pins, the kit's
  fanout limit.
* One clock buffer stands between each register gate and its flops, and the
  tree builder sees the gate's delay above it. The kit's only clock gate
  with a test input (``sg13g2_slgcp_1``) has drive strength 1. With each
  gate driving its flops directly, the clock edge at the flops reached the
  limit and the skew grew (runs/clock-gate-leaves.rst). In each unit, flops
  behind register gates and flops on leaf buffers keep release 1.0's skew
  of 0.221 ns on the routed layout (``make check-clock-spread``).
* A synchronous clear or load that acts while the group's enable is low is
  part of the gate's enable, so that a gated register still clears on a
  flush, a new block or a checkpoint.
* The enable of every gate comes from a register or from a few levels of
  logic after one, because the gate sees the clock earlier than its flops.
  Where an enable would be deep (a wide compare or a ready chain), the
  group keeps its multiplexers.
* The flops of a gated register hold its value exclusive-or its reset value,
  so that every flop resets to 0.
* Synchronizers, reset synchronizers and the banks' capture registers are
  never gated. The hard-decision bits of the early-stop unit keep their
  multiplexers, since each bit is written at its own interleaved position
  (design review, D17).

At synthesis the gates and the flops behind them are, by unit:

================  ==========  ======  ===========  ===========  ======================================
unit              flops       unit    register     flops        multiplexed flops and why
                              gate    gates        behind a
                                                   register
                                                   gate
================  ==========  ======  ===========  ===========  ======================================
engines (each)    3,608 to    1       420 to 468   2,676 to     37: the add-compare-select of state
                  3,920                            2,964        7 and one 1-bit field
loader            4,203       1       457          3,114        859: enables behind the bank arbiter,
                                                                the column ready chain and group
                                                                compares, and narrow fields
early-stop unit   3,017       1       41           282          2,604: the hard-decision bits (D17)
                                                                and the output register
crossbar          1,382       1       113          645          46: division remainders behind a
                                                                12-bit compare, narrow fields
combiner          958         1       63           482          312: allocation hazard compares,
                                                                the checkpoint compare, narrow fields
combining buffer  289         --      22           155          1
scheduler         236         --      29           193          17: the half-iteration maximum
                                                                behind a 10-bit compare
APB register      581         --      74           516          16: command codes and narrow fields
file
pass-through      559         --      72           544          5: the 1-bit full flags
slices (each)
================  ==========  ======  ===========  ===========  ======================================

Flops that load in every cycle that their clock runs (pipeline stages,
recursion inputs, the banks' capture registers, synchronizers) have neither
a gate nor a multiplexer.

Modes and test
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 40 ns. Every flop becomes a scan
flop after the floorplan, and 16 chains are stitched by placement: fifteen
core chains of equal length (1,791 or 1,792 flops) and one chain of the APB
clock domain (344 flops), so no chain crosses a clock domain, and no chain
ends on the first stage of a synchronizer. In test mode the resets come from
the ports and every SRAM is disabled.

The test pin (SCE) of every clock gate, unit gates and register gates alike,
is driven by ``scan_en``. While the chains shift every gate is open, so every
flop is clocked. In a capture cycle (``scan_en`` 0) each gate follows its
functional enable, so the enables are tested, and a gate whose enable is low
holds its flops. In ``func`` ``scan_en`` is 0.

Design limits
-------------

Every pin of the block is held to a transition of at most 0.6 ns at every
corner and in both modes (``set_max_transition`` in the constraints of each
mode). The kit's cells are characterized up to 2.5 ns, but the SRAM inputs
only up to 0.595 ns, so the limit gives every pin the range in which the
SRAMs are characterized, rounded to 0.6 ns. That is 7.7% of the core period,
and it keeps each stage's share of the period small: an x1 cell that drives
150 fF of wire at a 1.5 ns edge takes about 1 ns, four times the setup
uncertainty of 0.25 ns. Repair keeps 10% of the limit in hand on estimated
wires, and repairs again on the extracted wires after detailed routing. The
nets behind ``scan_en`` and ``test_mode`` are repaired with their case
analysis lifted, because each of them switches in test.

Floorplan
---------

The outline is fixed at each RTL freeze (see RTL freeze below) from the
measured cell area. Utilization is standard-cell area, flops counted as the
scan flops they become, over core area less the macro footprints, 63% at the
start of placement. At the freeze of release 1.1, with 2.591 mm2 of cells
and 1.505 mm2 of macros, the core is 3,014.88 by 1,863.54 um and the die,
with margins of 20.16 um east and west and 22.68 um north and south (20 um
rounded up to whole sites and rows), 3,055.20 by 1,908.90 um (5.832 mm2,
aspect 1.601, long side east to west), inside the 7 mm2 slot. Release 1.0
had 2.816 mm2 of cells and a die of 3,145.44 by 1,969.38 um (6.195 mm2). The
flow takes the figures as fixed die and core areas from the freeze on, from
one place in its settings.

* The eight banks stand in one row along the south edge, rotated so that
  their pin edge is vertical, as four pairs: bank 2e pins east, bank 2e+1 pins
  west, with a 100 um channel inside each pair for the capture and write
  registers and the SRAM-input hold buffers, and 20 um between pairs. The row
  starts 554 um from the west edge.
* The two combining SRAMs lie unrotated at the north edge, west end, pins
  facing south.
* The middle band, 987 um high, holds no macro from the west edge to the
  east edge.
* Every macro has a 10 um halo.
* The soft input and the AXI slave pins are on the west edge and the AXI
  master and decoded-stream pins on the east edge, at the height of the
  middle band, each AXI master pin level with its slave twin. APB, stop,
  status, clocks, resets and scan are on the north edge east of the combining
  SRAMs.
* Signals route on Metal2 to Metal5, Metal1 being used for pin access only.

Power grid
----------

Standard-cell rails run on Metal1, straps on Metal5 (horizontal, 2.4 um wide
at a 60.48 um pitch) and TopMetal1 (vertical, 4.0 um at 72.96 um), and the
block's supply pins are on TopMetal1. TopMetal2 is left to the chip. The SRAM
supply pins VDD!, VDDARRAY! and VSS! lie on Metal4: on the combining SRAMs
they run north to south and are joined to the Metal5 straps above them; on the
rotated banks they run east to west and are joined to the TopMetal1 straps by
stacked vias. The static drop limit is 3% of the supply on each rail, all of
it at this level.

The chip feeds the block from its TopMetal2 straps where they cross the
block's TopMetal1 straps. The drop is judged with each TopMetal1 strap fed
only at its two ends, at the north and south die edges (feed points written by
``flow/power_sources.py``), so the chip must feed every strap of both rails at
least there; each further crossing only lowers the drop.

RTL freeze
----------

The RTL is frozen from the commit that declares this section. The last
changes before it, each from a report: no table read past its end and one
writer for ``block_x`` in the loader (synthesis and simulator warnings), and
the crossbar's contention assertions judged only out of reset (they fired on
unknown selects before the first reset in a four-state start).

At the freeze, the synthesized netlist holds 149,115 standard cells, 27,214
of them flops, and the ten SRAMs. At the start of placement, with every flop
counted as its scan twin, the standard cells cover 2,815,602 um2 and the ten
SRAMs 1,505,406 um2. At 63% utilization and 1.6:1 this gives the outline
above: a die of 3,145.44 by 1,969.38 um, 6.195 mm2, aspect 1.597.

The planned size is the measured one: 149,648 standard cells and the ten
SRAMs at synthesis of the present RTL and constraints (149,296 before the
design limit on transitions), and 2.820 mm2 of cells at the start of
placement (2.816 mm2 at the freeze). It lies about half above the first estimate of 100,000 cells
because the kit has no flip-flop with an enable, so every held register is
built as a multiplexer in front of its flop (runs/first-synthesis.rst). The
sign-off limits take 200,000 cells as the ceiling of the planned size, twice
the first estimate, since synthesis settings alone move the count by half.

From the freeze on, every RTL change needs a reason from a report, a review
or a failing test, named in its commit and in the run records.

Changes after the freeze:

=====================================  ============================================
change                                 reason
=====================================  ============================================
register arrays declared packed, with  the sign-off rtl check could not pair 4,931
the same element numbering             registers of the RTL, whose reader flattens
                                       unpacked arrays in the opposite order
=====================================  ============================================


Release 1.1 freeze
~~~~~~~~~~~~~~~~~~

The RTL of release 1.1 is frozen from the commit that declares this
subsection. Its one change against release 1.0 is register clock gating
(Clocks and resets), made because every held register of release 1.0 was a
multiplexer in front of a flop that took a clock edge in every cycle of its
unit: clock and register power were two thirds of the 178 mW of the
workload, and the multiplexers put the cell count at 1.5 times the first
estimate. Function, ports, memories, the schedule and every latency are
unchanged, and the locked testbench passes unchanged against the model.

At this freeze the synthesized netlist holds 114,601 standard cells, 27,214
of them flops, 2,743 of them clock gates, and the ten SRAMs, with 2.195 mm2
of cells (149,648 cells and 2.424 mm2 at release 1.0). Of the flops 17,995
are behind a register gate and 4,013 have a multiplexer in front, 144 of
them both (the add-compare-select of state 7 in each engine). At the start of
placement the cells cover 2.591 mm2, which gives the outline of the Floorplan
section.


Release 1.2
~~~~~~~~~~~

Release 1.2 adds the zero-word guard (Early stop) as a functional ECO on the
routed layout of release 1.1. The same ECO mends two faults of release 1.1's
scheduler: SNAPSHOT, STATUS.late and the decode's flag load only on a
snapshot that is taken (Early stop), and a STOP in a copy holds the bank
grant for the cycle of the loader's last registered write, which the stop
then flushes. The RTL, constraints, synthesis script and
layout scripts of release 1.1 stay as they are, and make rebuilds its
database. The change is a patch in ``eco/`` that make applies to a copy of
the RTL, the model and the testbench. A scripted stage copies the cones of
the changed and new registers of the patched synthesis into the routed
database, removes the gates left without load, places and legalizes the new
cells with every other cell fixed, stitches the new scan flops into chains of
their clock, repairs the new nets and routes them again (runs/eco.rst).

Ports, pins, outline, memories, the schedule, every latency, the gated
registers and their gates are those of release 1.1. The patch adds 11 flops,
each with a multiplexer, and no gated register; the enables of the three
gates of SNAPSHOT change. The ID register reads
0x7DEC0102. Sign-off of the ECO runs with its own configuration
(``signoff/tdec_eco.toml``) under the same limits as release 1.1.
