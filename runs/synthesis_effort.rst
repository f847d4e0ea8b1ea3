Synthesis effort
================

On the three-lane RTL the synthesis effort was raised from medium to high. The run takes 42 s in place of 10 s,
and the netlist is smaller and faster; the equivalence check of the placed netlist still passes. Both netlists
went through the same floorplan and placement.

=================================  ==========  ==========
Figure                             Medium      High
=================================  ==========  ==========
cells                              47,999      44,668
estimated slack at clk_core        +0.006 ns   +0.08 ns
setup slack after placement        +0.08 ns    +0.86 ns
=================================  ==========  ==========

With medium effort the worst placed path ran from a lane's NCO phase register through about 40 cells of the sine
table's logic. With high effort the worst path is the sym_ready input into the beat registers, whose budget is
5.0 ns. The slack is estimated on ideal clocks and rests on the SRAMs' typical-only views.
