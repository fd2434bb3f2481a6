Hand-off views and their read-back
==================================

The hand-off views of the layout of commit 3007554 were built by
``make views THREADS=4`` from its final database (``build/flow/final.odb``),
with the flow stages up to date, and read back by ``make check-views``.
The scripts are those of branch ``views`` up to commit d122bf0. The build
took 43.3 s (101 s of processor time, 1.3 GB at most) from an empty
``build/views``, and the read-back 4.8 s once the views were built. Two
builds gave byte-equal files.

Views
-----

==================  ==============================  ============  =========
view                file                            bytes         committed
==================  ==============================  ============  =========
layout              ``tdec.gds``                    206,049,850   no
abstract            ``tdec.lef``                    367,405       yes
timing, slow        ``tdec_slow_1p08V_125C.lib``    2,373,633     yes
timing, fast        ``tdec_fast_1p32V_m40C.lib``    2,381,812     yes
netlist             ``tdec.v``                      35,657,977    no
parasitics, slow    ``tdec_slow_1p08V_125C.spef``   286,058,313   no
parasitics, fast    ``tdec_fast_1p32V_m40C.spef``   286,058,313   no
constraints, func   ``tdec_func.sdc``               7,493         no
constraints, shift  ``tdec_shift.sdc``              4,995         no
==================  ==============================  ============  =========

All are built into ``build/views``. The abstract and the two timing models
are also committed under ``views/`` (``make update-views``) and listed as
``[[rebuilt]]`` entries in ``signoff/tdec.toml``. ``signoff run
signoff/tdec.toml --only rebuilt`` passed 3 of 3 items on them.

The GDS is a copy of the flow's ``final.gds``. The netlist is written by
``checks/write_netlist.tcl`` without supply pins.

The abstract (``flow/views/abstract.tcl``) is the macro at the die size,
3,145.44 x 1,969.38 um, with 316 signal pins on Metal3 at the west edge,
317 at the east edge and 132 on Metal4 at the north edge, and VDD and VSS as pins on
their 85 TopMetal1 straps. The layout tool's abstract gave each strap three
rectangles and blocked Metal1 to Metal5 and TopMetal1 over the whole die,
pins included. ``flow/views/abstract.py`` keeps one rectangle a strap and
cuts the blockages back around every pin by the layer's largest spacing
(0.6 um on Metal3 and Metal4, 1.64 um on TopMetal1), so that the chip's
router and grid can reach the pins. TopMetal2 is not blocked.

The timing models (``flow/views/timing_model.tcl``) are written in one
session a corner from the functional constraints without
``set_driving_cell``, with ``::clock_tree_built`` set and the clocks
propagated. The parasitics are the flow's final extraction with the
``C_UNIT`` line changed to 1.12 pF at the slow corner and 0.88 pF at the
fast one, as sign-off scales its own extraction, and the resistance left as
extracted. Each arc has an early and a late timing group. The cell's area is
that of the die, and the models carry no power data.

Each mode's SDC (``flow/views/handoff_sdc.tcl``) is the project's SDC read
on the final database, with the helper's ``at_mean_arrival`` replaced by a
table of measured insertion delays and ``tdec_corner`` choosing the corner
(slow by default). Port sets given by a filter are written out by name.
Inputs are launched and outputs captured at the mean insertion after the
clock edge at the port, so an input delay is its budget plus the insertion
and an output delay its budget less the insertion. The insertion is
measured by ``flow/views/insertion.tcl``, one session for each mode and
corner, with the sign-off helper's ``mean_clock_arrival``. Both modes gave
the same figures.

========  ========  ==========
corner    clk       apb_pclk
========  ========  ==========
slow      2.1064    0.7259
fast      0.8797    0.3120
========  ========  ==========

Read-back
---------

``make check-views`` writes a top with one instance of the block, placed at
the origin from the abstract, and its ports wired straight to the
instance's pins. It reads the top with the timing model and the functional
hand-off SDC, and the final netlist flat with the corner's SPEF and the same
SDC, each corner in a session of its own. It then compares the setup and
hold slack through each of the 365 timed inputs and 372 outputs. The three
resets are printed but not compared, because their bound
(``set_max_delay -ignore_clock_latency``) leaves out the clock tree that the
model's arcs contain, so the top reads them 0.29 to 2.09 ns better.

