Verification
============

The block is verified from its ports by one self-checking testbench, written from the specification and the
interface specification against a bit-exact reference model, and by unit benches of the units. The context
protocol is model-checked, and the project's own scripts cover the targets that the sign-off command does not
measure. This chapter says what each covers, what it leaves out, and which weaknesses are known.

Testbench
---------

``tb/muscatine_bhs_tb.sv`` drives every port of ``muscatine_bhs``: eight beam sources on clk_chan, the hop strobe,
an AHB-Lite master on hclk, and a stream sink whose ready follows a pattern per run. It reads the lane count from
``ID``, so it needs no parameter. The bench is locked, and it is release 1.2's, which checks ``STREAM_STALLS`` and
expects ``STATUS[31:24]`` to read 1. The reference model (``model/bhs_model_pkg.sv``) computes the quarter-wave
table, the NCO phase and frequency, the mixer and the requantizer of Arithmetic, section 6.1.4, bit for bit, keeps
each lane's active context with the save and restore rules, and allocates lanes as the scheduler does. Every beat
on the stream is compared with the model's symbols, and every counter, status word and response is compared at the
port. Each run has its own watchdog.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``workload``
     - Sustained traffic on the nominal clocks: every lane lit at full rate, hops with beams that stay lit,
       packets changing block to block, sym_ready toggling. It gives the activity for power.
   * - ``capacity``
     - clk_chan at the clk_core period, every beam sending 64-sample blocks two idle cycles apart, contexts
       changing packet to packet. It measures ``FIGURE block_cycles`` (66) and ``FIGURE throughput_msps``
       (323 at four lanes) over a window with no sample lost, and every lane reading a start of block of
       one bank in the same cycle with no drop.
   * - ``hops``
     - Beams lit across many hops (phase and symbol continuity), beams going dark mid-block, beams relit on
       another lane, hops at the minimum dwell and strobes inside it, the guard times at their limits, the
       last sample of a beam going dark and the first start of block of a beam becoming lit swept across the
       switch edge in 0.5 ns steps with every loss predicted, a hop cutting an SF 7 symbol, and the protocol
       models' cases of a tag leaving a lane at a hop.
   * - ``cuts``
     - A hop at each cycle of a restore window, the cancelled tag then restored on another lane. Every lane
       starting a block of one bank in the same cycle and saving a context of that bank beside AHB reads of
       it, with a hop at each cycle around the restores.
   * - ``ahb``
     - Every register, the ERROR cases, a commit followed by plan writes before the strobe, counter clears
       against hops at 16 offsets.
   * - ``contexts``
     - AHB context writes and reads racing restores of the same tag at each relative cycle, access to held
       contexts, a hop around a dropped request while another lane holds the tag.
   * - ``stream``
     - Every lane at SF 9 with sym_ready held high, toggling and low in long bursts, then an overflow from
       empty lane buffers in which every symbol sent or dropped is predicted, and traffic after it. Reads of
       ``STREAM_STALLS`` at random times under each ready pattern, and a clear in a cycle with a held beat.
   * - ``packets``
     - Packet successions back to back at each SF, an interleaved case with its partial-symbol count, restores
       with a timing offset inside the symbol, tag-queue overflow on every beam.
   * - ``requantizer``
     - SCALE 0, 1, 0x0FFF, 0x1000 and 0xFFFF at every SHIFT, and the clamp limits, through the whole path.
   * - ``resets``
     - Each reset alone in mid-traffic, at its minimum length, alone and together, and a transfer at the first
       accepted edge and the edge before it. A read of ``STREAM_STALLS`` is the first access after
       ``rst_core_n`` alone.
   * - ``reset_sweep``
     - ``hresetn`` at each cycle of a bridge handshake and ``rst_chan_n`` at each clk_chan cycle of a block's
       first samples, with the FIFO contents checked afterwards.
   * - ``reset_random``
     - The reset runs from a random start state of every register and memory.

The long bursts of the ``stream`` run hold ``sym_ready`` low for 600 of every 1,400 cycles, so the sink takes at
most 57% of the beats. The block gap of that phase is 80 x ``LANES`` / 3 - 64 clk_chan cycles, rounded up (16 at
three lanes, 43 at four), which keeps the stream load of three lanes at a gap of 16. A fixed gap of 16 loads the
stream to 77% at four lanes. Every lane buffer then filled to 512 unread words 337 cycles into a low burst, and
the symbol in assembly was dropped as the lane buffer rule of the specification requires, while the phase
expected no loss. The peak fill in that phase is now 483 words at three lanes and 414 at four.

