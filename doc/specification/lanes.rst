Lanes
=====

Cycles and edges are those of clk_core. Edge c is the rising edge that starts cycle c.

Block and swap timing
---------------------

A lane reads its beam's FIFO head at most once a cycle. It reads a start of block only when at
least 2 cycles have passed since its previous read, and these 2 idle cycles are the swap cycles.
A lane that is never starved therefore finishes one 64-sample block every 66 cycles, whether the
next block belongs to the same context or to another one. The 66-cycle block and the 4-cycle
swap below are fixed, and timing work must not change them.

When the lane reads a start of block whose tag T differs from its active context, it asks the
context engine for a restore of T in the same cycle. The restore is the swap of the context, and
it takes at most 4 cycles from the grant.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle or edge
     - Step
   * - cycle g
     - The engine grants the restore and drives the bank address on port 1.
   * - edge g+1
     - The two macros of the bank take the address.
   * - cycle g+1
     - Read data appear after the falling edge and pass the bank mux and the 64-bit crossbar.
   * - edge g+2
     - The lane's shadow register takes the context.
   * - cycles g+2, g+3
     - The shadow register prepares the active context (the NCO frequency is formed from the
       saved symbol position).

The path from the macro outputs to the shadow register has half a period, because the macros
give read data only after the falling edge. A register cannot be added to it without breaking
the 4-cycle swap. The budget of this path is derived in the chapter on sizes and margins.

The sample read with the start of block passes the ``DELAY`` stages of the delay line and reaches
the NCO ``DELAY`` cycles after its read. At that edge the active context, if there is one and it
differs, moves to the lane's save register, and the shadow becomes the active context. The save
register is then written to its bank on port 0.

Start of block
--------------

On reading a start of block with tag T, a lane acts as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Action
   * - T is the lane's active context, and no hop has changed the lane's beam since that
       context's block started
     - No restore. The block continues the context.
   * - T is active, queued or granted for restore, or loaded in a shadow register of another
       lane
     - The lane reads and discards samples up to the next start of block, and counts the block
       in ``BLOCKS_DROPPED``.
   * - otherwise
     - The lane requests a restore of T at once. The request waits while T is active in this
       lane or in any save register, and it is granted no earlier than the cycle after a bank
       write of T.

If the shadow register is not loaded when the block's first sample reaches the NCO, the restore
is cancelled, the block is dropped and counted in ``BLOCKS_DROPPED``, and the lane discards
samples up to the next start of block. The sizing of ``DELAY`` and the start time of a packet
that continues on another beam after a hop ensure that this never happens within the
channelizer's rules (chapter on sizes and margins).

A lane saves its active context when the last sample that it has read of that context leaves
the NCO, so the saved phase, symbol position and symbol count are exact. The saved phase keeps
the upper 14 bits of the accumulator.

Symbol framing
--------------

Every processed sample has a symbol position n. It starts at the context's timing offset,
counts up by one per sample and wraps at 2\ :sup:`SF`. A symbol is the samples n = 0 to
2\ :sup:`SF` - 1 in order. The symbol writer stores the samples of a symbol as they come, and the
symbol is complete when its last sample is written.

When a context is restored with a timing offset other than 0, the samples up to the next
position 0 are processed, so that the NCO advances, but they are not written. This remainder of
a symbol is called a partial symbol, and the first complete symbol starts at position 0.

A context leaves a lane in one of three ways, and the saved timing offset follows from the way.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Departure
     - Saved timing offset
   * - at a hop that changes the lane's beam (the beam goes dark, or the lane takes another beam)
     - 0, because the terminal starts the packet's next dwell on a whole symbol
   * - at a cut block, whose next start of block came before its 64th sample
     - 0, as at a hop
   * - at a whole block boundary, because a block with another tag follows on the same beam
     - the position reached, so that interleaved packets stay in step

A cut block whose next block has the same tag keeps the context in the lane, and the context
continues at position 0. Within the channelizer's rules a context leaves a lane only at a symbol
boundary, and none of these cases discards anything.

Partial symbols and symbol count
--------------------------------

Whenever a context leaves a lane at a position other than 0, or a cut block leaves it there, the
symbol in assembly is discarded and ``PARTIAL_SYMBOLS`` of the lane counts one. The count is made
for every such departure, also when the context was still in a partial symbol. Packets
interleaved block by block on one beam above SF 6 therefore never complete a symbol, and each of
their departures at a position other than 0 is counted. Such interleaving is outside the
channelizer's rules.

The symbol count of a context increments at each symbol whose last sample is processed, also
when that symbol was dropped because its lane buffer was full. It does not increment for a
partial symbol. ``sym_index`` carries the count before the increment, so a packet's first symbol
has index 0.

Lane buffer
-----------

Each lane has a 512x32 lane buffer. A word holds two samples, {sample 2m+1, sample 2m}, each as
{Q[7:0], I[7:0]}. The symbol writer writes a word every second processed sample on port 0, and
the output arbiter reads complete symbols on port 1. The writer never overwrites a word that the
arbiter has not read. When a word of the symbol in assembly cannot be written because the buffer
is full, the symbol is dropped. Its remaining samples are discarded, the write pointer returns
to the symbol's first word, and ``SYMBOLS_DROPPED`` of the lane counts one. SF is at most 9, so a
symbol takes at most 256 words and the buffer holds one complete symbol and one in assembly.

Hops at a lane
--------------

At a hop that changes a lane's beam, including a change to dark, the lane reads its old beam at
edges up to and including edge H+2 and then stops. It cancels a restore that is queued, granted
or loaded, and releases that tag without a bank write, because the bank copy is current. The
samples of that block are discarded and the block is counted in ``BLOCKS_DROPPED``. The active
context is saved when the last sample read from the old beam leaves the NCO. If the lane stays
lit, it reads and discards the new beam's samples up to its first start of block and starts
there. A lane whose beam stays lit is not affected by the hop.
