Clock tree margin
=================

Run ``final`` (layout of 8d3f459) put clk_core's latest sink at 4.000 ns against the specification's limit of
4.0 ns, measured by ``make clock-targets`` as the late arrival at ss with the derates. Earlier placements had
given 3.85 to 4.20 ns. The target of this run was at most 3.8 ns on the final layout after the ECO rounds, with
skew still under 0.6 ns and hold buffers under 8%.

Breakdown
---------

The latest sink of run ``final`` (``u_scheduler.plan[1][9][0]``) and the arrival at each stage, from the routed
DEF with the slow SPEF:

===================================  =========  ============  ============================
Stage                                Cell       Arrival (ns)  Stage cost (ns)
===================================  =========  ============  ============================
root buffer beside the clk_core pin  clkbuf_16  0.365         0.365
repeater, 480 um north of the pin    clkbuf_16  0.787         0.422
clock mux at the middle of the band  mux2_4     1.239         0.452 with 600 um of wire
tree levels 1 to 5                   clkbuf_16  3.559         0.40, 0.49, 0.50, 0.45, 0.47
leaf, 23 flops                       clkbuf_16  3.995         0.436
leaf wire to the clock pin                      4.000         0.005
===================================  =========  ============  ============================

An average sink differs only in its branch: the mean was 3.861 ns, and the lane flops behind the three
``sdlclkp_4`` gates averaged 3.835 to 3.869 ns, with one stage more than the ungated flops. The wire between
two tree stages cost 5 to 10 ps each, about 40 ps along the whole path, so nearly all of the time is cell
delay, about 0.45 ns for every clkbuf_16 stage at ss. The macros' clock pins arrived before the mean (lane
buffers -0.086 ns), so holding them at the mean delayed nothing.

Candidates
----------

Each candidate was judged from that breakdown, and those that the breakdown left open were tried on the
clock-tree step alone, which takes a few seconds. The figures below are the latest clk_core sink at ss on
placed wires, right after the tree; routing and extraction added 0.00 to 0.11 ns.

- The pin. Any point of the south edge lies at least 870 um from the middle of the band, and the pin can only
  move within the gap between the south macros, about 150 um. That saves some 20 ps of wire. The repeater
  between the pin and the mux appears only when the tree builder places the mux far from the pin; on this
  run's placement it placed the mux beside the pin and the root cell drove the 1,140 um itself. The pin stays.
- The clock mux and the lane gates. ``sdlclkp_4`` is the largest clock gate of the kit, and the mux is one stage
  of about 0.45 ns in either size. With clkinv_8 in the tree, moving each lane gate to the centre of its flops
  before the tree made the latest sink later (3.60 against 3.29 ns on the placement of run ``final``, 3.95
  against 3.77 ns on this run's), and without it nothing changed. Each lane's flops spread over 1,100 um of the
  band, so the gate's own subtree is deep wherever the gate stands.
  Copies of the gates were later still (3.56 against 3.45 ns, and 4.16 against 3.77 ns).
- A non-default rule on met3 and met4. The wires cost about 40 ps along the whole path, so a wider wire could
  save a few tens of ps and would load every stage with more capacitance. It was not applied.
- Fanout and cluster size. Clusters of 40 flops gave 3.60 ns against 3.29 ns with 32, and a fanout limit of 32
  gave 3.53 ns, both on the placement of run ``final``.
- Inverters. An inverter stage costs about half a clkbuf_16 stage, and the tree builder handles the polarity.
  This is the change that pays, though not by the same amount on every placement.

The table gives the latest clk_core sink at ss on placed wires for three placements of the frozen RTL: A is
that of run ``final``, B has the fixed outline and the new scan chains, and C also times the scan ports on the
clocks of their new chains, which moved the placement again.

==============================================  ====  ====  ====
Cells of the tree, options                      A     B     C
==============================================  ====  ====  ====
clkbuf_16 (as before)                           3.90  4.05  3.89
clkbuf_16, clkinv_16                            3.65  3.45  4.37
clkbuf_16, clkinv_16, clkinv_8                  3.29  3.77  4.02
clkbuf_16, clkinv_16, ``-no_timing``            3.68  4.42  4.09
clkbuf_16, clkinv_16, clkinv_8, ``-no_timing``  3.79  3.91  3.52
clkinv_16, clkinv_8                             4.25  3.97
==============================================  ====  ====  ====

The same option set moves by up to 0.9 ns from one placement to the next, and no set is the earliest on all
three. Routed and extracted, B gave 3.45 ns with clkinv_16 and 3.88 ns with clkinv_8 as well, and C gave 4.06 ns
with clkinv_8, over the limit. The clock-tree step therefore builds the four inverter trees of the table (with
and without the builder's timing-driven choices, ``-no_timing``), keeps the one whose latest clk_core sink comes
first, and writes all four figures to ``reports/4_cts_trees.txt``. The same input gives the same tree again:
the kept tree measures the same in the trial and when rebuilt. Over the three placements the kept tree lies at
3.29 to 3.52 ns on placed wires.

The spread of the earlier runs
------------------------------

The tree builder chooses the levels, the cells and the place of the clock mux from the placement. One
clkbuf_16 stage more or less is 0.4 to 0.5 ns at ss, and the repeater between the pin and the mux (0.42 ns in
run ``final``) comes and goes with the mux's place. That is how three placements of one netlist gave 3.85 to
4.20 ns, and it is the same effect that moves each option set of the table by up to 0.9 ns. Keeping the
earliest of four trees takes the worst of those outcomes out, but a layout change can still move the figure by
some tenths of a ns, so ``make checks`` must pass again after any change.

Result
------

Layout C (fixed outline, scan chains by flop count, the earliest of the four trees), after both ECO rounds:

==============================================  =========  =========
Figure (``make clock-targets``)                 ``final``  This run
==============================================  =========  =========
clk_core insertion delay, latest sink           4.000 ns   3.630 ns
mean of the flops without an offset             3.861 ns   3.496 ns
skew among the flops without an offset          0.220 ns   0.210 ns
lane-buffer macros, worst pin against the mean  -0.141 ns  -0.126 ns
hold buffers, share of standard-cell area       1.41%      1.08%
==============================================  =========  =========

The lane-buffer macros are held at the mean within 150 ps. Their worst clock pin lay 145 ps early on layout B
and 126 ps early on layout C, so that margin is thin. It comes from the flops' own skew on the leaves that the
macro pins share; a group is only hung anew beyond 140 ps, since a new buffer adds about 0.3 ns.
