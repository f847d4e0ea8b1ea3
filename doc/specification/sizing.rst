Sizes and margins
=================

This chapter derives the main sizes and margins. Figures that rest on the SRAM macros' timing are
estimates, because the macros have typical Liberty only. They are derated by 10% at the slow
corner.

Throughput
----------

A lane processes one sample per cycle and needs 64 cycles plus 2 swap cycles per block, so
``LANES`` lanes process LANES x 64/66 x 83.33 Msample/s. That is 323 Msample/s at four lanes. A
full-rate beam brings 80 Msample/s, one 64-sample block every 66.7 cycles, so a lane keeps up
with its beam with 1% to spare.

Delay line
----------

The delay line must hide the longest restore. The worst case is every lane asking one bank in
the same cycle, in which the last request waits ``LANES`` - 1 cycles for port 1. The swap then
takes 4 cycles from the grant, and one cycle of margin is kept. This gives

   ``DELAY`` = (``LANES`` - 1) + 4 + 1 = ``LANES`` + 4,

which is 8 stages at four lanes and 9 at five.

A restore that waits for a save of its own tag is not covered, so a tag must not meet its own
save. On one beam a tag returns only after a block of another tag, by which time its save has long
been written. A packet that continues on another beam after a hop is held off by the start time
that the interface specification gives for it. Edges and cycles count from the capture edge H.

* The old lane saves the context when the last sample read from the old beam leaves the NCO, in
  cycle H+2+DELAY at the latest, when the hop's marker reaches the NCO (chapter on hop
  scheduling, lane clocks).
* Port 0 writes one save a cycle, lowest lane first, behind up to ``LANES`` - 1 saves of other
  lanes, so the save is written in cycle H+2+DELAY+LANES at the latest.
* A lane that reads the packet's start of block at edge e raises its restore request in cycle e.
  The arbitration wait of up to ``LANES`` - 1 cycles and the 4-cycle swap then use all of
  ``DELAY`` (chapter on contexts), so the save must be written by cycle e-1. A request that
  comes earlier is dropped while the tag is active in another lane, and otherwise waits for the
  save and can be late, which drops the block too.
* Edge e must therefore be edge H+3+DELAY+LANES = H + 2 x LANES + 7 or later. The lane reads a
  start of block taken at the pin at clk_chan edge t no earlier than the fourth clk_core edge
  after its storage at t + 12.5 ns (chapter on hop scheduling, guard times), so that edge is met
  for t at least 12 ns x (2 x LANES + 7) - 60.5 ns = 24 ns x LANES + 23.5 ns after the capture
  edge.

The interface specification rounds this up to 2 x ``LANES`` + 2 clk_core cycles, which is 96, 120
and 144 ns at three, four and five lanes. When the packet continues on its old lane, that lane
also holds the start of block until its own save is acknowledged. With the start time kept, the
read comes at most 2 cycles later than it would otherwise, as after a swap, which the FIFO sizing
below covers.

Beam FIFO
---------

A FIFO must hold, at the full write rate of one sample per clk_chan cycle, every sample that the
reading lane cannot yet take. Up to 6 samples are written but not yet visible at the head (up to
72 ns from the pin to the head). The lane's 2 swap cycles add up to 2 samples. The write side
judges fullness from the read pointer synchronized into clk_chan, which lags by up to 3 clk_chan
edges, so up to 3 more entries look occupied. This sums to 11 entries. Gray pointers need a power
of two, so the FIFO has 16 entries and 5 to spare. The lane reads faster than the beam writes
(83.3 against 80 Msample/s), so the occupancy falls again after every swap. The switch drains a
dark beam at the same rate.

The tag of a block is read only with its start of block, so it is kept in a separate tag queue
rather than in every entry. With 64-sample blocks, the 16 entries and the 3 lagging ones hold at
most one start of block, and two tag entries would cover the channelizer's rules. The queue has
4 entries, so that blocks as short as 5 samples, which occur only after a loss or a reset, never
lose their tags. This costs 18 flops per beam.

Lane buffer
-----------

The spreading factor is 6 to 9. An SF 9 symbol is 512 samples, which is 256 words of the lane
buffer, so the 512 words hold exactly one complete SF 9 symbol and one in assembly. The arbiter
can start reading a complete symbol up to one symbol time (528 cycles at SF 9) after its
completion before the writer of the symbol after next reaches its words. When four lanes
complete together, each lane gets a quarter of the stream, one beat every 4 cycles, and reads its
256 words in 512 cycles, slightly faster than the writer's 528.

SF 10 is excluded. One SF 10 symbol is 1,024 samples, the whole buffer. The next symbol's first
word would be written about 2 cycles after the previous symbol completes, into that symbol's
first word, while a round-robin reader at a quarter of the stream reads 0.5 words per cycle
against the writer's 0.485. The reader would have to start within 2 cycles and never be held,
which four lanes and a sink that can stop cannot promise. SF 10 would need a 1,024-word buffer
per lane.

Bank ports
----------

