Runs
====

``runs.csv`` holds one row for each run that decided something, and each row names the record that explains it.
Cell counts leave out the SRAM macros. The standard-cell area of a synthesis row is that of the netlist; in a
layout row it counts every flop at the size of its scan twin, as the floorplan sizes the core. Slack is setup
slack at ss_100C_1v60 with 5% derates and 0.36 ns of uncertainty, and hold slack is at ff_n40C_1v95. In placement
rows the clocks are ideal and the wires estimated from the placement, and overflow is the density overflow at the
end of global placement; hold and DRC are not run there. In rows after routing the clocks are propagated, the
wires extracted (by the flow, or by the sign-off command in sign-off rows), and overflow is that of global
routing. Every slack rests on the SRAMs' typical-only views, so it is an estimate.

Records
-------

- ``first_synthesis.rst``: cell counts by unit for the choice of LANES.
- ``synthesis_effort.rst``: medium against high synthesis effort.
- ``first_placement.rst``: the first floorplans and placements, the edge channels for port 0 and the placement
  density.
- ``equivalence_reset.rst``: an equivalence run that ran out of time until the resets were named.
- ``first_route.rst``: clock trees, the skew schedule, routing, the sign-off findings fed back into the flow,
  and the north macro row.
- ``first_signoff.rst``: the first whole sign-off run.
- ``final_signoff.rst``: the whole sign-off run that passed first.
- ``clock_tree_margin.rst``: clk_core's insertion delay taken apart stage by stage, the candidates judged, and
  the inverter trees that gave it margin.
- ``closure_signoff.rst``: the whole sign-off run of the fixed outline, the balanced scan chains and the new
  clock trees, with the worst path of each clock group; recorded in ``signoff.csv``.
- ``release_1_0.rst``: the release run and the clean build of release 1.0.
- ``first_pass_bhs4.rst``: the four-lane derivative's first full pass and sign-off run, which fixed its outline.
- ``clock_trunk_bhs4.rst``: the derivative's clk_core trunk, its budget stage by stage, three placements,
  the first route, the branches balanced against each other on global routes, and the routed trim of the first
  ECO round.
- ``reset_trees_bhs4.rst``: the derivative's resets on planned buffer trees, with recovery and removal slack
  against the repair-built chains.
- ``derivative_signoff.rst``: the derivative's whole sign-off run, recorded in ``signoff.csv``, the runs that
  led to it, the worst path of each clock group, and the released level rebuilt from the same head.
- ``mutants_clock_gates.rst``: better tests for the derivative's two surviving mutants, the checks of the lane
  clock gates, and the mutant draws of both levels with them.
- ``release_1_1.rst``: the whole sign-off run, the release run and the clean build of release 1.1, the four-lane
  derivative.
- ``release_1_2.rst``: the functional ECO of release 1.2 on the derivative's routed layout, the placements of its
  cones, its sign-off runs, the figures before and after it, and the clean build of all three levels.
- ``revision_b.rst``: the clock step of revision B tried seven ways on one placement, the layout taken for sign-off,
  the antenna rounds, and the layouts of the mended RTL (runs S to U).
- ``release_2_0.rst``: the whole sign-off runs, the power before and after, and the clean build of release 2.0.
- ``release_2_1.rst``: the RTL mends of release 2.1, its whole sign-off runs, its clean builds and the project's
  checks on its layout.

Run times
---------

The three-lane RTL (48,000 cells, 11,616 flops), built from a clean checkout on four threads:

=======================================  ====
Step                                     Time
=======================================  ====
synthesis at medium effort (high: 42 s)  10 s
floorplan, power grid and scan swap      2 s
global placement and scan stitching      7 s
repair and detailed placement            2 s
equivalence of the placed netlist        7 s
early sign-off, both modes               67 s
floorplan check, and its failing case    46 s
testbench (sign-off's bench runs)        35 s
=======================================  ====

Release 1.0 from a clean clone on four threads: ``make ci`` took 10 minutes 41 seconds, and ``make signoff``
50 minutes, of which about six for synthesis, layout and the GDS and 28 for the whole sign-off run.
