Colonial-TDEC integration notes
===============================

Colonial-TDEC is placed on the modem die as one hard macro, ``tdec``, of
3,055.20 by 1,908.90 um in IHP SG13G2. Its 765 signal pins lie on the west,
east and north edges, its supply pins are the TopMetal1 straps of VDD and
VSS, and TopMetal2 is left to the chip. What is seen at the ports is given in
the interface specification. This document gives what the chip, its clock
tree, power grid and fill, and its test program must provide.

Figures of the layout and of its views come from the layout of release 1.1
(commit fb14428), built by the flow with the transition limit of the
specification (section Design limits). Sign-off figures and those of the
project's own checks and estimates come from the whole sign-off run of ``make
signoff`` on a clean checkout of ca33a1e, which adds the committed views to
that commit (run record Release 1.1: register clock gating). The run rebuilt
the final DEF and the views of that layout unchanged.

Changes since release 1.0
-------------------------

Release 1.1 gates the clock at the register level (specification, sections
Clocks and resets and Release 1.1 freeze), and the smaller cell area gives a
smaller outline. Function, ports, the timing budgets at the ports and the
supply scheme are those of release 1.0. The hand-off SDC of each mode differs
from that of release 1.0 only in the measured insertion and in comments.

============================  ========================  ========================
item                          release 1.0               release 1.1
============================  ========================  ========================
die                           3,145.44 by 1,969.38 um   3,055.20 by 1,908.90 um
                              (6.195 mm2)               (5.832 mm2)
core rows, upper right        (3,125.28, 1,946.70)      (3,035.04, 1,886.22)
TopMetal1 straps, VDD / VSS   42 / 43                   41 / 42
clock gates                   8 unit gates              8 unit gates and 2,735
                                                        register gates
test pin (SCE) of the gates   ``test_mode``             ``scan_en``
core chains                   1,806 or 1,807 flops      1,791 or 1,792 flops
flops in the chains           27,439                    27,214
insertion, slow corner        1.9633 ns (``clk``),      2.2479 ns (``clk``),
                              0.5535 ns (``apb_pclk``)  0.6979 ns (``apb_pclk``)
SPEF capacitance, slow /      1.12 / 0.88               1.087 / 0.854
fast corner
functional power, typical     177.96 mW                 140.23 mW
============================  ========================  ========================

Every signal pin keeps its edge, layer, shape and place in the order along
its edge, and each AXI master pin is still level with its slave twin. The
pins have moved with the outline. Those of the west edge lie 5.88 to 60.48 um
further south, those of the east edge up to 54.60 um further south, and those
of the north edge up to 90.24 um further west. The chip must therefore route
to the positions given below, and its clock tree must take the new insertion.

The test program changes in three ways.

* ``test_mode`` no longer opens the clock gates. It still takes each reset
  from its port and disables the SRAMs.
* While ``scan_en`` is 1 every gate is open, so the chains shift as before. In
  a capture cycle (``scan_en`` at 0) each gate follows its functional enable,
  so capture patterns must expect a gate whose enable is low to hold its
  flops. The gates of release 1.0 were open throughout test mode, so its
  patterns expect every flop to be clocked in capture.
* The chains are shorter and were stitched again by placement, so the
  patterns must be generated again from the release 1.1 netlist and chain
  report.

Changes in release 1.2
----------------------

Release 1.2 adds the zero-word guard (specification, Early stop and Release
1.2) as an ECO on the layout of release 1.1, and mends two faults of the
scheduler: SNAPSHOT and STATUS.late report only a snapshot that is taken,
and a STOP during a copy no longer fires the bank's assertion in
simulation. Pins, outline, supply and the timing arcs of the models are
unchanged: the LEF holds the lines of release 1.1's, with the supply pins
written first, and the Liberty models have the same pins and arcs, with
values that differ by the measured delays. Software and test see the
following.

============================  ========================  ========================
item                          release 1.1               release 1.2
============================  ========================  ========================
ID register                   0x7DEC0100                0x7DEC0102 (register
                                                        map revision 2)
CHECKPOINT                    23:0 beat count           23:0 beat count, 24
                                                        ACCEPT_ZERO
