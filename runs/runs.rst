Runs
====

Each row is a run that decided something; its record is the file named in
the first column. Slack is at the slow corner in ns; hold at placement is
with ideal clocks, and hold after routing is the worse of the two corners.

====================  =======  ==========  ======  =====  ======  ========  ===  ==============
run                   commit   stage       WNS     TNS    hold    overflow  DRC  area
====================  =======  ==========  ======  =====  ======  ========  ===  ==============
first-synthesis       b81d780  synthesis   +0.04   --     --      --        --   2.41 mm2 cells
first-placement       e6963fe  placement   +0.318  0.000  -0.329  0.098     --   2.81 mm2 cells,
                                                                                 die 6.18 mm2
first-route           0a2c21b  GDS         +0.599  0.000  +0.067  0         0    3.03 mm2 cells,
                                                                                 67.9% utilized
freeze-signoff        888f8e2  sign-off    +0.452  0.000  +0.071  0         0    die 6.195 mm2,
                                                                                 67.76% utilized
wire-length-trial     4adb03c  GDS         +0.410  0.000  +0.095  0         0    68.85% utilized,
                                                                                 not adopted
packed-signoff        3007554  sign-off    +0.476  0.000  +0.072  0         0    die 6.195 mm2,
                                                                                 67.90% utilized
flow-correlation      0711e50  GDS         +0.163  0.000  +0.061  0         0    layout of 3007554,
                                                                                 67.90% utilized
views                 3007554  views       --      --     --      --        --   read back
                                                                                 within 0.068 ns
slew-limit            (trial)  GDS         +0.594  0.000  +0.077  0         0    69.31% utilized,
                                                                                 adopted
shift-power           a4a7179  shift       --      --     --      --        --   68.7 mW, drop
                               power                                             0.21% (estimate)
release-1.0           a4a7179  sign-off    +0.600  0.000  +0.077  0         0    die 6.195 mm2,
                                                                                 69.31% utilized
release-1.0, second   5ce19c6  sign-off    +0.600  0.000  +0.077  0         0    same figures;
build                                                                            own checks at
                                                                                 dd3bd0d
release-1.0, dd3bd0d  dd3bd0d  sign-off    +0.600  0.000  +0.077  0         0    same figures;
                                                                                 --release passed
release-1.0.1         473b304  sign-off    +0.600  0.000  +0.077  0         0    same figures and
                                                                                 views; DRC decks
                                                                                 timed
register-enables      dd3bd0d  synthesis   --      --     --      --        --   15,448 flops in
                               netlist                                           groups of 4+,
                                                                                 153 mW (estimate)
release-1.1, first    bb2c1c7  sign-off    +0.534  0.000  +0.042  0         0    140.3 mW; flow
layout                         slack                                             29 ps under
                                                                                 sign-off
release-1.1,          fb14428  sign-off    +0.534  0.000  +0.043  0         0    flow within
extraction                     slack                                             12 ps of sign-off
release-1.1, killed   ca33a1e  sign-off    --      --     --      --        --   out of memory
                                                                                 beside CI, no
                                                                                 verdict
release-1.1           ca33a1e  sign-off    +0.534  0.000  +0.043  0         0    140.23 mW, die
                                                                                 5.832 mm2
release-1.1, release  2928856  sign-off    +0.534  0.000  +0.043  0         0    --release
run                                                                              passed (31)
clock-gate-leaves,    (trial)  clock tree  -0.160  -2.25  +0.100  --        --   gates drive
trial 1                                                                          flops; slews
                                                                                 to 1.56 ns
clock-gate-leaves,    (trial)  sign-off    +0.451  0.000  +0.054  0         --   clock edge
trial 2                        slack                                             148.9 of 150
                                                                                 ps; not adopted
clock-gate-leaves,    (trial)  GDS         +0.286  0.000  +0.090  0         0    tree 0.78 ns
trial 3                                                                          off balance;
                                                                                 not adopted
mutant survivors      cb57c52  RTL bench   --      --     --      --        --   survivors 7,
of 1.1, by hand                                                                  15, 30, 103
                                                                                 equal at ports
unit clock rules      1efa1a9  RTL bench   --      --     --      --        --   10 runs pass;
                                                                                 mutants 7, 103
                                                                                 break the rules
eco, first leaf       (trial)  ECO GDS     +0.512  0.000  +0.043  0         0    new flops on
choice                                                                           gate leaves;
                                                                                 spread 0.348
eco                   2c86d69  ECO GDS     +0.528  0.000  +0.043  0         0    283 cells
                                                                                 added, 62
                                                                                 removed
release-1.2, partial  2c86d69  sign-off    --      --     --      --        --   26 checks
                                                                                 passed, run not
                                                                                 ended
eco, with mends       53f0f5c  ECO GDS     +0.503  0.000  +0.043  0         0    held route,
                                                                                 302 added,
                                                                                 88 removed
release-1.2           8fa3982  sign-off    +0.534  0.000  +0.043  0         0    PASS, 31;
                                                                                 release 32
====================  =======  ==========  ======  =====  ======  ========  ===  ==============

The synthesis slack is the synthesis tool's own estimate of the layout. The
shift-power row is an estimate on the release layout, with no timing of its
own; the release row gives the sign-off slack of the release commit. The
register-enables row measures the release netlist with the sign-off workload's
activity and estimates the power of register clock gating. The
clock-gate-leaves rows are layout trials of register gates as leaf drivers of
the clock tree, none adopted (``clock-gate-leaves.rst``). The mutant row
runs the bench by hand on the release 1.1 draw's survivors, and the unit
clock row runs it with the unit clock checker (both in ``mutants.rst``).
The eco rows are runs of the release 1.2 ECO stage on the release 1.1
database (``eco.rst``), with the flow's slack; the release-1.2 row is the
sign-off run of ``tdec_eco`` (``release-1.2.rst``).
``runs/signoff.csv`` holds the main figures of the last whole sign-off run,
as written by ``signoff run --record``; the record check compares later runs
with it.
