First synthesis at full size
============================

Synthesis of commit b81d780 (``make synth``, slow corner 1.08 V 125 C,
registers kept as written, units kept as groups) with four engines and ten
SRAMs. The synthesis log reads::

    [FLOW-040] 148617 cells, 27214 of them registers, area 3917206.6; the clock
    of 7.81 ns is met with 0.04 ns to spare, by an estimate of the layout

Cells, flops and area by unit (SRAM macros excluded, 1.505 mm2 for the ten):

===============================  ========  =======  ===========
unit                             cells     flops    area (um2)
===============================  ========  =======  ===========
engines (4)                        76,873   15,168    1,294,913
bank loader                        27,026    4,203      412,729
early-stop unit                    18,261    3,017      271,342
crossbar and QPP generators         7,529    1,382      126,434
soft combiner                       5,677      958       91,159
pass-through slices (2)             4,342    1,118       81,887
top-level glue and port buffers     3,122        0       26,821
APB register file                   2,136      581       41,895
combining buffer                    1,426      289       25,232
bank wrappers (8)                   1,237      256       21,131
scheduler                             949      236       17,565
clock gates                            23        0          399
reset synchronizers                     6        6          294
===============================  ========  =======  ===========
total                             148,607   27,214    2,411,801
===============================  ========  =======  ===========

Findings
--------

The standard-cell area is 2.41 mm2, above the 2.2 mm2 of the plan (design
review D7). The engines are about 19,200 cells each against 11,500 planned,
the loader 27,000 against 4,000 and the early-stop unit 18,300 against 7,000.
Most of the difference is register enables: the kit has no flip-flop with an
enable pin, so each of the 27,214 registers that holds its value costs a
multiplexer (an a22oi and an inverter), 31,000 and 29,000 cells of the
netlist. Inferring clock gates for those enables was tried on the same
commit; it gated 670 bits only (117 gates, all in the free-running clock
domain), because registers behind the units' own clock gates were not taken
as candidates. The count therefore stands as measured.

Engine count
------------

The engine count sets the half-iteration time: (K/NUM_ENGINES/16 + 3) x 16
cycles plus the pipeline. Four engines give 693 cycles plus the engine latency
at K = 2,560, against the bound of 720 in the locked goals. Two engines would
give about 108,000 cells, nearer 100,000, but about 1,330 cycles a
half-iteration, which breaks that bound, and the crossbar and the interleaver
walk are built for two banks an engine. NUM_ENGINES stays at 4. The single
level holds 148,600 cells, inside the 150,000 that the sign-off machine fits
at 130 nm and inside 1.5 times the planned 200,000 of the limits.

Outline consequence
-------------------

At 63% utilization the core needs 1.505 mm2 of macros plus 2.41 / 0.63 =
3.83 mm2 before scan. Swapping the 27,214 flops to scan flops adds about
15 um2 each (0.41 mm2), so the area entering placement is about 2.82 mm2 and
the core about 5.98 mm2, within the 7 mm2 slot. The outline is fixed from the
measured area at the start of placement.