STATUS                        bits 11:0                 bit 12 zero added
insertion, slow corner        2.2479 ns (``clk``),      2.2493 ns (``clk``),
                              0.6979 ns (``apb_pclk``)  0.7052 ns (``apb_pclk``)
insertion, fast corner        1.0130 ns (``clk``),      1.0135 ns (``clk``),
                              0.3014 ns (``apb_pclk``)  0.3039 ns (``apb_pclk``)
core chains                   1,791 or 1,792 flops      1,791 to 1,793 flops
apb_pclk chain                344 flops                 347 flops
flops in the chains           27,214                    27,225
============================  ========================  ========================

Software writes ACCEPT_ZERO = 0 with every checkpoint before the last
repetition of a block has been combined, and 1 with the checkpoint after
it. A zero pass at an early checkpoint is then rejected (STATUS.zero reads 1
and the decode goes on), so a checkpoint set too early no longer ends the
block with false bits, while a transport block of all zeros still passes at
its last checkpoint. Software that reads ID can tell the two releases apart
by bits 7:0.

The new flops are in the chains, so test patterns must be generated again
from the release 1.2 netlist and chain report.

Outline and pins
----------------

===============  ===========================================================
item             value
===============  ===========================================================
die              3,055.20 by 1,908.90 um (5.832 mm2), long side east to west
origin           lower-left corner of the die, (0, 0)
LEF              ``MACRO tdec``, ``CLASS BLOCK``, ``FOREIGN tdec 0 0``,
                 ``SIZE 3055.2 BY 1908.9``
DEF              ``DIEAREA ( 0 0 ) ( 3055200 1908900 )``, 1,000 units per um
GDS              top cell ``tdec``, bounding box (0, 0) to (3,055.20, 1,908.90)
core rows        (20.16, 22.68) to (3,035.04, 1,886.22)
orientation      R0 (north up), as delivered
===============  ===========================================================

The macro is placed in R0. The edges, pin layers and strap directions below
hold for R0, and the read-back of the views (``make check-views``) places the
macro in R0 at the origin of its top. A mirror or a rotation would move the
interfaces off the edges that the floorplan gives them (specification, section
Floorplan). A quarter turn would also turn the Metal3 edge pins and the
TopMetal1 straps across their layers' routing direction.

Each signal pin is one rectangle at the die edge, 0.72 um deep and 0.20 um
wide: on Metal3 at the west and east edges and on Metal4 at the north edge.
The south edge has no pin. Positions below are pin centres along the edge
(y on the west and east edges, x on the north edge), read from the abstract
``build/views/tdec.lef``. Each AXI master pin lies level with its slave twin.
Neighbouring pins are 2.52 or 2.94 um apart on the west and east edges, and
10.08 or 10.56 um apart on the north edge, with two gaps of 20.64 um among the
APB pins.

================  =============================  =====  ======  ===========  ======================
interface         ports                          edge   layer   pins         centres (um)
                                                                (in / out)
================  =============================  =====  ======  ===========  ======================
soft input        ``s_soft_*``                   west   Metal3  33 / 1       y 1,585.50 to 1,674.96
AXI slave         ``s_axi_*``                    west   Metal3  200 / 82     y 822.78 to 1,582.98
AXI master        ``m_axi_*``                    east   Metal3  82 / 200     y 822.78 to 1,582.98
decoded stream    ``m_dec_*``                    east   Metal3  1 / 34       y 728.28 to 820.26
APB               ``apb_*`` but clock and reset  north  Metal4  54 / 34      x 1,629.12 to 2,556.48
clocks            ``clk``, ``apb_pclk``          north  Metal4  2 / 0        x 2,567.04 to 2,577.60
resets            ``rst_n``, ``axi_aresetn``,    north  Metal4  3 / 0        x 2,587.68 to 2,608.80
                  ``apb_presetn``
test controls     ``scan_en``, ``test_mode``     north  Metal4  2 / 0        x 2,618.88 to 2,629.44
stop and status   ``stop_req``, ``status_*``     north  Metal4  0 / 5        x 2,640.00 to 2,681.76
scan chains       ``scan_in[15:0]``,             north  Metal4  16 / 16      x 2,691.84 to 3,014.88
                  ``scan_out[15:0]``
================  =============================  =====  ======  ===========  ======================

