Muscatine-BHS interface
=======================

This document gives what is seen at the ports and registers of ``muscatine_bhs``, the RTL top of
revision B of the four-lane block (release 2.1). It is complete enough to verify the block from. The
design behind it is described in the specification, which also derives the figures used here.

``LANES`` is the top-level parameter (3 to 5). Revision B sets it to 4 with the define ``BHS_LANES``
of its design description, and without the define it is 3. Widths and addresses that depend on it are
given for a general ``LANES``, and the examples use 4.

Ports
-----

Input delays and output delays are given in ns of the clock period and count from the mean clock
arrival at the block's registers. Every input port is taken by a register in its own clock domain,
and every output port is driven straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 14 49

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 12.0 ns period
     - Core clock (83.3 MHz) for the lanes, switch, contexts, scheduler, registers and stream.
   * - ``clk_chan``
     - in
     - 1
     -
     - 12.5 ns period
     - Channelizer clock (80 MHz) for the beam ports.
   * - ``hclk``
     - in
     - 1
     -
     - 25.0 ns period
     - AHB-Lite clock (40 MHz).
   * - ``clk_scan``
     - in
     - 1
     -
     - 50.0 ns period
     - Scan clock (20 MHz), used in shift mode only.
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - Reset of the clk_core domain, active low, asserted asynchronously, released through a
       synchronizer on clk_core.
   * - ``rst_chan_n``
     - in
     - 1
     - async
     -
     - Reset of the clk_chan domain, active low, asserted asynchronously, released through a
       synchronizer on clk_chan.
   * - ``hresetn``
     - in
     - 1
     - hclk
     -
     - AHB-Lite reset, active low, asserted asynchronously and released synchronously to hclk.
   * - ``beam_valid``
     - in
     - 8
     - clk_chan
     - input 5.6 of 12.5
     - Bit b: beam b presents a sample.
   * - ``beam_sob``
     - in
     - 8
     - clk_chan
     - input 5.6 of 12.5
     - Bit b: the sample of beam b is the first of a block. Read only with ``beam_valid``.
   * - ``beam_tag``
     - in
     - 72
     - clk_chan
     - input 5.6 of 12.5
     - Beam b in bits [9b+8:9b]: context tag of the block. Read only with ``beam_sob``.
   * - ``beam_i``
     - in
     - 80
     - clk_chan
     - input 5.6 of 12.5
     - Beam b in bits [10b+9:10b]: in-phase sample, signed.
   * - ``beam_q``
     - in
     - 80
     - clk_chan
     - input 5.6 of 12.5
     - Beam b in bits [10b+9:10b]: quadrature sample, signed.
   * - ``sym_data``
     - out
     - 64
     - clk_core
     - output 6.0 of 12.0
     - Four samples of one symbol. Sample k is in bits [16k+15:16k] as {Q[7:0], I[7:0]}, and
       sample 0 is the oldest.
   * - ``sym_valid``
     - out
     - 1
     - clk_core
     - output 6.0 of 12.0
     - A beat is offered.
   * - ``sym_first``
     - out
     - 1
     - clk_core
     - output 6.0 of 12.0
     - First beat of a symbol.
   * - ``sym_last``
     - out
     - 1
     - clk_core
     - output 6.0 of 12.0
     - Last beat of a symbol.
   * - ``sym_lane``
     - out
     - 3
     - clk_core
     - output 6.0 of 12.0
     - Lane that produced the symbol.
   * - ``sym_tag``
     - out
     - 9
     - clk_core
     - output 6.0 of 12.0
     - Context tag of the packet.
   * - ``sym_index``
     - out
     - 8
     - clk_core
     - output 6.0 of 12.0
     - Symbol count of the packet at this symbol (0 for its first symbol, wrapping at 256).
   * - ``sym_ready``
     - in
     - 1
     - clk_core
     - input 6.6 of 12.0
     - The sink takes the offered beat.
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - input 10.0 of 25
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - input 10.0 of 25
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - input 10.0 of 25
     - Transfer type (IDLE, BUSY, NONSEQ, SEQ).
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - input 10.0 of 25
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - input 10.0 of 25
     - Transfer size. Only 2 (word) is accepted.
   * - ``ahb_hburst``
     - in
     - 3
     - hclk
     - input 10.0 of 25
     - Ignored. Every beat is decoded alone.
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - input 10.0 of 25
     - Ignored.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - input 10.0 of 25
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - input 10.0 of 25
     - The previous transfer on the bus has ended.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - output 11.0 of 25
     - Read data.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - output 11.0 of 25
     - Low for a wait state.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - output 11.0 of 25
     - High for ERROR.
   * - ``hop_strobe``
     - in
     - 1
     - clk_core
     - input 4.8 of 12.0
     - A rising edge requests a hop to the next dwell.
   * - ``scan_in``
     - in
     - 8
     - clk_scan
     - shift constraints
     - Scan chain inputs. Chains 0 to 4 are clk_core flops, chains 5 and 6 clk_chan, chain 7 hclk.
   * - ``scan_out``
     - out
     - 8
     - clk_scan
     - shift constraints
     - Scan chain outputs, in the same order. Low in the RTL, before the chains are stitched.
   * - ``scan_en``
     - in
     - 1
     -
     - static in func
     - Shift enable of every scan flop and test enable of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     -
     - static in func
     - Selects clk_scan on every clock mux and holds every reset released.