Worst slack in ns, layout of commit 3007554:

======  ============  ======  ======  ====================  ========================
corner  ports         top     block   block's worst         largest difference
======  ============  ======  ======  ====================  ========================
slow    input setup   0.9524  0.9517  ``m_axi_wready``      -0.0674 m_axi_rdata[37]
slow    input hold    0.5155  0.5168  ``apb_penable``       +0.0638 m_axi_rdata[37]
slow    output setup  0.2776  0.2842  ``m_axi_wdata[52]``   -0.0066 m_axi_wdata[52]
slow    output hold   0.3263  0.3249  ``s_axi_rdata[48]``   +0.0014 s_axi_rdata[39]
fast    input setup   2.4221  2.4236  ``s_axi_wvalid``      -0.0436 m_axi_rdata[37]
fast    input hold    0.1612  0.1619  ``scan_in[10]``       +0.0349 m_axi_rdata[37]
fast    output setup  2.4902  2.4909  ``m_axi_wdata[52]``   -0.0012 m_axi_arvalid
fast    output hold   0.1110  0.1104  ``s_axi_rdata[48]``   +0.0006 s_axi_bid[1]
======  ============  ======  ======  ====================  ========================

The outputs agree within 0.007 ns. The inputs differ by more where the port
drives a long wire inside the block: 71 inputs differ by over 0.02 ns at the
slow corner, all of them on the east AXI read and write response channels
(``m_axi_r*``, ``m_axi_b*``) and the core scan inputs. The port net of
``m_axi_rdata[37]`` holds 0.316 pF of wire. The model gives the port's
driving cell (``sg13g2_buf_4``) this whole net as one lumped load, 0.2993 ns
of delay against 0.2253 ns in the flat reading, where the wire's resistance
shields part of it. The top therefore reads such inputs later than the block
does, which is pessimistic for setup and optimistic for hold by up to
0.064 ns (0.035 ns at the fast corner).

The tolerance is 0.1 ns on inputs and 0.02 ns on outputs
(``VIEWS_INPUT_TOLERANCE``, ``VIEWS_OUTPUT_TOLERANCE``). It leaves about half
again the largest measured difference on inputs and three times that on
outputs, and stays under the 0.2 ns of the planted fault. ``make
test-check-views`` makes the late clock-to-output arc of the slow model's
first output pin (``apb_pready``) 0.2 ns later. The check then fails on that
port, as it must::

    late_arc apb_pready +0.200 ns on its late clock-to-output arc, 14 table rows
    FAIL slow: apb_pready setup differs by -0.2116 ns (top 10.5031, block 10.7147), over 0.020 ns
    VIEWS FAIL

A missing or unparsed reading, a sign-off report that exists but cannot be
read, or a session that stops with an error fails the check.

Against sign-off
----------------

