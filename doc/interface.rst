Colonial-TDEC interface
=======================

This document specifies what is seen at the ports and registers of ``tdec``:
the ports, the register map, the command and status crossings, the streams,
the pass-through, the resets, and the outcome wherever two requests meet on
one address or resource. The function behind the ports is in the
specification (doc/specification.rst).

Ports
-----

Every output port is driven directly by a register. No input port reaches an
output port through logic alone.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==============  =========  =====  ============================================
port            direction  width  function
==============  =========  =====  ============================================
clk             in         1      core clock, 128 MHz
apb_pclk        in         1      APB clock, 40 MHz, asynchronous to clk
rst_n           in         1      core reset, active low, asynchronous assert
axi_aresetn     in         1      pass-through reset, active low
apb_presetn     in         1      APB reset, active low
scan_en         in         1      scan shift enable, opens every clock gate
test_mode       in         1      test mode: resets from the ports, SRAMs
                                  disabled
scan_in         in         16     scan chain inputs
scan_out        out        16     scan chain outputs
==============  =========  =====  ============================================

``scan_en`` and ``test_mode`` are 0 in functional operation. In the RTL the
scan outputs are tied to 0; the chains are stitched in the layout.

Soft input (AXI4-Stream, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =====  =========================================
port             direction  width  function
===============  =========  =====  =========================================
s_soft_tvalid    in         1      beat valid
s_soft_tready    out        1      beat accepted when tvalid and tready are 1
s_soft_tdata     in         32     four 6-bit soft values, value n in bits
                                   8n+5 to 8n
===============  =========  =====  =========================================

Decoded output (AXI4-Stream, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  =====  =========================================
port             direction  width  function
===============  =========  =====  =========================================
m_dec_tvalid     out        1      beat valid
m_dec_tready     in         1      receiver ready
m_dec_tdata      out        32     decoded bits, bit b of beat n is
                                   transport block bit 32n + b
m_dec_tlast      out        1      last beat of the transport block
===============  =========  =====  =========================================

A decoded transport block is ceil((K-24)/32) beats. Bits beyond K-25 in the
last beat are 0. ``m_dec_tvalid`` stays high and ``m_dec_tdata`` stays
unchanged until the beat is accepted.

Stop and status (clk, registered)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =========  ==============================================
port             direction  function
===============  =========  ==============================================
stop_req         out        CRC passed: the radio can stop receiving this
                            block. Set on a pass, cleared by START, STOP
                            or a core reset.
status_active    out        a block is active: beats are combined
status_busy      out        a copy or a decode is running
status_pass      out        the last decode passed (cleared by START)
status_fail      out        the last decode spent its iterations without a
                            pass (cleared by the next checkpoint or START)
===============  =========  ==============================================

APB4 slave (apb_pclk)
~~~~~~~~~~~~~~~~~~~~~

==============  =========  =====  ========================================
port            direction  width  function
==============  =========  =====  ========================================
apb_psel        in         1
apb_penable     in         1
apb_pwrite      in         1
apb_paddr       in         12     byte address, bits 1 and 0 ignored
apb_pwdata      in         32
apb_pstrb       in         4      ignored: every write writes the whole
                                  register
apb_pprot       in         3      ignored
apb_prdata      out        32
apb_pready      out        1
apb_pslverr     out        1
==============  =========  =====  ========================================

Every transfer takes exactly one wait state: ``apb_pready`` is 0 in the first
cycle of the access phase and 1 in the second. ``apb_prdata`` and
``apb_pslverr`` are valid with ``apb_pready``; ``apb_prdata`` is 0 for writes
and for reads that end with an error. While ``apb_presetn`` is low,
``apb_pready`` is 0.

Pass-through (AXI4, clk)
~~~~~~~~~~~~~~~~~~~~~~~~

The slave side ``s_axi_*`` faces the application subsystem on the west edge,
the master side ``m_axi_*`` faces shared memory on the east edge. Every
signal of the slave side has a twin of the same name on the master side.

=======  ======================================================  ===========
channel  signals (width)                                         direction
=======  ======================================================  ===========
AW       awid (4), awaddr (32), awlen (8), awsize (3),           west to
         awburst (2), awlock (1), awcache (4), awprot (3),       east
         awqos (4), awvalid, awready
W        wdata (64), wstrb (8), wlast, wvalid, wready            west to
                                                                 east
B        bid (4), bresp (2), bvalid, bready                      east to
                                                                 west
AR       arid (4), araddr (32), arlen (8), arsize (3),           west to
         arburst (2), arlock (1), arcache (4), arprot (3),       east
         arqos (4), arvalid, arready
R        rid (4), rdata (64), rresp (2), rlast, rvalid, rready   east to
                                                                 west
=======  ======================================================  ===========

Each channel passes through two register slices in series. A transfer
accepted at one side in cycle n is presented at the other side in cycle n+2,
or in the cycle after the transfer ahead of it is accepted, if that is
later, and the order of transfers in a channel is kept. Each slice holds up
to two transfers per channel, and a channel's ready output depends only on
registers, so backpressure reaches the input two cycles after it stalls the
output: the input is ready in every cycle unless the output was valid and
not accepted two cycles before. The pass-through does not look at the
content of a transfer, and channels are independent.

Register map
------------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes.
An access to an address not listed, and a write to a read-only register,
end with ``apb_pslverr``.

=======  ===========  ======  ====================================  ===========
address  name         access  fields                                reset
=======  ===========  ======  ====================================  ===========
0x000    ID           R       31:16 design 0x7DEC, 15:8 release,    0x7DEC0102
                              7:0 register map revision
0x004    COMMAND      W       1:0 command: 1 START, 2 STOP          (write
                                                                    only)
0x008    BLOCK_SIZE   RW      11:0 K                                2,560
0x00C    INTERLEAVER  RW      11:0 f1, 27:16 f2                     f1 = 39,
                                                                    f2 = 80
0x010    REPETITION   RW      15:0 E, values per repetition         3,040
0x014    ITERATIONS   RW      3:0 iteration limit, 1 to 8           8
0x018    CHECKPOINT   RW      23:0 checkpoint, in accepted beats,   0
                              24 ACCEPT_ZERO (a write arms both)
0x020    STATUS       R       see below
0x024    BEATS        R       23:0 beats accepted in this block
0x028    SNAPSHOT     R       23:0 beat count of the last snapshot
                              taken
0x02C    DISCARDED    R       23:0 beats discarded while no block
                              was active (saturates)
0x030    DECODE       R       3:0 iterations completed by the
                              running or last decode,
                              15:8 decodes abandoned by a
                              checkpoint, 23:16 empty checkpoints
                              (both saturate, cleared by START)
0x034    CRC          R       23:0 remainder of the last CRC check
0x038    HALF_ITER    R       9:0 longest half-iteration of the
                              current block, in core cycles, from
                              the first bank read to the last bank
                              write
=======  ===========  ======  ====================================  ===========

STATUS fields:

===  ================  =====================================================
bit  name              meaning
===  ================  =====================================================
0    active            a block is active
1    copying           a copy into the banks is running
2    decoding          a decode is running
3    passed            the last decode passed
4    failed            the last decode spent its iterations
5    late              the last snapshot was taken at a beat count above
                       its checkpoint
6    empty             the last copy held only zero values
7    command_busy      a command or checkpoint is still crossing to the core
8    command_aborted   the last command was lost to a core reset
9    command_refused   the last START was refused: a block was active or
                       being cleared
10   core_reset        the core is in reset
11   streaming         decoded beats are waiting or streaming on m_dec
12   zero              the last decode had a zero pass (release 1.2)
===  ================  =====================================================

The ID register reads 0x7DEC0100 in releases 1.0 and 1.1 and 0x7DEC0102 in
release 1.2. Its revision field (bits 7:0) changes with the register map:
0 for releases 1.0 and 1.1, 2 for release 1.2, which adds ACCEPT_ZERO and
STATUS.zero. In release 1.1 bit 24 of CHECKPOINT and bit 12 of STATUS read
0.

Status registers other than bits 7 and 10 are copies sent from the core. A
copy is at most 1 us old, and is sent again after an APB reset; until the
first copy arrives after an APB reset they read 0. The first copy arrives
within 1 us of the end of an APB reset. While the core is in reset the copies
read 0. apb_pclk may stop between transfers; copies are then not renewed, and
the 1 us bound holds again 1.5 us after it restarts.

Values written to BLOCK_SIZE, INTERLEAVER, REPETITION and ITERATIONS take
effect at the next START, which captures them all. Software must write a K of
the interleaver table with its f1 and f2, an E that is a multiple of 4 from
4 to 65,532, and an iteration limit of 1 to 8; other values give undefined
results but never hang the block beyond the next
START, STOP or core reset.

Commands
--------

A write to COMMAND or to CHECKPOINT is a command. It crosses to the core by a
four-phase request and acknowledge handshake, with the command and the
configuration held in registers that no reset clears, loaded only when a
request is raised. The write itself completes with one wait state:

* with ``apb_pslverr`` = 0 when the handshake is idle and the core is out of
  reset. The command then reaches the core within 12 core cycles and 4 APB
  cycles, and STATUS.command_busy is 1 until the handshake completes,
* with ``apb_pslverr`` = 1 and no effect when the handshake is still busy or
  the core is in reset (STATUS.core_reset).

A write of 0 or 3 to COMMAND is ignored and completes without error,
whatever the state of the handshake and the core. A read of COMMAND returns
0.

START
  Captures BLOCK_SIZE, INTERLEAVER, REPETITION and ITERATIONS, clears DECODE,
  HALF_ITER, BEATS, stop_req, passed, failed and STATUS.zero, sets every
  buffer position to 0 (487 cycles with ``s_soft_tready`` low) and then makes
  the block active. SNAPSHOT, CRC, STATUS.late and STATUS.empty keep their
  values. START is refused (STATUS.command_refused, no other effect) while a
  block is active or being cleared. START does not touch a decoded block still streaming on ``m_dec``.

STOP
  Ends the active block: combining, a copy and a decode in progress are
  abandoned, the armed checkpoint is dropped and the input returns to
  discarding. A STOP during the clear cancels the START: the block ends when
  the clear ends and never becomes active. A STOP with no active block is
  accepted and has no effect but to clear ``stop_req``.

CHECKPOINT
  Arms a checkpoint at the written beat count, with the written
  ACCEPT_ZERO, replacing the count and flag of one still armed. The flag
  applies to the decode that this checkpoint's snapshot starts, and the
  flag of a decode already running is kept (release 1.2). Software writes
  ACCEPT_ZERO = 0 on checkpoints before the last repetition has been
  combined and 1 on the checkpoint after it (specification, Early stop).
  The snapshot is taken at the first beat boundary at which the count of
  accepted beats is at or above the value, so a value already passed fires at
  once and sets STATUS.late. SNAPSHOT reports the beat count used. A
  checkpoint armed while no block is active is dropped when a block starts;
  one written after START, during the clear included, is armed for the
  block.

Soft input and combining
------------------------

While no block is active (after reset, after a pass, after STOP and before
START) the input accepts every beat and discards it, counting it in
DISCARDED, so that a beat left waiting on the stream never enters the next
block. While START clears the buffer, ``s_soft_tready`` is 0. While a block
is active every accepted beat is combined, and the count in BEATS rises by
one.

At a snapshot the beats accepted before it are complete in the buffer, and
the copy into the banks starts. Combining continues during the copy. A
buffer word that the combiner needs and that is not yet copied is copied
first, and ``s_soft_tready`` is 0 while the combiner waits for it, for at most
32 cycles in a row. No beat is dropped.

Decoding and output
-------------------

After a copy with at least one non-zero value, a decode starts. A decode ends
in one of three ways:

* pass: ``stop_req`` and STATUS.passed rise, the block ends (the input
  discards), and the decoded beats stream out on ``m_dec``. In release 1.2
  a zero pass (all K decoded bits 0) passes only in a decode whose
  checkpoint was written with ACCEPT_ZERO = 1. Otherwise it counts as a
  failed CRC, and STATUS.zero is set either way,
* failure after the iteration limit: STATUS.failed rises, combining continues
  and the decoder waits for the next checkpoint,
* a checkpoint fires: the decode is abandoned, DECODE counts it, and the new
  copy starts.

A copy with only zero values is counted in DECODE as empty, sets STATUS.empty
and starts no decode.

Decoded beats wait for ``m_dec_tready``; backpressure never loses or repeats a
beat. A new block started while a decoded block is still streaming combines
and copies as usual, but its decode does not begin a second half-iteration
until the last decoded beat of the earlier block is accepted, so the decoded
bits of that block stay intact.

Conflicts
---------

The following table gives the outcome wherever two requests meet on one
address or resource.

==========================================  ===================================
requests                                    outcome
==========================================  ===================================
combiner and loader on one buffer word      The loader reads the word first;
                                            the combiner adds to it only after
                                            it is copied.
clear and soft beats                        ``s_soft_tready`` is 0 during the
                                            clear; no beat is accepted.
loader and engines on bank ports            The loader writes only while no
                                            decode runs; a checkpoint stops
                                            the decode before the first bank
                                            write of the copy.
read and write on one bank address          Never in one cycle: each step is
                                            read once and written once per
                                            half-iteration, and the next
                                            half-iteration starts after the
                                            last write.
APB write against core status update        Status registers take whole copies
                                            from the core; a write to a
                                            configuration register never
                                            changes status.
checkpoint during a copy                    The new value is armed; it is
                                            compared once the copy ends, and
                                            fires then if already reached,
                                            and sets STATUS.late if the
                                            count has passed it. The decode
                                            that the copy started then
                                            counts as abandoned.
checkpoint during a decode                  The decode is abandoned and
                                            counted; the copy starts.
checkpoint already passed                   Fires at once, STATUS.late is set,
                                            SNAPSHOT gives the count used.
START while a block is active               Refused, STATUS.command_refused.
START while decoded beats stream            Accepted; the stream completes
                                            intact before the new block's
                                            decode writes hard decisions.
command while the handshake is busy         ``apb_pslverr``, no effect.
command while the core is in reset          ``apb_pslverr``, no effect.
beats while no block is active              Accepted, discarded and counted.
decoded stream backpressure                 Beats wait; nothing is lost.
two checkpoint writes before a snapshot     The later value replaces the
                                            earlier.
pass or STOP and a snapshot in one cycle,   The pass or STOP wins: the
or a snapshot in the cycle after either     snapshot is not taken, no copy
                                            starts, and SNAPSHOT and
                                            STATUS.late keep the values of
                                            the last snapshot taken.
zero pass and a snapshot in one cycle       The snapshot wins, as over a
(flag 0)                                    failure: STATUS.zero and failed
                                            are 0 and the copy starts. DECODE
                                            counts the decode as abandoned
                                            unless its iterations were spent.
zero pass and a snapshot in one cycle       The pass wins, as any pass does:
(flag 1)                                    no copy starts, the block ends,
                                            and STATUS.zero and passed are 1.
checkpoint with ACCEPT_ZERO written while   The count and the flag of the
another is armed                            later write replace both of the
                                            earlier; the running decode keeps
                                            its own flag.
STOP during a decode whose flag is 1        The decode is abandoned and the
                                            armed checkpoint is dropped with
                                            its flag; STATUS.zero keeps its
                                            value, as failed does, also
                                            where the STOP meets a CRC
                                            result.
``rst_n`` alone during a decode whose flag  The core's flags and STATUS.zero
is 1                                        return to 0; CHECKPOINT keeps its
                                            value.
``apb_presetn`` alone during a decode       CHECKPOINT returns to 0; the
whose flag is 1                             decode keeps its flag, and an
                                            armed checkpoint keeps its count
                                            and flag.
==========================================  ===================================

Resets
------

Every reset asserts asynchronously and is released synchronously to its own
clock through a reset synchronizer. No port accepts a transfer while the logic
behind it is in reset.

``rst_n`` alone
  The combiner, loader, engines, early-stop unit and scheduler return to
  idle and the block is no longer active. ``s_soft_tready``,
  ``m_dec_tvalid``, ``stop_req`` and every status port are 0 during the reset
  and after it until the core acts again. The APB configuration registers
  keep their values. A command written while the core is in reset ends with
  ``apb_pslverr``. A command whose handshake a core reset interrupts is
  acknowledged after the reset and reported as STATUS.command_aborted,
  whether or not the core had begun it, so the handshake always completes and
  software issues the command again. After the
  release ``s_soft_tready`` rises within 4 cycles, and beats are discarded as
  with no block active. BEATS, SNAPSHOT, DISCARDED, DECODE, CRC, HALF_ITER and
  the status bits from the core return to 0, command_aborted aside. In release 1.2 the armed checkpoint's flag, the
  running decode's flag and STATUS.zero return to 0, while CHECKPOINT keeps
  its count and ACCEPT_ZERO.

``axi_aresetn`` alone
  Both slices are empty and every valid and ready output of the pass-through
  is 0 during the reset and in the first cycle after its logic leaves reset,
  at the second clk edge after the release at the port. A transfer presented
  in that cycle is accepted in the next.

``apb_presetn`` alone
  The APB registers return to their reset values, ``apb_pready`` stays 0,
  and status reads 0 until the core sends its next copy. The core is not
  reset: a running decode finishes with the configuration it captured at
  START, and a command whose request was raised before the APB reset is
  executed with the held configuration or not at all, never with a mixture.
  In release 1.2 CHECKPOINT returns to 0, ACCEPT_ZERO included, while a
  running decode keeps its flag, an armed checkpoint keeps its count and
  flag, and a held checkpoint command carries its own count and flag.

In test mode (``test_mode`` = 1) every reset is taken from its port directly,
bypassing the synchronizer.