In functional mode ``scan_mode`` and ``scan_en`` must be low.

Beam ports
----------

At every rising clk_chan edge at which ``beam_valid[b]`` is high, beam port b takes one sample
from ``beam_i`` and ``beam_q``. There is no back-pressure. ``beam_sob[b]`` marks the first sample
of a block, and ``beam_tag`` is read only with it. Cycles with ``beam_valid[b]`` low may come
anywhere.

The channelizer must keep to the following rules, which every figure of the specification
assumes.

* A block is 64 samples, the first one marked by ``beam_sob``.
* A packet's blocks follow each other on one beam within a dwell, and the next packet starts with
  a new tag at a block boundary (packets are contiguous).
* A terminal places whole symbols inside the dwells of its beam.
* A packet's tag is carried by one beam at a time.
* The guard times below are kept at every hop.

A beam that changes at a hop is one that goes dark or becomes lit. A beam that stays lit keeps
its lane and needs no guard, unless it takes up a packet that left another beam at the hop. Times
count from the rising clk_core edge at which ``hop_strobe`` is first taken high (the capture
edge, edge H of the hop scheduler).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beam
     - Guard time
   * - goes dark
     - Its last sample of the dwell is taken at a clk_chan edge at least 4 clk_core cycles
       (48 ns) before the capture edge.
   * - becomes lit
     - Its first start of block of the dwell is taken at a clk_chan edge at least 1 clk_core
       cycle (12 ns) after the capture edge.
   * - takes up a packet that left another beam at the hop
     - The packet's first start of block on this beam is taken at a clk_chan edge at least
       2 x ``LANES`` + 2 clk_core cycles (120 ns at four lanes) after the capture edge.

Samples of a beam that goes dark taken later than its guard are cut or drained, and samples of a
beam that becomes lit taken earlier than its guard may be drained. A packet's block that starts on
its new beam earlier than its guard may be dropped and counted in ``BLOCKS_DROPPED``.

Outside these rules the block behaves as follows, and counts what it loses.

* A sample that finds its FIFO or its tag queue full is lost. The port then discards the beam's
  samples up to its next start of block that finds room, so that no block enters without its
  head. Each lost or discarded sample is counted in ``BEAM_OVERFLOW``.
* A block that ends before its 64th sample, because a start of block comes early or because
  samples were lost, is a cut block (see the specification for its effect on symbols). A block
  longer than 64 samples is processed as one block.
