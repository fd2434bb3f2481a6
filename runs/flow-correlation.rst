Flow timing against sign-off
============================

On the layout of 3007554 the flow's routed setup slack was +0.476 ns where
sign-off read +0.356 ns, and its fast-corner hold slack in the shift mode
+0.104 ns where sign-off read +0.059 ns. Both readings time the same
database, with the same constraints and libraries, so the difference had to
lie in the parasitics or in the timer.

Cause
-----

The flow's extraction of the routed database of 3007554 was compared net by
net with the sign-off extraction of the same layout. Total capacitance agreed
within 1.5%, but the resistance did not: the clock net ``clknet_leaf_1_clk``
had 709 ohm in the flow's file and 1,414 ohm in sign-off's, and
``clknet_leaf_33_clk`` 59 against 313 ohm. Every stage of the flow sources
the platform's layer values for the timing estimates (``set_layer_rc``),
which the database keeps in its technology, and extraction then takes its
via resistances from there: 2 ohm a cut on Via1 to Via4 where the technology
LEF gives 20. The flow also read the one nominal file in every scene, while
sign-off scales the extracted capacitance by 1.12 at the slow corner (max RC)
and by 0.88 at the fast corner (min RC), leaving resistance as extracted.

A script on the routed database of 3007554 timed each change alone. With the
technology LEF's resistances restored before extraction, the clock nets'
resistance matched sign-off's within 1% (1,411 and 311 ohm).

Fix
---

``extract_corners`` in ``flow/scenes.tcl`` takes the layer and via
resistances back from the technology LEF, extracts, restores the estimates'
values for any later repair, and reads the extraction in each scene with the
capacitance of its corner (``EXTRACTION_CAP_SCALE_SLOW`` and ``_FAST`` in
``flow/config.mk``). The detailed-route and final stages use it, and write
``final_slow.spef`` and ``final_fast.spef`` beside the nominal file.

Before and after
----------------

The fixed flow was run from the clock tree on the netlist and placement of
3007554 (``make final``, 8 threads). Its hold repair on extracted wires added
no buffer, so the final database is the layout of 3007554 and the sign-off
figures of ``packed-signoff.rst`` apply to it unchanged. Slack in ns:

=====================  ===========  ===========  ==========  =========  ===========
scene, check           flow before  capacitance  resistance  flow      sign-off
                                    scaled only  only        after
=====================  ===========  ===========  ==========  =========  ===========
func slow, setup       +0.476       +0.203       +0.440      +0.163     +0.356
func slow, hold        +0.172       +0.226       +0.186      +0.242     +0.228
func fast, setup       +2.341       +2.394       +2.296      +2.373     +2.354
func fast, hold        +0.072       +0.050       +0.059      +0.061     +0.059
shift slow, setup      +6.708       +6.685       +6.707      +6.683     +6.684
shift slow, hold       +0.308       +0.296       +0.295      +0.293     +0.308
shift fast, setup      +7.362       +7.371       +7.360      +7.369     +7.368
shift fast, hold       +0.104       +0.104       +0.059      +0.061     +0.059
=====================  ===========  ===========  ==========  =========  ===========

After the fix every reading lies within 19 ps of sign-off's, or below it.
The functional setup slack at the slow corner is the one reading far below
sign-off's, and on register endpoints alone the two agree (flow +0.384 ns,
sign-off +0.421 ns). The worst path of both is the output
``m_axi_wdata[52]``, whose budget counts from a register clock pin at the
mean arrival (``-reference_pin``). Both timers pick a pin within 3 ps of the
mean, and the launch clock agrees within 4 ps (2.236 and 2.233 ns), but
they time the reference pin differently: sign-off takes its late arrival
(2.313 ns), the flow's timer its early arrival plus the reconvergence credit
(2.088 + 0.076 ns). The flow is therefore 0.15 ns pessimistic on every port
budget counted this way at the slow corner, and repairs to it. This is left
as it is, since it errs on the safe side.

The typical corner, which sign-off also times, is not timed by the flow.
