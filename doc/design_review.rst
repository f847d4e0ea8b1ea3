Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by working
concrete cases through it. Each fault below was shown with its failing case, and the plan was
changed for every one. A second reading of the plan added the last three cases.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - A beam moved from lane 0 to lane 1 at a hop while lane 0 had read 20 samples of a block.
       Lane 0 saved the context when only 11 samples had passed its NCO, and lane 1 resumed the
       packet 53 samples late, so every later symbol was misframed.
     - high
     - A beam that stays lit keeps its lane. A lane saves a context when the last sample it read
       of it leaves the NCO. A dwell lasts at least two blocks.
     - ``hops``: beams lit across many hops, checked for phase and symbol continuity, a beam
       going dark mid-block, a beam relit on another lane, hops at the minimum dwell.
   * - At SF 10 one symbol fills the whole lane buffer. The next symbol's first words were
       written before the arbiter had read the previous one, and words were lost when four
       lanes completed together or ``sym_ready`` was low for 10 cycles.
     - high
     - SF is 6 to 9. The writer never overwrites an unread word, and a full buffer drops the
       symbol in assembly and counts it.
     - ``stream``: four lanes at SF 9 with ``sym_ready`` high, toggling and low in long bursts,
       and one overflow case that checks the drop counter and that no damaged symbol leaves.
   * - With read pointer 9 and write pointer 12, ``rst_chan_n`` cleared the write pointer
       (two Gray bits at once) while the read side still ran, which could read stale entries and
       tags. The AHB bridge had the same pattern.
     - high
     - The side in reset holds its pointer, the running side stops on a synchronized flag, the
       structure is flushed by request and acknowledge, and pointers clear only when both sides
       have stopped.
     - ``resets``: each reset alone at every cycle offset of a FIFO transfer and a bridge
       handshake, from a random start state, with the FIFO contents checked afterwards.
   * - With ``hresetn`` passed through a synchronizer, a write at the first hclk edge after the
       release was answered OKAY and lost. A hop strobe just after ``rst_core_n`` was lost the
       same way.
     - high
     - ``hresetn`` is released synchronously to hclk and releases the slave directly. The first
       edge at which each port takes a transfer after each reset is specified.
     - ``resets``: an AHB write and read in the first cycle after ``hresetn``, a hop strobe and
       beam samples at the first accepted edge and at the edge before it.
   * - A lane read a start of block two cycles before a hop that changed its beam. The restored
       context stayed owned by the lane, which then went dark, so the tag was held for good and
       its blocks were dropped.
     - high
     - At the switch a lane cancels a queued, granted or loaded restore and releases the tag. A
       block whose tag another lane holds is dropped and counted.
     - ``hops``: a hop at each cycle of the restore window, followed by blocks of the cancelled
       tag on another lane.
   * - A 64-bit context write arrived as two 32-bit writes, and a restore between them loaded a
       mixed context. A write held behind saves could land while a lane held the tag, and a
       write and a restore of one entry could meet in one cycle.
     - medium
     - A 64-bit staging register, both words written in one port-0 cycle, the ownership check in
       the issue cycle, and restores kept a cycle away from the write.
     - ``contexts``: AHB context writes and reads racing restores of the same tag at each
       relative cycle.
   * - Two packets interleaved block by block on one beam at SF 8 each left the lane after 64
       samples, and neither ever completed a symbol.
     - medium
     - Packets are contiguous within a dwell and terminals place whole symbols inside dwells.
       Interleaving is outside these rules, and its partial symbols are discarded and counted.
     - ``contexts``: packet successions back to back at each SF with the 66-cycle timing
       checked, and one interleaved case that checks ``PARTIAL_SYMBOLS``. ``capacity``
       measures the block time.
   * - The context held a 12-bit scale, which cut SCALE = 0x1000 to 0, while Arithmetic,
       section 6.1.4, defines a 16-bit SCALE.
     - medium
     - The context holds a 16-bit scale, and the saved phase keeps 14 bits.
     - ``contexts``: requantizer results against the model at SCALE 0, 1, 0x0FFF, 0x1000 and
       0xFFFF, every SHIFT and the clamp limits.
   * - The plan's cell estimate chose three lanes by its own rule, its core left out the tap
       cells and so started near 50%, and ``DELAY`` was fixed at 8, one short at five lanes.
     - medium
     - The core is sized from the counted area with scan and taps, ``DELAY`` = ``LANES`` + 4,
       and the first synthesis sets ``LANES``.
     - Run records in runs/ of the first synthesis (cells by unit) and of the first floorplan
       (utilization).
   * - The south gap had to hold 1,024 plan flops, the plan's read mux and the AHB slave, 68 to
       79% of its area before buffers and taps, beside about 120 pins.
     - medium
     - The plan has 8 bits a dwell (512 flops). Only the pin registers and the AHB slave stand
       in the gap, and the plan and scheduler stand north of it.
     - Run record in runs/ of the first placement (density map).
   * - No timing was given between ``hop_strobe`` and the samples. Depending on clock phase, the
       last sample of a beam going dark stayed unread, or the first start of block of a newly
       lit beam was drained, which misframed a whole dwell at SF 9.
     - high
     - Guard times derived from the FIFO, synchronizer and switch latency: a beam's last sample
       10 cycles before the capture edge, and a new beam's first start of block 1 cycle after
       it. A closer derivation later lowered the first guard to 4 cycles.
     - ``hops``: samples at the guard limits on beams that go dark and beams that become lit,
       and blocks of a tag that another lane has just left at the hop.
   * - A hop cut an SF 7 symbol after 20 samples and offset 20 was saved. The terminal started
       whole symbols in the next dwell, so the packet stayed misframed by 20 samples in every
       later dwell.
     - high
     - A context that leaves at a hop or a cut block is saved with timing offset 0, and one
       that leaves at a block boundary keeps its position.
     - ``hops``: a hop that cuts a symbol at SF 7, with the following dwells checked for
       framing against the model.
   * - Plan writes after a commit and before the strobe overwrote the committed bank, so the
       active plan mixed two plans.
     - medium
     - Plan writes get ERROR while a commit is pending, and ``STATUS`` shows the pending bit.
     - ``ahb``: plan writes between a commit and the next hop, checked for ERROR and for the
       unchanged plan that the hop makes active.