* Samples of a beam that no lane carries are read and discarded.

Symbol stream
-------------

A beat is transferred at a rising clk_core edge at which ``sym_valid`` and ``sym_ready`` are both
high. While ``sym_valid`` is high and ``sym_ready`` low, every ``sym_*`` output holds.
``sym_valid`` does not depend on ``sym_ready``, and it falls only after a transfer or in reset.
``sym_ready`` may change in any cycle.

A symbol of spreading factor SF is 2\ :sup:`SF` samples in 2\ :sup:`SF-2` beats (16 beats at
SF 6, 128 at SF 9). ``sym_first`` is high on its first beat and ``sym_last`` on its last. Every
beat carries ``sym_lane``, ``sym_tag`` and ``sym_index``. Only complete symbols leave. A symbol
whose samples were not all processed, or which could not be held in its lane buffer, never
appears on the stream.

The beats of one symbol leave in order, and a lane's symbols leave in the order in which they
were completed. Beats of different lanes interleave beat by beat, in round-robin order among the
lanes that have a complete symbol. The interleaving is not specified further, and a checker must
sort the beats by ``sym_lane``. One lane can give at most one beat every second cycle.

At four lanes processing full-rate beams the stream is busy 97% of the time, so the sink must keep
``sym_ready`` high for at least that share over a symbol time. A lane buffer holds 1,024 samples,
which is one complete symbol and one in assembly at SF 9. When the sink holds the stream longer,
a lane's symbol in assembly finds its buffer full and is dropped and counted in
``SYMBOLS_DROPPED``. Symbols already complete are never lost.

AHB-Lite slave
--------------

The slave takes a transfer at a rising hclk edge at which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY get a zero-wait OKAY response. HBURST
and HPROT are ignored. Data are little-endian 32-bit words.

A size other than word (``ahb_hsize`` not 2) or an address with bits [1:0] not zero is answered
with the two-cycle ERROR response straight from the slave's decode, with no access to the core
domain. A transfer while the slave sees the core domain in reset is refused with ERROR by the
bridge, also without an access.

Every other transfer crosses into clk_core through a request and acknowledge bridge. The core
side answers ERROR for:

* an address that the register map does not list, including the per-lane registers of lanes
  ``LANES`` to 7,
* a write to a register of access RO or a read of one of access WO,
* the cases given with each register below.