The west edge holds 316 pins, the east edge 317 and the north edge 132. On the
north edge ``scan_in[0]`` to ``scan_in[15]`` come first from west to east,
then ``scan_out[0]`` to ``scan_out[15]`` from x 2,858.88 um.

The inputs were timed with an ``sg13g2_buf_4`` driving each of them and the
outputs with a load of 15 fF. The timing models allow at most 0.6 ns of transition at
any pin (specification, Design limits) and 0.3 pF of load on an output. The
abstract gives the antenna data of each pin (gate area and partial metal area
inside the block) for the chip's antenna check.

Clocks
------

=========  =========  ==========  ==============================================
clock      port       period      domain
=========  =========  ==========  ==============================================
core       clk        7.8125 ns   every unit but the APB slave
APB        apb_pclk   25 ns       APB slave and its registers, asynchronous to
                                  ``clk``
scan       both       40 ns       mode ``shift``, both clocks at 25 MHz
=========  =========  ==========  ==============================================

The two clocks need no phase relation in either mode. Inside the block,
paths were timed with a setup uncertainty of 0.25 ns and a hold uncertainty
of 0.05 ns on ``clk`` (0.75 ns and 0.05 ns on ``apb_pclk``), so the jitter of
the clock delivered to each port must stay within these figures.

Each clock reaches the registers through the block's clock tree. The insertion
delay, the mean arrival of the clock at the registers after its edge at the
port, was measured on the routed layout with its extracted parasitics by
``make views`` and is written at the head of both hand-off SDC files
(``build/views/tdec_func.sdc``, ``tdec_shift.sdc``). Both modes give the same
figures.

======================  ==========  ==========
corner                  clk         apb_pclk
======================  ==========  ==========
slow (1.08 V, 125 C)    2.2479 ns   0.6979 ns
fast (1.32 V, -40 C)    1.0130 ns   0.3014 ns
======================  ==========  ==========

Port budgets count from the mean arrival of the clock at the registers, not
from the clock port. An input budget is the time after the clock edge at the
block's registers by which the input must be stable at the pin, and an output
budget is the time that the chip may take from the pin to its capturing
register, whose clock edge is taken at the same instant. The hand-off SDC
states the same budgets against the clock port, so there each input delay is
the budget plus the insertion and each output delay the budget less the
insertion. For the soft input at the slow corner, for example, the input
delay is 3.5 + 2.2479 = 5.7479 ns and the output delay of ``s_soft_tready``
3.5 - 2.2479 = 1.2521 ns. The variable ``tdec_corner`` (``slow`` by default,
or ``fast``) chooses the corner when the file is read.

======================================  ========  ========  ========
ports                                   clock     input     output
======================================  ========  ========  ========
``s_soft_*``                            clk       3.5 ns    3.5 ns
``s_axi_*``                             clk       4.3 ns    4.3 ns
``m_axi_*``                             clk       3.9 ns    3.9 ns
``m_dec_*``                             clk       3.1 ns    3.1 ns
``stop_req``, ``status_*``              clk                 3.1 ns
``apb_*``                               apb_pclk  12.5 ns   12.5 ns
``scan_en``, ``test_mode``              clk       3.1 ns
``scan_in[14:0]``, ``scan_out[14:0]``   clk       3.1 ns    3.1 ns
``scan_in[15]``, ``scan_out[15]``       apb_pclk  3.1 ns    3.1 ns
every port but the clocks, ``shift``    either    10 ns     10 ns
======================================  ========  ========  ========

The hold budgets (``-min``) are 0 ns on all ports, so an input must hold its
value until the clock edge reaches the block's registers. For the chip's clock
tree, the ``clk`` and ``apb_pclk`` pins of the block are sinks with the
insertion above behind them. Balanced that much earlier than the chip's own
registers, they clock the block's registers together with the chip's, and the
budgets then hold as stated.

The registers at the ports lie close to the mean arrival. After the clock
tree was built (``make cts``, ``build/flow/reports/5_cts_clock_spread.rpt``,
estimated wires), their arrival was spread as follows. The block's timing
covers this spread, and sign-off's clocks check holds it within 0.5 ns for
``clk`` and 0.75 ns for ``apb_pclk`` of the mean.

==========  ======  ===============  ==================  ===============
clock       corner  port registers   arrival             mean of all
                                                         registers
