First whole sign-off run
========================

The sign-off command ran every group but mutants on the first routed layout (``trial1``): RTL and flow of
commit 27c41f7, the layout from the clock-tree, routing, finishing and ECO stages of that tree, copied aside
before the run. It took 21 minutes, most of it in DRC (1,259 s), in about 20 GB.

Of 28 checks, 19 passed, among them slack, clocks, electrical, sdc, constrained, exceptions, crossings,
equivalence, placement, macros, grid, power and IR drop. The main figures:

=============================  ==================================
Figure                         trial1
=============================  ==================================
setup slack, ss_100C_1v60      +1.285 ns
hold slack, ff_n40C_1v95       +0.130 ns
hold slack, ss_100C_1v60       +0.489 ns
clock skew (sign-off's)        0.594 ns
port skew                      0.382 ns
clock slew at tt               120 ps
logic cells                    44,178
utilization                    50.1%
power (workload run)           142 mW, 60.6 mW of it in the SRAMs
static IR drop                 0.05% (0.82 mV), fed over the met5 pins
router violations              6
DRC markers                    3 (m4.2 once, npc.2 twice)
=============================  ==================================

The failing checks and their causes:

- bench, coverage and gatesim: two testbench runs failed. ``hops`` dropped a block of a tag that another lane
  had just left at a hop, because the lane saved a context that leaves at a hop only when the switch's marker
  reached the NCO, DELAY cycles after the switch. ``reset_sweep`` wrote a plan entry with four beams after
  ``hresetn``, which three lanes correctly refuse. The lane now saves as soon as the last sample of the
  context has left the NCO (commit 3b9caa4), and the bench writes legal entries (e865675); all twelve runs then
  passed, and coverage and mutants passed on that tree (run ``mut1``: lines 99.7%, branches 99.3%, 30 of 30
  mutants and 17 of 20 control mutants caught).
- structure: ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` are unread inputs. They are now listed, with
  the reason, under ``[[allow]]``.
- rtl: 340 registers of the arbiter's skid buffer differed from the RTL. Its three-bit pointers had values
  that cannot occur, which the netlist decoded differently; the pointers are now two bits wide.
- antenna: ``scan_in[4]`` broke the met4 ratio at its input buffer (4,701 against 3,122).
- routing and drc: six met3 and met4 spacing markers where wires pass the north macros' top edge at
  y = 1688.6 um, and two npc.2 markers beside tie cells.
- lvs and drc: the GDS was streamed from an older DEF than the database (19,351 shapes and 6,353 cells
  differ), so neither compared the layout.

The skew schedule holds both planned offsets at zero, because the restore path had 2.00 ns of setup slack at
the slow corner once routed and extracted (``constraints/skew_schedule.tcl``).
