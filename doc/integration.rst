Colonial-TDEC integration notes
===============================

Colonial-TDEC is placed on the modem die as one hard macro of 3,145.44 by
1,969.38 um. Its supply pins are the TopMetal1 straps of both rails, and
TopMetal2 is left to the chip. This document states what the chip and its
test program must provide beyond the ports of the interface specification.
Figures come from the routed layout of commit 3007554.

Supply
------

The chip feeds the block from its TopMetal2 straps where they cross the
block's TopMetal1 straps, at least at both ends of every strap of both rails,
as the specification's section Power grid states. The static drop was judged
with exactly those feed points.

Scan test
---------

The sixteen chains shift with ``scan_en`` and ``test_mode`` at 1 and both
clocks at 40 ns. In test mode the clock gates are open and every SRAM is
disabled. The project's estimate for steady shifting of random data through
all chains at once (``make shift-power``, ``runs/shift-power.rst``) is:

=====================  =================================
figure                 shift at 25 MHz, typical corner
=====================  =================================
power                  70.8 mW
static drop, VDD       3.47 mV (0.29%)
static drop, VSS       3.71 mV (0.31%)
=====================  =================================

This is 0.39 of the power of the functional workload at 128 MHz, and the drop
is well within the specification's 3% per rail. The test program must keep
the shift clock at or below 25 MHz. All sixteen chains may shift together.
Power rises in proportion to the shift clock and would reach the functional
183 mW at about 65 MHz. Capture cycles were not estimated.

Metal density
-------------

The block holds no metal fill, and its density is not signed off. The chip's
fill must complete it, running on the merged GDS so that it sees the block's
own shapes. ``make density`` measures the block's drawn metal over the die
and in 800 by 800 um windows at a 400 um step against the kit's density
rules:

==========  =======  ============  =============  ==========================
layer       density  global rule   windows        windowed rule
==========  =======  ============  =============  ==========================
Metal1      31.9%    35 to 60%     30.9 to 33.2%  25 to 75% (M1Fil.h, .k)
Metal2      17.3%    35 to 60%     9.6 to 31.9%   25 to 75% (M2Fil.h, .k)
Metal3      21.9%    35 to 60%     14.0 to 35.9%  25 to 75% (M3Fil.h, .k)
Metal4      19.1%    35 to 60%     8.1 to 37.7%   25 to 75% (M4Fil.h, .k)
Metal5      15.3%    35 to 60%     8.0 to 25.8%   25 to 75% (M5Fil.h, .k)
TopMetal1   10.8%    25 to 70%     not ruled      --
TopMetal2   0%       25 to 70%     not ruled      --
==========  =======  ============  =============  ==========================

The global rules are M1.j and M1.k, M2.j to M5.k, TM1.c and TM1.d, and TM2.c
and TM2.d. Every layer is below its global minimum, and 23, 20, 22 and 27 of
the 28 windows are below 25% on Metal2 to Metal5. No layer comes near a
maximum. The least dense windows lie in the north-east corner (Metal2 9.6%,
Metal3 14.0%), in the north strip on Metal4 (8.1%) and in the south-east
corner on Metal5 (8.0%). The chip's fill must therefore add metal on every
layer over the whole block, and TopMetal2 fill or straps must bring that layer
to 25%. The figures of the chip as a whole, with its fill, decide the rules.
