Whole sign-off run after the packed register arrays
===================================================

The first whole run at freeze (``freeze-signoff.rst``) failed only the rtl
check, because its RTL reader and synthesis named the bits of unpacked
register arrays differently. Every register array, and every port that
carries one, was then declared packed with the same element numbering
(commit f078c4f, the one RTL change after the freeze). The bench's ten runs
pass with the same figures and the same coverage (98.6% of lines, 97.3% of
branches). The layout was rebuilt from a clean build folder (``make gds``,
8 threads) and the whole sign-off command run on it (``signoff run
signoff/tdec.toml -j 6 --record``), at commit 3007554.

Flow, stage by stage
--------------------

=============  ===========  ==========  ==========  ==========  ==============
stage          setup slow   setup fast  hold slow   hold fast   other
=============  ===========  ==========  ==========  ==========  ==============
placement      +0.321       --          -0.398      --          63.04% at start
clock tree     +0.603       +2.158      +0.149      +0.100
global route   +0.605       +2.418      +0.105      +0.046      0 congested
(before                                                          edges,
repair)                                                          20 diodes
routed         +0.476       +2.341      +0.172      +0.072      0 router DRC,
                                                                 0 antennas
=============  ===========  ==========  ==========  ==========  ==============

Synthesis gives 149,306 cells (ten of them SRAMs), 27,214 flops. With the
outline fixed at the freeze, utilization is 63.04% at the start of placement
(2,817,099 um2 of cells) and 67.90% routed.

Sign-off report, excerpts
-------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        14 of 14 items passed, 43 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 132 s
    PASS  crossings    8 of 8 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 298 s
    PASS  electrical   19 of 19 items passed, 492 s
    PASS  parasitics   3 of 3 items passed, 497 s
    PASS  corners      12 of 12 items passed, 505 s
    PASS  slack        42 of 42 items passed, 508 s
    PASS  macros       11 of 11 items passed, 588 s
    PASS  exceptions   3 of 3 items passed, 1127 s
    PASS  constrained  19 of 19 items passed, 1128 s
    PASS  clocks       16 of 16 items passed, 1128 s
    PASS  sdc          23 of 23 items passed, 1128 s
    PASS  routing      6 of 6 items passed, 1225 s
    PASS  lvs          11 of 11 items passed, 1780 s
    PASS  power        4 of 4 items passed, 2139 s
    PASS  ir           2 of 2 items passed, 2864 s
    PASS  gatesim      20 of 20 items passed, 3046 s
    PASS  equiv        6 of 6 items passed, 3128 s
    PASS  rtl          7 of 7 items passed, 3324 s
    PASS  mutants      2 of 2 items passed, 3919 s
    PASS  drc          3 of 3 items passed, 6293 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run took 105 minutes, most of it in drc (6,293 s, with a CI trial
sharing the machine), and ended in SIGNOFF PASS. The rtl check, which had
failed on the frozen layout, proved 27,575 of 27,576 registers' next states
and all 3,064 SRAM inputs equal to the RTL; the one left
(``u_es.u_crc.remainder[6]``) rests on its 64 random runs of 20,000 cycles,
which found no difference. Its run time fell from 74 to about 4 minutes.

============================  ==================  ==================
figure                        frozen layout       packed arrays
============================  ==================  ==================
standard cells (synthesis)    149,115             149,296
sign-off setup slack          +0.209 ns           +0.356 ns
sign-off hold slack           +0.059 ns           +0.059 ns
power (typical corner)        181 mW              183 mW
static drop, VDD / VSS        0.44% / 0.41%       0.49% / 0.40%
rtl check                     fail                pass
verdict                       FAIL                PASS
============================  ==================  ==================

The worst hold path runs from the west slice into a scan data pin of an
engine store register (shift and functional mode, fast corner). The drc
check ran 862 rules, the extra rules included, with metal density left out
as for a block; the SRAMs' insides are the kit's and are not checked.

The project's own checks ran in CI on a clean clone of this commit: the
fanout cap on the routed database, both equivalence proofs and their bad
inputs, the four-state start and the scan flush through all 16 chains.