==========  ======  ===============  ==================  ===============
clk         slow    1,048            2.251 to 2.348 ns   2.304 ns
clk         fast    1,048            1.091 to 1.188 ns   1.144 ns
apb_pclk    slow    142              0.678 to 0.728 ns   0.712 ns
apb_pclk    fast    142              0.300 to 0.323 ns   0.313 ns
==========  ======  ===============  ==================  ===============

Through the ports, the block meets its budgets with the following worst
slack, read flat on the final netlist with the corner's parasitics and the
functional hand-off SDC (``make check-views``,
``build/checks/views/check.log``).

======  ============  ========  ======================
corner  check         slack     port
======  ============  ========  ======================
slow    input setup   1.152 ns  ``s_axi_arqos[0]``
slow    input hold    0.351 ns  ``apb_pwdata[0]``
slow    output setup  1.190 ns  ``s_axi_rdata[15]``
slow    output hold   0.377 ns  ``apb_prdata[30]``
fast    input setup   2.421 ns  ``s_axi_rready``
fast    input hold    0.106 ns  ``apb_pwdata[1]``
fast    output setup  2.487 ns  ``s_axi_rdata[15]``
fast    output hold   0.129 ns  ``apb_prdata[30]``
======  ============  ========  ======================

These readings use the flow's extraction. The whole sign-off run gave the
worst setup slack of both modes and all corners as +0.534 ns (functional
mode, slow corner) and the worst hold slack as +0.043 ns (functional mode,
fast corner).

Resets
------

Each reset is active low and belongs to one clock. It asserts asynchronously
and is released through a two-stage reset synchronizer (``tdec_reset_sync``)
of its own clock, so the logic behind it leaves reset at the second rising
edge of that clock after the release reaches the synchronizer. What a reset
of each domain alone does is given in the specification (section Clocks and
resets) and the interface specification (section Resets). No port accepts a
transfer while the logic behind it is in reset.

=================  ================  ==============================  ================================
port               synchronizer      logic reset                     ports while in reset
=================  ================  ==============================  ================================
``rst_n``          ``u_core_reset``  combiner and combining buffer,  ``s_soft_tready``,
                   on clk            loader, crossbar, banks'        ``m_dec_tvalid``, ``stop_req``
                                     registers, engines, early-stop  and ``status_*`` at 0, and an
                                     unit, scheduler, and the core   APB command ends with
                                     side of the APB crossings       ``apb_pslverr``
``axi_aresetn``    ``u_axi_reset``   both pass-through slices        every valid and ready output of
                   on clk                                            ``s_axi_*`` and ``m_axi_*`` at
                                                                     0, also in the first cycle after
                                                                     the logic leaves reset, at the
                                                                     second clk edge after the
                                                                     release at the port; a transfer
                                                                     presented in that cycle is
                                                                     accepted in the next
``apb_presetn``    ``u_apb_reset``   APB slave and its registers     ``apb_pready`` at 0
                   on apb_pclk
=================  ================  ==============================  ================================

The SRAM contents are not reset. A core reset keeps the APB configuration,
and an APB reset leaves a running decode to finish with the configuration it
captured at START.

In functional operation each reset port has no input delay. The constraints
bound its delay to the synchronizer to 7.8 ns (``set_max_delay 7.8
-ignore_clock_latency``) and remove the hold check (``set_false_path -hold``),
and the hand-off SDC keeps both lines. The timing models carry the bound as a
setup arc of the reset against its own clock (``rst_n`` and ``axi_aresetn``
against ``clk``, ``apb_presetn`` against ``apb_pclk``). At the slow corner the
block reading of ``make check-views`` leaves 6.06 ns of the bound on
``rst_n``, 7.08 ns on ``axi_aresetn`` and 7.28 ns on ``apb_presetn``.

The chip must provide the following.

* Each reset may be asserted at any time and alone, with the other domains
  running, and the three may be released in any order.
* The release needs no timing against the clock. At the chip level each reset
  net needs only a bound on its delay, as in the hand-off SDC, and no hold
  check.
* The domain's clock must run for two rising edges after the release before
  its logic leaves reset. Assertion needs no clock.
* A reset must be free of glitches, because any low pulse that reaches a
  synchronizer resets its domain.
