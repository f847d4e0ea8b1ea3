clk_core trunk of the four-lane derivative
==========================================

The derivative's clk_core pin stands on the south edge at x = 1,572 um, the centroid of the clock pins of the
9,888 clk_core sinks measured on a placement with the pin at 1,400 um (1,572.2, 959.8 um). The scan clock mux is
fixed beside the pin in the first row of the edge channel before global placement. Above it the clock step
builds a trunk by script and fixes it: a clkbuf_16 root beside the mux, a clkinv_16 branch at the foot of the
bank gap (west) and one at the foot of the channel between lane buffers 0 and 1 (east), and a clkinv_16 for each
quadrant of the middle band. Each quadrant cell drives its lane's clock gate, placed at the centroid of that
lane's flops, and a clkbuf_16 tap for a quarter of the ungated flops (split at the median x, then at the median
y of each half). The two west quadrants also drive a tap for the ungated macro clock pins of their row. The tree
builder builds only the leaves below the four gate nets, the six tap nets and the clk_chan and hclk muxes.

All figures are at ss_100C_1v60 with the 5% late derate. "Placed" figures come from the clock step's own
reports (``reports/4_cts_trunk.txt``, ``reports/4_cts_skew.txt``) on placement estimates; "routed" figures come
from the clock targets check (``scripts/clock_targets.tcl``) on ``5_route.def`` with ``5_route_slow.spef``,
the route stage's own extraction. Every slack and latency that includes the SRAMs rests on their typical-only
views and is an estimate.

First trunk and its fault
-------------------------

The first trunk put a centre buffer at the sinks' centroid, fed by the root over about 1,725 um of wire (along
the edge channel, up the channel between lane buffers 0 and 1, and back west), then a buffer a quadrant and a
buffer a tap. Its latest sink was 4.80 ns placed. The path showed the long wires as the cost::

    clock_trunk_root/X   (clkbuf_16)   cap 0.262  slew 0.408  delay 0.515   0.860
    clock_trunk_centre/X (clkbuf_16)   cap 0.371  slew 0.563  delay 0.813   1.674
    clock_trunk_2/X      (clkbuf_16)   cap 0.196  slew 0.312  delay 0.682   2.356
    g_lane[2].u_clock_gate.u_gate/GCLK                        delay 0.418   2.774

With the centre and quadrant cells as inverters the latest sink was 4.07 ns, and the tree builder's options did
not move it much (cluster sizes 20 to 48, -max_skew 0.15 to 0.4, -no_timing, clkinv_8 added: 4.04 to 4.28 ns). Hanging the ungated flops on the quadrant nets
with the gate left there made it worse (5.78 ns), because the builder put each gate at the bottom of its tree.
Two changes fixed it. The trunk now enters the band by two routes, the bank gap for the west quadrants and the
channel for the east ones, so the root drives only the 830 um along the edge channel and no stage drives more
than 0.28 pF. The branch and quadrant cells are inverters, which cost 0.15 ns or more less a stage than clkbuf_16
here. An inverter as the root made the mux2_2 0.22 ns slower on the inverter's input, so the root stays a buffer.

The builder balances the sinks of one tap net but not one tap against another. That left 0.64 ns of skew among
the flops without an offset once routed. The clock step now puts delay cells ahead of each quadrant tap whose
sinks come more than 0.05 ns before the gated flops' mean (one clkbuf_2 on two of the four taps on each placement,
since the clkdlybuf4 cells overshot). Routed skew fell to 0.42 ns.

Budget
------

Planned from the released tree's stage costs at ss (about 0.45 ns a loaded clkbuf_16 stage, an inverter stage a
little less), against the latest sink of placement A on placed wires. Arrivals are cumulative, at each cell's
output.

================================================  =======  =========  =========
Stage                                             Planned  Achieved   Arrival
================================================  =======  =========  =========
pin and mux2_2 (short wire into the root)         0.35     0.345      0.345
root clkbuf_16, 830 um along the edge channel     0.50     0.507      0.852
west branch clkinv_16, up the bank gap            0.45     0.419      1.271
quadrant clkinv_16 (quadrant 2)                   0.40     0.362      1.633
ungated tap clkbuf_16                             0.35     0.298      1.931
lane gate sdlclkp_4, in place of the tap          0.45     0.38-0.42  1.89-2.03
leaf levels below the tap (tree builder, 6)       1.75     1.748      3.679
latest sink, placed                               3.80                3.679
latest sink, routed                                                   3.740
================================================  =======  =========  =========

The trunk reaches its taps and gates at 1.81 to 2.08 ns on all three placements. The leaves take the rest, and
the builder pads some of them (two single-fanout clkbuf_16 stages in the path above).

