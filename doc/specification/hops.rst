Hop scheduling
==============

Plan format
-----------

The plan has two banks of 32 dwells. A dwell entry is the 8-bit mask of the beams lit in that
dwell, with at most ``LANES`` bits set, and each bank has a length of 1 to 32 dwells (0 for an
empty bank). One bank is active and drives the hops, and AHB writes and reads of the plan go to
the other, inactive, bank. After reset bank 0 is active, both lengths and every entry are 0, and
nothing is lit.

Commit
------

Software writes the inactive bank's entries and length and then requests a commit. The commit
stays pending until the next accepted hop, which makes the inactive bank active and starts it at
dwell 0. While a commit is pending, plan writes are answered with ERROR and change neither bank,
so a committed plan takes effect exactly as it was written. Software reads the pending bit in
``STATUS`` before it writes the next plan. A commit request when the inactive bank's length is 0
is refused.

At an accepted hop the scheduler chooses the next dwell as follows.

* If a commit is pending in cycle H, the banks swap, the dwell index becomes 0 and the commit is
  no longer pending.
* Otherwise, if the active bank's length is 0, nothing is lit.
* Otherwise the dwell index advances by one, modulo the active bank's length.

The active bank's entry at the new dwell index gives the new lit mask.

Lane allocation
---------------

A beam that is lit before and after a hop keeps its lane, so a burst never moves between lanes.
The lanes of beams that go dark are freed. Each newly lit beam, lowest beam number first, takes
the lowest free lane. For example, with four lanes carrying beams 2, 5, 0 and 7 on lanes 0 to 3,
a hop to the mask of beams 1, 2, 3 and 7 frees lanes 1 and 2, gives beam 1 lane 1 and beam 3
lane 2, and leaves beams 2 and 7 on lanes 0 and 3.

Hop timing
----------

``hop_strobe`` is taken by a register at its pin. A hop is a rising edge of the registered strobe,
and edge H is the clk_core edge at which the registered strobe first becomes 1. Cycle H follows
it. A strobe whose edge H comes fewer than 132 cycles (two blocks) after that of the previous
accepted hop is ignored and counted in ``HOPS_IGNORED``, so every dwell lasts at least two
blocks. The first hop after reset is accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle or edge
     - Step
   * - cycle H
     - The scheduler detects the hop, checks its spacing, and forms the next dwell and its lane
       allocation with the commit pending bit of this cycle.
   * - edge H+1
     - The dwell index, the lit mask and the allocation are registered, a pending commit clears,
       and the clock gates of lanes that become lit are enabled.
   * - cycle H+1
     - The allocation is distributed to one hop register per lane.
   * - edge H+2
     - Every lane's hop register changes, and every lane switches at this same edge.

A lane whose beam changes reads the old beam at edges up to and including H+2. From edge H+2 on,
the switch routes the new beam to it and no longer drains that beam.

Guard times
-----------

The guard times in the interface specification follow from the latency between a beam pin and the lane.
Times count from the clk_chan edge t at which the pin register takes a sample, and from the
capture edge H.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Earliest
     - Latest
   * - pin register to FIFO storage (1 clk_chan cycle), write pointer through the two-flop
       synchronizer, registered FIFO head (3 to 6 clk_core edges after t)
     - t + 24 ns
     - t + 72 ns
   * - read of the head by the lane or by the drain (next edge)
     - t + 36 ns
     - t + 84 ns
   * - backlog of the 2 swap cycles at the last block start
     -
     - t + 108 ns

A beam that goes dark is read by its lane at edges up to H+2, which is H + 24 ns. Its last sample
must therefore be taken at t = H - 84 ns at the latest, which is 7 cycles before the capture
edge. The guard of 10 cycles leaves 3 cycles of margin.

A beam that becomes lit is drained at edges up to H+2. Its first start of block survives if its
earliest read comes after that edge, that is t + 36 ns > H + 24 ns, or t later than H - 12 ns.
The guard of 1 cycle after the capture edge leaves 2 cycles of margin. There is no later limit,
because a lane waits for the first start of block of its new beam.

Together, the beams that change at a hop need a gap of 11 clk_core cycles (132 ns) around the
capture edge, 10 cycles before it and 1 after it.

Lane clocks
-----------

Every lane has its own clock gate. Its enable is high while the lane is lit, while a context is
active or waits in its save register, or while its symbol writer holds data that it has not
handed over. The enable is also set at edge H+1 for a lane that becomes lit, so the lane's clock
runs from edge H+2. A dark lane's gate therefore closes only after its save has been written and
its writer is idle. The lane buffer's read port and the output arbiter run on the ungated clock,
so complete symbols drain after a lane's gate has closed.
