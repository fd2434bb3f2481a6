ECO of release 1.2
==================

Release 1.2 adds the zero-word guard (specification, Early stop) as a
functional ECO on the routed database of release 1.1. The RTL, model and
bench changes are the patches ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/tb.patch``, applied to a copy in ``build/eco/src``. ``make eco-gds``
runs the stages below on the release 1.1 database that make rebuilds
(``build/flow/final.odb``), and ``make eco-views`` writes the views. Every
figure here comes from one run of ``make eco-gds THREADS=8`` at 2c86d69 on a
machine of 15 cores and 48 GB, on a release 1.1 build made by the CI run
of c04dadd (its LEF and Liberty byte-equal to release 1.1's views), unless a
paragraph names another run.

Patch and synthesis
-------------------

The patch adds 11 flops, each with a multiplexer (no new group reaches four
flops under one enable), and widens no gated register:

==============================================  ========  =====================================
register                                        clock     holds
==============================================  ========  =====================================
``u_apb.u_slave.accept_zero``                   apb_pclk  CHECKPOINT bit 24
``u_apb.u_slave.cmd_hold_accept_zero``          apb_pclk  the held command's flag (no reset)
``u_apb.u_slave.copy_zero``                     apb_pclk  STATUS.zero on the APB side
``u_apb.u_core_side.cmd_accept_zero``           clk       the flag captured with the command
``u_apb.u_core_side.status_hold_zero``          clk       STATUS.zero in the status copy (no
                                                          reset)
``u_sched.ckpt_accept_zero``                    clk       the flag of the last checkpoint
                                                          command
``u_sched.decode_accept_zero``                  clk       the flag of the running decode
``u_sched.st_zero``                             clk       STATUS.zero
``u_comb.checkpoint_accept_zero``               clk       the armed checkpoint's flag
``u_comb.snapshot_accept_zero``                 clk       the flag of the checkpoint that fired
``u_es.crc_nonzero``                            clk       the zero record
==============================================  ========  =====================================

The flag follows the armed count into the combiner and is taken at the
snapshot, because the scheduler registers ``ckpt_arm`` a cycle before the
combiner's count changes: a snapshot in that cycle belongs to the earlier
checkpoint.

The release 1.1 synthesis script gives 114,647 cells and 27,225 flops for
the patched RTL, against 114,611 and 27,214 for release 1.1 (+482 um2 of
cells). Synthesis restructures every unit a little (about 100 cells up or
down in units the patch does not touch), so the netlists are compared by
function, not by structure.

Cones copied
------------

``flow/eco/cones.py`` pairs the registers of the release and patched
netlists by name and compares every endpoint (flop data and reset pins,
clock gate enables, SRAM inputs, outputs) by 4,096 random patterns on the
Liberty functions of its cone, with registers, ports, SRAM outputs and ties
as leaves. A difference marks the endpoint changed. An endpoint counts as
unchanged only where its cone is structurally identical or an equivalence
proof (ABC's ``cec`` in Yosys) shows it equal; an unproved one counts as
changed.

==============================================  ======
endpoints                                       count
==============================================  ======
identical in structure                          46,837
proved equal                                    16,451
changed                                         26
new                                             22
undecided                                       0
==============================================  ======

The changed endpoints are the data inputs of 21 scheduler flops (state,
status, the half-iteration and CRC controls, ``ckpt_arm``, ``stop_req``),
the enables of two scheduler register gates (``reg_iterations``,
``reg_st_abandoned``) and ``apb_prdata`` bits 1, 12 and 24. Their cones and
those of the 11 new flops are copied into the routed database. A copied cone
reuses an existing net only where that net is proved equal (54 candidates
refused). After the edit, the signatures of all 63,336 endpoints of the
database equal those of the patched netlist, and the 48 endpoints that the
edit built are proved equal to it. The sign-off equivalence check then
proves the final netlist against the patched synthesis.

==============================================  =========================================
cells                                           count
==============================================  =========================================
added by the copy                               267: 157 logic, 11 scan flops, 93 tap
                                                buffers, 4 clock buffers, 2 ties
removed (no load left)                          62
added by the repair                             16 buffers, and 7 copied cells resized
existing cells moved or resized                 0
==============================================  =========================================

A new load more than 40 um from an existing net is fed through a tap
buffer placed at the net, so that no existing driver sees the new wire. In
11 cases the existing net already had eight loads, and one of its input pins
moved onto the tap buffer. A new flop joins the nearest clock leaf of its
gate or root that drives flops only (a leaf that also drives register gates
is balanced early for them). Where no such leaf within reach had room for a
ninth load, a copy of the leaf buffer was placed on the same parent net (four
copies, one of them ``sg13g2_buf_16``).

Placement and scan
------------------

New cells are placed at the centre of their connections and legalized with
every existing cell locked: the largest move is 33.7 um, the mean 5.6 um,
and no existing cell moved. The new flops are scan flops. The 8 flops of
``clk`` go into core chains so that those stay within two flops of each
other (1,791 to 1,793), and the 3 of ``apb_pclk`` into chain 15 (347). The
86 synchronizer pairs stay together. The balance rule keeps three flops away
from their nearest chain, with 1,028, 461 and 294 um of extra scan wire, each
behind a tap buffer.

Repair of the new nets
----------------------

Every existing cell and net is marked untouchable, and the repair of
transition, capacitance, fanout, setup and hold runs in both modes at both
corners on the new cells and nets only (design review, D21).

==================================  ============  ===========
new nets                            before        after
==================================  ============  ===========
worst transition (limit 0.6 ns)     3.451 ns,     0.519 ns
                                    22 nets over
worst capacitance                   0.191 pF      0.081 pF
setup through the edit, func slow   -3.219 ns     +0.872 ns
hold through the edit               +0.166 ns     +0.166 ns
==================================  ============  ===========

Route
-----

The wires of the 499 nets whose pins changed are removed, and an incremental
global and detailed route runs over the block (4.2 s each; the stage takes
63 s with its readings). The stage then compares every net's wiring with
release 1.1's DEF and measures the clock spread and slack; where either
misses, it routes the changed nets again in a session of their own with
every other net held as special wiring, and splices them into the DEF
(design review, D22). Here the plain route was kept:

=========================================  =======
nets                                       count
=========================================  =======
rewired                                    590
of them listed as changed                  499
others moved by the router                 91
others that are clock nets                 6
removed                                    62
=========================================  =======

The six clock nets that the router touched are leaf and trunk nets near the
new cells (for example ``clknet_0_u_apb_u_slave_reg_checkpoint__01_``).
Router DRC, antenna and open-wire counts are 0.

Timing and clock before and after
---------------------------------

==========================  ===========  ==============
figure (flow's extraction)  release 1.1  release 1.2
==========================  ===========  ==============
setup, func slow            +0.527       +0.528
setup, func fast            +2.350       +2.350
hold, func fast             +0.043       +0.043
setup, shift slow           +6.818       +6.572
hold, shift fast            +0.090       +0.066
clk spread, slow            0.276        0.274
widest unit, clk slow       u_cbuf 0.221 u_cbuf 0.221
apb_pclk spread, slow       0.049        0.098
==========================  ===========  ==============

``make check-clock-spread`` on the ECO database passes at both corners; the
combining buffer stays at 0.221 ns (the limit). The shift-mode hold of
apb_presetn's removal check fell from +0.090 to +0.066 ns; the path's nets
are held, so the change comes from the copied leaf buffers on its clock.

Failed runs
-----------

* The first runs on the release RTL patch joined new flops to the leaf
  nearest to them, which drove register gates: the clock spread reached
  0.330 to 0.348 ns in u_es, u_sched and u_apb at the slow corner, and the
  held-wire route did not recover it (0.2213 ns in u_cbuf, setup +0.495).
  The leaf choice now takes leaves of flops only.
* The held-wire route, tried on a smaller edit of 67 cells, failed first
  with 25 pins of new cells without access, because existing wires ran over
  them; nets over new pins are now released. Held clock trunks lost their
  extra spacing until obstructions restored it.

Not run or open
---------------

* The antenna repair rounds of the route stage never ran, as no route left a
  violation.
* Removed registers, register copies, new clock gates and changes on output
  ports do not occur in this patch, so those paths of the stage are untried.