* ``test_mode`` must be 0 in functional operation. In test mode each reset
  goes from its port to the registers directly, bypassing the synchronizer,
  and mode ``shift`` times the resets as inputs with the 10 ns budget.

Supply
------

The supply pins are vertical TopMetal1 straps, 4.0 um wide, that run the full
height of the die from y = 0 to y = 1,908.90 um. The two rails alternate, each
at a pitch of 72.96 um, so a VDD strap lies 36.48 um east of each VSS strap.
Strap k of a rail has its centre at the first centre plus 72.96 k um. The
abstract lists each strap as a rectangle of its pin, and
``signoff/tdec.power.toml`` lists the same centres as feed points.

=====  ======  ============  =============  ========  ========
rail   straps  first centre  last centre    pitch     width
=====  ======  ============  =============  ========  ========
VSS    42      x 38.40 um    x 3,029.76 um  72.96 um  4.0 um
VDD    41      x 74.88 um    x 2,993.28 um  72.96 um  4.0 um
=====  ======  ============  =============  ========  ========

The chip feeds the block from its TopMetal2 straps where they cross the
block's TopMetal1 straps. It must feed every strap of both rails at least at
both ends, at the north and south edges of the die, as the specification
(section Power grid) requires. The static drop is judged with these feed
points only, 1 um inside the die edge (82 points on VDD and 84 on VSS). Each
further crossing lowers the drop.

The current per rail is the functional power at the typical corner divided by
the supply of 1.20 V. The Liberty models of the block carry no power data.

==============================  ===================  ===========================
figure                          functional, 128 MHz  scan shift, 25 MHz
==============================  ===================  ===========================
power, typical corner           140.23 mW            69.10 mW (estimate)
current per rail                116.9 mA             57.6 mA (estimate)
mean current a strap, VDD/VSS   2.9/2.8 mA           1.4/1.4 mA (estimate)
static drop, VDD                4.74 mV, 0.395%      2.57 mV, 0.214% (estimate)
static drop, VSS                4.54 mV, 0.378%      2.36 mV, 0.197% (estimate)
==============================  ===================  ===========================

The functional figures come from the power and ir checks of the whole
sign-off run of release 1.1 (run record Release 1.1: register clock gating),
on the bench's sustained workload. The shift figures come from
``make shift-power`` on the layout of the release commit (see Test).

The drop limit is 3% of the supply on each rail (36 mV at 1.20 V). The
specification (section Power grid) gives all of it to this level. The block's
drop is judged from ideal supplies at the feed points, and the drop of the
chip's grid up to those points adds to it.

Layers and keep-outs
--------------------

Inside the block, signals route on Metal2 to Metal5, with Metal1 for pin
access only. The standard-cell rails are on Metal1, the grid straps on Metal5
(horizontal, 2.4 um at a pitch of 60.48 um) and TopMetal1 (the supply pins
above), and the SRAM supply pins on Metal4. TopMetal2 holds no shape of the
block and is free for the chip over the whole block, for power straps and
for signal routing. The abstract obstructs the other layers as follows.

==========  ==============================================================
layer       obstruction in the abstract
==========  ==============================================================
Metal1      the whole die
Metal2      the whole die
Metal3      the whole die, except a strip 1.32 um deep along the west and
            east edges, where the obstruction stops 0.6 um short of each pin
Metal4      the whole die, except a strip 1.32 um deep along the north edge,
            where the obstruction stops 0.6 um short of each pin
Metal5      the whole die
TopMetal1   the whole die, except the 83 straps and 1.64 um on either side
            of each
TopMetal2   none
==========  ==============================================================

The chip therefore reaches the pins from outside the outline on Metal3 and
Metal4, and the straps from TopMetal2 through TopVia2. Over the block it
places nothing on Metal1 to TopMetal1 but the fill of the merged layout (see
Metal density).

Test
----

==================  ====================================================
port                use in test
==================  ====================================================
``test_mode``       1 throughout test: each reset comes from its port and
                    the SRAMs are disabled
``scan_en``         1 while the chains shift, which opens every clock gate,
                    and 0 for capture
``scan_in[i]``      input of chain i (0 to 15)
``scan_out[i]``     output of chain i
==================  ====================================================

All flops are scan flops. The chains were stitched by placement and are
given by ``build/flow/reports/4_place_scan.rpt`` (``make place``). No chain
crosses a clock domain, and no chain ends on the first stage of a
synchronizer.