Every lane changes context at most once per block, so a bank's port 1 serves at most ``LANES``
restores in 66 cycles, 6% of its capacity at four lanes. Port 0 takes at most ``LANES`` saves in
66 cycles and one AHB context access per AHB transfer. An AHB transfer takes at least 3 hclk
cycles (75 ns, 6.25 clk_core cycles), so port 0 serves at most 4 + 11 accesses in 66 cycles, 23%
of its capacity. Neither port saturates. The only contention is a burst in one cycle, which the
arbitration wait in the delay line covers for restores, and which delays a save by at most
``LANES`` - 1 cycles.

AHB wait states
---------------

A transfer through the bridge holds ``ahb_hreadyout`` low from its address phase until its answer
has crossed back into hclk. At the nominal clocks (hclk 25 ns, clk_core 12 ns), with every
synchronizer taking its input at the first edge, it passes these steps.

#. In the slave, the decode of the data phase and the start of the bridge take 2 hclk cycles, and
   the request goes out at the second hclk edge after the address phase.
#. The first clk_core edge after the request, 0 to 12 ns later, takes it into the first
   synchronizer stage.
#. N clk_core cycles follow up to the bridge's answer state: the second synchronizer stage, the
   bridge's core state issuing the access, the access itself and the answer state.
#. The first hclk edge after the answer takes it into the first synchronizer stage. The second
   stage, the bridge's done flag and the slave's ``ahb_hreadyout`` register follow at the next 3
   hclk edges.

