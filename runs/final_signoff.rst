Whole sign-off run "final"
==========================

The sign-off command ran every check on the layout built stage by stage from commit 8d3f459 (RTL frozen at
2c322c4): the north macro row lowered by half a met3 pitch, and a macro input that broke the antenna rule
buffered beside its pin in the second ECO round. A clean build of the same commit gave a byte-identical final
DEF. The run took 24 minutes with another sign-off run beside it, and was made with ``--record``, which wrote
``runs/signoff.csv``. Its verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  bench        18 of 18 items passed, 37 s
    PASS  crossings    6 of 6 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 117 s
    PASS  electrical   19 of 19 items passed, 118 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  corners      12 of 12 items passed, 121 s
    PASS  slack        45 of 45 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 124 s
    PASS  placement    4 of 4 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 149 s
    PASS  macros       11 of 11 items passed, 167 s
    PASS  gatesim      24 of 24 items passed, 210 s
    PASS  constrained  19 of 19 items passed, 286 s
    PASS  clocks       16 of 16 items passed, 290 s
    PASS  exceptions   3 of 3 items passed, 291 s
    PASS  sdc          23 of 23 items passed, 294 s
    PASS  power        5 of 5 items passed, 298 s
    PASS  routing      6 of 6 items passed, 330 s
    PASS  rtl          6 of 6 items passed, 348 s
    PASS  ir           2 of 2 items passed, 378 s
    PASS  mutants      2 of 2 items passed, 398 s
    PASS  lvs          11 of 11 items passed, 702 s
    PASS  drc          3 of 3 items passed, 1217 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS muscatine_bhs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures:

=============================  ==================================
Figure                         final
=============================  ==================================
setup slack, ss_100C_1v60      +0.481 ns (func), +10.84 ns (shift)
hold slack                     +0.532 ns (ss), +0.128 ns (ff)
clock skew (sign-off's)        0.450 ns
port skew                      0.264 ns
clock slew at tt               125 ps
synthesized cells              44,739 (44,348 logic cells)
placed cells                   59,865, 679,061 um2
utilization                    50.2%
power (workload run)           143.5 mW, 60.6 mW of it in the SRAMs
static IR drop                 0.05% (0.82 mV), fed over the met5 pins
coverage                       99.7% lines, 99.3% branches
mutants                        100% of all, 95% of control
DRC, router markers, antennas  0, 0, 0
=============================  ==================================

Against the first whole run (``first_signoff.rst``) the setup slack fell from +1.285 to +0.481 ns, because the
lane's earlier hop save, the new skid pointers and the new placement moved the worst path; hold at ff stayed
near +0.13 ns. The one mutant left alive is the bookkeeping of the block before a dropped one in
``bhs_lane.sv`` (``previous_block_open``), described in the verification chapter.

The project's own checks (``make checks``) on the same layout passed: clk_core insertion delay 4.000 ns at its
worst sink against a 4.0 ns limit (mean 3.861 ns), skew 0.220 ns over 7,740 flops without an offset, both
offsets planned at zero and at most 89 ps off, hold buffers 1.41% of standard-cell area, all eight scan chains
shifted with the listed lengths (6 x 1,322, 3,506 and 182), and no control output unknown after reset. Each
check's bad input failed as it must. The insertion delay has no margin left.

Clean build
-----------

``make signoff`` then ran on a fresh clone of commit 8d3f459, with this run's ``runs/signoff.csv`` added before
its sign-off step (the file as committed). It rebuilt synthesis, every layout stage, the GDS and the pictures
in about six minutes, and its final DEF was byte-identical to the one judged above. The sign-off command
ended with ``SIGNOFF PASS muscatine_bhs: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the
record check among the passes (18 of 18 figures within 2%), and the own checks, the floorplan check and their
bad inputs behaved as above. The whole target took 29 minutes with another sign-off run beside it.
