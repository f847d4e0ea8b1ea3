Reset trees of the four-lane derivative
=======================================

In release 1.0 the synchronized clk_core reset reached its flops through about 40 buffer stages that repair
built under the flow's fanout limit of 16, and it kept +1.466 ns of recovery slack at ss in the sign-off run
``closure``. The derivative as commit 1f639fa builds it, with its own clk_core trunk, showed the same
growth. Its clk_core reset passed 21 cells at placement, 18 after the clock step and 25 after routing, and its
recovery slack at ss fell from +4.58 to +2.38 ns on the way. Nothing in that chain is planned, so each stage
of repair can lengthen it again.

Design
------

Each reset now reaches its asynchronous pins through a planned buffer tree, built at placement before repair
and kept from every later repair. The synchronizer, its scan_mode gate and the root stand at the centroid of
the domain's pins, and the buffers at the centres of clusters cut from the placed pins. The depth, the fanouts
and the buffers are derived in the resets chapter of the specification, section "Reset distribution". The
placement stage reports each tree::

    core: 3494 pins from _3768_, 384 removed repeaters, root at 1400.6 866.1 um
      depth 6, fanouts 2 2 4 4 4, 256 leaves of 13 to 14 pins, buffers per level 1 2 4 16 64 256
    chan: 24 pins from _5026_, 12 removed repeaters, root at 303.5 929.3 um
      depth 2, fanouts 4, 4 leaves of 6 to 6 pins, buffers per level 1 4
    ahb: 94 pins from _5018_, 9 removed repeaters, root at 1114.0 117.2 um
      depth 2, fanouts 8, 8 leaves of 11 to 12 pins, buffers per level 1 8

The buffers were chosen on the placement of commit 7cf1d6c. There a first clk_chan tree of two leaves of twelve
pins on buf_8 left leaf wires of 855 um, and repair reported that crosstalk from neighbouring wires could flip
those nets. Four leaves with a buf_16 root and buf_12 leaves cleared the report. The clk_core leaves started as
buf_8 and reached 0.65 ns at ss on the longest leaf, and 0.42 ns as buf_16. On the current placement no tree net
is reported, and the worst transition on a tree is 0.37 ns at ss.

Runs
----

The layout with the trees was built by ``make LEVEL=muscatine_bhs4 eco``, with the derivative's own clock step.
The layout without them was built from the same global placement by the place, clock and route scripts of 1f639fa in a
build folder of its own, and was not taken through the ECO rounds. The reset figures come from ``make
LEVEL=muscatine_bhs4 reset-report STAGE=...``, and for the layout without the trees from the same script on its
build folder. Clocks are ideal at placement and propagated after the tree. Wires are estimated from the placement
up to the clock step and extracted by the flow after routing.

The clk_core reset:

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 10 11 11 11 11

   * - Layout
     - Stage
     - Cells after the synchronizer
     - Widest fanout
     - Recovery ss (ns)
     - Recovery ff (ns)
     - Removal ss (ns)
     - Removal ff (ns)
   * - release 1.0 (three lanes)
     - sign-off
     - about 40
     -
     - +1.466
     -
     -
     -
   * - derivative, repair buffers
     - placement
     - 21
     - 14
     - +4.576
     - +8.991
     - +1.258
     - +0.452
   * -
     - clock
     - 18
     - 14
     - +3.779
     - +8.581
     - +1.128
     - +0.414
   * -
     - route
     - 25
     - 14
     - +2.376
     - +8.252
     - +1.314
     - +0.417
   * - derivative, planned tree (depth 6, fanouts 2, 2, 4, 4, 4)
     - placement
     - 9
     - 14
     - +8.023
     - +10.197
     - +2.273
     - +0.885
   * -
     - clock
     - 9
     - 14
     - +7.775
     - +10.067
     - +1.864
     - +0.746
   * -
     - route
     - 10
     - 14
     - +7.694
     - +10.208
     - +1.965
     - +0.706
   * -
     - second ECO
     - 10
     - 14
     - +7.692
     - +10.208
     - +1.966
     - +0.706

The other two resets after routing:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 10 11 11 11 11

   * - Reset, layout
     - Tree
     - Cells after the source
     - Widest fanout
     - Recovery ss (ns)
     - Recovery ff (ns)
     - Removal ss (ns)
     - Removal ff (ns)
   * - clk_chan, repair buffers
     -
     - 10
     - 10
     - +8.722
     - +10.934
     - +1.110
     - +0.365
   * - clk_chan, planned tree
     - depth 2, fanout 4
     - 5
     - 6
     - +10.231
     - +11.455
     - +0.999
     - +0.328
   * - hclk, repair buffers
     -
     - 6
     - 14
     - +11.936
     - +13.612
     - +0.550
     - +0.236
   * - hclk, planned tree
     - depth 2, fanout 8
     - 5
     - 12
     - +13.394
     - +14.165
     - +0.423
     - +0.159