Four-lane derivative
--------------------

The plan's section on the four-lane derivative ``muscatine_bhs4`` was reviewed in the same way, and a run of the
released testbench at four lanes added the third case below.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The derivative's tree aims at 3.8 ns at the worst sink at ss. Both restore offsets were to be applied
       whenever the restore path kept less than 2.0 ns, and a shadow register at 3.8 ns with a +0.6 ns offset
       reaches 4.4 ns (4.55 ns with the 150 ps tolerance), over the 4.0 ns limit that includes offsets.
     - high
     - An offset is applied only where a half-cycle path keeps less than 0.3 ns at ss. The early bank-macro
       offset comes first. A late shadow offset is used only where the shadows' own latency leaves room under
       4.0 ns. The restore path kept 1.98 ns at the derivative's first placement, so both offsets are zero.
     - Clock targets check on the derivative, and its skew schedule table with each offset's achieved
       latency.
   * - The plan let the output stage know only the ready of the cycle before. A beat is then lost when ready
       falls and sent twice when it rises, and the only safe form caps the stream at 50%, where four lanes
       need 97%.
     - high
     - The plan follows the specification: the pin's ``sym_ready`` drives the hold select of the stream and
       skid registers, and the grant waits on the registered count of beats held.
     - ``stream`` at four lanes, with ready toggling and low in long bursts.
   * - The released testbench's ``stream`` run failed at four lanes with 28 mismatches. In its long-burst
       phase the sink takes 57% of the beats while four lanes load the stream to 77%, so every lane buffer
       filled and dropped a symbol as the specification requires, and the testbench expected no loss.
     - high
     - The testbench was wrong, not the RTL. The phase's block gap grows with the lane count to keep the
       three-lane load, and the overflow phase now predicts every symbol sent or dropped exactly.
     - ``stream`` at both lane counts, and three damaged copies of the drop rule that it must fail
       (``make lane-checks-case``).
   * - Release 1.1's GDS top cell, LEF macro and Liberty cell would carry the name ``muscatine_bhs`` of release
       1.0, for a larger block, so a library or GDS that holds both keeps one without warning.
     - medium
     - The derivative's hand-off views carry the cell name ``muscatine_bhs4`` and are read back under it.
     - Hand-off read-back of the derivative.
   * - The plan's test section still allotted six clk_core chains and one each to clk_chan and hclk. At four
       lanes clk_chan holds 3,506 of 13,560 flops, so one clk_chan chain would double the shift time.
     - medium
     - One rule: chains by flop count, at least one for each domain, none mixed. That gives five clk_core
       chains, two clk_chan and one hclk, of at most 1,975 flops.
     - Floorplan and scan check and scan shift check on the derivative.
   * - sky130 has no layer above met5, so the chip reaches the block's met5 straps only at the block's edges.
       A run that feeds every strap over its length misses the drop along the straps, and a grid thinned on
       that model could exceed its share.
     - medium
     - The derivation and the sign-off IR run feed each met5 strap at its two ends on the block's edges
       (``power.sources``). Fed that way the released grid drops 0.34% against 0.046%.
     - The derivative's whole sign-off run (ir group) with the sources in its configuration.

