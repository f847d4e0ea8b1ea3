First full pass of the four-lane derivative
===========================================

The derivative ``muscatine_bhs4`` was first taken to the GDS with the outline that its floorplan derived at 48%
(core 2,873.62 x 1,917.60 um, die 2,893.86 x 1,939.36 um), the released block's grid (1.6 um straps at 27.6 and
27.2 um) and, in place of a clock step of its own, a copy of the released block's clock step, which builds four
inverter trees and keeps the earliest. The layout scripts were those of commit 7cf1d6c with that copy, which was
committed later in a3684cd. The pass was built in a scratch build folder, and the sign-off command
judged it whole as run ``pass0``.

The pass decided two things. The layout flow works unchanged at four lanes (54,228 synthesized cells, eight
macros), so the outline was fixed in the derivative's settings at the derived figures. And every check that
failed traced back to the testbench's ``stream`` run, whose fault at four lanes was then found in the testbench
(the verification chapter), so the layout itself raised nothing to mend.

Results
-------

The flow took 5.5 minutes from the floorplan to the GDS on four threads. The clock step's four trees put the latest
clk_core sink at 3.742 to 4.501 ns on placed wires, and it kept the first::

    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 : latest clk_core sink 4.019 ns at ss, placed wires
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 : latest clk_core sink 4.501 ns at ss, placed wires
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 -no_timing: latest clk_core sink 3.742 ns at ss, placed wires
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 -no_timing: latest clk_core sink 4.433 ns at ss, placed wires

The sign-off command's verdict on the pass::

    SIGNOFF FAIL muscatine_bhs4 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record
    fail run/test=stream: BENCH FAIL: 28 mismatches, after: MISMATCH 162924000: lane 0: symbol tag 3 index 46,
         expected tag 2 index 224

Coverage and mutants could not run because the ``stream`` run failed, gatesim failed on the same run on both
netlists, and ``record`` had no recorded row for the derivative yet. Every layout, timing and physical check
passed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (run ``pass0``)
     - Value
   * - setup slack, ss (func / shift)
     - +1.228 ns / +11.266 ns
   * - hold slack, ss / ff
     - +0.404 ns / +0.130 ns
   * - clk_core latency at ss (mean of the sign-off command's clock arrival)
     - 3.498 ns
   * - synthesized cells, placed cells, registers
     - 54,228, 70,212, 13,560
   * - utilization after routing
     - 50.1%
   * - power in the workload run
     - 164.5 mW, 69.9 mW of it in the SRAMs
   * - static IR drop, fed over every met5 strap
     - 0.046% (0.82 mV)
   * - DRC, router markers, antennas, LVS
     - 0, 0, 0, pass
   * - wire length
     - 4.33 m

Not carried on
--------------

The interim clock step, the released grid and the IR feed over whole straps were all replaced before the
derivative's recorded run: the clock step by the trunk (the run record "clk_core trunk of the four-lane
derivative"), the grid by one drawn for feeding at the strap ends (the floorplan chapter), and the feed by the
strap ends in the derivative's configuration. The SRAM figures rest on typical-only views and are estimates.
