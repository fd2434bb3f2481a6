First routed layout and GDS
===========================

The flow at commit 0a2c21b from placement through the clock tree, global and
detailed routing, fill and the GDS, at full size on 8 threads: clock tree
187 s, global route 40 s, detailed route 55 s, final database 23 s, GDS 36 s.

Clock tree
----------

The tree has 4,207 buffers. The SRAM clock pins were taken off the clock
before the tree was built and hung on an earlier tap after it, so that each
SRAM is clocked about 0.4 ns ahead of the registers that capture its data
(from the stage's SRAM clock report, slow corner)::

    sram                         sram_ns  capture  advance
    u_cbuf.u_cbuf_odd.u_macro      1.769    2.204    0.435
    u_cbuf.u_cbuf_even.u_macro     1.842    2.226    0.384
    u_bank7.u_sram.u_macro         1.848    2.251    0.403
    u_bank5.u_sram.u_macro         1.851    2.284    0.433
    u_bank3.u_sram.u_macro         1.785    2.268    0.483

The 27,095 core registers arrive between 2.165 and 2.327 ns at the slow
corner (mean 2.205), the 1,344 port registers within -0.039 and +0.053 ns of
the mean.

Timing by stage
---------------

Worst slack in ns from the flow's own timing after each stage, setup and hold
at the slow and the fast corner of the functional mode:

=============  ===========  ==========  ==========  ==========
stage          setup slow   setup fast  hold slow   hold fast
=============  ===========  ==========  ==========  ==========
placement      +0.318       --          -0.329      --
clock tree     +0.520       +2.135      +0.227      +0.100
global route   +0.623       +2.215      +0.153      +0.051
routed         +0.599       +2.341      +0.185      +0.067
=============  ===========  ==========  ==========  ==========

Hold at placement was with ideal clocks; the SRAM-input misses there (design
review D10) were taken by the early SRAM branch and the repair after the tree.
Global routing left no congested gcell edge; 22 antenna diodes were placed,
and detailed routing ended with 0 router violations and 0 antenna
violations. Utilization is 67.9% with 167,601 fill cells.

Sign-off checks on the routed layout
------------------------------------

The sign-off command, run on this layout with ``--only`` for placement, grid,
antenna, macros, routing, slack, clocks and electrical, passed every check but
electrical on the first attempt. The misses were::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_gate_load.u_cell/SCE 2.855 ns (at most 2.507)
    fail port_buffers: 136 ports meet logic with no buffer or pad between

The test-mode net then got a buffer tree and every switching port a buffer,
and electrical passed (19 of 19), with the slack check at +0.340 ns setup and
+0.056 ns hold.

A whole run of the command was started on this layout twice. Both were
stopped by the machine running out of memory while other runs and an
equivalence check shared it, after slack, corners, antenna, placement, grid
and macros had passed. The whole run is still open.