========================================  ==========  ===============
chains                                    clock       flops in each
========================================  ==========  ===============
0, 2, 3, 5, 6, 8, 9, 11, 12, 14           clk         1,791
1, 4, 7, 10, 13                           clk         1,792
15                                        apb_pclk    344
========================================  ==========  ===============

The chains hold 27,214 flops. In mode ``shift``, ``scan_en`` and
``test_mode`` are 1, the three resets are held high, and both clocks run at
40 ns (25 MHz). Filling the longest chain takes 1,792 cycles, 71.7 us. In
the sign-off run of release 1.1, ``make scan-flush`` shifted random data
through all 16 chains of the final netlist and checked each bit leaving a
chain (1,809 or 1,810 bits of each core chain and 3,257 of chain 15), with no
wrong bit. The bench of ``make shift-power`` makes the same check while it
records the shift activity.

The test pin (SCE) of every clock gate, the 8 unit gates and the 2,735
register gates alike, is driven by ``scan_en``, so every gate is open while
the chains shift. In a capture cycle each gate follows its functional enable,
so a gate whose enable is low holds its flops and one whose enable is high
loads them. ``make scan-capture`` checks both cases with one capture pulse
after a shift on the final netlist.

The SRAM arrays are not reached by scan. Their enables are held low in test
mode and their BIST inputs are tied inactive inside the block, so the chip's
test program has no access to the arrays through these ports.

The shift power and its static drop are the project's estimate (``make
shift-power``, ``build/checks/shift_power/shift_power.rpt``) on the layout of
the release commit. It records 2,048 cycles of steady shifting of random data
through all chains at once, and reads the power at the typical corner (1.20 V,
25 C) with the flow's extracted parasitics. The drop is solved with the feed
points of the sign-off drop check.

=====================  ==============================
figure                 shift at 25 MHz (estimate)
=====================  ==============================
total power            69.10 mW
clock network          15.42 mW
registers              38.65 mW
combinational          14.16 mW
SRAMs (macros)         0.86 mW
energy a shift cycle   2.76 nJ
static drop, VDD       2.57 mV, 0.214%
static drop, VSS       2.36 mV, 0.197%
=====================  ==============================

The estimate leaves out the following.

* Capture cycles (``scan_en`` at 0) are not simulated.
* Glitches are not counted, because the simulation has no delays.
* The drop is static, from the mean power over the window. The peak current
  at each shift edge and the dynamic drop are not estimated.
* One corner only, the typical one, with the flow's extraction rather than
  sign-off's.
* Functional inputs are held at 0, and both clocks come from one source.
* The SRAM pins have no activity in the simulation. The macros' power comes
  from the kit's typical Liberty with the macros disabled.
* The grid analysis takes the metal of four SRAM supply pins, which no wire
  or via of the block joins, as joined to the pin's nearest metal.

The test program must keep the shift clock at or below 25 MHz, the frequency
that mode ``shift`` times, and may shift all 16 chains at once. At 25 MHz the
shift drop is below a tenth of the specification's 3% per rail, and the
shift power is below the functional power of 140 mW. Power grows
in proportion to the shift clock. Capture (``scan_en`` at 0, ``test_mode`` at
1) is not a mode of the constraints. Its paths are the functional ones, timed
at 7.8125 ns in mode ``func``, and the resets from the ports are timed in mode
``shift``. The test program must therefore capture at the shift clock, as the
specification plans no at-speed capture.

Metal density
-------------

The block holds no metal fill, and sign-off does not check its density.
``make density`` measures the drawn metal of the GDS of the release layout
(``build/flow/final.gds``, the metal of the SRAMs included) over the die and in
28 windows of 800 by 800 um at a 400 um step, against the kit's density
rules, and reports the figures without judging them
(``build/checks/density/density.rpt``).

==========  =======  ===============  ===============  ======================
layer       die      global rule      windows          windows below 25%
==========  =======  ===============  ===============  ======================
Metal1      32.50%   35 to 60%        31.9 to 34.1%    0 of 28
Metal2      17.39%   35 to 60%        9.4 to 31.7%     23 of 28
Metal3      21.90%   35 to 60%        14.5 to 35.8%    21 of 28
Metal4      18.72%   35 to 60%        7.0 to 37.3%     22 of 28
Metal5      13.43%   35 to 60%        6.8 to 21.9%     28 of 28
TopMetal1   10.87%   25 to 70%        not ruled
TopMetal2   0%       25 to 70%        not ruled
==========  =======  ===============  ===============  ======================