Functional ECO 1 on the derivative
----------------------------------

The plan of release 1.2 (the ``STREAM_STALLS`` counter on the routed layout of ``muscatine_bhs4``)
was reviewed in the same way before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - The start layout's worst clock-pin slew at tt is 145 ps against 150 ps, at an output arbiter flop
       where the stall flop goes. Hanging the 17 new clock pins (about 41 fF, plus 15 to 25 fF of wire) on
       that leaf adds 30 to 60 ps of slew, and the nearest leaf can be a lane leaf behind its clock gate,
       which stops the counter while the lane is dark.
     - high
     - The new flops get a clock buffer of their own at their centroid, fed from an ungated clk_core
       branch and sized for 150 ps at tt. It is the one clock cell added to the tree.
     - The ECO level's whole sign-off run (clock slew at tt) and the clock targets check on its layout.
   * - With ``ID`` and the cell name unchanged, software could tell release 1.2 from 1.1 only by the answer
       at 0x001C. Every transfer from the fall of ``rst_core_n`` to shortly after its release gets ERROR,
       so a probe after a core reset takes 1.2 for 1.1, and on 1.1 every probe is a bus fault.
     - high
     - ``STATUS[31:24]`` reads the register map revision with OKAY on every release: 1 on 1.2, 0 before.
     - The patched testbench's ``stream`` and ``resets`` runs read the revision field. The locked
       testbench's ``STATUS`` reads still pass at both released levels.
   * - Saturation needs 65,535 held cycles (786 us), longer than any run's watchdog, and a longer run
       would be repeated by every mutant and gate simulation, while CI already takes about 27 minutes.
     - high
     - Saturation is tested in the registers' unit bench with the stall input driven directly. The
       top-level testbench extends its ``stream`` and ``resets`` runs and adds no run. In CI the ECO
       level takes bench, coverage and mutants in place of the frozen derivative.
     - The registers' unit bench in ``make units``, and the CI time of the landing.
   * - A beat held in pin cycles w-1 and w, with a clear executed in cycle w. The stall flop holds the
       stall of w-1 during w and the clear wins at the end of w, so the stall lost is that of w-1 and the
       count reads 1 afterwards. The shared counter rule would predict 0.
     - medium
     - The specification gives the rule of ``STREAM_STALLS`` once, in pin cycles, and exempts it from
       the shared counter rule.
     - ``stream``: a clear in a cycle with a held beat, predicted to the cycle.
   * - The registers whose fan-in changes are ``reg_rdata``, ``reg_error`` and the new flops, and their
       cones are the whole read mux and access decode, a few hundred gates of the start netlist rather
       than a few tens. Unlisted addresses are refused in clk_core, since the AHB slave checks only size
       and alignment.
     - medium
     - The ECO is sized from those cones, the ECO stage writes the frozen check's exception list from the
       swept cells, and the change stays in clk_core.
     - The ECO level's frozen check, with its figures ``cells_added``, ``cells_removed`` and
       ``cells_moved``.

Revision B of the four-lane block
---------------------------------