Three placements
----------------

Each placement is a global placement of the same floorplan at another density, followed by placement and the
same clock step. Placed figures are after the tap delay cells and the skew schedule, before repair.

============================  ==========  ==========  ==========
Figure (placed, ns)           A (0.35)    B (0.33)    C (0.37)
============================  ==========  ==========  ==========
latest clk_core sink          3.679       3.852       3.810
mean, flops without offset    3.544       3.613       3.498
skew, flops without offset    0.252       0.386       0.503
tap and gate outputs          1.82-2.03   1.81-2.08   1.81-2.02
============================  ==========  ==========  ==========

The latest sink moves by 0.17 ns over the three placements, against 3.3 to 4.4 ns for one option set of the
released level's builder. What still moves is inside the leaves: the mean of one tap's sinks ranged over
0.4 ns (clock_tap_3 at 3.35 to 3.75 ns), and the tap delay cells can only make early taps later.

Routed
------

``make LEVEL=muscatine_bhs4 route`` on placement A, ``reports/5_route_corners.txt``::

    slow setup worst 0.965 ns, total negative 0.000 ns
    slow hold worst 0.511 ns, total negative 0.000 ns
    fast setup worst 3.849 ns, total negative 0.000 ns
    fast hold worst 0.136 ns, total negative 0.000 ns
    shift_fast hold worst 0.115 ns, total negative 0.000 ns

Global routing ended with 158 gcell edges over the adjusted capacity by 160 tracks, all with free tracks, and
detailed routing with 0 violations. The congestion report names no trunk net. Clock leaf nets of the builder
(for example clknet_0__2245_) appear among the sources of congested gcells in lane 0's sine table, and these
routed without a marker. Antenna repair left 0 net and 0 pin violations.

The clock targets check on the routed layout:

==============================================  ====================  ====================
Figure (routed, route stage)                    A                     B
==============================================  ====================  ====================
latest clk_core sink (limit 4.0, aim 3.8)       3.740 ns              3.760 ns
mean of the flops without an offset             3.475 ns              3.510 ns
skew among them (limit 0.6)                     0.420 ns              0.490 ns
bank macros against the mean (limit 0.150)      0.095 ns              0.170 ns, FAIL
shadow registers against the mean               0.145 ns              0.250 ns, FAIL
lane-buffer macros against the mean             0.135 ns              0.210 ns, FAIL
hold buffers, share of standard-cell area       1.06%                 1.13%
==============================================  ====================  ====================

Not checked
-----------

The derivative was not taken past routing, so the ECO rounds, the final DEF, sign-off's extraction and ``make
checks`` were not run on it. Placement C was not routed. On placed wires the clock targets check, which uses
OpenROAD's own placement estimate, reads placement A's latest sink as 4.05 ns and the bank macros 0.165 ns off
the mean, both over their limits, where the clock step's estimate reads 3.68 ns and routing gives 3.74 ns.

The skew schedule hangs a group anew only beyond 0.14 ns on placed wires. Routing moved groups by up to 0.1 ns
more, so placement B misses the 150 ps offset limit on all three scheduled groups. Placement A passes, with the
shadow registers at 0.145 ns.

The released level's clock step walks the trees with a cell pattern that names no cell, so its leaf split and
the early hanging of its skew schedule never acted. The derivative names its tree cells correctly and uses both.
The released level keeps its pattern so that its layout stays as released: its 4_cts.odb and 4_cts.def rebuilt
from the same placement are identical to those of the clock step before the change (MD5 3e7e3c51 and 9256b23d).
Its final DEF was not rebuilt.

Branches balanced against each other
------------------------------------

The clock targets check on the main line's full build (placement A, final DEF after both ECO rounds, with
``7_eco_slow.spef``) missed all three scheduled groups::

    offset u_context_engine.g_bank*.u_macro: achieved -0.082 ns (-0.161 to +0.009), off by 0.161 ns, FAIL
    offset g_lane*.u_lane.shadow_data_q*: achieved +0.071 ns (-0.141 to +0.229), off by 0.229 ns, FAIL
    offset g_lane*.u_buffer.u_macro: achieved -0.037 ns (-0.211 to +0.099), off by 0.211 ns, FAIL

Grouping the routed arrivals by the branch of the trunk that feeds them showed the cause. Each lane's shadow
registers sat within 0.07 ns of their own lane's flops, but the four lanes' means lay at +0.04, -0.16, +0.09 and
+0.16 ns against the mean of the flops without an offset. The tree builder made the trees below the four lane
gates 1.51 to 1.85 ns deep (four to seven levels, lane 3 the deepest), and the gates' outputs already differed by
0.22 ns. The tap delay step brought only the quadrant taps to the gated flops' mean, and the skew schedule could not
mend whole lanes.

