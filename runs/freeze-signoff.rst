First whole sign-off run, at RTL freeze
=======================================

The frozen RTL (commit 435a7f7 and after; the layout is the same at 888f8e2)
built from a clean build folder through synthesis, placement, the clock
tree, routing, fill and the GDS (``make gds``, 8 threads), then the whole
sign-off command in both modes at every corner (``signoff run
signoff/tdec.toml -j 6 --record``, alone on the machine, 95 minutes, most of it in drc).

What changed before this run
----------------------------

- A first pass of the logic checks on the routed layout of 12ec3c0 stopped
  at once: the netlist reader refused a register copy whose output net had
  the copy's own name (``u_engine0.u_control.buffer_write[0]$_DFF_PP0__copy1``
  was both a cell and a net). The register copies' nets are now named
  ``<copy>_q``.
- Synthesis warned of two table reads past their end, and the simulator of a
  variable with two writers; the RTL was changed (commit 21d3a1a) and the
  proof of the synthesized netlist now runs with the RTL's x taken strictly.
- The structure check listed 21 unread inputs and the crossings check 230
  crossings with no entry (drafts in its ``unlisted.toml``). Each was listed
  with the interface specification's reason (commit 13107a1), after which
  both passed.
- The static drop was first fed over the whole TopMetal1 pin shapes and read
  0.10%. The feed is now the two ends of each TopMetal1 strap (commit
  888f8e2), a bound for any chip grid that feeds each strap there.

Flow, stage by stage
--------------------

Worst slack in ns from the flow's own timing (functional mode; hold at
placement with ideal clocks):

=============  ===========  ==========  ==========  ==========  ==============
stage          setup slow   setup fast  hold slow   hold fast   other
=============  ===========  ==========  ==========  ==========  ==============
placement      +0.323       --          -0.596      --          overflow 0.098
clock tree     +0.381       +2.136      +0.225      +0.100      4,204 buffers
global route   +0.274       +2.347      +0.032      +0.016      0 congested
(before                                                          edges,
repair)                                                          8 diodes
global route   +0.491       +2.311      +0.232      +0.101
routed         +0.452       +2.262      +0.206      +0.071      0 router DRC,
                                                                 0 antennas
=============  ===========  ==========  ==========  ==========  ==============

The shift mode had at least +6.571 ns of setup and +0.102 ns of hold at every
stage after the tree. The die is 3,145.44 x 1,969.38 um; utilization is
63.00% at the start of placement, 67.76% routed with 164,437 fill cells.
Stage times: synthesis 10 s, placement 25 s, clock tree 124 s, global route
31 s, detailed route 35 s, final 16 s, GDS 24 s.

The SRAM clock branch (stage report ``5_cts_sram_clock.rpt``, slow corner)
clocks every SRAM 0.29 to 0.47 ns ahead of the registers that capture its
data; the core registers arrive between 2.195 and 2.382 ns (mean 2.244), the
1,344 port registers within -0.038 and +0.071 ns of the mean.