The answer therefore comes T = 12 x N ns plus 0 to 12 ns after the request, and the wait states
number 2 + (floor(T / 25 ns) + 1) + 3. A register access takes 1 clk_core cycle, so N = 4. A
context access passes the register block's request register and enters the engine's check state.
A read then takes the issue and read states and the engine's done flag, 5 cycles more than a
register access, and every other context access leaves the check state with the done flag, 3
more. A context access other than a word-0 write also waits in the check state while a save is
pending for its bank. Port 0 writes one save a cycle and every lane holds at most one, so this
wait is at most ``LANES`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Access
     - N
     - T (ns)
     - Wait states
   * - Register
     - 4
     - 48 to 60
     - 7 to 8
   * - Context write
     - 7
     - 84 to 96
     - 9
   * - Context read
     - 9
     - 108 to 120
     - 10
   * - Context read behind saves, three lanes
     - 12
     - 144 to 156
     - 11 to 12
   * - Context read behind saves, four lanes
     - 13
     - 156 to 168
     - 12
   * - Context read behind saves, five lanes
     - 14
     - 168 to 180
     - 12 to 13

An ERROR from the core side adds the first cycle of the ERROR response. A context access that is
refused because a lane holds its tag is decided in the check state like a write, so with that cycle
it stays within the bound of a read behind saves. An ERROR from the slave's decode takes 2 wait
states, and a refusal by the bridge while the core domain is in reset 4. A transfer therefore gets
2 to 12 wait states at three and four lanes and 2 to 13 at five. A synchronizer that resolves late
adds one cycle of its own clock, which can add one wait state on each side.

The first transfer after ``hresetn`` launches its request only once the bridge's handshake has
returned to idle from an access that the reset abandoned. That happens 6 hclk cycles after the
first hclk edge that follows the abandoned access's answer: 2 until the bridge drops its request,
2 in which the drop crosses into clk_core and the core state returns to idle (48 ns at most), and
2 in which the idle state crosses back. In the worst case the abandoned access is a context read
behind saves whose request went out just before ``hresetn`` fell, and ``hresetn`` lasts its
minimum of 148 ns, so it rises after the sixth hclk edge after the request. The answer's first
hclk edge then comes 7, 7 and 8 hclk cycles after the request at three, four and five lanes, and
the handshake takes a new request from the 13th, 13th and 14th edge. The new transfer's address
phase is at the seventh edge, so its request, due at the ninth, goes out 4, 4 and 5 cycles late,
and the first transfer gets at most 16, 16 and 18 wait states.

Stream
------

The stream carries one beat of four samples per cycle, 333 Msample/s. ``LANES`` lanes produce
LANES x 64/66 samples per cycle, so the stream is loaded as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``LANES``
     - Samples per cycle
     - Stream load
   * - 3
     - 2.91
     - 73%
   * - 4
     - 3.88
     - 97%
   * - 5
     - 4.85
     - 121%

At four lanes the stream has 3% to spare, and a sink that holds ``sym_ready`` low for longer on
average than that loses symbols. Five lanes at full rate exceed the stream, so at five lanes the
stream, not the lanes, limits the throughput to 333 Msample/s.

Timing budgets at the slow corner
---------------------------------

The budgets below are before clock tree synthesis, with ideal clocks, the setup uncertainty of
0.36 ns and 5% OCV on the data path. They take a scan flop's clock-to-output delay as 0.6 ns and
its setup time as 0.3 ns at ss_100C_1v60 with light loads. The macros give read data 0.34 to
0.48 ns after the falling edge in their typical Liberty, derated by 10% to 0.53 ns. The
half-period paths assume a 50% duty cycle on clk_core.

.. list-table::
   :header-rows: 1
   :widths: 34 36 15 15

   * - Path
     - Budget (ns)
     - Available
     - After OCV
   * - Restore, macro port 1 to shadow register (estimate)
     - 12.0 - 6.0 - 0.53 - 0.36 - 0.3
     - 4.81
     - 4.58
   * - Lane buffer port 1 to arbiter read register (estimate)
     - 12.0 - 6.0 - 0.53 - 0.36 - 0.3
     - 4.81
     - 4.58
   * - NCO loop, hop fan-out (edge H+1 to H+2), other full-cycle paths
     - 12.0 - 0.6 - 0.36 - 0.3
     - 10.74
     - 10.23
   * - Beam pins to pin registers
     - 12.5 - 5.6 - 0.36 - 0.3
     - 6.24
     - 5.94
   * - ``hop_strobe`` to its pin register
     - 12.0 - 4.8 - 0.36 - 0.3
     - 6.54
     - 6.23
   * - ``sym_ready`` to its pin register and the stream hold select
     - 12.0 - 6.6 - 0.36 - 0.3
     - 4.74
     - 4.51
   * - Stream register to ``sym_*`` pins
     - 12.0 - 6.0 - 0.36 - 0.6
     - 5.04
     - 4.80
   * - AHB inputs to slave registers
     - 25.0 - 10.0 - 0.36 - 0.3
     - 14.34
     - 13.66
   * - Slave registers to AHB outputs
     - 25.0 - 11.0 - 0.36 - 0.6
     - 13.04
     - 12.42

The restore path has to cross the bank mux, the crossbar wire from a bank across the middle band
to the lane, and the lane's shadow mux within 4.58 ns. The NCO loop, a three-input 16-bit add
and a three-input mux, is estimated at about 3 ns. The mixer and requantizer are split into two
and three stages to fit the full-cycle budget.

Port delays count from the mean clock arrival at the registers, so a port register whose clock
arrives later than the mean gains that difference on an input and loses it on an output. With
0.6 ns of skew the difference is at most 0.3 ns. After clock tree synthesis the skew between the
bank macros and the shadow registers counts in the restore path, and the scheduled offsets
recover it where placed timing needs them.

Once routed and extracted (the run record "Clock trees, routing and the north macro row"), the restore path kept 2.00 ns of setup slack at
the slow corner, so neither scheduled offset is needed, and the worst setup path of the block had
+0.49 ns.

Number of lanes
---------------

``LANES`` may be 3 to 5, and 4 are planned. The first synthesis counts the cells by unit, and
``LANES`` is set to the value whose count comes nearest 36,000 cells. The macro count, the
floorplan and the throughput follow the choice.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 22 20 20

   * - ``LANES``
     - ``DELAY``
     - Macros
     - Throughput
     - Stream load
     - Cells (plan estimate)
   * - 3
     - 7
     - 7
     - 242 Msample/s
     - 73%
     - 32,500
   * - 4
     - 8
     - 8
     - 323 Msample/s
     - 97%
     - 39,200
   * - 5
     - 9
     - 9
     - 404 Msample/s
     - 121%
     - 45,900

The plan estimates are 6,800 cells for the beam FIFOs, 6,700 per lane, 1,500 for the hop
scheduler and plan, 1,500 for the context engine, 1,200 for the AHB slave, bridge and registers,
and 1,400 for the sample switch and output arbiter. The first synthesis counted 57,158 cells at
``LANES`` = 4, of which about 7,260 per lane with its symbol writer, and 48,006 at ``LANES`` = 3,
so ``LANES`` was set to 3, the count nearest 36,000 (the run record "First synthesis and the lane count").

Four-lane derivative
--------------------

The derivative ``muscatine_bhs4`` is the same RTL at ``LANES`` = 4 (``DELAY`` = 8), with eight macros and
323 Msample/s. Its first synthesis counted 54,228 cells against 44,739 for the released three-lane block
(``make LEVEL=muscatine_bhs4 synth``, ``reports/units.txt``). The count by unit, beside the plan's estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Plan estimate
     - Three lanes
     - Four lanes
   * - Beam FIFOs (eight)
     - 6,800
     - 11,618
     - 11,410
   * - Lanes with their symbol writers
     - 26,800
     - 20,126
     - 26,179
   * - Hop scheduler and plan
     - 1,500
     - 2,346
     - 2,301
   * - Context engine
     - 1,500
     - 2,365
     - 3,801
   * - AHB slave, bridge and registers
     - 1,200
     - 2,948
     - 3,228
   * - Output arbiter, sample switch and top-level logic
     - 1,400
     - 5,282
     - 7,280
   * - Lane buffers and clock gates, muxes and reset synchronizers
     -
     - 54
     - 29
   * - Total
     - 39,200
     - 44,739
     - 54,228

A fourth lane adds 6,053 cells with its writer, and the units that grow with the lane count add 3,436 more: the
context engine's crossbar and save queue (1,436), the output arbiter's descriptor queue and read pipeline
(1,153), the sample switch and the other top-level logic (845), and the status counters of the extra lane (282),
while the beam FIFOs and the scheduler came out 253 cells smaller in this synthesis. The size of the derivative is
therefore about 54,000 synthesized cells, and its core is derived from that count in the floorplan chapter.