The clock step now balances every branch below the quadrant cells: the four lane gates, the four quadrant taps
and the two row taps. Each is brought to the mean sink arrival of the latest branch, with delay cells ahead of its
input (or a clkbuf_16 behind it) and then smaller sizes of its own cell and of the tree's first buffer below it.
Any added cell costs at least 0.19 ns at ss here, so the sizes give the finer steps. The latest branch itself gets
nothing, so the mean arrival rises to that of the slowest branch.

A first version balanced the branches on placed wires. Routed, the branches then lay up to 0.2 ns apart from their
placed order, mostly in the trunk (the east quadrant cells came out about 0.06 ns earlier than the west ones
against placed wires), and the shadow registers missed by 0.158 ns. The needs are now read on a global route of the
placed tree, with the route stage's layer adjustments, on which the branches' errors against routing spread over
0.10 ns instead of 0.20 ns. The cells that meet each need are still chosen on placed wires, since both estimates
agree on a cell beside the branch. The second version's fit left the north row tap 0.07 ns short, and its
lane-buffer macros missed by 0.195 ns.

The clock step's report on placement A (``reports/4_cts_trunk.txt``)::

    branches brought to the latest branch's sink mean of 3.841 ns on global routes
      g_lane\[0\].u_clock_gate.u_gate  +0.131 ns needed, +0.070 ns added by 0 cells, sizes sdlclkp_1 clkbuf_8
      clock_tap_0                      +0.438 ns needed, +0.421 ns added by 2 cells, sizes clkbuf_16 clkbuf_16
      g_lane\[1\].u_clock_gate.u_gate  +0.302 ns needed, +0.285 ns added by 1 cells, sizes sdlclkp_4 clkbuf_8
      clock_tap_north                  +0.297 ns needed, +0.338 ns added by 1 cells, sizes clkbuf_8 clkbuf_8
      g_lane\[3\].u_clock_gate.u_gate  +0.000 ns needed, +0.000 ns added by 0 cells, sizes sdlclkp_4 clkbuf_16
      clock_tap_3                      +0.609 ns needed, +0.631 ns added by 1 cells, sizes clkbuf_8 clkbuf_8