Sign-off report, excerpts
-------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        14 of 14 items passed, 28 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  crossings    8 of 8 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  parasitics   3 of 3 items passed, 462 s
    PASS  electrical   19 of 19 items passed, 462 s
    PASS  corners      12 of 12 items passed, 470 s
    PASS  slack        42 of 42 items passed, 474 s
    PASS  macros       11 of 11 items passed, 641 s
    PASS  power        4 of 4 items passed, 903 s
    PASS  exceptions   3 of 3 items passed, 1018 s
    PASS  constrained  19 of 19 items passed, 1018 s
    PASS  clocks       16 of 16 items passed, 1019 s
    PASS  sdc          23 of 23 items passed, 1019 s
    PASS  lvs          11 of 11 items passed, 1403 s
    PASS  equiv        6 of 6 items passed, 1665 s
    PASS  routing      6 of 6 items passed, 2214 s
    PASS  ir           2 of 2 items passed, 2410 s
    PASS  gatesim      20 of 20 items passed, 2591 s
    PASS  mutants      2 of 2 items passed, 3773 s
    FAIL  rtl          4 of 6 items passed, 4442 s
      fail registers: 2495 of 22803 registers' next states differ from the RTL: u_comb.slot_ok[0], u_comb.slot_ok[1], u_comb.slot_ok[2], u_comb.slot_ok[3],  ...
      fail macros: 738 of 3064 macro inputs differ from the RTL: u_cbuf.u_cbuf_odd.u_macro/A_ADDR[0], u_cbuf.u_cbuf_odd.u_macro/A_ADDR[1], u_cbuf.u_cbuf_odd ...
    PASS  drc          3 of 3 items passed, 5556 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tdec (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The worst setup slack is +0.209 ns (functional mode, slow corner, from a
QPP generator's write offset to bank 6's write address) and the worst hold
slack +0.059 ns (fast corner, a combining SRAM's data input). The flow's own
timing had read +0.452 ns setup on the same layout. The sign-off path runs
through an ``a22oi_1``, a ``nand2_1`` and two ``inv_1`` that each drive 115 to
172 fF of wire, with slews of 1.2 to 1.6 ns, where the slow corner's 12% more
capacitance (max RC) costs most; the flow's own timing extracts nominal
capacitance. This reading was not tested by a run. Power on the workload is
181 mW at the typical corner (clock tree 36 mW, registers 93 mW, SRAMs
32 mW). The drc check ran the kit's deck (862 rules, the extra rules
included) and left metal density out, as it does for a block. The static
drop is 0.44% on VDD (5.28 mV) and 0.41% on VSS (4.95 mV), against 3%.

Project checks on the same layout
---------------------------------

::

    PASS fanout_cap: 20978 flops in u_engine* u_load.* u_xbar.*, 0 over 32 sinks, most 29 at u_load.u_walker.class_next[0]$_DFFE_PP0P_/Q
    equivalence-synth: Verdict: EQUIVALENT (exit 0), 22 s
    equivalence-layout: Verdict: EQUIVALENT (exit 0), 328 s (final netlist against the synthesized one, scan_en = 0, from a reset)
    equivalence failed both netlists with an inverted output, as it must
    XCHECK 374 samples, 0 unknown control outputs
    SCAN chains 0 to 15: 0 wrong bits (1,806 or 1,807 flops in the core chains, 344 in the APB chain)
    the layout check failed the broken layout in each of its 13 checks, fanout_cap included (55 sinks)

The equivalence of the placed netlist, open in the last record, is closed by
the two proofs.

What failed
-----------

The rtl check pairs registers of the final netlist with those of the RTL as
its reader (Yosys with read_slang) elaborates it. 4,931 registers of the RTL
and 5,156 of the netlist found no partner, so the next states that read them
could not be compared (2,482 unpaired, 61 undecided and 13 differing among
22,803), nor could 738 SRAM inputs. The names were traced afterwards:

===============================================  =====  ==========================================
cause                                            bits   examples
===============================================  =====  ==========================================
unpacked register array, flattened by the RTL    4,825  ``u_engine0.u_buffer.entry`` (432),
reader with element 0 at the top, named by                ``u_load.pair_dest`` (384),
element in the netlist                                    ``u_cbuf.mem_din`` (128, RTL ``[0]`` to
                                                          ``[127]``, netlist ``[0][0]`` to ``[1][63]``)
one-bit unpacked array: equal names, opposite       20  ``u_comb.slot_ok``, ``slot_fetched``,
elements (RTL ``x[k]`` is element N-1-k)                  ``u_load.slot_alloc``
packed register refused because it reads the        86  ``u_engine0.forward_valid`` copies,
above                                                     ``check_valid``, ``ld_en``
register copies made by the layout (netlist        225  ``u_engine0.u_control.buffer_write``
only)                                                     copies
===============================================  =====  ==========================================

The 13 differing registers are ``slot_ok[0..3]`` (paired with the opposite
element), ``check_valid`` (reads them) and the engines' ``forward_valid`` and
``backward_valid`` copies (read unpaired buffer entries). With the registers
paired by element and the copies by their source, a random comparison of next
states on 2,048 states (reset synchronizers active and inactive, scan off)
found every register, clock-gate enable and SRAM data input equal. That is
simulation, not a proof, and its script is not part of the repository. No
construct was seen that the RTL reader and synthesis read differently.

The fix is to declare the register arrays packed (``logic [N-1:0][W-1:0]``),
which both tools name alike, with this report as the RTL change's reason;
whether the check then pairs the 225 register copies is still to be seen.
The miss stands in ``signoff/pending`` as tdec:rtl:registers and
tdec:rtl:macros. The run's verdict is FAIL because the rows were written
after it.
