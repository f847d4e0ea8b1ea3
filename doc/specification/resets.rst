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
(194 ns). The testbench saw stray samples survive a reset of 98 ns. The two edges of the reset synchronizer
come after that, and the pin registers take their first samples at the third rising clk_chan
edge after the release. Each beam's samples are then discarded up to its first start of block,
so that no block enters without its head.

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
