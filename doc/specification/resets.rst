Resets
======

Each clock domain has its own active-low reset, asserted asynchronously. ``rst_core_n`` and
``rst_chan_n`` are released through a two-flop reset synchronizer in their own domain.
``hresetn`` is released synchronously to hclk by the AHB master, as AHB-Lite requires, so it
resets the AHB slave and the hclk side of the bridge directly, without a synchronizer. It resets no
clk_core flop. In shift mode every reset is held released.

A reset of one domain alone never moves a pointer or handshake state that a running domain reads.
In a beam FIFO and in the AHB bridge the side in reset holds its pointer, the running side sees
a synchronized flag of the other side's reset and stops, and the structure is emptied by a flush
request and acknowledge. Both pointers return to zero only when both sides have stopped. No port
accepts a transfer while the logic behind it is in reset. The first edge at which each port takes
a transfer after each reset is given in the interface specification.

The minimum lengths cover the synchronizers and handshakes that a reset must clear. Every clock
must run during the reset.

``rst_chan_n`` alone
--------------------

The beam ports take nothing, and every FIFO's samples and tags are discarded. The core side sees
the reset through a two-flop synchronizer within 3 clk_core edges, keeps its read pointer equal to
the synchronized write pointer for 8 more cycles, so that a write pointer still in flight through
its synchronizer is emptied too, and acknowledges through a two-flop synchronizer into clk_chan
within 3 clk_chan edges. The reset must therefore last 4 clk_chan cycles plus 12 clk_core cycles
(194 ns). The two edges of the reset synchronizer come after that, and the pin registers take
their first samples at the third rising clk_chan edge after the release. Each beam's samples are
then discarded up to its first start of block, so that no block enters without its head.

A lane whose beam's FIFO was emptied in the middle of a block sees that block cut when the next
start of block arrives early. Its symbol in assembly is discarded and counted as partial, the
context stays in the lane, and the packet continues at symbol position 0 with its next block.
The hop scheduler, the registers and the stream run on.

``rst_core_n`` alone
--------------------

Everything in clk_core is reset. This covers the plan, the scheduler state, the contexts in the
lanes and the save registers, the counters, the lane buffer pointers and the stream, where
``sym_valid`` falls at once. The bank macros have no reset and keep their contents, but a context
that was in a lane is stale in its bank, so software writes it again. The beam FIFOs stop
accepting, because their write sides see the core side in reset through a synchronizer, and
they are emptied. AHB transfers get ERROR while the slave sees the core domain in reset.

The reset must last 4 clk_core cycles, plus 4 clk_chan cycles for the FIFO write sides to see it
and stop, plus 4 hclk cycles for the AHB slave to see it. ``hop_strobe`` is taken from the third
rising clk_core edge after the release. A strobe held high across the release therefore makes a
hop at that edge, which lights nothing because both plan banks are empty.

``hresetn`` alone
-----------------

The AHB slave is reset, with ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. A transfer in flight
is abandoned. The bridge's core side is not reset by ``hresetn``: it completes an access already
handed to it, so an abandoned write may or may not take effect, and the bridge's hclk side drops
that access's answer because ``hresetn`` clears its owner bit. A new request is launched only once
the old handshake has returned to idle. The reset must last 4 hclk cycles plus 4 clk_core cycles.
A transfer taken at the first rising hclk edge after the release is served normally and gets its
own answer, never the abandoned access's.

Resets together
---------------

Resets asserted together act as each alone, and each must meet its own minimum length. The FIFO
and bridge pointers return to zero only while both of their sides are in reset. At power-up all
three resets are asserted with the clocks running, and the bank contents are undefined until
software writes them.

The beam ports are the exception when ``rst_chan_n`` and ``rst_core_n`` are low at the same time.
A beam FIFO's write side then waits for the core side's flush, which starts only once the core reset
has ended:

* The core domain is released at edge R, the second rising clk_core edge after ``rst_core_n``
  rises, and the flush stages see the release two edges later through the core side's own
  synchronizer.
* The 8 flush stages fill at the 12th edge, and the acknowledge rises at the 13th, no later than
  13 x 12.0 = 156 ns after the release. That is before the 14th rising clk_chan edge, which comes
  no earlier than 13 x 12.5 = 162.5 ns after it. A first clk_core edge too near the release for
  the reset synchronizer to see it lies within a fraction of a nanosecond of the release, so the
  acknowledge, then at the 14th clk_core edge, still rises before the 14th clk_chan edge.
* The write side sees the acknowledge through a two-flop synchronizer within 3 clk_chan edges,
  the 16th at the latest. It opens at the next edge and writes the sample that the pin registers
  take there.

The beam ports therefore take every sample from the 17th rising clk_chan edge after the later of
the two releases, and each beam's samples are then discarded up to its first start of block. When
``rst_chan_n`` is released last, less of the flush remains after its release.

Reset distribution
------------------

In the released three-lane block the synchronized resets reach their flops through the buffers that the
flow's repair puts in, about 40 stages for the clk_core reset, which left +1.466 ns of recovery slack at ss.

In the four-lane derivative ``muscatine_bhs4`` each reset reaches the asynchronous set and reset pins of its domain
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
^^^^^^^^^^^^^^^^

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