The hclk reset comes from the port, so its cells count from ``hresetn`` and include the port buffer. Its 94 pins
lie together in the south gap with either tree. Removal at ff fell by 0.04 ns for clk_chan and 0.08 ns for hclk
against the repair-built nets, whose removal slack hold repair had raised at the clock step. The trees are kept
from hold repair, and their own delay holds removal above +0.15 ns. The worst clk_core recovery path after
routing, from the reset report::

       Cap     Slew    Delay     Time   Description
                            3.360    3.360   clock network delay (propagated)
     0.007    0.125    0.702    4.062 ^ u_core_reset_sync.sync$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
     0.004    0.101    0.205    4.268 ^ rebuffer2292/X (sky130_fd_sc_hd__clkbuf_1)
     0.005    0.065    0.208    4.476 ^ load_slew22816/X (sky130_fd_sc_hd__clkbuf_2)
     0.010    0.050    0.082    4.557 v _3768_/Y (sky130_fd_sc_hd__nor2_2)
     0.016    0.121    0.129    4.686 ^ reset_core_invert/Y (sky130_fd_sc_hd__inv_2)
     0.185    0.299    0.376    5.062 ^ reset_core_level1_1/X (sky130_fd_sc_hd__buf_16)
     0.151    0.249    0.464    5.526 ^ reset_core_level2_2/X (sky130_fd_sc_hd__buf_16)
     0.222    0.353    0.490    6.017 ^ reset_core_level3_4/X (sky130_fd_sc_hd__buf_16)
     0.207    0.331    0.517    6.534 ^ reset_core_level4_15/X (sky130_fd_sc_hd__buf_16)
     0.167    0.303    0.492    7.025 ^ reset_core_level5_57/X (sky130_fd_sc_hd__buf_12)
     0.125    0.211    0.408    7.434 ^ reset_core_level6_226/X (sky130_fd_sc_hd__buf_16)
              0.212    0.006    7.439 ^ g_lane[1].u_writer.symbol_done$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                                15.134   data required time
                                 7.694   slack (MET)

The six tree levels take 2.7 ns at ss. The two buffers ahead of the NOR come from repair, since the
synchronizer's output net is free for it. The removal check at ff rests on the same path, 1.15 ns from the
synchronizer's clock pin to the reset pin, against a capture clock 0.25 ns later and 0.196 ns of removal time.

The tree stayed whole. A listing of every tree net with its driver, the driver's cell, every pin and the
dont_touch mark was the same after placement, the clock step, routing and the second ECO round (359 nets, all
marked). The ECO rounds changed 647 and 33 other cells, and the tree's cells kept the places that routing left
them.

Other figures
-------------

- The placed netlist with the trees is equivalent to the RTL (``make LEVEL=muscatine_bhs4 equivalence``), the
  floorplan and scan check passes on it and fails on its damaged case (``check-floorplan``,
  ``check-floorplan-case``), and sign-off's early run passed its four groups (``make LEVEL=muscatine_bhs4
  early``).
- The released level's placed database is unchanged by the hook. Its 3_place.odb, rebuilt from the same global
  placement with the place script with the hook and without it, had the MD5 a9f7681efbf9ca0cd2cb8a2e679c7eeb each
  time (3_place.def a1fd5898ddcad5201b13573c609f665e). The whole released layout was later rebuilt from the head
  with a final DEF identical to release 1.0's (the run record of the derivative's sign-off run).
- After routing, setup at ss was +1.117 ns with the trees and +0.966 ns without, and hold at ff +0.109 and
  +0.123 ns. Both layouts routed with no router markers. After the second ECO round the layout with the trees
  had +1.115 ns of setup and +0.138 ns of hold, and one antenna pin over its ratio as sign-off reads it, on a
  net of the context engine.

Not checked
-----------

- Sign-off's timing, electrical and crossing groups were not run on a layout with the trees. The slack above is
  the flow's own, on its extraction, and it rests on the SRAMs' typical-only views.
- The trees were judged with the clock step of commit 1f639fa. A later clock step must keep the trees'
  dont_touch marks, and the trees must then be measured again.
- The layout without the trees was not run through the ECO rounds, so release 1.0's growth to about 40 stages
  was not reproduced on the derivative.
- The 94 pins of ``hresetn`` are all hclk flops. No clk_core flop takes ``hresetn``, although the clocking
  chapter lists ``hresetn`` into clk_core among the crossings.
