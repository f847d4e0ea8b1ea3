Power
=====

The block's power is taken by the sign-off power check from the locked testbench's whole ``workload`` run, at the
typical corner (tt_025C_1v80), at the functional periods, from time 0 with no window. The workload keeps four
lanes busy, so the lane gates are open in most of it, and all its packets use context bank 0. The check adds a
fixed 5 mW to each of the eight SRAM macros, the figure that the IR-drop target assumes, whatever their clocks do.
The limit is 140 mW (``power_mw`` in the block's locked limits), and revision B aims at 130 mW.

Release 1.2 drew 168.84 mW in its release run ``eco1_release``, the same figure as run ``eco1_record``. Revision B
keeps the function, the registers, the ports and the floorplan of release 1.2, and lowers its power by clock
gating and by sizing the clock tree's leaves to their load.

Power of release 1.2
--------------------

The split below is made by ``scripts/power_split.py`` from the power check's table of every instance and the final
netlist of release 1.2. A flop's figure holds its own clock-pin energy. A clock tree cell's figure holds the
switching of the net it drives, which includes the clock pins of its flops. A clock tree cell goes to the unit
whose registers it clocks, or to its clock's trunk when it clocks more than one unit. A leaf shared by two units
goes to the unit of most of its flops (99 of 746 leaves). Cells that the flow inserted (buffers, hold cells,
repair cells) go to the unit of the cells they feed, and cells on the reset and scan nets to the row of reset,
scan and other cells. The SRAM column holds the fixed 40 mW. The totals by kind equal the power check's own split
(``sequential_``, ``clock_``, ``combinational_`` and ``macro_power_mw``) to 0.01 mW, which the script checks.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Unit (mW)
     - Flops
     - Clock tree
     - Clock gates
     - SRAMs
     - Logic
     - Total
   * - Beam FIFOs
     - 14.18
     - 8.00
     -
     -
     - 3.53
     - 25.71
   * - Sample switch and top level
     -
     -
     -
     -
     - 0.78
     - 0.78
   * - Lane 0
     - 4.62
     - 2.08
     - 0.02
     - 9.27
     - 2.69
     - 18.67
   * - Lane 1
     - 4.62
     - 2.34
     - 0.01
     - 9.26
     - 2.97
     - 19.20
   * - Lane 2
     - 4.64
     - 2.07
     - 0.02
     - 9.27
     - 2.75
     - 18.74
   * - Lane 3
     - 4.60
     - 2.22
     - 0.01
     - 9.26
     - 2.78
     - 18.86
   * - Symbol writers
     - 1.39
     - 0.57
     -
     -
     - 0.93
     - 2.90
   * - Context engine and banks
     - 2.27
     - 1.59
     -
     - 32.82
     - 0.09
     - 36.78
   * - Hop scheduler
     - 2.82
     - 1.18
     -
     -
     - 0.01
     - 4.01
   * - Output arbiter
     - 7.11
     - 4.64
     -
     -
     - 1.74
     - 13.49
   * - AHB slave, bridge and registers
     - 2.48
     - 1.13
     -
     -
     - 0.03
     - 3.65
   * - Reset, scan and other
     - 0.02
     - 0.00
     -
     -
     - 0.01
     - 0.03
   * - clk_core trunk
     -
     - 5.73
     -
     -
     -
     - 5.73
   * - clk_chan trunk
     -
     - 0.30
     -
     -
     -
     - 0.30
   * - Total
     - 48.73
     - 31.85
     - 0.05
     - 69.88
     - 18.33
     - 168.84

Of the SRAMs' 69.88 mW, 40 mW is the fixed figure. The rest follows the port clocks, because the SRAM views charge
a fixed energy on every rising and falling edge of a port's clock (9.59 pJ for the 256x32 macro and 13.81 pJ for
the 512x32), whatever ``csb`` and ``web`` are. A port clocked in every cycle therefore draws 1.60 mW or 2.30 mW.
In release 1.2 every port is clocked in every cycle except a lane buffer's port 0, which stops with its lane gate.
The SRAM views are typical-only, so every figure that rests on them is an estimate.

Of the flops' 48.73 mW, 43.6 mW is their own clock-pin energy, spent on every edge whether or not the flop changes
(0.040 pJ a cycle for a ``sdfxtp_1`` and 0.047 pJ for a ``sdfrtp_1`` at tt). The largest bank that holds its value
is the beam FIFOs' storage of 2,976 flops, which draws 9.67 mW, and another 4.83 mW in the leaves that clock it. A
FIFO is written in 72% to 76% of the clk_chan cycles of the run, and each word once a lap, so a sample word is
written in 4.7% of the cycles and a tag word in 0.29%. The clock tree's leaves (746 cells, most of them clocking
15 to 25 flops) take 19.7 mW of the tree's 31.85 mW. They are almost all ``clkinv_16`` and ``clkbuf_16``, whatever
their load.

Savings budget
--------------

