Trial: a wire-length limit for repair
=====================================

The worst sign-off setup path of the frozen layout (+0.209 ns, see
``freeze-signoff.rst``) runs from a QPP generator into bank 6's write address
through an ``a22oi_1``, a ``nand2_1`` and two ``inv_1``, each driving 115 to
172 fF of wire at slews of 1.2 to 1.6 ns. To test whether long wires behind
weak cells cause it, the flow was run from placement with a wire-length limit
of 400 um for every repair (``make REPAIR_DESIGN_ARGS="-case_ports
-max_wire_length 400" final`` on a copy of the build folder, 4 threads),
and the sign-off slack and electrical checks were run on the result.

=====================  ==============  ==============
figure                 frozen layout   with the limit
=====================  ==============  ==============
flow setup, routed     +0.452 ns       +0.410 ns
utilization, routed    67.76%          68.85%
antenna diodes         8               49
sign-off setup         +0.209 ns       +0.215 ns
sign-off hold          +0.059 ns       +0.083 ns
sign-off electrical    19 of 19        17 of 19
=====================  ==============  ==============

The bank path no longer binds, but the setup slack hardly moves: the worst
path is now the AXI read data from ``m_axi_rdata[62]`` into the east slice,
through six repeaters (five ``buf_1``) that the limit inserted on the way
from the pin. Four pins break the slow corner's slew limit (worst 2.663 ns
against 2.507 ns, at ``u_xbar._2176_/Y``). The limit is not adopted. The
flow keeps its settings, and the gap between its own slack and sign-off's
stays open.
