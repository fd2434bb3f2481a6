ECO of release 1.2
==================

Release 1.2 adds the zero-word guard (specification, Early stop) and mends
two defects of release 1.1's scheduler, as one functional ECO on the routed
database of release 1.1. The RTL, model and bench changes are the patches
``eco/rtl.patch``, ``eco/model.patch`` and ``eco/tb.patch``, applied to a
copy in ``build/eco/src``. ``make eco-gds`` runs the stages below on the
release 1.1 database that make rebuilds (``build/flow/final.odb``), and
``make eco-views`` writes the views. Every figure here comes from one run of
``make eco-gds THREADS=8`` with the RTL patch of 53f0f5c on a machine of 15
cores and 48 GB, on a release 1.1 build made by ``make gds`` in the same
checkout (its LEF and Liberty byte-equal to release 1.1's views), unless a
paragraph names another run. The stage took 6 min 0 s.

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

Two defects of release 1.1, seen at the ports, are mended in the scheduler
without a new flop:

* SNAPSHOT (``reg_st_snapshot``), ``st_late`` and ``decode_accept_zero``
  loaded on every snapshot pulse of the combiner, also where a pass or a
  STOP won in the same cycle or the pulse came in the cycle after a pass.
  They now load on ``snapshot & (state_next == DRAIN)``, the snapshot that
  the scheduler takes. The loader still starts its copy state on such a
  pulse; the stop that ends the block flushes it at the next edge, so it
  reaches no register outside the loader.
* A STOP in COPY lowered ``bank_grant`` at the edge at which the loader's
  last write request was registered, so for one cycle a loader write met no
  grant, was dropped at the bank's port multiplexer and fired the bank's
  assertion. The grant is now held for that one cycle.

The release 1.1 synthesis script gives 114,959 cells and 27,225 flops for
the patched RTL, against 114,611 and 27,214 for release 1.1 (3,703,526
against 3,700,551 um2 with the SRAMs). Synthesis restructures every unit a
little, also units the patch does not touch, so the netlists are compared
by function, not by structure.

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
identical in structure                          46,261
proved equal                                    17,022
changed                                         31
new                                             22
undecided                                       0
==============================================  ======

The changed endpoints are the data inputs of 23 scheduler flops (state,
status, the half-iteration and CRC controls, ``ckpt_arm``, ``stop_req``,
``bank_grant``, ``st_late``), the enables of five scheduler register gates
(``reg_iterations``, ``reg_st_abandoned`` and the three of
``reg_st_snapshot``) and ``apb_prdata`` bits 1, 12 and 24. Their cones and
those of the 11 new flops are copied into the routed database. A copied cone
reuses an existing net only where that net is proved equal (37 candidates
refused). After the edit, the signatures of all 63,336 endpoints of the
database equal those of the patched netlist, and the 53 endpoints that the
edit built are proved equal to it. The sign-off equivalence check then
proves the final netlist against the patched synthesis.

==============================================  =========================================
cells                                           count
==============================================  =========================================
added by the copy                               283: 168 logic, 11 scan flops, 98 tap
                                                buffers, 4 clock buffers, 2 ties
removed (no load left)                          88
added by the repair                             19 buffers, and 12 copied cells resized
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
every existing cell locked: the largest move is 33.7 um, the mean 5.4 um,
and no existing cell moved. The new flops are scan flops. The 8 flops of
``clk`` go into core chains so that those stay within two flops of each
other (1,791 to 1,793), and the 3 of ``apb_pclk`` into chain 15 (347). The
86 synchronizer pairs stay together. The balance rule keeps some flops away
from their nearest chain, each behind a tap buffer.

Repair of the new nets
----------------------

Every existing cell and net is marked untouchable, and the repair of
transition, capacitance, fanout, setup and hold runs in both modes at both
corners on the new cells and nets only (design review, D21).

==================================  ============  ===========
new nets                            before        after
==================================  ============  ===========
worst transition (limit 0.6 ns)     5.353 ns,     0.522 ns
                                    24 nets over
worst capacitance                   0.222 pF      0.082 pF
setup through the edit, func slow   -3.085 ns     +0.676 ns
hold through the edit               +0.165 ns     +0.166 ns
==================================  ============  ===========

Route
-----

The wires of the 540 nets whose pins changed are removed, and an incremental
global and detailed route runs over the block (2.0 s and 1.8 s). The stage
then compares every net's wiring with release 1.1's DEF and measures the
clock spread and slack; where either misses, it routes the changed nets again
in a session of their own with every other net held as special wiring, and
splices them into the DEF (design review, D22).

The plain route met slack but moved 13 clock nets beside the new cells, and
the combining buffer's spread at the slow corner rose from 0.22096 ns, on
the limit, to 0.222 ns:

::

    func FAIL clk slow u_cbuf: 0.222 ns between gated and buffered flops, over 0.221
      (u_cbuf.rdata[82]$_DFF_PP0_/CLK against
       u_cbuf.g_macro[0].reg_mem_addr.gated.part[0].bits[0]$_DFF_PP0_/CLK)

So the held route was kept. It holds 146,843 nets as special wiring and
releases the 121 nets that run over pins of new cells, 15 clock nets among
them, and routes 661 nets in 0.8 s global and 7.2 s detailed:

=========================================  =======
nets                                       count
=========================================  =======
routed                                     661
of them listed as changed                  540
released over pins of new cells            121
removed                                    88
=========================================  =======

Router DRC, antenna and open-wire counts are 0 after both routes.

Timing and clock before and after
---------------------------------

==========================  ===========  ==============
figure (flow's extraction)  release 1.1  release 1.2
==========================  ===========  ==============
setup, func slow            +0.527       +0.503
setup, func fast            +2.350       +2.347
hold, func fast             +0.043       +0.043
setup, shift slow           +6.818       +6.494
hold, shift fast            +0.090       +0.067
clk spread, slow            0.276        0.272
widest unit, clk slow       u_cbuf 0.221 u_cbuf 0.219
apb_pclk spread, slow       0.049        0.095
==========================  ===========  ==============

``make check-clock-spread`` on the ECO database passes at both corners. The
worst setup path, from ``u_load.u_columns.seed_bit[1]`` to
``u_load.u_columns.delta[6]``, holds no new cell; it lost 24 ps through the
released clock nets near it. The shift-mode hold of apb_presetn's removal
check fell from +0.090 to +0.067 ns; the path's nets are held, so the change
comes from the copied leaf buffers on its clock.

Failed runs
-----------

* The first ECO of release 1.2, at 2c86d69, carried the zero-word guard
  without the two scheduler mends: 267 cells copied, 62 removed, 16 repair
  buffers, and the plain route kept (590 nets rewired, u_cbuf at 0.221 ns,
  setup +0.528 ns). Its sign-off run did not end. The mends replaced it.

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
