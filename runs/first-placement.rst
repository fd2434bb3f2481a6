First placement at full size
============================

Commit e6963fe, ``make place``: floorplan from the measured area, power grid,
scan swap, global placement with timing, register copies for the fanout cap,
scan stitching and detailed placement, at the slow corner with scan flops,
clock gates, 5% derates and the clock uncertainty in, clocks still ideal.

Figures from the stage reports::

    utilization at start   63.00 % (target 63 %)
    utilization now        65.62 %
    setup WNS              0.318 ns
    setup TNS              0.000 ns
    hold WNS               -0.329 ns (ideal clocks)
    hold TNS               -8.770 ns (ideal clocks)

The worst setup path is the read of bank 5 into its capture register: 6.91 ns
of SRAM clock-to-output against 7.23 ns required. It has no logic to remove.
The planned early SRAM clock (about 0.4 ns, applied with the clock tree) gives
it the margin it needs once the tree is built.

The hold misses all end at SRAM data and address pins (the worst from the
combining buffer's write-data register into ``u_cbuf_even``), as design
review D10 foresaw. They are left for the clock tree stage, where the early
SRAM clock and hold buffers in the channels take them.

Global placement ended at an overflow of 0.098. A trial global route left 5
gcell edges over the adjusted capacity by 5 tracks, each with free tracks
beside it.

Scan: 15 core chains of 1,806 or 1,807 flops and one APB chain of 344. The
fanout cap needed 225 register copies made from placement (the engines'
buffer-write enables at up to 36 sinks, the boundary commits at 49, the
loader's table index at 52); afterwards no flop in the engines, loader or
crossbar drives more than 29 sink pins.

Region densities against the 63% budget of design review D3:

==================  =========
region              density
==================  =========
west column         67.9%
channels 0 to 3     71.9, 69.0, 57.7, 66.5%
band above pairs    68.2, 67.5, 68.9, 68.2%
east column         69.8%
north strip         67.8%
==================  =========

Every region lies 4 to 9 points above its budget, because repair and the
register copies raised the utilization from 63.0% to 65.6%, and the channels
hold the capture registers and the SRAM-side logic as planned. The placer did
not put each engine above its own bank pair; no fences were used, so the
unit-to-region plan of D3 is reported here and not enforced.

The sign-off command's early checks (lock, sdc, constrained, exceptions) on
this placed DEF pass in both modes at three corners: 165,620 timed endpoints,
14 exceptions covering 914 endpoints, the longest bound 7.8 ns.

Not run at this stage: clock tree, routing, extraction, the fast corner.
