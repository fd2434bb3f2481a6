Register enables of release 1.0
===============================

Release 1.0 gates the clock of whole units only, so every register that holds
its value is built as a multiplexer in front of its flop, and each such flop
takes a clock edge in every cycle that its unit runs. Release 1.1 gates the
clock at the register level (plan, section "Register clock gating (release
1.1)"). This run measures, on the release netlist and before any RTL change,
which flops hold through a multiplexer, which net loads them, how the flops
fall into groups under one enable, and how often each group loads in the
sign-off workload. Its figures are the baseline that release 1.1 is compared
with.

Method
------

``checks/enable_groups.py`` reads the synthesized netlist, the register
record of synthesis, the activity that the sign-off power check wrote from
the locked testbench's workload, and the kit's Liberty models. For each flop
it collects the cells on the paths from its own output back to its data
input, at most three cells deep, and evaluates that cone over its other
inputs, each taken behind any buffers and inverters. A flop is behind a hold
multiplexer when its data input equals its output for some values of those
inputs and does not depend on it for the others. The enable is the smallest
set of one to four of those nets that decides when the flop holds, whatever
its data, with its polarity normalized so that a 1 loads. When a net in that
set is read by no other flop (an enable already merged with the bit's data),
the cone is widened by one cell behind it and tried again. A group is the
flops of one unit and one clock branch under one enable. The load fraction
of a group is the static probability of its enable, or of the enable's
condition with its nets taken as independent.

The script stops with a message on anything it cannot read or classify: a
truncated netlist, a cell without a model, a flop outside the register
record, a clock that does not come from a port through buffers and gates, a
cone of more than 14 nets, a register that never loads, or an enable or clock
pin without activity. Layout restructured some of the logic, so an enable
whose driver is not in the activity is read at a pin it feeds (81 nets) or
from its driver's inputs (8 nets), and both counts are printed.

Run on the release build of dd3bd0d on this machine (``$REL``, read only)::

    make enable-groups test-enable-groups ENABLE_NETLIST=$REL/synth/tdec.v \
      ENABLE_REGISTERS=$REL/synth/registers.tsv \
      ENABLE_ACTIVITY=$REL/signoff/tdec/activity/activity.tcl

It takes 24 s in one thread. The defaults are the build's own netlist and
the activity of its last sign-off run.

Results
-------

::

    flops behind a hold multiplexer: 17260 loaded by one net, 3403 by a condition of two to four nets,
      424 whose holding also depends on their data within the multiplexer
    other flops: 328 with feedback that inverts (counters), 5799 without feedback within 3 cells
    enable nets: 6907, read at their driver (6818), at a pin they feed (81) or from their driver's
      inputs (8) where layout replaced the driver; 0 enables load flops of more than one unit

Of the 27,214 flops, 21,087 hold through a multiplexer (the plan's "about
27,000" counted every register with an enable, the counters included). They
fall into 6,432 groups. The load fraction is per cycle of the unit's clock,
weighted by flops, for the groups of four or more.

==============  ======  ======  =======  =====  ===  ===  ====  ====  =====  ===  ========  ======
unit            flops   held    enables  1      2    3    4-8   9-16  17-32  >32  in 4+     load
==============  ======  ======  =======  =====  ===  ===  ====  ====  =====  ===  ========  ======
u_apb           581     527     155      146    1    0    1     2     2      3    379       0.0188
u_sched         236     190     35       21     8    0    1     0     4      1    153       0.0001
u_cbuf          289     149     149      149    0    0    0     0     0      0    0         --
u_comb          958     563     245      220    4    6    2     2     9      2    317       0.3424
u_load          4,203   3,816   1,065    797    93   12   37    74    43     9    2,797     0.0248
u_xbar          1,382   643     290      213    11   8    45    11    2      0    384       0.1055
u_engine0       3,608   2,616   286      101    4    2    19    112   48     0    2,501     0.0604
u_engine1       3,920   2,935   344      155    2    3    17    103   64     0    2,767     0.0516
u_engine2       3,920   2,914   310      119    2    4    17    104   64     0    2,779     0.0517
u_engine3       3,720   2,752   367      175    9    1    15    119   48     0    2,556     0.0503
u_es            3,017   2,874   2,612    2,603  0    0    0     0     4      5    271       0.0176
u_slice_west    559     554     287      282    0    0    1     0     0      4    272       0.3097
u_slice_east    559     554     287      282    0    0    1     0     0      4    272       0.0890
banks           256     0       0        0      0    0    0     0     0      0    0         --
others          6       0       0        0      0    0    0     0     0      0    0         --
clk             26,870  20,787  6,285    5,125  134  36   155   525   286    27   15,286    0.0592
apb_pclk        344     300     144      138    0    0    1     2     2      1    162       0.0003
whole block     27,214  21,087  6,429    5,263  134  36   156   527   288    28   15,448    0.0586
==============  ======  ======  =======  =====  ===  ===  ====  ====  =====  ===  ========  ======

The largest kinds of group of four or more, named from the RTL registers:

==============================================  ======  ======  ======  ======
register                                        groups  flops   width   load
==============================================  ======  ======  ======  ======
engine store entries (``u_store/entry``)        384     5,376   14      0.0404
engine window-buffer rows (``u_buffer/entry``)  192     3,456   18      0.0135
loader queue words (``u_load/pair_dest``)       32      896     28      0.0382
loader queue words (``u_load/pair_parity1``)    8       512     64      0.0074
boundary stores (``u_boundary/*_store``)        64      1,152   12, 24  0.0005
loader setup tables (``u_setup/table_r``)       32      381     10-12   0.0000
APB status and command holding registers        2       218     82-136  0.0004-0.052
pass-through skid registers (``skid_data``)     10      544     6-73    0.076-0.926
combiner lines and words (``fifo_data``,        8       157     4-24    0.018-0.035
``slot_word``)
configuration fields (``u_sched/cfg_*``,        69      744     4-55    0.034
``u_xbar/u_setup``, ``u_load/u_setup``)
engine state metrics (``state[*].beta``)        22      262     11, 12  0.0011
engine recursion metrics (``state[*].alpha``,   62      326     4-6     0.84
``state[*].train``)
early-stop output entries and packer            6       197     32, 33  0.001-0.045
==============================================  ======  ======  ======  ======

Each window-buffer row of 18 bits loads once in 48 cycles of a running
engine (0.0208), and the 0.0135 above is lower because the engines are idle
for part of the workload. The 2,560 hard-decision bits of the early-stop unit
each have their own enable, as the design review expects (finding D17), and stay in groups
of one. The other large groups of one are the pass-through output registers
(``out_data``, 544 flops), the loader's ``pair_sys`` (256), the combining
buffer's ``mem_din`` (128), and parts of the loader's lane registers. In
these the load condition reaches the multiplexer already merged with each
bit's data, or as a choice between several sources, so the netlist gives no
shared enable. The RTL may well have one, and release 1.1 can gate them
from it.

Of the enables of groups of four or more, 667 groups (10,307 flops) come
straight from a register and 175 groups (2,859 flops) from five or more
levels of logic. The enables from input ports are those of the APB slave
(``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite`` and
``apb_pwdata``, 162 flops), of the soft input (``s_soft_tvalid``, 109 flops)
and of the pass-through handshakes (for example ``s_axi_wvalid`` and
``m_axi_wready``, 61 to 73 flops each). Design review found margin at these
enables, but they are the first to check when release 1.1 is placed.

Power estimate for release 1.1
------------------------------

This is an estimate only. The flops in groups of four or more are assumed
to take a clock edge only in cycles that load, and their multiplexer cells
are removed. Every other figure of the sign-off power stays as it is. The
clock edges of each flop as released come from its clock pin in the
activity, so time when the unit gate was closed is already left out. In
release 1.1 a flop gets ``min(released, 2 x load x f)`` clock toggles. For
each toggle saved, the estimate takes the scan flop's clock-pin internal
energy from the typical Liberty (1.20 V, clock slew 67 ps, the mean over its
functional ``when`` states) and the charge of its clock-pin capacitance. Each
group gets one ``sg13g2_slgcp_1`` for every eight flops, whose clock pin
toggles like its flops did in release 1.0. The removed multiplexer cells are
charged at their output toggle rate with their internal energy at 0.1 ns
input slew and their pin load without wire. For 74 cells that layout
replaced, the flop's data pin stands in for their output.

::

    gated: 15448 flops in groups of 4 or more, 2336 gates of sg13g2_slgcp_1 (at most 8 flops each),
      30847 multiplexer cells removed (74 of them replaced in layout and read at their flop's data pin)
    area: 0.2548 mm2 of multiplexer cells removed, 0.0721 mm2 of gates added, net -0.1828 mm2
    clock pin internal power of every flop as released: 45.62 mW
    saved: flop clock pin internal 23.96 mW, flop clock pin load 4.81 mW, multiplexer cells 0.23 mW
    added: register gates 4.11 mW

===============  ===========  ======================  ======
power (mW)       release 1.0  release 1.1 (estimate)  change
===============  ===========  ======================  ======
total            177.96       153.07                  -24.89
clock            29.57        28.87                   -0.70
sequential       92.51        68.55                   -23.96
combinational    24.09        23.86                   -0.23
===============  ===========  ======================  ======

Most of the saving is the flops' own clock-pin power. The multiplexers save
little power because their inputs seldom toggle in this workload, but they
free area. The measured 15,448 gated bits and 2,336 gates are fewer than
the plan's 22,400 and 3,200, and they free 0.183 mm2 of cells instead of
0.27 mm2. The plan's outline for release 1.1 (about 5.8 mm2 die) should be
recomputed from these figures, or from the larger count once the groups of
one that have a shared enable in the RTL are gated too.

Limits
------

* The estimate leaves out the clock tree's own change: fewer leaf sinks, the
  wire from the gates to their flops, and any rebuffering. It also ignores
  the data-pin and output power of the gated flops, leakage, and any timing
  repair that the gates' enables may need.
* An enable of several nets is taken with its nets independent, and a flop
  that is under a unit gate but whose enable is high while the unit is off
  is capped at its released clock rate. Both are approximations.
* A feedback path of more than three cells is not seen, so such a flop counts
  as one without feedback (5,799 flops, among them the bank capture
  registers, pipelines and synchronizers, which are never gated).
* The 233 register copies that placement adds, and the buffers that repair
  adds, are not in the synthesized netlist and are not counted.
* Not checked: the groups against the RTL, a gate-level simulation of a
  gated netlist, and the sign-off power of a release 1.1 layout. The last
  one is the comparison that counts.

The check was seen to fail on bad inputs. On an activity file without the
flops' output pins (``make test-enable-groups``)::

    enable groups: the activity holds none of u_apb.u_slave.u_sync_cmd_ack.q$_DFF_PP0_.Q,
      u_apb.u_slave._1048_.A, u_apb.u_slave._1998_.A1 for net u_apb.u_slave._0016_

On the netlist cut at line 500,000::

    enable groups: truncated.v: ends inside a statement (truncated?)