The overflow phase holds ``sym_ready`` low from empty lane buffers, and the last lane starts 200 cycles after the
others. The beats in flight before the arbiter stops then come from the other lanes, and none of the last lane's
words is read. Every lane must send its first two SF 9 symbols, the last lane's second one taking the 512th word,
and drop and count every later one. The run fails on RTL copies whose symbol writer never drops
(``tests/cases/stream_never_drop.sed``), or finds its buffer full one word early or one word late
(``stream_drop_early.sed``, ``stream_drop_late.sed``). The phase used to skip expected symbols that did not
arrive, and it passed the copy that drops one word early.

Two weaknesses of the corrected run are known. At three lanes the long-burst phase still loads the stream about
0.5% above the sink's share and passes because it is short, with 29 words of the lane buffer to spare. The run no
longer raises ``sym_ready`` in the middle of a symbol while traffic runs into a full buffer, because the
specification does not fix which symbol is then dropped.

The sign-off command runs the twelve runs in Verilator, in about 20 s of simulation, and runs them again on the
synthesized and the final netlist from three random starts and from all ones (gatesim).

Coverage and mutants
--------------------

The whole sign-off run ``closure`` (its run record) measured 99.7% of the RTL's lines and 99.3% of its
branches, and the bench caught 29 of 30 mutants over all modules and 19 of 20 in control logic.

- Mutant 29, bit 1 of the arbiter's ``queue_tag`` write stuck at 0, survived because its equivalence proof did
  not finish in that run, which shared the machine with other work. Run ``final`` and a mutants-only sign-off
  run on the present bench proved it equivalent, so no test can kill it.
- Mutant 111, the enable of ``previous_block_open`` in ``bhs_lane.sv``, survived as in run ``final``. It
  changes what the flag restores only when the first block since a reset or a hop is dropped, and the lane then
  holds no context and expects no tag, so nothing reads it.

The mutant proof found ``hop_save_pending`` stuck at 0 equivalent (mutant 107). A hop's marker reaches the NCO
at least 4 cycles after the lane's last save is acknowledged, so the flag is never set. The specification's
context chapter gives both arguments, and the lane checks below assert them on every run.

An earlier draw on commit 3b9caa4 (run ``mut1``) left two more survivors, which the later draw did not pick:

- ``bhs_control_registers.sv``, the saturation constant of a 16-bit counter. Reaching it takes 65,535 events,
  which no run of the top-level testbench can make within its time limit. Saturation is tested in the
  registers' unit bench instead (below), which the sign-off command's mutant draw does not run.
- ``bhs_lane.sv``, ``hop_save_pending``. The later draw picked another mutant of the flag (107), and the proof
  found it equivalent (above).

