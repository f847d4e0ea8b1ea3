Output stream
=============

The output arbiter serves the lanes that hold a complete symbol in round-robin order, beat by
beat. A beat is four samples of one lane's symbol, that is two words of its lane buffer. A lane
buffer's read port gives one 32-bit word a cycle, so one lane can fill every second beat and two
lanes together fill the stream. Each lane's symbols leave in the order in which they were
completed, and the beats of a symbol in order. Every beat carries the lane number, the tag and
the symbol index, with ``sym_first`` and ``sym_last`` marking the symbol's ends.

The lane buffer gives read data after the falling edge, so the data have half a period to reach
the arbiter's read register, over a short wire because the arbiter stands between the lane
buffers.

The arbiter grants a beat only while fewer than five beats are held between the grant and the
stream register, and it counts a beat as released when the stream takes it. A beat holds its
slot for four cycles from the grant, and the grant sees only registered state, so five slots keep
one beat a cycle. The beats in flight when the stream stops are held in a skid buffer of four
entries in front of the stream register. The stream register itself must hold
in the cycle in which ``sym_ready`` is low, so ``sym_ready`` also drives the hold select of the
stream and skid registers. That path ends on registers at the east edge within the input budget
of the port.

Words are released to the symbol writer as the arbiter reads them, because the beats in flight
are held in the skid buffer and the stream register. ``SYMBOLS_SENT`` of the lane counts when the
last beat of a symbol is transferred. The transfer rule, the beat format and the sink's share of ready
cycles are given in the interface specification.
