Shift power and static drop estimate
====================================

In mode ``shift`` the clock gates are open, every one of the 27,439 scan
flops takes a new bit on each edge of the 25 MHz shift clock, and the SRAMs
are disabled. The sign-off power and drop checks run the functional workload
only, so the shift figures below are the project's own estimate. The first
estimate was made on the routed layout of commit 3007554; the figures below
are those of the release layout (commit a4a7179, ``release-1.0.rst``), from
the ``make shift-power`` of its ``make signoff``.

The estimate has two steps. The scan bench runs the final netlist with
``+window=2048``: random bits fill all 16 chains in 1,815 cycles, and the
next 2,048 cycles of steady shifting at 40 ns are recorded as SAIF, with the
functional inputs held low and every bit leaving a chain still checked.
``checks/shift_power.tcl`` then reads the typical-corner Liberty (1.20 V,
25 C, the corner of the sign-off power check), the final database, the flow's
extracted parasitics (``final.spef``) and the shift constraints with
``::clock_tree_built`` set and the clocks propagated, reads the activity and
reports the power. The grid analysis takes the same instance powers and
feeds each rail at both ends of every TopMetal1 strap, the points of
``signoff/tdec.power.toml``. The random fill toggles each flop on about half
the edges (0.51 transitions a cycle on the bank inputs), which is the case
that power-aware fill methods reduce (Power-Aware Test: Addressing Power
Challenges In DFT And Test, section Power-aware ATPG for low power designs).

Commands, with 3 threads::

    make THREADS=3 CHECK_THREADS=3 shift-power test-shift-power
    make THREADS=3 CHECK_THREADS=3 scan-flush test-scan-flush

Results
-------

The shift column is the estimate of ``make shift-power``; the functional
column is the sign-off run of the same layout (``release-1.0.rst``).

=======================  ==============================  =====================
figure                   shift, 25 MHz (estimate)        functional, 128 MHz
=======================  ==============================  =====================
total power              68.73 mW                        177.96 mW
clock network            9.14 mW                         29.57 mW
registers (sequential)   39.94 mW                        92.51 mW
combinational            18.77 mW                        24.09 mW
SRAMs (macro)            0.88 mW                         31.80 mW
energy a clock cycle     2.75 nJ                         1.39 nJ
pins with activity       647,129 of 650,833 (99.43%)     650,068, all
static drop, VDD         2.48 mV, 0.207%                 5.17 mV, 0.431%
static drop, VSS         2.28 mV, 0.190%                 4.82 mV, 0.402%
=======================  ==============================  =====================

The 3,704 pins without activity of their own are every pin of the ten SRAMs,
because the simulator leaves the SRAM models out of its activity file. Their
inputs take the activity of their drivers and their outputs rest, as they do
in test mode. The worst VDD drop is in the west engine's store at 27.8,
919.0 um, beside the west edge, and the worst VSS drop at a clock buffer of
the east slice at 2,991.6, 975.7 um.

On the layout of 3007554 the first version of the script read 3.47 mV
(0.289%) on VDD and 3.71 mV (0.309%) on VSS in shift, and, run once by hand
with sign-off's functional instance powers, 10.7 mV and 13.0 mV where
sign-off read 5.85 mV and 4.75 mV. It solved the grid with the database's
layer resistances, which hold the timing estimates' values (about five times
the technology LEF's sheet resistance on Metal2 to Metal5). The script now
takes the LEF's resistances back first, as the flow's extraction does
(``flow-correlation.rst``). The hand comparison with sign-off's instance
powers was not repeated on the release layout.

``make test-shift-power`` feeds each rail at one point, the south end of its
westmost TopMetal1 strap (``tests/cases/single_feed.power.toml``), and the
check fails as it must::

    drop        VDD  165.15 mV 13.762 % of 1.20 V, limit 3 %: FAIL
    drop        VSS  163.33 mV 13.611 % of 1.20 V, limit 3 %: FAIL

Limit for the test program
--------------------------

Shift power is 0.39 of the functional power and the shift drop is within
0.21% of the supply on both rails, against the specification's 3% per rail,
so all 16 chains may shift together at the specified 25 MHz. Each shift cycle
takes about twice the energy of a functional cycle (68.73 mW x 40 ns =
2.75 nJ against 177.96 mW x 7.8125 ns = 1.39 nJ), so the margin rests on the
slower clock. Power grows in proportion to the shift frequency, since leakage
is 0.04 mW. It reaches the functional 178 mW at 25 MHz x 177.96 / 68.73 =
64.7 MHz, and the drop reaches 3% on VDD at 25 MHz x 3 / 0.207 = 362 MHz.
The test program must therefore keep the shift clock at or below the
specified 25 MHz, which the shift constraints time, and needs no limit on the
number of chains shifted at once.

Left out
--------

* Capture cycles, with ``scan_en`` low, are not simulated. At the shift clock
  their energy is of the order of a shift cycle; an at-speed capture at
  128 MHz, which the specification does not plan, would take about twice the
  functional power for its pulses (Power-Aware Testing and Test Strategies for
  Low Power Devices, section Relevance of power during test).
* The simulation has no delays, so glitches are not counted (nor are they in
  the sign-off power check).
* The drop is static, from average power over the window. The peak current
  at each shift edge and the dynamic drop are not estimated.
* One corner only (typical, 1.20 V, 25 C). The SRAM power comes from the
  kit's typical Liberty with the SRAMs disabled, mostly their clock pins.
* Parasitics are the flow's extraction, not sign-off's own typical-corner
  extraction.
* Functional inputs are held low; a neighbouring block shifting at the same
  time would toggle them. Both clocks come from one source in the bench.
* The window holds 2,048 cycles in 81,930 ns (a quarter period before its
  first edge), so the average is 0.01% low.
* The grid analysis warns that metal of four SRAM supply pins is joined to no
  wire or via (most of all ``u_cbuf.u_cbuf_even.u_macro/VDD!``) and takes it
  as joined to the pin's nearest metal.

In the release's ``make signoff`` the shift simulation took 31.1 s and the
power and grid run 8.0 s, as part of the project's own checks.

Release 1.1
-----------

``make shift-power`` on the release 1.1 layout (the build of fb14428, with
the feed points of that layout written by ``flow/power_sources.py``), with the
method above unchanged. Every clock gate is open while ``scan_en`` is 1, so
the clock network now includes the 2,735 register gates and their outputs.

=====================  =============  =============
figure                 release 1.0    release 1.1
=====================  =============  =============
total power            68.73 mW       69.10 mW
clock network          9.14 mW        15.42 mW
registers              39.94 mW       38.65 mW
combinational          18.77 mW       14.16 mW
SRAMs (macros)         0.88 mW        0.86 mW
static drop, VDD       0.207%         0.214%
static drop, VSS       0.190%         0.197%
feed points            84 / 86        82 / 84
=====================  =============  =============

The removed hold multiplexers lower the combinational power, and the gates,
clocked in every shift cycle, raise the clock network's. A first run with
the feed points of the release 1.0 outline gave 0.215% and 0.198%; the
figures above use the new outline's points.