The global rules are M1.j and M1.k, M2.j to M5.k, TM1.c and TM1.d, and TM2.c
and TM2.d. The windowed rules M1Fil to M5Fil ask for 25% to 75% in each
window. Each layer is below its global minimum, and no layer comes near a
maximum. The least dense windows are (2,255, 1,109) to (3,055, 1,909) um on
Metal2 (9.4%), at the north-east corner, (0, 800) to (800, 1,600) um on
Metal3 (14.5%), (800, 800) to (1,600, 1,600) um on Metal4 (7.0%), and
(400, 0) to (1,200, 800) um on Metal5 (6.8%), among the banks.

The chip's fill must therefore add metal on all layers over the whole block,
running on the merged GDS so that it sees the block's shapes, and its
TopMetal2 fill or straps must bring that layer to 25%. The density of the chip
with its fill decides the rules. The block's views carry no fill, so the
capacitance that fill adds to the block's wires is in neither the hand-off
SPEF nor the timing models.

Hand-off files
--------------

The hand-off views are built by ``make views`` into ``build/views`` from the
final database of the layout of the release commit, in the release run that
``runs/`` records. The abstract and the two timing models are also committed
under ``views/`` (``make update-views``), and the built copies are equal to
them byte for byte. Sign-off's rebuilt check compares the committed files
with those built (``[[rebuilt]]`` in ``signoff/tdec.toml``). The other files
are built only.

=============================  ===================  ============  =========  ==================
file                           view                 bytes         committed  built by
=============================  ===================  ============  =========  ==================
``tdec.gds``                   layout               171,949,680   no         ``make gds``,
                                                                             ``make views``
``tdec.lef``                   abstract             393,051       yes        ``make views``
``tdec_slow_1p08V_125C.lib``   timing, slow corner  2,163,637     yes        ``make views``
``tdec_fast_1p32V_m40C.lib``   timing, fast corner  2,172,970     yes        ``make views``
``tdec.v``                     netlist              31,615,684    no         ``make views``
``tdec_slow_1p08V_125C.spef``  parasitics, slow     233,972,665   no         ``make views``
``tdec_fast_1p32V_m40C.spef``  parasitics, fast     233,972,665   no         ``make views``
``tdec_func.sdc``              constraints, func    7,632         no         ``make views``
``tdec_shift.sdc``             constraints, shift   5,109         no         ``make views``
=============================  ===================  ============  =========  ==================

* The GDS is a copy of ``build/flow/final.gds``, which ``make gds`` streams
  from the final DEF with the layouts of the kit's cells and SRAMs.
* The abstract is the macro at the die size, with the pins, straps and
  obstructions given above (``flow/views/abstract.tcl`` and
  ``flow/views/abstract.py``).
* The timing models are written for each corner from the functional
  constraints without port drivers, with the clocks propagated through the
  built tree (``flow/views/timing_model.tcl``). Each arc has an early and a
  late timing group, the area is that of the die, and there is no power data.
* The netlist is the final netlist without supply pins
  (``checks/write_netlist.tcl``).
* Each corner's SPEF is the flow's final extraction at that corner, with the
  kit's resistances and the capacitance scaled by 1.087 at the slow corner and
  0.854 at the fast one (its ``*C_UNIT`` line). These are sign-off's factors
  of 1.12 and 0.88 divided by 1.03, because on the same wires the flow's
  extraction reads about 2.6% more capacitance than sign-off's.
* Each mode's SDC is the project's constraints read on the final database,
  with the measured insertion in place of the mean-arrival helper and the
  port sets written out by name (``flow/views/handoff_sdc.tcl``).

``make check-views`` reads the views back. It places the block from its
abstract in a minimal top, reads the top with the timing model and the
functional hand-off SDC, and reads the final netlist flat with the corner's
SPEF and the same SDC. It then compares the setup and hold slack through each
of the 365 timed inputs and 372 outputs at both corners, and fails where the
two differ by more than 0.05 ns on an input or 0.02 ns on an output
(``VIEWS_INPUT_TOLERANCE``, ``VIEWS_OUTPUT_TOLERANCE`` in ``flow/config.mk``).
In the sign-off run of release 1.1 it passed
(``build/checks/views/check.log``).