Nine delay cells were added on placement A, and the skew schedule re-hung one lane-buffer pin. The clock targets
check on the final DEF after ``make LEVEL=muscatine_bhs4 eco``, before (the main line's build) and after the change,
both from the same placement A:

==============================================  ==============  ==============  ==============
Figure (final, ss, routed parasitics)           A before        A after         B (0.33) after
==============================================  ==============  ==============  ==============
latest clk_core sink (limit 4.0, aim 3.8)       3.730 ns        3.830 ns        3.840 ns
mean of the flops without an offset             3.501 ns        3.676 ns        3.689 ns
skew among them (limit 0.6)                     0.450 ns        0.260 ns        0.270 ns
bank macros against the mean (limit 0.150)      0.161 ns, FAIL  0.046 ns        0.079 ns
shadow registers against the mean               0.229 ns, FAIL  0.046 ns        0.039 ns
lane-buffer macros against the mean             0.211 ns, FAIL  0.144 ns        0.151 ns, FAIL
hold buffers, share of standard-cell area       1.32%           1.43%           1.26%
==============================================  ==============  ==============  ==============

Setup and hold from the flow's own extraction (``reports/5_route_corners.txt`` and ``reports/7_eco_corners.txt``),
worst slack in ns:

=====================  ==============  ==============  ==============
Scene and check        A before        A after         B (0.33) after
=====================  ==============  ==============  ==============
slow setup, route      1.117           1.000           1.137
slow hold, route       0.423           0.557           0.399
fast hold, route       0.109           0.104           0.121
shift_fast hold, route 0.058           0.068           0.081
slow setup, final      1.115           0.998           1.136
fast hold, final       0.138           0.152           0.150
=====================  ==============  ==============  ==============

No scene had negative slack, and detailed routing ended with 0 violations in every round on both placements.

Placement B is a global placement at a density of 0.33 in a scratch build, taken through the same steps. It
fails on one pin: lane 3's lane-buffer write clock (``g_lane[3].u_buffer.u_macro/clk0``) at +0.151 ns, which is
also the latest sink. On A the worst lane-buffer pin is lane 0's write clock at +0.143 ns, which the schedule had
hung anew from -0.147 to +0.063 ns on placed wires. The other lane-buffer write clocks came out 0.08 to 0.11 ns
early. A macro's port 0 faces the edge channel, so its clock wire runs round the macro, and neither placed wires
nor global routes predict it well. Hanging the macro pins anew by their miss on global routes was tried on A at
the clock stage and not kept. It moved two pins of the bank 1 macros by -0.08 ns on placed wires, where without it
those macros routed within 0.03 ns of the mean.

Sign-off was not run on either layout, and the flow's antenna check leaves one pin over its ratio after the
second ECO round on each placement (a data net on A, ``output17280/A``, and one on B). The latest sink
stands 0.03 to 0.04 ns over the 3.8 ns aim, since every branch now comes up to the slowest lane. Lane 0's gate
on A stays 0.06 ns short of its need, because no cell or size step lies between 0.08 and 0.19 ns there.

Leaves built by script
----------------------

After the branch balance, placement B missed on lane 3's lane-buffer write clock (+0.151 ns), and the latest sink
stood at 3.83 ns on A and 3.84 ns on B, over the 3.8 ns aim. The trunk reached its taps and gates at 1.8 to 2.1 ns,
and the tree builder then took 1.51 to 1.85 ns below a lane gate. Its log on the main line's build shows the
deepest lane::

    Clock net "_2248_" has 1331 sinks.
        Fanout distribution for the current clock = 1:1, 13:2, 14:2, 15:1, 16:9, 17:7, 18:16, 19:8, ...
        Max level of the clock tree: 7.
     Path depth 7 - 7

A lane's flops are not together: lane 2's spread over about 1,300 x 850 um (x from 700 to 2,000 um). The builder
fills its leaves to 15 to 22 flops (its 32-pin cluster limit, bounded by the leaf slew aim of 163 ps) and spans
the leaves with a binary tree that puts single-fanout cells at the branch points. Walking lane 0's tree on the
clock step's database gave gate, clkbuf_16 root (fanout 1), clkinv_16 (fanout 2), clkinv_16 (fanout 1), clkinv_16
(fanout 3 or 4), and then the fanout and leaf levels, six to seven levels where a fanout of 4 to 12 needs four.
Three findings shaped the fix:

* Below a part of about 80 flops the builder still put a single-fanout buffer ahead of its leaves (two levels,
  0.57 to 0.78 ns), and a few parts whose flops lay far apart got four or five levels (1.05 to 1.22 ns). Building
  only below script-placed cluster buffers therefore kept one stage too many.
* A scripted level of clkbuf_16 cost 0.34 to 0.55 ns at ss (medians of the leaf and branch levels on placed
  wires). With clkinv_16 in every level the branches' common target on global routes fell from 3.90 to 3.61 ns.
* A lane gate (sdlclkp_4) that drove its four branch buffers over their wires itself came out 0.7 ns later, and
  the branch buffers behind its slow edge another 0.4 ns.

The clock step now builds the leaves of every lane gate and quadrant tap by script. The flops of each are halved
twice at the median of the wider side, each quarter gets a clkinv_16 branch buffer at its centroid, each quarter
of that a group buffer, and each quarter of that a leaf buffer, about 20 flops a leaf. A lane gate drives its four
branch buffers through a clkinv_16 beside it, and the quadrant taps are clkinv_16 too, so every flop sees four
inversions below its gate or quadrant cell. All are placed, legalized and fixed before the builder runs, which now
builds only the clk_chan and hclk trees. Leaves whose flops lie far apart (mostly the arbiter's and context
engine's flops between the lanes) came out up to 0.5 ns late, so every leaf more than 0.12 ns over the flops' mean
has its flops hung on a clkbuf_16 of its own, fed from the tree net of the same branch that brings them nearest
the mean (60 leaves of 512 were over the limit on A, and 79 on B).

Every macro clock pin (bank and lane-buffer macros, clk0 and clk1) has a clkbuf of its own, placed outside the halo
on the pin's side of the macro, in the edge channel for port 0. It is fed from the nearest branch buffer, of its
own lane behind a lane gate and of any quadrant tap otherwise, and brought to the flops' mean with delay cells ahead
of it and its own size. Two forms were routed first and not kept:

* Fed from a row tap in the middle band, as the trunk had it, the wire ran round the macros to port 0, and routing
  brought these pins 0.17 to 0.25 ns earlier than placed wires had them (bank macros -0.255 to -0.045 ns, lane-buffer
  macros -0.245 to +0.065 ns at the route stage). The row taps are gone.
* Fed from the nearest branch but judged on global routes, the needs read up to 0.7 ns smaller than on placed
  wires, and the bank macros routed +0.19 ns late on A and +0.24 ns on B. On placed wires the same pins agreed with
  routing to about 0.03 ns, so their needs are now read there. The branches are still judged on global routes.

The report of the clock step on placement A (``reports/4_cts_trunk.txt``)::

    branches brought to the latest branch's sink mean of 3.612 ns on global routes
      g_lane\[0\].u_clock_gate.u_gate  +0.000 ns needed, +0.000 ns added by 0 cells, sizes sdlclkp_4 clkinv_16
      clock_tap_0                      +0.662 ns needed, +0.670 ns added by 2 cells, sizes clkinv_16 clkinv_16
      g_lane\[1\].u_clock_gate.u_gate  +0.146 ns needed, +0.123 ns added by 1 cells, sizes sdlclkp_1 clkinv_16
      clock_tap_1                      +0.745 ns needed, +0.724 ns added by 3 cells, sizes clkinv_4 clkinv_16
      ...
    macro clock pins brought to the flops' mean of 3.451 ns on placed wires

The quadrant taps now need 0.5 to 0.9 ns of delay ahead of them, since a lane has the gate and its root cell where
a quadrant has only its tap. The lanes themselves lie within 0.15 ns of each other on global routes, where the
builder's lanes lay 0.3 ns apart.

Budget of the leaves
^^^^^^^^^^^^^^^^^^^^

Planned from the inverter stage costs of the trunk (0.36 to 0.42 ns a loaded clkinv_16), against the clock step's
database of placement A on placed wires (output arrivals, medians over the cells of each level). The trunk above the
gates is unchanged.

==============================================  =======  ===========================
Stage below the quadrant cell, lane path        Planned  Achieved (placed, A)
==============================================  =======  ===========================
lane gate sdlclkp_4, before the balance         2.00     1.87 to 2.03
lane root clkinv_16, after the balance          2.40     2.51 to 2.69
branch clkinv_16, a quarter of the lane         2.80     2.87 (median, all branches)
group clkinv_16                                 3.15     3.34 (median)
leaf clkinv_16, about 20 flops                  3.45     3.55 (median)
mean of the flops without an offset             3.50     3.44 placed, 3.33 routed
latest sink                                     3.80     3.68 placed, 3.54 routed
==============================================  =======  ===========================

The group and leaf levels cost 0.2 ns more than planned together, mostly in parts whose flops lie far apart, and
the hung leaves take the latest of them back under the aim.

Before and after
^^^^^^^^^^^^^^^^

Before is the record's branch balance above (final DEF after the ECO rounds, ``7_eco_slow.spef``). After is
``make LEVEL=muscatine_bhs4 eco`` on placement A and the same steps on placement B (global placement at a density
of 0.33 in a scratch build), each checked with ``make LEVEL=muscatine_bhs4 clock-targets`` on its final DEF.

==============================================  ==============  ==============  ==============  ==============
Figure (final, ss, routed parasitics)           A before        B before        A after         B after
==============================================  ==============  ==============  ==============  ==============
latest clk_core sink (limit 4.0, aim 3.8)       3.830 ns        3.840 ns        3.540 ns        3.690 ns
mean of the flops without an offset             3.676 ns        3.689 ns        3.327 ns        3.356 ns
skew among them (limit 0.6)                     0.260 ns        0.270 ns        0.440 ns        0.540 ns
bank macros against the mean (limit 0.150)      0.046 ns        0.079 ns        0.133 ns        0.164 ns, FAIL
shadow registers against the mean               0.046 ns        0.039 ns        0.143 ns        0.064 ns
lane-buffer macros against the mean             0.144 ns        0.151 ns, FAIL  0.117 ns        0.084 ns
hold buffers, share of standard-cell area       1.43%           1.26%           1.23%           1.26%
==============================================  ==============  ==============  ==============  ==============

Worst slack in ns from the flow's own extraction (``reports/7_eco_corners.txt``):

=====================  ==============  ==============
Scene and check        A after         B after
=====================  ==============  ==============
slow setup, final      1.051           0.962
slow hold, final       0.557           0.429
fast hold, final       0.145           0.149
shift_fast hold, final 0.145           0.149
=====================  ==============  ==============

No scene had negative slack at the route stage or after the ECO rounds, detailed routing ended with 0 violations
in every round, and the antenna check left 0 pins over their ratio after the last round on both placements.

The latest sink came down by 0.29 ns on A and 0.15 ns on B and now meets the aim on both, and the lane-buffer
macros pass on both. The aim of 0.10 ns for every held or scheduled group is met only by the shadow registers and
lane-buffer macros of B. The bank macros of B miss the 150 ps limit by 14 ps: their pins come 0.11 ns late on
average, with the latest at +0.164 ns. The skew among the flops without an offset rose from 0.26 to 0.44 and
0.54 ns, still under the 0.6 ns limit, since the scripted levels are balanced only by the count of flops in each
part. The shadow registers spread with their lanes' leaves (-0.037 to +0.143 ns on A).

Not run
^^^^^^^

Sign-off was not run on either layout, and ``make checks``, the pictures and the skew schedule table were not
rebuilt. No shared file changed (only the derivative's clock step), so the released level was not rebuilt. The
offsets of the macro pins are set on placed wires with no allowance for what routing moves, and a second round at
the route stage, which could bring the bank macros of B inside the limit, was not tried.

Clock slew of the hung buffers
------------------------------

The whole sign-off run ``release11_record`` on the layout above (placement A, the clock step of d93bcf2) failed
one check::

    FAIL  clocks       14 of 16 items passed, 1327 s
    slew/func/tt_025C_1v80   233.44 ps (at most 150), g_lane[0].u_writer.buffer_wdata[19]$_DFFE_PP_/CLK;
                             129 of 13560 pins over

Every pin over the limit hung on one of the buffers that the late-leaf step adds, or on one buffer of the skew
schedule. That step reuses the released block's way of hanging sinks, which places the new buffer beside the
driver of the net that feeds it. Its own wire then runs to its flops, up to 800 um away, and a clkbuf_16 at the
end of such a wire gave 230 ps at the typical corner::

    clock_late_1   at (1328,  707) um, 20 sinks at x 1215 to 1449, y 39 to 211 um, from clock_branch_1
    clock_late_3   at (1335,  699) um, 10 sinks at x 799 to 1383, y 771 to 790 um, from clock_branch_1
    skew_1         at (2057,  870) um,  1 sink at (1170, 940) um

The clock step now moves every hung buffer whose flops see more than 0.19 ns of slew at ss on placed wires (the
limit that the released block's leaf split uses) to their centre, and feeds it anew from the tree net that brings
them nearest the flops' mean; the split of slow leaves then runs once more. On placement A 20 hung buffers and
one buffer of the schedule moved, and a sign-off ``clocks`` run on that layout read 121 ps at the worst pin.

Moving them shifted the macro pins against the mean, and the lane-buffer macros routed 0.162 ns off. The skew
schedule, which hangs a group anew beyond 0.14 ns on placed wires, had left that pin at 0.113 ns. The derivative
now hangs its groups anew beyond 0.10 ns (a variable of the shared schedule step, unset and so 0.14 ns in the
released block). Figures of the clock targets check on the final DEF of placement A:

==============================================  ==============  ==============  ==============
Figure (final, ss, routed parasitics)           d93bcf2         moved buffers   83ffe2b
==============================================  ==============  ==============  ==============
latest clk_core sink (limit 4.0, aim 3.8)       3.540 ns        3.640 ns        3.630 ns
skew among flops without an offset (0.6)        0.440 ns        0.510 ns        0.520 ns
bank macros against the mean (limit 0.150)      0.133 ns        0.108 ns        0.099 ns
shadow registers against the mean               0.143 ns        0.122 ns        0.119 ns
lane-buffer macros against the mean             0.117 ns        0.162 ns, FAIL  0.121 ns
hold buffers, share of standard-cell area       1.23%           1.32%           1.40%
worst clock pin slew at tt (limit 150 ps)       233 ps, FAIL    121 ps          see release_1_1
==============================================  ==============  ==============  ==============

The flow's own extraction of 83ffe2b's layout gave slow setup +1.153 ns and fast hold +0.148 ns after the ECO
rounds, detailed routing ended with 0 violations, and the antenna check left 0 pins.

Placement B (global density 0.33) with the clock step of 83ffe2b, taken through the same steps to its final DEF,
missed three targets of the clock targets check::

    clock_targets: insertion delay 3.760 ns at g_beam[1].u_fifo.head_i[1]$_DFFE_PP_/CLK, limit 4.0 ns, ok
    clock_targets: skew 0.610 ns over 9616 flops without an offset (3.150 to 3.760 ns, mean 3.411), FAIL
    clock_targets: offset u_context_engine.g_bank*.u_macro: ... off by 0.189 ns, limits 0.150 and 2.0 ns, FAIL
    clock_targets: offset g_lane*.u_lane.shadow_data_q*: ... off by 0.179 ns, limits 0.150 and 2.0 ns, FAIL
    clock_targets: offset g_lane*.u_buffer.u_macro: ... off by 0.091 ns, limits 0.150 and 2.0 ns, ok
    clock_targets: hold buffers 1.55% of standard-cell area, ok

Its flow extraction gave slow setup +0.574 ns and fast hold +0.146 ns, with 0 routing violations and 0 antenna
pins. The leaves of the derivative therefore meet the targets on placement A, which is released, but not with
margin on a new placement: the moved buffers are fed anew on placed wires only, and the groups still move by up
to 0.08 ns from placed to routed wires. A second round of the schedule on the routed layout, as an ECO, was not
tried.

Routed trim in the first ECO round
----------------------------------

The clock step chooses every buffer, delay cell and hung group on placed wires or global routes, and routing then
moves each branch, leaf and macro pin by its own amount. On placement B the first ECO round's own extraction put
the flops below quadrant tap 2 about 0.26 ns after the mean of the flops without an offset, and the flops of lanes
1 and 3 0.13 to 0.17 ns before it (``reports/7_1_eco_clock_trim.txt``)::

    routed flops' mean 3.411 ns over 9616 flops without an offset, -0.259 to +0.348 ns, skew 0.607 ns
      g_lane\[1\].u_clock_gate.u_gate  1266 flops, +0.168 ns needed, +0.148 ns added, delay cells kept, size sdlclkp_2
      g_lane\[3\].u_clock_gate.u_gate  1266 flops, +0.126 ns needed, +0.146 ns added, delay cells kept, size sdlclkp_2
      clock_tap_2                      1199 flops, -0.260 ns needed, -0.251 ns added, delay cells kept, size clkinv_16
      clock_tap_3                      1108 flops, -0.098 ns needed, -0.104 ns added, one delay cell dropped, size clkinv_8

The first ECO round (``7_1_eco``) now balances the tree once more ahead of its repair, in
``flow/muscatine_bhs4/clock_trim.tcl``. ``flow/lib/eco.tcl`` sources it only where a level names it and only in the
round from ``6_final``, so the released level's rounds are unchanged. The step takes each sink's arrival at ss
from the routed parasitics that the round has loaded, against the mean that the clock targets check uses, and
chooses each change by what it moves the sinks on placed wires. It works in four steps:

* each lane gate and quadrant tap more than 0.06 ns from the mean loses or gains one delay cell ahead of it and
  takes the size of its own cell that comes nearest;
* leaves more than 0.10 ns late are hung anew on a clkbuf_16 of their own;
* shadow-register groups more than 0.06 ns from the mean are hung anew, in three passes;
* macro clock pins and the skew schedule's buffers more than 0.06 ns off lose, shrink or gain a delay cell ahead of
  their buffer and take the size that comes nearest, in two passes.

The round then reads its routed parasitics again for the repairs, and the clock nets whose pins changed lose their
wires and are routed with the round's other changes. The delay cell, resize and hung buffer procs of the clock step
moved to ``flow/muscatine_bhs4/clock_edits.tcl`` to be shared. The clock step rebuilt with them from placement A's
``3_place.odb`` gave a ``4_cts.def`` identical to the main line's (MD5 8509ce08).

Six findings shaped the step:

* The library's ``hang_sinks`` times the design after every move, which took 2.8 s a move with the round's four
  scenes, so 114 late leaves on A would have taken over half an hour. The step hangs every group of a pass at
  once and feeds them anew a round at a time.
* ``hang_sinks`` takes a group's error off its guess of the buffer's own delay, so a group that came late is sent
  to a later net. The step adds the error instead. The clock step keeps the library proc as it is, since both
  levels' clock steps use it.
* The round times shift mode too, and ``arrival_max_rise`` read the clk_scan edge, which reaches every clk_core
  sink 1.037 ns after clk_core's (within 0.1 ps). The step reads the functional slow scene.
* In the first versions hung buffers moved to their flops' centre came 0.2 to 0.5 ns late from the long wire ahead
  of them, buffers fed from a delay cell's or a macro pin buffer's net came up to 1.2 ns late, and on B the late
  leaves around the banks all went to one branch, which made the bank macro pins behind it 0.5 ns late. Only the
  tree's clkbuf_16 and clkinv_16 nets outside the trunk now feed a hung buffer, no net feeds more than three, a
  buffer whose flops would see more than 0.19 ns of slew moves only halfway, and a group goes back to its leaf where
  the edge stays slow or the others' moves left it worse off.
* Hanging leaves anew cannot mend a late branch, since the nearest nets are the branch's own. On B only a few of the
  quadrant tap's late leaves moved, and the tap's own step brought them back.
* A first full version left the ECO round's own variable of the cells as they stood overwritten, so every cell
  counted as moved and the round rerouted 76,635 nets. Its figures are not kept.

The clock targets check on each final DEF after ``make LEVEL=muscatine_bhs4 eco``, before (A from the main line's
build of 83ffe2b, B from the same flow in a scratch build) and after the change:

==============================================  ==============  ==============  ==============  ==============
Figure (final, ss, routed parasitics)           A before        B before        A after         B after
==============================================  ==============  ==============  ==============  ==============
latest clk_core sink (limit 4.0, aim 3.8)       3.630 ns        3.760 ns        3.620 ns        3.660 ns
mean of the flops without an offset             3.361 ns        3.411 ns        3.390 ns        3.431 ns
skew among them (limit 0.6)                     0.520 ns        0.610 ns, FAIL  0.500 ns        0.480 ns
bank macros against the mean (limit 0.150)      0.099 ns        0.189 ns, FAIL  0.030 ns        0.071 ns
shadow registers against the mean               0.119 ns        0.179 ns, FAIL  0.100 ns        0.149 ns
lane-buffer macros against the mean             0.121 ns        0.091 ns        0.080 ns        0.111 ns
hold buffers, share of standard-cell area       1.40%           1.55%           1.52%           1.79%
==============================================  ==============  ==============  ==============  ==============

Worst slack in ns from the flow's own extraction after the last round (``reports/7_eco_corners.txt``):

=====================  ==============  ==============  ==============  ==============
Scene and check        A before        B before        A after         B after
=====================  ==============  ==============  ==============  ==============
slow setup, final      1.153           0.574           1.000           0.602
slow hold, final       0.558           0.430           0.558           0.429
fast hold, final       0.148           0.146           0.120           0.106
shift_fast hold, final 0.148           0.146           0.120           0.106
=====================  ==============  ==============  ==============  ==============

Both placements now pass the clock targets check, with 0 routing violations in every round, 0 antenna pins after
the last round and positive slack in every scene. On A every group lies within the 0.10 ns aim (the shadow
registers exactly at it). On B the skew falls from 0.61 to 0.48 ns and the bank macros come within 0.071 ns, but
the shadow registers stay at 0.149 ns, 1 ps inside the 150 ps limit, and the lane-buffer macros at 0.111 ns, so B
misses the aim on both. The shadow registers that miss hang on two buffers that the skew schedule added on placed
wires to make them later, and routing made them 0.15 ns late::

      skew_7                                                           -0.147 ns needed, +0.000 ns added, delay cells kept, size clkbuf_16
      skew_12                                                          -0.149 ns needed, +0.000 ns added, delay cells kept, size clkbuf_16

Neither has a delay cell ahead to drop or a larger size, and hanging their registers anew found no earlier net.
Of the late leaves 41 of 114 on A and 28 of 79 on B were hung anew, 33 on each went back to their leaf for slew,
and the rest found no earlier net. The hold buffers rose to 1.52% and 1.79%, and the slow setup slack of A fell
by 0.15 ns, since the trim moves launch and capture clocks alike.

Not run
^^^^^^^

Sign-off was not run on placement B, so the clock slew of its hung buffers at the typical corner is checked only
by the step's own limit of 0.19 ns at ss on placed wires. The released level was rebuilt from synthesis with the
hook in place, and its final DEF is unchanged (MD5 b574d1108e4e29d15295891c9dc64abe). A step that undoes a schedule
buffer, or gives a late group a smaller buffer, was not tried.

Sign-off of placement A
^^^^^^^^^^^^^^^^^^^^^^^

Placement A was rebuilt from the clock step with the merged flow, and its final DEF came out identical to the one
above (MD5 890a9948976715a0816b110ea41d7680). ``signoff run --record`` on it (run ``trim_record``) passed every
check in 36 minutes on four threads and wrote the derivative's rows of ``signoff.csv``::

    slew/func/tt_025C_1v80   145.03 ps (at most 150), u_arbiter.queue_rate[1][10]$_DFFE_PP_/CLK; 0 of 13560 pins over
    mutants all              100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
    SIGNOFF PASS muscatine_bhs4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.1 the worst setup slack at ss fell from +1.359 to +1.255 ns, the hold slack at ff from +0.142 to
+0.116 ns, and the worst clock pin slew at tt rose from 121 to 145 ps. Power rose from 167.8 to 168.6 mW and the
IR drop from 0.241% to 0.247%. ``make checks``, ``check-floorplan`` and ``skew-schedule`` passed on the same
layout, with each bad input failing, and the pictures and the skew schedule table were regenerated from it. The
hand-off views were built and read back. ``make signoff`` on a clean clone of 3729a72 gave the same final DEFs of
both levels and SIGNOFF PASS at both (30 passed each). Its own checks of the derivative passed as far as the
lane checks, and the run was stopped before the floorplan check and the skew schedule table. No release run was
made.