The budget below was set from release 1.2's instance power before the layout of revision B. The release 1.2 column
is measured, from the split above run with the banks as rows of their own and from the activity of the workload
run. The saving and after columns are estimates. They take the Liberty clock-pin energy of each flop and gate at
tt for every edge that a gate passes, and the duties below, which come from the same activity. A FIFO's writes are
counted from its Gray write pointer (one bit changes on every write). An SRAM port's accesses are the time its
chip select is asserted, and its runs of accesses half the toggles of its chip select. The tree that clocks the
new gates is scaled from the leaves it replaces by the clock-pin capacitance it drives (4.3 fF a gate against 1.8
fF or 2.4 fF a flop).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Item (mW)
     - Release 1.2
     - Saving
     - After
   * - Beam FIFO storage with the leaves that clock it, gated by word
     - 14.51
     - 13.05
     - 1.46
   * - SRAM macros, gated by port, with the edge after each access (fixed 40 mW included)
     - 69.88
     - 18.69
     - 51.19
   * - Clock tree leaves, sized to their load
     - 7.01
     - 2.02
     - 4.99
   * - Descriptor queue of the output arbiter, gated by entry
     - 6.12
     - 5.84
     - 0.28
   * - Spare cells, 76 groups
     -
     - -0.50
     - 0.50
   * - The gates' own cost (240 new gates and the SRAM wrappers' 32 flops)
     -
     - -0.72
     - 0.72
   * - The rest of the block, unchanged
     - 71.32
     -
     - 71.32
   * - Total
     - 168.84
     - 38.38
     - 130.46

The word gates leave a storage flop one edge a lap. Its D pin then follows the pin register in every cycle, which
costs about 0.35 mW in all, and the write enable multiplexers that it replaces no longer draw their 0.11 mW. Both
are counted in the FIFO row. The leaf row counts the internal energy of the leaves that stay and the switching of
their input pins in the cells that drive them. A ``clkinv_8`` in place of a ``clkinv_16`` at the usual leaf load
of about 65 fF saves about 2.6 uW in the leaf and 4.7 uW in its driver. A gate costs about 2.3 uW, mostly the
internal energy of its clock pin (0.027 pJ a cycle). A spare group costs about 6 uW in its flop's clock pin and
its share of the leaf.

With the FIFO storage, the SRAM ports and the leaves alone the budget reaches 136.2 mW, under the limit but not at
the aim. The descriptor queue is therefore gated too (see below), which brings the estimate to 130.5 mW.

The SRAM ports behave as follows in the workload run (lane buffers as the range over the four lanes). A port with
a gate is clocked on each access and on the edge after each run of accesses. The edge after costs 4.45 mW of the
11.19 mW left in the macros. The writer fills a lane buffer in every other cycle of a block, so the edge after
each write falls in the cycle between and that port's gate saves only the lane's idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Port
     - Clocked, release 1.2
     - Accesses
     - Clocked with its gate
     - mW a port, release 1.2
     - mW a port, gated
   * - Lane buffer port 0 (write, lane clock)
     - 84.2%
     - 34.7% to 36.6%
     - 69.4% to 73.1%
     - 1.94
     - 1.63
   * - Lane buffer port 1 (read)
     - 100%
     - 34.7% to 36.6%
     - 45.8% to 49.6%
     - 2.30
     - 1.10
   * - Context bank 0 port 0
     - 100%
     - 1.04%
     - 2.00%
     - 1.60
     - 0.03
   * - Context bank 0 port 1
     - 100%
     - 0.79%
     - 1.48%
     - 1.60
     - 0.02
   * - Context bank 1, both ports
     - 100%
     - 0
     - 0
     - 1.60
     - 0

Clock gates
-----------

Every clock gate is a ``sky130_fd_sc_hd__sdlclkp_4`` behind the clock gate wrapper (``bhs_clock_gate``), with its
test enable on ``scan_en``, so that in shift mode every gate passes clk_scan. The clock step gives each gate the
size that its load needs (``sdlclkp_1``, ``_2`` or ``_4``).

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 30 24

   * - Gate
     - Count
     - Clock
     - Enable
     - Clocks
   * - Lane gate (``g_lane[l].u_clock_gate``)
     - 4
     - core_clk
     - The lane's clock enable from the hop scheduler.
     - The lane, its symbol writer and port 0 of its lane buffer.
   * - Sample word gate (``g_beam[b].u_fifo.g_sample_word[w].u_word_gate``)
     - 128
     - chan_clk
     - The FIFO's write of word w.
     - The word's 21 flops.
   * - Tag word gate (``g_beam[b].u_fifo.g_tag_word[w].u_word_gate``)
     - 32
     - chan_clk
     - The FIFO's write of a start-of-block sample into tag word w.
     - The word's 9 flops.
   * - SRAM port gate (``u_port0_gate``, ``u_port1_gate`` in every SRAM wrapper)
     - 16
     - core_clk, or the lane clock for a lane buffer's port 0
     - The port's chip select, the chip select registered, or the first edge after reset.
     - One clock pin of a macro.
   * - Descriptor queue entry gate
     - 64
     - core_clk
     - The arbiter's write of that entry of its lane's queue.
     - The entry's 19 flops (rate, tag and index).