The plan of revision B (``muscatine_bhs4b``, release 2.0), a new base layout of the four-lane block that lowers
its power, was reviewed in the same way together with its locked limits and the landed release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - A lane saves tag 432 to bank 1 on port 0 at edge w, and the port's chip select is low in cycle w+1. A
       port gate enabled by chip select alone gives no edge at w+1, so the port stays in its write of address
       176, and the restore of tag 432 a few cycles later reads address 176 on port 1, which the locked SRAM
       model returns as X into the shadow register. The drain of every run fails the same way at the lane
       buffer. Release 1.2 never meets this because its port 0 takes an edge in cycle w+1.
     - high
     - Each port gate is open on the access edge and on the edge after it (chip select, or chip select
       registered on the ungated clock), and each port gets one edge with chip select off after its domain's
       reset ends.
     - The locked testbench's ``hops``, ``contexts`` and ``stream`` runs, the second bench's SRAM port gate
       check (open on every access edge and the next), and the SRAM wrapper's unit bench in ``make units``.
   * - 40 mW of the SRAMs' 69.9 mW is the fixed 5 mW a macro, so only about 30 mW follows the port clocks, and
       port gating with the edge after each access saves 18.7 mW at the measured duties, which leaves about
       150 mW against the 140 mW goal. The plan's duty of a quarter for a lane buffer's read port was low, since
       every word written is read once (35% to 37% of the cycles, as for the write port).
     - high
     - The specification's power chapter gives the fixed figure, the duties measured in the workload run and a
       savings budget per item from release 1.2's instance power, set before layout, with the beam FIFOs'
       storage first. The aim is 130 mW under the locked 140 mW. The FIFO storage, the SRAM ports and the leaves
       reach 136 mW, so the arbiter's descriptor queue is gated as well, for an estimated 130.5 mW.
     - The whole sign-off run's power figures and instance table before (release 1.2's layout) and after,
       split by item with ``scripts/power_split.py``.
   * - About 100 spare scan flops with their clocks tied leave about 100 unclocked register pins, which the
       timing check reports in func and shift.
     - high
     - Spare flops hang on ungated clk_core leaves before the clock step, with data, scan enable and reset tied
       inactive and no dont_touch, and count in skew, slew and power. They stand on no chain.
     - The whole sign-off run (timing, constrained), and the floorplan and scan check on the final layout,
       which names the spares with their reason.
   * - The second bench's checks were bound into every ``sdlclkp_4`` and judged against the core reset. A FIFO
       word gate stays enabled for the two clk_chan edges that the core-down synchronizer takes after
       ``rst_core_n`` falls alone in mid-traffic, so the ``resets``, ``reset_sweep`` and ``reset_random`` runs
       fail with no mutant on.
     - high
     - The checks are bound by gate and judged against each gate's own clock and reset, with one check for each
       kind of gate.
     - The second bench with no mutant on, in every run, and its damaged copies (``tests/cases/gate_*.sed``,
       ``make gate-checks-case``), each of which the checks must fail.
   * - A gate of about 0.4 ns at ss below a leaf puts the 256 shadow registers about +0.4 ns from the flops'
       mean, against 150 ps, and takes about 0.15 ns at ff of their 0.155 ns of hold. Gates on other clk_core
       banks use up the 80 ps left under the 0.6 ns skew limit, since release 1.2's flops span 3.139 to
       3.659 ns.
     - high
     - The clock step hangs every gate below the trunk earlier by its own delay, and the gated flops count in
       the skew and group figures. The shadow registers stay ungated.
     - The clock targets check and the whole sign-off run (hold at ff) on the final layout.
   * - Spare cells serve no function yet.
     - medium
     - The specification's power chapter gives their reason (later metal-only ECOs), count and places, and
       the cell figures give them apart.
     - The floorplan and scan check on the final layout, which names the spares.
   * - Resizing the leaves reopens the clock slew at tt (145 ps against 150 ps) and the skew (0.520 ns against
       0.6 ns).
     - medium
     - Leaves are sized to their load for an edge of at most 0.17 ns at ss on placed wires, 0.02 ns under the
       split of slow leaves, and both figures are measured again on the routed layout.
     - The whole sign-off run (clock slew at tt) and the clock targets check on the final layout.
   * - 2,976 of the 3,506 clk_chan registers sit behind FIFO word gates.
     - medium
     - The FIFO word gates are hung earlier like every other gate, and the clk_chan port registers stay near
       their clock's mean.
     - The clock targets check on the final layout and the whole sign-off run (port budgets).
   * - The workload's packets all use context bank 0, so bank 1's ports are idle in the power run.
     - medium
     - The specification's power chapter says so. The total would not change with the packets spread over
       both banks.
     - The power figures before and after.
   * - The edge after an access also ends a port 1 read before port 0 writes that row, which the locked SRAM
       model does not flag.
     - medium
     - Covered by the fix of the first case. The specification's power chapter gives the reason.
     - The SRAM wrapper's unit bench in ``make units`` (the gate open on the edge after every access).
