Counters and status
===================

The addresses, access types and reset values of these registers are given in the interface specification.
Every counter is in the clk_core domain, counts one event per clk_core cycle at most (except
``BEAM_OVERFLOW``), saturates and is cleared by any AHB write. When a clear and an event fall in
the same cycle, the clear wins and the event is lost. A read returns the count before an event
of its own cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Counter
     - Event
   * - ``HOP_COUNT``
     - An accepted hop, in cycle H+1.
   * - ``HOPS_IGNORED``
     - A strobe ignored by the minimum dwell rule, in its cycle H+1.
   * - ``BEAM_OVERFLOW[b]``
     - A sample of beam b lost because its FIFO or tag queue was full, or discarded after such a
       loss up to the beam's next start of block. The count is kept in clk_chan and crosses to
       clk_core in Gray code, so several samples may arrive in one cycle and none is lost. The
       event's cycle is that of its arrival, 2 to 4 clk_core cycles after the clk_chan edge.
       Samples that a reset keeps out are not counted.
   * - ``BLOCKS_DROPPED[l]``
     - A block that lane l drops, in the cycle of the decision: its tag is held by another lane,
       its restore was late, or a hop cancelled its restore.
   * - ``PARTIAL_SYMBOLS[l]``
     - A context leaves lane l, or a cut block leaves it, at a symbol position other than 0.
   * - ``SYMBOLS_DROPPED[l]``
     - A symbol of lane l dropped because its lane buffer was full, when the first word that
       cannot be written is met.
   * - ``SYMBOLS_SENT[l]``
     - The transfer of the last beat of a symbol of lane l, in the cycle after the one in which
       ``sym_valid`` and ``sym_ready`` are high with that beat.
   * - ``STREAM_STALLS``
     - A clk_core cycle in which ``sym_valid`` is high and ``sym_ready`` low at the pins
       (from release 1.2).

``STATUS`` gives the commit pending bit, the active plan bank, the dwell index and the lit beam
mask. The last three change at edge H+1 of an accepted hop. ``LANE_MAP`` gives the beam and the
lit bit of each lane as the lane registers hold them, so it changes at edge H+2. ``ACTIVE_PLAN``
reads the active bank, and ``PLAN`` and ``PLAN_LENGTH`` the inactive one.

Stream stalls
-------------

``STREAM_STALLS`` was added in release 1.2, and revision B keeps it with the rest of release 1.2's
register map. On releases 1.0 and 1.1 its address 0x001C is unlisted and gets ERROR. Software tells
the register maps apart by ``STATUS[31:24]``, which reads 1 on release 1.2 and revision B and 0 on
the earlier releases, always with OKAY. ``ID`` does not tell the releases apart.

``sym_ready`` already ends the block's worst setup path, so the stall event is taken into a
flop beside the output arbiter (the stall flop), and the pin drives nothing else new. The count
therefore lags the pins by one cycle, and the counter rule above does not hold for it. In pin
cycles, with the access executed in clk_core cycle w:

* a read returns the stalls of pin cycles up to w-2,
* a clear loses the stall of pin cycle w-1 and counts that of cycle w.

A beat held in cycles w-1 and w with a clear in cycle w thus reads 1 afterwards. ``rst_core_n``
clears the count and the stall flop. Like the other counters it saturates at 0xFFFF.