The check prints sign-off's ``output_setup`` and ``output_hold`` items when
``build/signoff/tdec/report.json`` exists. This build folder has none, so
they were read once from the sign-off run of the same layout
(``SIGNOFF_REPORT`` set to that run's report). For comparison, the flat
reading was also made once with the project's own SDC in place of the
hand-off SDC, in a separate session that ``make`` does not run.

======  ============  ========  ===============  ===============  ======
corner  ports         sign-off  flat, project    flat, hand-off   top
                                SDC              SDC
======  ============  ========  ===============  ===============  ======
slow    output setup  0.3556    0.2318           0.2842           0.2776
slow    output hold   0.4164    0.2724           0.3249           0.3263
fast    output setup  2.5073    2.4701           2.4909           2.4902
fast    output hold   0.1404    0.0897           0.1104           0.1110
slow    input setup   --        0.8464           0.9517           0.9524
slow    input hold    --        0.4495           0.5168           0.5155
fast    input setup   --        2.3796           2.4236           2.4221
fast    input hold    --        0.1178           0.1619           0.1612
======  ============  ========  ===============  ===============  ======

Two causes separate the columns. Sign-off extracts the layout itself with
the kit's rules and reads 0.04 to 0.14 ns more output slack than the flow's
extraction gives. The project's SDC counts port delays from the arrival at
one reference register, early or late with the derates of 0.95 and 1.05 and
less the common clock path's credit, where the hand-off SDC counts from the
mean. On this layout the hand-off SDC reads 0.02 to 0.11 ns more slack than
the project's SDC does on the same parasitics.

On the slew-limited layout
--------------------------

The views were built again by ``make views`` (8 threads) on the layout of
the flow with the slew limit (``slew-limit.rst``) and committed by ``make
update-views``. Since then each corner's SPEF is the flow's own extraction
at that corner (``final_slow.spef``, ``final_fast.spef``), with the
technology LEF's resistances (``flow-correlation.rst``), and no longer the
nominal file with its capacitance scaled. ``make signoff`` now builds the
views before the sign-off run, and CI runs ``make views check-views
test-check-views``.

==================  ==============================  ============
view                file                            bytes
==================  ==============================  ============
layout              ``tdec.gds``                    202,248,870
abstract            ``tdec.lef``                    360,926
timing, slow        ``tdec_slow_1p08V_125C.lib``    2,138,036
timing, fast        ``tdec_fast_1p32V_m40C.lib``    2,156,791
netlist             ``tdec.v``                      36,181,427
parasitics, slow    ``tdec_slow_1p08V_125C.spef``   281,257,159
parasitics, fast    ``tdec_fast_1p32V_m40C.spef``   281,257,159
constraints, func   ``tdec_func.sdc``               7,600
constraints, shift  ``tdec_shift.sdc``              5,102
==================  ==============================  ============

Mean insertion in ns: clk 1.9633 and apb_pclk 0.5535 at the slow corner,
0.9308 and 0.2628 at the fast corner.

======  ============  ======  ======  ====================  ==========================
corner  ports         top     block   block's worst         largest difference
======  ============  ======  ======  ====================  ==========================
slow    input setup   0.9838  0.9840  ``s_axi_rready``      -0.0170 ``scan_in[7]``
slow    input hold    0.4926  0.4929  ``apb_pwdata[2]``     +0.0127 ``scan_in[7]``
slow    output setup  1.4383  1.4418  ``s_axi_rdata[51]``   -0.0048 ``scan_out[0]``
slow    output hold   0.3879  0.3861  ``apb_prdata[3]``     -0.0030 ``scan_out[3]``
fast    input setup   2.3331  2.3332  ``s_axi_rready``      -0.0129 ``scan_in[7]``
fast    input hold    0.1486  0.1437  ``scan_in[12]``       +0.0105 ``scan_in[7]``
fast    output setup  2.5802  2.5821  ``s_axi_rdata[51]``   -0.0021 ``s_axi_rdata[24]``
fast    output hold   0.1256  0.1245  ``apb_prdata[3]``     +0.0013 ``scan_out[12]``
======  ============  ======  ======  ====================  ==========================

The slew limit buffers the long input nets, so the lumped-load difference
falls from 0.067 to 0.017 ns. The input tolerance comes down to 0.05 ns,
three times the largest measured difference; the output tolerance stays at
0.02 ns. The planted late arc fails by 0.2130 ns.

Not checked
-----------

- The shift mode has no timing model, and its SDC was only read back on the
  block in the session that writes it.
- The models were read back by the same timer that wrote them, not by
  another one. They leave out the exceptions that end at a clock (the
  crossings' bounds), which the layout tool reports when it writes them.
- The abstract was read by the top's session and sign-off compares it with a
  rebuild, but no route was made to its pins, and it was not compared with
  the GDS.
- The views' parasitics are the flow's own extraction at each corner, not
  sign-off's own extraction.
- The hold optimism of the top on long input wires (up to 0.064 ns at the
  slow corner and 0.035 ns at the fast one) is inside the tolerance and is
  not corrected in the models.
- The tables above the section on the slew-limited layout are those of the
  layout of 3007554 and of the scripts before the corrected extraction.
