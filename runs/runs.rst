Runs
====

Each row is a run that decided something; its record is the file named in
the first column. Slack is at the slow corner in ns; hold at placement is
with ideal clocks.

====================  =======  ==========  ======  =====  ======  ========  ===  ==============
run                   commit   stage       WNS     TNS    hold    overflow  DRC  area
====================  =======  ==========  ======  =====  ======  ========  ===  ==============
first-synthesis       b81d780  synthesis   +0.04   --     --      --        --   2.41 mm2 cells
first-placement       e6963fe  placement   +0.318  0.000  -0.329  0.098     --   2.81 mm2 cells,
                                                                                 die 6.18 mm2
====================  =======  ==========  ======  =====  ======  ========  ===  ==============

The synthesis slack is the synthesis tool's own estimate of the layout.