At four lanes (the derivative's whole sign-off run ``derivative``, on the corrected ``stream`` run) the bench
reached 99.7% of the lines and 99.3% of the branches and caught 29 of 30 mutants over all modules and 19 of 20
in control logic. The draw is a new one, so its mutants differ from those of run ``closure``. Two survived,
and both show only inside the design:

- Mutant 26 holds bit 6 of lane 3's ``delay_valid`` at 1 in ``pipe_busy``, so lane 3 always reports itself
  busy and its clock gate never closes.
- Mutant 91 drops the reset of lane 3's ``frame`` pipeline.

Mutant 91 changes no port when every reset keeps to its minimum length. The gate's enable contains the valid
and cut bits of every frame stage, so a stage that holds either bit when the reset is asserted keeps lane 3's
gate open in reset. In reset the NCO hands the pipeline an empty frame, so the open gate shifts empty frames in,
and the valid and cut bits are gone after 7 gated edges. The shortest core reset that the specification allows
(4 clk_core, 4 clk_chan and 4 hclk cycles, about 16 clk_core edges, and the 2 edges of the synchronizer) is
longer, so the gate closes again before the release, and the first block after the reset meets no valid or cut
bit. The stages behind the last valid one keep their old position, rate, tag, index and live fields. The symbol
writer reads these only with a valid frame, and each of them is overwritten before a valid frame can follow it.
The mutant proof allows a reset of any length, and a reset of fewer than 7 edges lets a valid frame through, so
the proof could not replace the mutant. The mutant still breaks a rule of the specification, because lane 3's
gate is open while the core domain is in reset.

Two checks now test the lane clocks of the hop chapter at every lane:

- While the core domain is in reset, every lane's gate enable is low. ``tb/bhs_clock_gate_checks.sv`` binds
  this check into every instance of the gate cell and takes the reset at the ``rst_core_n`` port, because the
  mutant runs simulate the design flattened, where only the ports and the cells keep their names. A reset is
  judged from the first clk_core edge after it is asserted, or from the third edge where a run starts in reset.
  Revision B keeps this check for the lane gates and judges its other gates by kind (below).
- A lane that has been dark for DELAY + 9 cycles has its gate enable low, except in the one cycle before
  ``lane_lit`` rises, in which a lane becoming lit is enabled ahead of it. This check needs ``lane_lit`` and the
  enable by name, so it is bound into the top by ``tb/bhs_lane_checks.sv`` and runs in ``make lane-checks``
  only. On the RTL the longest drain at four lanes was 17 cycles, in the ``cuts`` run, which is exactly the
  bound. At three lanes no run came closer than 8 cycles to its bound of 16.

The sign-off command does not accept a bind in the design's own bench, whose files its design check reads for
places that reach inside the design. The first check therefore runs as a second bench (``[[extra_bench]]`` in
each level's sign-off configuration), which is the same testbench with the same twelve runs and the check file
added. The coverage and mutant checks run it, and the bench check and gatesim do not. At a release the second
bench does not count. Both checks call ``$error`` rather than assert, because the sign-off command builds its
benches without assertions. The first version used assertions, and the mutant draw on it still left 26 and 91
standing (run ``mut3a`` below).

The draws were repeated with ``signoff run --only`` on each level. Each draw is the same as in the whole
sign-off runs, because the RTL had not changed between them.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 22 26

   * - Run
     - Level
     - All modules
     - Control logic
     - Survivors
   * - ``mut3a`` (mutants, assertions)
     - four lanes
     - 28 of 30
     - 19 of 20
     - 26, 29, 91
   * - ``ci3`` (lock, design, bench, coverage, mutants)
     - four lanes
     - 29 of 30 (28 by the own bench)
     - 20 of 20 (19 by the own bench)
     - 29
   * - ``ci3`` (lock, design, bench, coverage, mutants)
     - three lanes
     - 29 of 30 (29 by the own bench)
     - 19 of 20 (19 by the own bench)
     - 29, 111

In run ``ci3`` at four lanes the bench passed, coverage reached 99.7% of the lines and 99.3% of the branches
with the design's own bench alone as with both, and the second bench caught mutant 26 in the ``reset_random``
run and mutant 91 in the ``capacity`` run, both from the start of all ones that the mutant runs use. Mutant 29
is the arbiter's ``queue_tag`` bit of run ``closure``. Its equivalence proof did not finish within its time in
this run, as in run ``closure``, and run ``final`` proved it equivalent. The lock check found no copy of the
locked files to compare with in this worktree, so it was not applicable. At three lanes the bench, coverage
(99.7% and 99.3%) and mutants passed, and the second bench caught no mutant that the design's own bench
missed. Its survivors are mutant 29, whose proof again did not finish, and mutant 111, the enable of
``previous_block_open`` (above).

The whole sign-off run ``release11_record`` of release 1.1 (four lanes) caught 30 of 30 mutants and 20 of 20 in
the control logic with both benches, with one more proved equivalent and one set aside by rule. Its release run
``release11``, which counts the design's own bench alone, caught 29 of 30 (96.7%) and 19 of 20 (95%). The
survivors there are mutants 26 and 91, the two that only the clock gate checks catch.

Unit benches
------------

``make units`` runs the benches of the beam FIFO (two asynchronous clocks, each reset alone at several offsets,
both released together, the flush, and every write landing in its own word while the other words hold, with
``test_enable`` low and high), the SRAM wrappers (below), the sample switch, the AHB slave with the bridge and
registers (the first transfer after ``hresetn``, ``hresetn`` at every edge of a failing write, ERROR cases, plan
writes while a commit is pending), and the symbol writer with the output arbiter (SF 6 and 9, ready patterns,
overflow, throughput) at three, four and five lanes.

The beam FIFO bench requires that every gap in the samples read ends at a start of block, and that the first
sample read after a reset is a start of block. Its directed streams lose a start of block to a full tag queue
ahead of the block's other 63 samples, lose a sample to a full FIFO in mid-block, and release ``rst_chan_n`` and
``rst_core_n`` in mid-block with samples streaming. Each checks the samples read against the expected list and
the overflow count against the discards that follow a loss, with none counted after a reset. The bench also
fails if ``head_tag`` changes at an edge that loads no start of block. The registers' bench reads ``STATUS`` in
cycles H, H+1 and H+2 of hops between dwells whose masks differ, and checks the whole word against the state
before or after the hop.

The registers' unit bench drives the event inputs of every counter (``HOP_COUNT``, ``HOPS_IGNORED``,
``STREAM_STALLS``, the eight ``BEAM_OVERFLOW`` counters and the four counters of each lane) past 65,535 events.
Beam counters take one to three samples a cycle, so the last step lands exactly on 0xFFFF or overshoots it by one
or two. Each counter must read 0xFFFF and hold it through further events and reads while its neighbours keep their
own counts, and a write with any data must clear it, losing an event in the clear's own cycle. Every read is also
compared with a cycle-exact model of the counters. The bench fails on a copy of the registers whose saturation
value is 0xFFFE, on one without saturation, on one where an event wins over the clear, on one where a clear
reaches the next counter, and on one whose ``STREAM_STALLS`` wraps at 0xFFFF (``stream_stalls_wrap.sed``). The two
hop counters are driven from the bench at saturation; the scheduler's own hop events reach them only at low
counts.

The datapath benches check every operand pair of the mixer's multipliers, the
requantizer's boundaries at every shift, and the table against the sine. The lane bench checks every sample,
save and restore of four lanes and the context engine against a model.

The SRAM wrapper bench runs each wrapper (256 and 512 words) with its macro model, port 1 on a free clock and
port 0 on a clock that the bench stops at random, as a lane clock stops. It checks every read against a reference
of the contents, and each port's gate edge by edge: open on every access edge and on the edge after it, open on
the first edge after reset, and shut otherwise. It resets the wrapper in mid-traffic at several lengths, and
``test_enable`` must open both gates on every edge.

Own checks
----------

- ``make xcheck``: a four-state simulation of the RTL that resets every domain, runs traffic and fails if any
  control output is unknown. It fails on an RTL copy whose ``sym_valid`` has no reset.
- ``make scan-shift``: a shift simulation of the routed netlist through every chain, which measures each
  chain's length and compares it with the flow's list, run once with the reset pins high and once with them
  held low. It fails on a netlist with two scan outputs swapped.
- ``make clock-targets``: clk_core insertion delay, skew among flops without an offset, each scheduled offset
  against its plan, the hold-buffer share of cell area and utilization. It fails on a layout with a delay cell
  in front of one leaf net.
- ``make lane-checks``: every run of the testbench with ``tb/bhs_lane_checks.sv`` bound into each lane and
  its dark-lane check bound into the top, and with the clock gate checks bound into the gate cells and the macro
  models, since the sign-off bench may not reach inside the design. It
  asserts that ``hop_save_pending`` is never set and that a start of block read with no block open is a
  restore that meets no active context, and it reports how close a hop's marker came to a save and each lane's
  longest drain. It fails on RTL copies whose saves are acknowledged 8 cycles late, whose hop keeps the
  expected tag, or whose start of block leaves no block open. The clock gate checks fail on copies in which
  one delay stage always counts as busy, in which the delay line's epoch bits count as busy, and in which the
  frame pipeline has no reset, and ``make gate-checks-case`` runs the damaged copies of revision B's gates
  (below).
- ``make check-floorplan``: the fixed outline, utilization, keep-outs, pin sides, macro orientation, chains and
  routing layers of the placed design, and the IR feed points of the configuration against a list generated
  anew from the floorplan. It names the spare flops apart, off the chains, and requires each to hang on the
  ungated clk_core net with its data, scan enable and reset tied inactive, and the spare cells to be about 1% of
  the placed cells. It fails on a floorplan with a flipped macro row, and on feed points from a floorplan whose
  core and straps lie 2.30 um east and 2.72 um north of the derivative's. ``make spares-case``, which CI runs on
  the placed design, feeds it a spare flop whose clock is tied low (``spare_clock_tied.tcl``) and one whose scan
  enable is tied high (``spare_scan_enable_high.tcl``).
- ``make skew-schedule``: the skew schedule's table from the routed layout, with each group's clock latency at
  ss and ff and the slack of the paths that each offset would move. It fails on a group without a sink, a
  missing SPEF or a missing slack, and on a schedule whose bank pattern matches nothing.
- ``make handoff``: builds the hand-off views under the level's cell name and reads every one back in fresh
  sessions, failing on a view under another cell name, a GDS or abstract of another size than the layout, a
  name that the SDC or SPEF reader does not find, an unconstrained endpoint, a loaded net without parasitics, a
  command that is not plain SDC, or a view that does not load. The abstract must have every netlist port as a
  pin, the supplies on met5, an obstruction on every layer from met1 to met5 that covers no pin, and no shape
  below met1 or on a cut layer. ``make handoff-case`` feeds it a functional SDC with a misspelled port, an
  abstract with its met4 obstruction drawn on li1, and a netlist under the other level's name.

Stream stalls
-------------

Release 1.2 added ``STREAM_STALLS`` as an ECO and simulated it from a patched copy of the sources. Revision B
merges those patches into the RTL, the testbench and the registers' unit bench, which gave the locked bench above.

The testbench counts, at every falling edge of clk_core, the pin cycles in which ``sym_valid`` is high and
``sym_ready`` low, and it predicts ``STREAM_STALLS`` from that count with the rule of the specification's status
chapter. Where a read's execution cycle is known only within a window, the prediction is the range of counts over
that window. The ``stream`` run compares every read exactly, and it forces ``sym_ready`` low over a chosen window
so that a clear lands in a cycle with a held beat, which must then read 1. Saturation needs 65,535 held cycles,
longer than any run, so it is tested in the registers' unit bench.

``make stream-stalls-case`` runs the bench on damaged copies of the RTL, each of which must fail for the reason
that its case names:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Damage
   * - ``stream_stalls_no_lag.sed``
     - no stall flop, so the count has no lag
   * - ``stream_stalls_valid_only.sed``
     - the event taken from ``sym_valid`` alone
   * - ``stream_stalls_clear_keeps_event.sed``
     - a clear that does not win over the event
   * - ``stream_stalls_flop_unreset.sed``
     - a stall flop that ``rst_core_n`` does not clear
   * - ``stream_stalls_revision_zero.sed``
     - the revision field of releases 1.0 and 1.1
   * - ``stream_stalls_wrap.sed``
     - a count that wraps at 0xFFFF, caught by the registers' unit bench

No mutant of release 1.2's draw (run ``eco1_record``) touched the stall logic, so these copies were its only
mutation evidence.

The bench's reads against hops, issued at fixed hclk edges, also located the clk_core cycle w in which an access
executes. Taken from ``STATUS`` and ``LANE_MAP``, which change at edges H+1 and H+2, that cycle makes every
``STREAM_STALLS`` read match the specification's rule. A read in cycle w counts in ``HOP_COUNT`` the hops of
cycle H = w-2 and earlier, and in ``SYMBOLS_SENT`` the last beats transferred in cycle w-2 and earlier (directed
probes), because the status chapter counts both events one cycle after the hop or the transfer. The locked
testbench checks ``HOP_COUNT``'s read and clear only against each other.

Clock gates of revision B
-------------------------

Revision B adds 240 clock gates (the specification's power chapter). The locked testbench sees them only through
the function at the ports, so the second bench binds a check into every gate cell (``sky130_fd_sc_hd__sdlclkp_4``)
that tells the kind of gate from its instance path and judges it against its own clock and reset. A port's chip
select is taken at its macro model, and each reset at its port, because the mutant runs simulate the design
flattened. In shift mode (``test_enable`` high) no gate is judged.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Gate
     - Clock and reset
     - Check
   * - Lane gate
     - clk_core, ``rst_core_n``
     - Enable low while the core domain is in reset, as before.
   * - SRAM port gate
     - the port's clock (clk_core, or the lane clock for a lane buffer's port 0), ``rst_core_n``
     - Open on every access edge, on the edge after each access and on the first edge after the core reset, and
       shut on every other edge.
   * - FIFO sample and tag word gates
     - clk_chan, ``rst_chan_n``
     - Shut in the clk_chan reset and up to the third clk_chan edge after it. The words of a FIFO open one an
       edge and in ring order, because the write pointer steps by one, so a word that is skipped was shut on its
       write. A word opens only after a valid sample at the beam port, and a tag word only after a start of
       block and with its sample word.
   * - Descriptor queue entry gate
     - clk_core, ``rst_core_n``
     - Shut in the core reset. The entries of a queue open one an edge and in ring order.

A core reset alone in mid-traffic leaves the FIFO word gates to ``rst_chan_n``, so they are not judged against the
core reset. ``make gate-checks-case`` runs ``make lane-checks`` on damaged copies, each of which must fail for the
reason that its case names:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Damage
   * - ``gate_port_no_extra_edge.sed``
     - port 0 of a context bank macro gated by its chip select alone, so the port gets no edge after an access
   * - ``gate_word_shut_on_write.sed``
     - the sample word gates decoded from the Gray write pointer instead of the write address, so a write opens
       the gate of another word
   * - ``gate_chan_judged_by_core.sed``
     - the checks themselves, with the FIFO word gates judged against the core reset, which fails in the reset
       runs

The spare flops are checked on the placed design by the floorplan and scan check (above).

The runs on revision B and their results:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - Design and bench check of the sign-off command (twelve runs)
     - 18 of 18 items passed in whole sign-off run ``record_2_1`` of release 2.1, 66 cycles, 323 Msample/s
   * - ``make lane-checks`` (second bench with the lane and clock gate checks)
     - 12 of 12 runs passed on the RTL of commit c8e5a97, with 4 lane, 16 port and 224 storage word gates bound and
       checked
   * - ``make gate-checks-case``, ``make stream-stalls-case``, ``make lane-checks-case``, ``make spares-case``
     - each case failed for its own reason on the same RTL: the three gate copies, the five RTL copies and the
       unit-bench copy of ``stream-stalls-case``, and the nine lane and stream copies; ``spares-case`` on the
       placed design
   * - ``make units``
     - passed on the same RTL, at three, four and five lanes
   * - Coverage, lines and branches
     - 99.7% and 99.3% (run ``record_2_1``)
   * - Mutants, all modules and control logic, by both benches and by the design's own bench
     - 100% and 100% with both benches, 90% and 95% by the design's own bench (run ``record_2_1`` on the RTL of
       commit c8e5a97). The design's own bench leaves mutants 14 (an SRAM wrapper's ``after_reset0`` stuck at 0),
       26, 29 and 91, which the second bench catches. The check proved control mutants 103 (``context_space``
       with the address's low bits forced to 0, which no access reaches, since the AHB slave answers every
       unaligned access with ERROR) and 109 (``!restore_cancel`` stuck at 1 in a lane's shadow capture)
       equivalent; on the layout of 98f2b7e its prover could not model the design's memory cells, and the first
       of them stood as a survivor

Known gaps
----------

- Counter saturation at 0xFFFF is tested in the registers' unit bench only, not at the block's ports.
- The beam FIFO bench holds the first sample after ``rst_chan_n`` and ``rst_core_n`` released together to the
  18th clk_chan edge, one edge later than the interface specification gives. It saw edges 14 to 16 in 24
  releases (seeds 1 to 3).
- The clock gate checks run on the RTL only, since gatesim runs the design's own bench.
- The SRAM model does not flag a port 0 write to a row that port 1 is still reading. The edge after each access
  avoids that case, so it rests on the port gate checks and the SRAM wrapper bench, which require that edge.
- The workload run puts every packet in context bank 0, so bank 1's port gates are exercised only by the other
  runs.
- Metastability is not modelled in simulation; the crossings rest on the sign-off command's structural check
  and on the testbench's sweeps of resets over handshake cycles.
- The guard edge is measured without a late synchronizer resolution, which the simulator does not model. The
  12 ns that such a resolution adds rests on the derivation in the specification.
- The AHB and stream traffic of the four-state run is stimulus only; its data is checked by the main
  testbench.
- The protocol models stop at two lanes with hops and AHB; three lanes with both did not finish in five minutes.