``ahb_hreadyout`` is low until the answer returns. The number of wait states is not fixed, and the
master must simply follow ``ahb_hreadyout``. It follows from 2 hclk cycles in the slave before the
request, two synchronizer stages into clk_core, 2 clk_core cycles in the bridge, the access, two
synchronizer stages back into hclk, and 2 hclk cycles for the bridge's answer and the output
register. A register access takes 1 clk_core cycle. A context read takes 5 more (the request
register, the engine's check, issue and read states, and its done flag), any other context access
3 more, and a context access waits up to ``LANES`` cycles more behind context saves on its bank
port. An ERROR from the core side adds one wait state. At the nominal clocks, with every
synchronizer taking its input at the first edge, a register access gets 7 to 9 wait states, and a
transfer 2 to 12 at three and four lanes and 2 to 13 at five. The specification derives these
figures in its chapter on sizes and margins. A read returns the value at the clk_core cycle in
which the access executes, and a write takes effect in that cycle. A transfer that gets ERROR
changes nothing.

A transfer taken at the first rising hclk edge after ``hresetn`` rises is served normally. Its
request waits until the bridge's handshake has returned to idle from an access that the reset
abandoned, so at the nominal clocks it gets at most 16 wait states at three and four lanes and 18
at five.

Registers
---------

All registers are 32 bits wide at word addresses. Bits that no field names read as 0, and
writes to them are ignored. The counters are 16 bits, read as zero-extended words, saturate at
0xFFFF and are cleared by any write, whatever its data (OKAY). A counter's event and its clear
are defined in the specification.

Control and status
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 9 15 9 12 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x42485304
     - [31:8] 0x424853 ("BHS"). [7:0] ``LANES`` (the reset value is for four lanes).
   * - 0x0004
     - ``COMMIT``
     - WO
     -
     - [0] Writing 1 requests a commit of the inactive plan bank. Writing 0 does nothing. ERROR,
       and no request, when the inactive bank's length is 0. Writing 1 while a commit is pending
       is answered OKAY and changes nothing.
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x01000000
     - [0] commit pending. [1] active plan bank. [12:8] dwell index. [23:16] lit beam mask of
       the current dwell. [31:24] register map revision: 1 on release 1.2 and revision B, whose
       maps are the same, and 0 on releases 1.0 and 1.1.
   * - 0x000C
     - ``PLAN_LENGTH``
     - RW
     - 0x00000000
     - [5:0] number of dwells in the inactive bank. A write whose field [5:0] is outside 1 to 32
       gets ERROR. A write while a commit is pending gets ERROR. Reads return the inactive bank's
       length.
   * - 0x0010
     - ``LANE_MAP``
     - RO
     - 0x00000000
     - Lane l: [4l+2:4l] beam carried, [4l+3] lit. The beam field keeps the last beam carried
       while the lane is dark, and is 0 after reset.
   * - 0x0014
     - ``HOP_COUNT``
     - RO, clear
     - 0x00000000
     - [15:0] accepted hops.
   * - 0x0018
     - ``HOPS_IGNORED``
     - RO, clear
     - 0x00000000
     - [15:0] strobes ignored because they came within the minimum dwell after the previous
       accepted hop.
   * - 0x001C
     - ``STREAM_STALLS``
     - RO, clear
     - 0x00000000
     - [15:0] clk_core cycles in which ``sym_valid`` was high and ``sym_ready`` low at the pins.
       Present from release 1.2 on.

Counters by beam and lane
^^^^^^^^^^^^^^^^^^^^^^^^^

Beam b is 0 to 7 and lane l is 0 to ``LANES`` - 1. Every counter resets to 0 and holds its count
in bits [15:0].

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - Address
     - Name
     - Access
     - Counts
   * - 0x0040 + 4b
     - ``BEAM_OVERFLOW[b]``
     - RO, clear
     - Samples of beam b lost to a full FIFO or tag queue, and those discarded after the loss up
       to the next start of block.
   * - 0x0060 + 4l
     - ``BLOCKS_DROPPED[l]``
     - RO, clear
     - Blocks that lane l dropped: tag held by another lane, restore late, or restore cancelled
       by a hop.
   * - 0x0080 + 4l
     - ``PARTIAL_SYMBOLS[l]``
     - RO, clear
     - Symbols of lane l cut before their last sample and discarded.
   * - 0x00A0 + 4l
     - ``SYMBOLS_DROPPED[l]``
     - RO, clear
     - Symbols of lane l dropped because its lane buffer was full.
   * - 0x00C0 + 4l
     - ``SYMBOLS_SENT[l]``
     - RO, clear
     - Complete symbols of lane l whose last beat was transferred.

Hop plan
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0100 + 4d
     - ``PLAN[d]``
     - RW
     - 0x00000000
     - [7:0] lit beam mask of dwell d (0 to 31) of the inactive bank. A write with more than
       ``LANES`` bits set in [7:0] gets ERROR. A write while a commit is pending gets ERROR.
   * - 0x0180 + 4d
     - ``ACTIVE_PLAN[d]``
     - RO
     - 0x00000000
     - [7:0] lit beam mask of dwell d of the active bank.

Contexts
^^^^^^^^

The context of tag T (bank T[8], entry T[7:0]) is at byte address
0x1000 + 0x800 * T[8] + 8 * T[7:0], with word 0 (context bits [31:0]) at the address and word 1
(context bits [63:32]) 4 bytes above it. The bank macros are not reset, so a context holds no
defined value until it is written. The field layout is given in the specification.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Access
     - Word
     - Behaviour
   * - write
     - 0
     - The data go to a 64-bit staging register only (OKAY). The bank is not accessed and the
       tag is not checked. The staging register resets to 0 and keeps its value until the next
       word-0 write.
   * - write
     - 1
     - When the write reaches bank port 0 (after any pending saves), the tag is checked in that
       cycle. If a lane holds it (active, queued or granted for restore, loaded in a shadow
       register, or waiting in a save register), the answer is ERROR and nothing is written.
       Otherwise word 1 and the staged word 0 are written to both macros of the bank in that
       one cycle (OKAY).
   * - read
     - 0 or 1
     - The same check, with ERROR when the tag is held. Otherwise the entry is read on port 0 and
       the addressed word is returned (OKAY). The two words are read by separate transfers, so
       a pair is consistent only while no lane takes the tag in between.

Software writes a packet's initial context (timing offset 0, symbol count 0) before the packet's
first block reaches a beam port.

Resets at the ports
-------------------

No port takes a transfer while the logic behind it is in reset. Edges are counted from the rise
of the reset input.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Reset
     - Minimum length
     - Ports
   * - ``rst_chan_n``
     - 4 clk_chan cycles plus 12 clk_core cycles (194 ns)
     - The beam ports take nothing during the reset, and the FIFOs are emptied. After the reset
       the first sample taken is the one presented at the third rising clk_chan edge, and each
       beam's samples are then discarded up to its first start of block. The AHB port, the hop
       strobe and the stream are not affected.
   * - ``rst_core_n``
     - 4 clk_core cycles plus 4 clk_chan cycles plus 4 hclk cycles
     - ``sym_valid`` falls at once, so an offered beat is withdrawn. ``hop_strobe`` is taken
       from the third rising clk_core edge. The core domain is released at the second rising
       clk_core edge (edge R). The beam ports take no sample presented at the first clk_chan
       edge after edge R or earlier, and take every sample from the fourth, after which each
       beam's samples are discarded up to its first start of block. AHB transfers taken from the
       fall of ``rst_core_n`` up to edge R get ERROR, and those taken from the fourth hclk edge
       after edge R are served. At the first three hclk edges after edge R either can happen.
   * - ``hresetn``
     - 4 hclk cycles plus 4 clk_core cycles
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY during the reset. A transfer in its wait
       states when ``hresetn`` falls is abandoned. The core side completes an access that it has
       already begun, so a write in it may or may not take effect. The first transfer after the
       release is given under AHB-Lite slave. The other ports are not affected.

Resets asserted together behave as each alone, and each must meet its own minimum length. The
exception is the beam ports. When ``rst_chan_n`` and ``rst_core_n`` are low at the same time, the
beam ports take every sample from the 17th rising clk_chan edge after the later of the two
releases, and each beam's samples are then discarded up to its first start of block. Every clock
must run for the minimum length.

Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one address or resource. Cycles
are clk_core cycles, and "cycle w" is the cycle in which an access is issued to a bank port.

Bank ports
^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two or more lanes request restores from one bank in the same cycle
     - Port 1 serves one restore a cycle, lowest lane number first. A lane waits at most
       ``LANES`` - 1 cycles. Restores from the two banks proceed independently.
   * - Two or more lanes have saves for one bank in the same cycle
     - Port 0 writes one save a cycle, lowest lane number first.
   * - A save and an AHB access for one bank in the same cycle
     - The save goes first. The AHB access waits until no save is pending for that bank.
   * - A restore of tag T while T waits in a save register
     - The restore waits. It is issued no earlier than the cycle after T's save is written, and
       it reads the saved context. There is no bypass from a save register.
   * - Two lanes read a start of block of the same tag in the same cycle
     - The lower lane number restores it. The other drops the block and counts it in
       ``BLOCKS_DROPPED``.
   * - A lane reads a start of block of tag T while T is active, queued, granted or loaded in
       another lane
     - The block is dropped and counted in ``BLOCKS_DROPPED`` of the reading lane.

AHB and contexts
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - AHB access to a context that a lane holds
     - ERROR, nothing written, the lane is not affected.
   * - AHB word-1 write in cycle w and a restore request of the same tag first raised in cycle
       r, with r at or before w (the request is waiting, granted or loaded at w)
     - The write gets ERROR and the bank is not changed. The restore reads the old context.
   * - The same with r = w + 1 or later
     - The write is OKAY. The restore is issued in cycle w + 1 at the earliest and reads the
       new context.
   * - AHB read in cycle w and a restore request of the same tag raised at or before w
     - ERROR.
   * - The same with r = w + 1 or later
     - The read is OKAY and returns the bank value. The restore is not affected.
   * - Two word-0 writes before a word-1 write
     - The later one is written. The staging register is shared by all tags.

Hops and plan
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A hop against a block in progress on a lane whose beam changes
     - The lane reads its old beam at clk_core edges up to and including edge H+2. A symbol in
       assembly is discarded and counted in ``PARTIAL_SYMBOLS``. The context is saved with
       timing offset 0. The rest of the block is drained.
   * - A hop against a restore window (a lane whose beam changes has read a start of block and
       its first sample has not reached the NCO)
     - The restore is cancelled whether queued, granted or loaded. The tag is released without a
       bank write, so the bank copy stays current. The block's samples are discarded and the
       block is counted in ``BLOCKS_DROPPED``.
   * - A hop against a lane whose beam stays lit
     - No effect on the lane.
   * - A commit against a hop
     - A hop takes the commit when the pending bit is set in cycle H-4 (a ``COMMIT`` executed in
       cycle H-5 or earlier), because the next dwell and its allocation are formed ahead from
       that bit. A commit whose bit is set later waits for the next hop.
   * - A plan write while a commit is pending
     - ERROR, and neither bank changes. The pending bit clears at edge H+1 of the hop that swaps
       the banks, and plan writes executed from cycle H+1 on go to the new inactive bank.
   * - A strobe within the minimum dwell (132 cycles) after the previous accepted hop
     - Ignored and counted in ``HOPS_IGNORED``.
   * - A read of ``STATUS``, ``LANE_MAP`` or ``ACTIVE_PLAN`` against a hop
     - The read returns the state before or after the hop, as given by its execution cycle.

Counters
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A clear and an event in the same clk_core cycle
     - The clear wins and the event is lost.
   * - A read and an event in the same cycle
     - The read returns the count before the event.
   * - An event at 0xFFFF
     - The counter stays at 0xFFFF.
   * - ``BEAM_OVERFLOW`` events
     - The event's cycle is the clk_core cycle in which the loss, counted on the clk_chan side,
       arrives in the core domain, 2 to 4 clk_core cycles after the clk_chan edge.

Resets against traffic
^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``rst_chan_n`` against beam traffic
     - Samples in the FIFOs are discarded. A lane whose block is cut discards its symbol in
       assembly and counts it in ``PARTIAL_SYMBOLS``. The context stays in the lane, and the
       packet continues at symbol position 0 with its next block.
   * - ``rst_core_n`` against any traffic
     - Contexts in lanes and save registers, the plan, the counters and the lane buffers are
       lost. The bank macros keep their contents, but a context that was in a lane when the
       reset came is stale in its bank and must be written again.
   * - ``rst_core_n`` against an AHB transfer in its wait states
     - ERROR, unless the core side had already answered it, in which case that answer stands.
       A context write that gets ERROR may or may not have reached the bank.
   * - ``hresetn`` against an AHB transfer
     - Given in the resets table above.