A gate's enable is formed from registers of the gate's own clock through the decode, and the gate's latch takes it
while the clock is low, before the rising edge that it passes. The gate delays its clock by about 0.4 ns at ss, so
the clock step hangs every gate below the trunk earlier by that delay, and its flops or its macro pin keep the
skew target and the group targets of the clocking chapter. The enable path loses the same time. Gated flops count
in the skew and group figures like every other flop. The lane gates keep their place in the trunk. The shadow
registers stay ungated, because a gate in front of them would move their group away from its plan and take most of
their hold margin at ff.

SRAM port gates
---------------

Each port of every SRAM macro has its own clock gate in the SRAM wrapper, placed at the macro's clock pin. The
gate passes the port's clock on the edge of every access and on the edge after it. Its enable is the port's chip
select, or the chip select registered on the ungated port clock, or a flop that reset sets and the first edge
after reset clears. The extra edge is needed because an OpenRAM port stays in its access until its next rising
edge. A port stopped right after a write would still hold that word against a read of it on the other port, which
the locked SRAM model answers with X. A port stopped after a read would likewise still hold the row that the other
port writes next, which the model does not flag. Reset clears the registered chip select, so an access cut by a
reset would lose its edge after. Each port therefore gets one edge with its chip select off once its domain's
reset ends.

The context banks' ports and a lane buffer's port 1 are on core_clk, and a lane buffer's port 0 is on its lane's
gated clock. Every reset of the wrappers is the core reset. Every port keeps its access cycles, so the 4-cycle
swap and the 66-cycle block are unchanged.

Other register banks
--------------------

A register bank other than the FIFO storage is gated by its write enable only where the measured split shows a
gain larger than the gate's own cost and each gate serves at least 16 flops. The banks below qualify. They are all
on core_clk, and their flops change in under 2% of the cycles of the run. The other large banks do not qualify.
The lanes' pipelines (delay lines, mixer, requantizer, frame stages) have no write enable, the FIFOs' head and pin
registers are written in most cycles, and the shadow registers stay ungated as above.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 12 14 14

   * - Bank
     - Flops
     - Release 1.2 (mW)
     - Gates
     - Saving (mW)
     - Gated
   * - Descriptor queue of the output arbiter
     - 1,216
     - 6.12
     - 64
     - 5.7
     - yes
   * - Hop plan
     - 512
     - 2.94
     - 32
     - 2.8
     - no
   * - Event counters of the registers
     - 432
     - 2.50
     - 27
     - 2.4
     - no
   * - Save holding register of the context engine
     - 256
     - 1.40
     - 4
     - 1.4
     - no
   * - Skid buffer of the output arbiter
     - 340
     - 1.66
     - 4
     - 1.6
     - no

The savings here are net of the gates' own cost. The queue is gated because the budget needs it to reach the aim.
The hop plan, the counters, the save holding register and the skid buffer are left as they are, since the aim is
reached without their 8.2 mW, every counter rule would need an enable of its own, and the plan's flops are cleared
by the core reset. They stay the next candidates should the measured figure miss the aim.

Clock tree leaves
-----------------

Every leaf driver of the clock tree takes the smallest size of its kind (``clkinv`` or ``clkbuf``, so that the
polarity stays) whose loads see an edge of at most 0.17 ns at ss on placed wires, with the clocks propagated. The
clk_core group inverters, which drive the leaves, are sized the same way to 0.15 ns, and the leaves are then sized
once more behind them. The gates are sized to the same 0.17 ns. The limit stands 0.02 ns under the edge at which
the clock step splits a slow leaf, which kept the routed clock pins under 140 ps at tt, against the 150 ps limit.
Release 1.2's worst clock pin had 145 ps, so the clock slew at tt and the skew are measured again on the routed
layout.

Spare cells
-----------

Spare cells are placed for later metal-only ECOs, which can use only cells already on the die. They are about 1% of
the placed cells, in 76 groups of 9 cells (684 cells, 1.06% of the placed cells). 68 groups stand at the points of a
12 x 9 grid over the core that are clear of the macros and keep-outs, and one more stands at the centre of the cells
of each lane, the context engine, the scheduler, the arbiter and the registers (``spare_share``, ``spare_grid`` and
``spare_units`` in the level's flow setup). Their names begin with ``spare_``, and the cell figures give them apart.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells of a group
     - Connection
   * - ``nand2_1``, ``nor2_1``, two ``inv_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``
     - Inputs tied, outputs open, dont_touch.
   * - ``sdfrtp_1``
     - Clock on an ungated clk_core leaf, data, scan enable and reset tied inactive, no dont_touch.

The spare flop is connected to the ungated clk_core net before placement, and the clock step hangs it on the nearest
ungated leaf, so that no register pin is left unclocked. It counts in the skew, the clock slew and the power. It
stands on no scan chain, so that an ECO that takes it changes no chain, and the floorplan and scan check names it as
a spare.

Context bank 0 in the workload run
----------------------------------

The workload's packets all use context bank 0, so bank 1's ports are never selected in the power run. Their gates
stay shut after the edge that follows reset, and bank 1's macros draw their fixed 5 mW and little else. A workload
that spread its packets over both banks would make the same saves and restores, split between the banks, so the
total would stay the same.
