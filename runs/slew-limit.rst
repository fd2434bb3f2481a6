Trial and adoption: a design limit on transitions
=================================================

At 3007554 the worst sign-off setup paths ran through x1 cells (``a22oi_1``,
``nand2_1``, ``inv_1``) that drove 115 to 172 fF of wire at 1.2 to 1.6 ns
edges at the slow corner, on the QPP write address into bank 6 and in the
crossbar (``wire-length-trial.rst``). Only the library's own limits bound
those edges: 2.5 ns on the cells, 0.595 ns on the SRAM inputs. On the routed
database of 3007554, 16,508 pins were over 0.6 ns at the slow corner (9,323
over 0.75 ns).

Change
------

The constraints of both modes set a limit of 0.6 ns on every pin
(specification, Design limits), and repair keeps 10% of it in hand
(``SLEW_MARGIN``). The first trial (flow from synthesis, 8 threads, on the
flow of 0711e50 with the limit added) routed clean at +0.598 ns, but the
sign-off electrical check failed 10 pins at the slow corner, worst
``u_gate_engine2.u_cell/SCE`` at 0.911 ns and ``u_bank2.u_sram._197_/B1``
at 0.732 ns. All but one lie on nets behind ``test_mode``, which the flow's
timer holds constant under case analysis and so gives no slew (0.000 ns at
``rebuffer5579/Y``), while sign-off times their edge. The last one,
``u_bank2.u_sram.u_macro/B_DIN[29]`` at 0.626 ns against the SRAM's
0.595 ns, grew from the global routes to the extracted wires.

Two fixes went into the second trial. Repair after the clock tree, on global
routes and on extracted wires lifts the case analysis of ``scan_en`` and
``test_mode`` while it runs (the clock-tree stage already did so once before
the tree), and the detailed-route stage repairs slew on the extracted wires
together with hold, rerouting what it changes. The flow's reports count slew
violations with the test controls switching.

The tree builder took inverters for most of the clock tree once the limit was
set (3,843 of 4,274 cells, against none before), and its latency fell from
2.16 to 2.26 ns to 1.95 to 2.02 ns. The SRAM clock branches are taken only
from tree drivers with a rising edge, so ``clock_arrival`` now returns nothing
at a falling output.

Figures
-------

3007554 is the layout of ``packed-signoff.rst``, timed at global route with
the flow's own estimates and, routed, with the corrected extraction of
``flow-correlation.rst``. Power at global route is the timer's vectorless
estimate (input activity 0.1, slow corner), for comparison only.

===================================  ==============  ==============
figure                               3007554         slew limit
===================================  ==============  ==============
cells after synthesis                149,296         149,658
utilization at the start of place    63.04%          63.10%
global route: setup, slow            +0.603 ns       +0.551 ns
global route: hold, fast             +0.100 ns       +0.096 ns
global route: utilization            67.89%          69.28%
global route: cell area              3,033,965 um2   3,096,105 um2
global route: buffers and inverters  62,863          68,432
global route: power, vectorless      256 mW          203 mW
routed: repair buffers               0               183
routed: flow setup, slow             +0.163 ns       +0.594 ns
routed: flow hold, fast              +0.061 ns       +0.077 ns
routed: utilization                  67.90%          69.31%
sign-off setup                       +0.356 ns       +0.600 ns
sign-off hold                        +0.059 ns       +0.077 ns
sign-off electrical                  19 of 19        19 of 19
===================================  ==============  ==============

The sign-off figures of the second trial come from ``signoff run --only
slack,electrical`` on its routed layout. Setup gains 0.24 ns at sign-off,
and the worst path is now the registered SRAM read of bank 4
(``u_bank4.u_sram.u_macro/A_DOUT[31]`` to ``u_bank4.a_q[31]``), which the
plan expects to bind. Output setup rose from +0.356 to +1.541 ns. The cost is
2.0% of cell area and 1.4 points of routed utilization. The vectorless power
estimate fell by a fifth, mostly in the flops' internal power and the clock
tree, as sharper edges cost less internal energy; the workload power of the
whole sign-off run is the figure that counts.

The limit is adopted. The flow's own routed readings now lie within 6 ps of
sign-off's (setup +0.594 against +0.600, hold +0.077 against +0.077 ns).