======  ============  ========  ========  =====================================
corner  ports         top       block     largest difference
======  ============  ========  ========  =====================================
slow    input setup   1.1547    1.1521    -0.0226 ns at ``s_axi_bready``
slow    input hold    0.3473    0.3505    +0.0212 ns at ``s_axi_bready``
slow    output setup  1.1853    1.1900    -0.0099 ns at ``scan_out[2]``
slow    output hold   0.3812    0.3774    +0.0039 ns at ``apb_prdata[11]``
fast    input setup   2.4192    2.4211    -0.0140 ns at ``s_soft_tdata[0]``
fast    input hold    0.1032    0.1056    +0.0128 ns at ``s_axi_bready``
fast    output setup  2.4844    2.4872    -0.0034 ns at ``m_axi_arvalid``
fast    output hold   0.1311    0.1287    +0.0024 ns at ``apb_prdata[25]``
======  ============  ========  ========  =====================================

The top and block columns are the worst slack in ns. The resets are printed
and not compared, because their bound leaves out the clock tree that the
model's arcs contain. ``make test-check-views`` makes one clock-to-output arc
of the slow model 0.2 ns late, and the check must then fail on that port.

Not signed off inside the block
-------------------------------

The following are outside the sign-off of the block, or are estimates.

* The SRAMs (``RM_IHPSG13_1P_512x64_c2_bm_bist``,
  ``RM_IHPSG13_2P_512x32_c2_bm_bist``) are the kit's macros, taken as
  delivered, with the kit's GDS, LEF, Liberty and Verilog models. Sign-off's
  DRC and LVS treat them as black boxes. Their pins are compared, and spacing
  and shorts to their metal are checked, but nothing inside them. The macros
  check holds their LEF, Liberty and models to the same pins and their supply
  pins to the grid.
* The SRAMs' timing rests on the kit's Liberty. At the fast corner it is the
  kit's only fast model, at 1.32 V and -55 C, beside the cells' -40 C. Their
  power rests on the kit's typical Liberty.
* Metal density is not checked (see Metal density).
* Shift power and its drop are the project's estimate, and capture power is
  not estimated. Capture is not timed as a mode of its own (see Test).
* The static drop is judged with ideal supplies at the assumed feed points.
  Dynamic drop is not analysed, and sign-off's drop check does not judge
  current density in the grid or the wires.
* Power leaves out glitches, in the sign-off power check as in the shift
  estimate.
* The slow and fast corners' parasitics are the kit's nominal extraction with
  the capacitance scaled by 1.12 and 0.88.
* Crosstalk is not analysed, and the router adds no buffers against it.
* Sign-off's equivalence checks compare the netlists with ``scan_en`` at 0
  and leave the scan outputs out. The scan shift is covered by the project's
  scan simulation through all 16 chains (``make scan-flush``), and the clock
  gates in capture by ``make scan-capture``. In the sign-off run of release
  1.1 the next state of one flop of the final netlist, bit 6 of the CRC
  remainder (``u_es.u_crc.reg_remainder.gated.part[0].bits[6]``), was not
  proved. It was compared with the RTL in 64 random runs of 20,000 cycles
  only, with no difference. The next states of the other 27,213 registers
  were proved.
* Sign-off's crossing check searches mode ``func`` only and checks the
  structure of each crossing. The stability of the held data is left to the
  bench.
* The views were read back by the same timer that wrote them. The models
  leave out the bounds of the clock crossings, the shift mode has no timing
  model, and its hand-off SDC was read only on the block. The abstract was
  read by the top of ``make check-views`` and compared with a rebuild, but no
  route was made to its pins and it was not compared with the GDS.
* The views' parasitics are the flow's extraction, not sign-off's own. On the
  layout of release 1.1 the flow's routed slack lay within 12 ps of
  sign-off's at both corners and in both modes, and no reading of the flow
  was above sign-off's (run record Release 1.1: register clock gating).
* The views cover the slow and fast corners. Sign-off also times the typical
  corner, for which no view is delivered.
