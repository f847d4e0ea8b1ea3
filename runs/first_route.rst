Clock trees, routing and the north macro row
============================================

These runs took the three-lane placement through the clock trees, routing, finishing and two ECO rounds to a
GDS. Each stage reads the database of the one before; from placement to GDS and pictures takes about five
minutes on four threads.

Clock trees
-----------

The first tree, built with clkbuf_8 and clkbuf_16 cells, put clk_core's insertion delay at 3.99 ns, at the
4.0 ns limit. With clkbuf_16 only it was 4.48 ns before the leaf nets were balanced and 3.83 ns after, but 190
clock pins saw more than 150 ps of slew at the typical corner; splitting the leaf buffers of slow-edged flops
brought the worst to 134 ps. The same settings gave 3.85, 4.20 and, after retuning, 3.88 ns over three
placements, so the insertion delay depends on the placement and has 0.12 ns of margin.

In shift mode the tree builder moved the clock muxes, and shift hold failed by 1.97 ns (ss) and 0.77 ns (ff).
Repeaters on each mux's scan input, and delay cells on the clk_chan and hclk inputs so that the three domains
meet, brought that to -0.20 and -0.15 ns, and repairing hold with the shift mode loaded to +0.43 and +0.07 ns.

Skew schedule
-------------

The restore path kept 2.00 ns of setup slack at the slow corner at placement and again once routed, so both
planned offsets stay at zero (``constraints/skew_schedule.tcl``). A trial with -0.5 ns on the bank macros and
+0.4 ns on the shadow registers achieved -0.38 and +0.24 ns, moved the other flops 0.36 ns later and raised the
insertion delay to 4.50 ns; it was not kept. The method therefore serves only zero offsets as it stands.

Sign-off findings fed back
--------------------------

- scan_en and scan_mode drive buffer trees that are constant in both modes, so the flow's timer saw no slew on
  them, and sign-off found 146 pins at 1.13 ns. Repair now lifts the case analysis on those nets.
- A net renamed to its instance's name lost its parasitics (35 nets); nets are now renamed apart.
- Sign-off reads antennas with the platform's LEF views, whose antenna areas differ from the kit views that
  the flow reads. ``scripts/antenna_check.tcl`` reproduces sign-off's reading, and the second ECO round mends
  what it lists.
- Two npc.2 markers came from an o21ai abutting an and2_0; and2_0 now gets placement padding.

North macro row
---------------

The first whole sign-off run (``first_signoff.rst``) and the router found met3 spacing markers between wires
and the north macros at six port 0 pins, all at y = 1688.56 um, and a met4 marker beside one of them; the south
row, with the same pins mirrored, had none. Two trials lowered the north row by half a met3 pitch (0.34 um) and
by a whole one (0.68 um):

===========================  ========  ========  ========
Figure (after routing)       0 um      0.34 um   0.68 um
===========================  ========  ========  ========
router markers               5         0         0
setup slack, ss (ns)         +0.79     +0.49     +0.43
hold slack, ff (ns)          +0.110    +0.138    +0.136
===========================  ========  ========  ========

The 0.34 um shift stayed (commit 9949b57). After the ECO rounds
the layout has no router marker, setup slack +0.49 ns at ss and hold +0.14 ns at ff, in the flow's own
extraction. One antenna violation is left on a bank macro's din0[21] after the second ECO round.
