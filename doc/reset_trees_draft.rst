Reset trees (muscatine_bhs4)
----------------------------

In the four-lane derivative each reset reaches the asynchronous set and reset pins of its domain
through a buffer tree of set depth and fanout. The tree starts behind the OR with ``scan_mode``
that holds the reset released in shift mode. Where synthesis made that gate a NOR, an inverter
restores the polarity ahead of the root, and the few data pins that take the inverted reset stay on
the gate's own net, which is repaired like any other. The tree is built at placement, before
repair, and its cells and nets are kept from every later repair, so the clock step, routing and the
ECO rounds leave it as built.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Reset
     - Source of the tree
     - Pins on the tree
     - Flops
   * - ``rst_core_n``
     - ``u_core_reset_sync``
     - 3,494
     - clk_core flops (3,477 reset and 17 set pins). 17 data pins take the inverted reset.
   * - ``rst_chan_n``
     - ``u_chan_reset_sync``
     - 24
     - Pin registers and flush flags of the beam FIFOs' write sides. 8 data pins take the inverted
       reset.
   * - ``hresetn``
     - the port, through its OR with ``scan_mode``
     - 94
     - hclk flops of the AHB slave and bridge (93 reset and 1 set pin).

The clusters are cut from the placed pins by halving each group across its longer side into
groups of equal count, and each buffer is placed at the centre of its cluster. The synchronizer,
the gate and the root stand at the centroid of the domain's pins. Recovery is timed from the
synchronizer's clock through the gate and the tree to the farthest pin, so a root at the centroid
keeps the longest root-to-pin wire near the least that a balanced tree allows, and a synchronizer
beside the root adds no wire ahead of it. The long wire then lies at the synchronizer's input,
which only asserts the reset and is bounded by the 12 ns maximum delay of the constraints.

Depth and fanout
~~~~~~~~~~~~~~~~

The constraints limit every transition to 0.75 ns (the library's own limit is 1.5 ns). Each tree
net is sized for at most 0.5 ns at ss on placed wires, and the rest is left for routed wires and
crosstalk. At ss with a 0.08 ns input transition, the kit's buffers reach 0.5 ns at about 0.11 pF
(buf_4), 0.20 pF (buf_8), 0.29 pF (buf_12) and 0.32 pF (buf_16). A reset pin loads 3.3 fF, and a
placed wire about 0.17 fF/um.

A leaf drives at most 16 pins, the flow's fanout limit, so clk_core needs at least 3,494 / 16 = 219
leaves. Its pins spread over 2,567 x 1,236 um. A root with four children in the quadrants of that
area would carry some 2,500 um of wire, about 0.43 pF, beyond a buf_16. The root and the level
below it therefore split in two, which leaves clusters of about 640 x 1,240 um, and below that
four children fit in a buf_16's budget. Fanouts of 2, 2, 4, 4 and 4 give 256 leaves of 13 or 14
pins at a depth of 6. Most leaves span under 200 um, but where the pins are sparse a few leaves
carry up to 760 um of wire, so the leaves are buf_16 too.

The 24 clk_chan pins would fit two leaves, but each beam FIFO's three write-side flops stand by
its own pins along the west edge, 678 x 531 um in all. Four leaves of six pins keep each leaf
under 500 um. The 94 hclk pins lie within 121 x 156 um of the south gap, and eight leaves of 11 or
12 pins behind one root cost only 192 um of root wire.

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 10 14 14 14 20

   * - Reset
     - Level
     - Buffer
     - Fanout
     - Longest net (um)
     - Worst load (pF)
     - Budget (pF)
     - Worst transition (ns)
   * - clk_core
     - 1
     - buf_16
     - 2
     - 912
     - 0.183
     - 0.32
     - 0.301
   * -
     - 2
     - buf_16
     - 2
     - 748
     - 0.154
     - 0.32
     - 0.259
   * -
     - 3
     - buf_16
     - 4
     - 899
     - 0.229
     - 0.32
     - 0.373
   * -
     - 4
     - buf_16
     - 4
     - 945
     - 0.206
     - 0.32
     - 0.338
   * -
     - 5
     - buf_12
     - 4
     - 503
     - 0.165
     - 0.29
     - 0.310
   * -
     - 6 (leaves)
     - buf_16
     - 13 to 14
     - 757
     - 0.232
     - 0.32
     - 0.366
   * - clk_chan
     - 1
     - buf_16
     - 4
     - 752
     - 0.211
     - 0.32
     - 0.343
   * -
     - 2 (leaves)
     - buf_12
     - 6
     - 479
     - 0.116
     - 0.29
     - 0.220
   * - hclk
     - 1
     - buf_8
     - 8
     - 192
     - 0.069
     - 0.20
     - 0.189
   * -
     - 2 (leaves)
     - buf_4
     - 11 to 12
     - 108
     - 0.065
     - 0.11
     - 0.294

Wire lengths are half-perimeters of the placed pins, and loads and transitions are those of the
placed layout at ss. From the synchronizer's output to a clk_core reset pin the path passes the
NOR, the inverter and six tree levels, with one or two repair buffers ahead of the NOR, against
about 40 buffer stages in release 1.0. The recovery and removal slack that results at each stage
is given in the run record "Reset trees of the four-lane derivative".
