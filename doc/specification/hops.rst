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
stays pending until an accepted hop takes it, which makes the inactive bank active and starts it at
dwell 0. While a commit is pending, plan writes are answered with ERROR and change neither bank,
so a committed plan takes effect exactly as it was written. Software reads the pending bit in
``STATUS`` before it writes the next plan. A commit request when the inactive bank's length is 0
is refused.

At an accepted hop the scheduler chooses the next dwell as follows.

* If a commit is pending in cycle H-4 (a ``COMMIT`` executed in cycle H-5 or earlier), the banks
  swap, the dwell index becomes 0 and the commit is no longer pending.
* Otherwise, if the active bank's length is 0, nothing is lit.
* Otherwise the dwell index advances by one, modulo the active bank's length.

The active bank's entry at the new dwell index gives the new lit mask. The next dwell and its lane
allocation are formed ahead, in four registered steps from the pending bit of cycle H-4, so a
commit whose bit is set later waits for the following hop.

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
     - The scheduler detects the hop and checks its spacing, with the next dwell and its lane
       allocation already formed.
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
   * - FIFO storage at the next clk_chan edge
     - t + 12.5 ns
     - t + 12.5 ns
   * - first synchronizer flop, at the first clk_core edge after the storage, or one edge later
       when it resolves late
     - after t + 12.5 ns
     - t + 36.5 ns
   * - second synchronizer flop, registered FIFO head, and read of the head by the lane or by the
       drain (3 clk_core edges)
     - after t + 48.5 ns
     - t + 72.5 ns

A lane holds a start of block for the 2 swap cycles, so up to 2 samples queue behind it. The lane
then reads one sample every 12.0 ns while the beam delivers one every 12.5 ns, so the queue is gone
48 samples after the start of block and does not delay the last sample of a 64-sample block.

The switch changes at one edge. A sample that the first synchronizer flop takes at edge H-1 or
earlier leaves the FIFO at edge H+2 at the latest, under the old lane assignment, and a later one
leaves under the new assignment.

A beam that goes dark is read by its lane at edges up to H+2. Its last sample is read even after a
late resolution if it is stored before edge H-2, that is, if it is taken more than 36.5 ns before
the capture edge. The interface therefore asks for 4 cycles (48 ns), which leaves 11.5 ns over that
limit. Until this derivation the guard was 10 cycles, and the earlier estimate of 7 cycles had
counted a backlog of 2 samples that has cleared long before a block's last sample. The simulator
takes every synchronizer input at the first edge, which puts the limit at 24.5 ns. The ``hops`` run measured it: a last sample taken
24.55 ns before the capture edge was read, and one taken 24.05 ns before it was lost, with the loss
in the saved context and in ``PARTIAL_SYMBOLS`` as predicted.

A beam that becomes lit is drained at edges up to H+2. Its first start of block survives if the
first synchronizer flop takes it at edge H or later, which holds for a start of block taken later
than H - 24.5 ns, and a late resolution only delays it. The guard of 1 cycle after the capture edge
leaves 36.5 ns, 3 cycles, of margin. The ``hops`` run measured the same edge: a start of block taken
24.55 ns before the capture edge was drained with its block, and one taken 24.05 ns before it was
kept. There is no later limit, because a lane waits for the first start of block of its new beam.

Together, the guards keep the beams that change at a hop out of 5 clk_core cycles (60 ns) around
the capture edge, 4 cycles before it and 1 after it. The later start of a packet that continues on
another beam is derived with the delay line in the chapter on sizes and margins.

Lane clocks
-----------

Every lane has its own clock gate. Its enable is high while the lane is lit, while a context is
active or waits in its save register, or while its symbol writer holds data that it has not
handed over. The enable is also set at edge H+1 for a lane that becomes lit, so the lane's clock
runs from edge H+2. A dark lane's gate therefore closes only after its save has been written and
its writer is idle. The lane buffer's read port and the output arbiter run on the ungated clock,
so complete symbols drain after a lane's gate has closed.

A lane that goes dark at edge H+2 has its gate closed no later than DELAY + 9 cycles after that edge
(17 at four lanes, 16 at three). Its last sample is read at edge H+2 and reaches the NCO DELAY - 1
edges later. The hop's marker follows one edge behind, and the context leaves with it, so the save is
made and a symbol in assembly is cut in cycle H+2+DELAY. The cut passes the 7 stages of the frame
pipeline, and the symbol writer's last word and its deselect take 2 more edges, so the enable falls
after edge H+11+DELAY. The save of lane l is acknowledged at most l + 2 cycles after it is made, as the chapter on
contexts shows, which stays inside this bound at every accepted lane count.

Every term of the enable is a clk_core register that ``rst_core_n`` clears. While the core domain is
in reset every lane's gate is therefore closed, and no lane register is clocked.
