Release 1.1
===========

Release 1.1 is the four-lane derivative ``muscatine_bhs4`` at commit 4d87b71. Its layout is the one built from
commit 83ffe2b (placement A, global density 0.35), and the commits up to 4d87b71 add only that layout's records,
pictures and skew schedule table. The routed clock trim that came after the release changes the derivative's
layout, so the head of the repository no longer rebuilds this one (``clock_trunk_bhs4.rst``). Run ``release11_record`` judged the layout
and wrote ``signoff.csv``, run ``release11`` judged it with the release bars, and ``make signoff`` rebuilt both
levels from a clean clone of 4d87b71. The three-lane level stays release 1.0, unchanged.

Record run
----------

``signoff run --record`` on the final DEF of 83ffe2b passed every check in 29 minutes on four threads and wrote
the derivative's rows of ``signoff.csv``::

    SIGNOFF PASS muscatine_bhs4: 29 passed

Its figures stand in the table below. The run before it, on the clock step of d93bcf2, failed the clock slew at
the typical corner (233 ps against 150 ps), and ``clock_trunk_bhs4.rst`` gives the cause and the fix.

Release run
-----------

``signoff run --release`` on the same final DEF (build of 4d87b71, final DEF MD5
d7eda2707dbb7c6cf95e02168dd9b073) passed in 35 minutes on four threads::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  clocks       16 of 16 items passed, 1481 s
    PASS  coverage     3 of 3 items passed, 736 s
    PASS  gatesim      24 of 24 items passed, 1583 s
    PASS  mutants      2 of 2 items passed, 2048 s
    PASS  drc          3 of 3 items passed, 2109 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS muscatine_bhs4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other checks passed as in the record run, and the record check passed all 18 of its figures against
``signoff.csv``. The goals check read a die of 5,612,236 um2 against the locked 5,613,000 um2, 66 block cycles
and 323 Msample/s. ``signoff/pending`` held one row, under the project's own key ``clock_targets`` (the clock
groups' margin, below), which the sign-off command does not judge.

At a release the mutant check counts the design's own bench alone, without the clock gate checks that the
second bench binds into the gate cells. It caught 29 of 30 mutants (96.7%, one more proved equivalent and one
set aside by rule) and 19 of 20 in the control logic (95%). The survivors are mutants 26 and 91, the two that
only the clock gate checks catch::

    survivor 26 (all): rtl/bhs_lane.sv:505: g_lane[3].u_lane.delay_valid[6] stuck at 1 in '|delay_valid'
    survivor 91 (control): rtl/bhs_lane.sv:441: g_lane[3].u_lane.frame is never reset

Coverage by the own bench alone was 99.656% of the lines and 99.281% of the branches.

Clean build
-----------

``make signoff`` ran once on a fresh clone of 4d87b71, with an empty ``HOME`` and ``build/`` a link to an empty
folder. For each level in turn it rebuilt synthesis, every layout stage and the GDS, the pictures, the hand-off
views with their read-back, the whole sign-off run, the own checks and the skew schedule table. Both final DEFs
came out byte-identical to the judged ones (released level b574d1108e4e29d15295891c9dc64abe, derivative
d7eda2707dbb7c6cf95e02168dd9b073), and the pictures and skew schedule tables identical to the committed ones.
The sign-off command ended with::

    SIGNOFF PASS muscatine_bhs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS muscatine_bhs4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the derivative's run equalled the release run's except the simulation time and the mutant
scores. That run counts the second bench too, so mutants 26 and 91 were caught, and mutant 29 (the arbiter's
``queue_tag`` bit) survived because its equivalence proof did not finish on the loaded machine, as in run
``closure`` of release 1.0. It gave 29 of 30 (96.7%) and 20 of 20 in the control logic, and 93.3% and 95% by the
design's own bench alone. The whole target took 2 hours 25 minutes on four threads, with a release run, a CI run and other layout runs
beside it on the machine, and its largest process held 10.6 GB.

Own checks and models
---------------------

The own checks of the derivative in that clean build passed, and each of their bad inputs failed as it must:
the four-state check, the scan shift through all eight chains (1,975 flops in the longest), the lane checks
with their nine failing cases, the hand-off read-back under the cell name ``muscatine_bhs4`` (12 views and
sessions, 0 names not found, 0 unconstrained endpoints), the floorplan check with the feed points at the strap
ends, and the skew schedule table. The clock targets check on the final DEF gave::

    clock_targets: insertion delay 3.630 ns at u_context_engine.save_held_data[100]$_DFFE_PP_/CLK, limit 4.0 ns, 9888 sinks, ok
    clock_targets: skew 0.520 ns over 9616 flops without an offset (3.110 to 3.630 ns, mean 3.361), limit 0.6 ns, ok
    clock_targets: offset u_context_engine.g_bank*.u_macro: ... off by 0.099 ns, limits 0.150 and 2.0 ns, ok
    clock_targets: offset g_lane*.u_lane.shadow_data_q*: ... off by 0.119 ns, limits 0.150 and 2.0 ns, ok
    clock_targets: offset g_lane*.u_buffer.u_macro: ... off by 0.121 ns, limits 0.150 and 2.0 ns, ok
    clock_targets: hold buffers 1.40% of standard-cell area (1974 named hold*, 4 other delay cells, 11458 of 815568 um2), limit 8%, ok

``make LEVEL=muscatine_bhs4 reset-report STAGE=7_eco`` on the same layout read the clk_core reset through 10
stages with +7.411 ns of recovery slack at ss, and removal slack at ff of +0.796 ns (clk_core), +0.323 ns
(clk_chan) and +0.207 ns (hclk). ``make model`` passed on the release commit: 5,251,896 states of the message
model in 61 s and 2,353,437 states of the cycle model in 95 s. They stop at two lanes with hops and AHB.

Figures against the targets
---------------------------

=========================================  ==========================  ======================================
Target                                     Limit                       Release 1.1 (run)
=========================================  ==========================  ======================================
setup slack, ss, func / shift              >= 0                        +1.359 / +10.24 ns (release11)
hold slack, ss / ff                        >= 0                        +0.537 / +0.142 ns (release11)
clock slew at tt                           <= 150 ps                   121 ps (release11)
clk_core insertion delay, latest sink      <= 4.0 ns (3.8 ns aimed)    3.630 ns (clock-targets)
skew among flops without an offset         <= 0.6 ns                   0.520 ns (clock-targets)
held and scheduled groups against mean     <= 150 ps (100 ps aimed)    99, 119, 121 ps (clock-targets)
hold buffers                               < 8% of cell area           1.40% (clock-targets)
die area                                   <= 5,613,000 um2            5,612,236 um2 (release11)
throughput / block time                    >= 323 Msample/s / 66       323 Msample/s / 66 cycles (release11)
static IR drop, fed at the strap ends      <= 3% (block's share 1%)    0.241% (4.33 mV) (release11)
coverage, lines / branches                 >= 90%                      99.7% / 99.3% (release11)
mutants, all / control, own bench          >= 85% / >= 70%             96.7% / 95% (release11)
DRC, LVS, antennas, router markers         none                        0, pass, 0, 0 (release11)
cells                                      <= 108,000 synthesized      54,228 synthesized, 72,095 placed
power, workload run at tt                  reported                    167.8 mW, 69.9 mW in the SRAMs
=========================================  ==========================  ======================================

Not run, or resting on an estimate
----------------------------------

- The clock groups keep less margin than aimed. On the released layout the bank macros lie 99 ps, the shadow
  registers 119 ps and the lane-buffer macros 121 ps from the flops' mean, against an aim of 100 ps under the
  150 ps limit. A second placement (global density 0.33) taken to its final DEF with the same flow missed the
  skew limit (0.610 ns) and put the bank macros 189 ps and the shadow registers 179 ps off. The item stands in
  ``signoff/pending``, and any new placement must pass the clock targets check again.
- The SRAM macros have a typical Liberty view only. Every slack through a macro, the power (69.9 mW of the
  167.8 mW) and the IR drop rest on that view with a 10% derate, or on 5 mW a macro where the view gives
  nothing.
- The IR drop is static, fed at both ends of each met5 strap as ideal sources.
- Mutants 26 and 91 are caught only by the second bench, which a release does not count.
- The scan chains are shifted through, but no ATPG run gives a fault coverage, and the SRAM arrays need a memory
  test of their own.
