Integration notes
=================

Release 2.1 of Muscatine-BHS is revision B of the four-lane block, delivered as the hard block ``muscatine_bhs4``
for the payload die. These notes give what chip integration needs to place, supply, clock, route over and test the
block. The ports, registers, protocols and reset rules are specified in the interface specification. The figures of
release 2.1 come from its whole sign-off run ``record_2_1`` (``runs/release_2_1.rst``) and from ``make handoff`` on
the same layout, built from commit ef6ad84. Figures of release 2.0 come from its run ``record`` and those of
release 1.2 from its release run ``eco1_release``, and are named as theirs. The whole sign-off run of release 2.1
passed every check with no sign-off item pending.

In place of releases 1.2 and 2.0
--------------------------------

Release 2.1 is to replace release 1.2 or 2.0 at integration. It keeps release 1.2's register map, ports, outline,
pins, supply straps and macro placement. The floorplan draws every signal pin at the shape that release 1.2's
abstract gives it (``flow/muscatine_bhs4b/pins.tsv``, written by ``scripts/pin_table.py`` from that abstract), and
``make pin-positions`` compares revision B's hand-off abstract with that table: the same outline and all 461 pins
(459 signal pins and the two supplies) with the same layers and rectangles. A chip that took release 1.2 therefore
takes the same LEF view; only the antenna figures of the pins and the views behind the abstract are new. The views
are built again from each layout and keep the cell name ``muscatine_bhs4``, so a library or GDS holds one release
and not two.

Release 2.1 behaves at its ports as the interface specification gives, where release 2.0 and earlier did not in
three points. A beam port that loses a sample to a full FIFO or tag queue, or that comes out of either reset, now
discards the beam's samples up to its next start of block, and counts in ``BEAM_OVERFLOW`` those discarded after a
loss; before, the rest of a block could enter without its head. ``STATUS`` gives the new lit mask from cycle H+1
of a hop, with the new dwell index, where it came one cycle later. In shift mode the reset synchronizers are held
released whatever ``rst_core_n`` and ``rst_chan_n`` do, so chip logic may drive them while the chains shift. The
head register of each beam FIFO takes its tag only with a start of block, which changes no port.

Software sees release 1.2's register map. ``STATUS[31:24]`` reads 1 on releases 1.2 to 2.1 and ``ID`` is unchanged,
so software written for release 1.2 runs unchanged. A chip that still holds release 1.1 gains ``STREAM_STALLS`` at
0x001C, which counts the clk_core cycles in which the block offered a beat (``sym_valid`` high) and the sink held
it (``sym_ready`` low). On release 1.1 a read of 0x001C gets ERROR and ``STATUS[31:24]`` reads 0, so software tests
the revision field before it reads the counter. The counter's rule in pin cycles is given in the specification's
status chapter.

The constraints are those of release 1.2, with the same clocks, modes, port budgets and case analysis. Each mode's
stand-alone SDC is written again from the revision B layout, and its reference pins (below) may name other
registers than release 1.2's. The skew schedule keeps both offsets at zero, and its table for release 2.1 stands in
the skew schedule document.

What changes for the chip team is inside the block. Revision B gates the clocks of the beam FIFO words, of every
SRAM port and of the output arbiter's descriptor queue entries, sizes the clock tree's leaves to their load, and
carries spare cells for later metal-only ECOs. Its power therefore depends more on the traffic than release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.2
     - Release 2.0
     - Release 2.1
   * - Power in the workload run, typical corner (estimate)
     - 168.8 mW, 69.9 mW of it in the SRAMs
     - 130.5 mW, 51.2 mW of it in the SRAMs
     - 130.1 mW, 51.2 mW of it in the SRAMs
   * - Static IR drop, fed only at both ends of each met5 strap (estimate)
     - 0.247% (4.45 mV)
     - 0.217% (3.91 mV)
     - 0.215% (3.87 mV)
   * - Worst setup and hold slack (func)
     - +1.148 ns at ss, +0.116 ns at ff
     - +1.279 ns at ss, +0.092 ns at ff
     - +0.594 ns at ss, +0.122 ns at ff
   * - Clock gates
     - 4, one a lane
     - 244: 4 lane gates, 160 FIFO word gates, 16 SRAM port gates, 64 descriptor queue entry gates
     - as release 2.0
   * - Spare cells
     - none
     - 684 in 76 groups, 1.01% of the placed cells, with their inputs tied inactive
     - 684 in 76 groups, 0.99% of the placed cells, with their inputs tied inactive

The power limit of revision B is 140 mW. Its figure is that of the locked testbench's workload run, which keeps
four lanes busy and puts every packet in context bank 0.

Hand-off views
--------------

``make handoff`` writes every view from the routed database into ``build/muscatine_bhs4b/handoff`` and then reads
each one back in fresh sessions. Every view and its file carry the cell name ``muscatine_bhs4``, while the routed
database keeps the RTL top's name, ``muscatine_bhs``. The read-back fails on a view under another cell name, a GDS
or abstract whose size differs from the layout's, a name that the SDC or SPEF reader does not find, an
unconstrained endpoint, a loaded net without parasitics, a command that is not plain SDC, an abstract that breaks
the rules given under the outline below, or a view that does not load.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - Corners and modes
     - Rests on
   * - ``muscatine_bhs4.gds``
     - all
     - The routed block, merged with the kit's cell and SRAM layouts. Its top cell is named ``muscatine_bhs4``.
   * - ``muscatine_bhs4.lef``
     - all
     - A place-and-route abstract of the routed database (macro ``muscatine_bhs4``), written with the ss session.
   * - ``muscatine_bhs4_<corner>.lib``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95, func mode only
     - Each corner's own timing with the functional constraints without the port drivers, written in a session
       that has only that corner loaded (library ``muscatine_bhs4_<corner>``, cell ``muscatine_bhs4``). The SRAM
       arcs inside rest on the macros' typical view.
   * - ``muscatine_bhs4.v``
     - all
     - The routed netlist with the eight scan chains, physical and spare cells included, as module
       ``muscatine_bhs4``.
   * - ``muscatine_bhs4_<corner>.spef``
     - ss (max RC), tt (nominal RC), ff (min RC)
     - The kit's extraction rules for each corner. The header names the design ``muscatine_bhs4``.
   * - ``muscatine_bhs4_func.sdc``, ``muscatine_bhs4_shift.sdc``
     - one file a mode, valid at every corner with propagated clocks
     - Plain SDC written by the timer from the routed database, with ``current_design muscatine_bhs4``. Each port
       delay counts from the clock arrival at a named register (``-reference_pin``), the one nearest the mean
       arrival of its clock. Every timing exception carries its written reason as a comment.

The SRAM macros have a typical view only, which stands in at the slow and fast corners with twice the cells'
derate (10%), so every timing view of the block and every timing figure below is an estimate.

Outline and pins
----------------

The block is 2,893.86 x 1,939.36 um, with a core of 2,873.62 x 1,917.60 um 10.12 um and 10.88 um inside the die
edges. The outline is fixed. The macros stand in two rows along the south and north core edges (the
specification's floorplan chapter).

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Edge
     - Layer
     - Pins
   * - west
     - met3
     - ``beam_*``, ``clk_chan``, ``rst_chan_n``, along the band between the macro rows
   * - east
     - met3
     - ``sym_*``, along the band between the macro rows
   * - south
     - met2
     - ``ahb_*``, ``hop_strobe``, ``scan_*``, ``clk_scan``, ``hclk``, ``hresetn``, ``rst_core_n``, in the gap
       between the south context bank and its lane buffers, and ``clk_core`` alone at x = 1,572 um, below lane
       buffer 0

The abstract holds each signal pin as its pin shape alone, with the antenna figures that the layout tool gives
for it, and ``VPWR`` and ``VGND`` as pins whose ports are the met5 straps (``USE POWER`` and ``USE GROUND``).
One obstruction on each of met1 to met5 covers the whole block except an opening around every pin shape, one
minimum spacing of its layer wide, and a band along each met5 strap that runs on to the east and west edges.
The obstructions take their layer's minimum width for spacing (``DESIGNRULEWIDTH``). The kit's technology LEF
turns ``USEMINSPACING OBS`` off, and without that width a router spaces its wires from the obstructions as from
wide metal and finds the openings too narrow. The abstract has no shapes on li1, the wells or the cut layers.

Signals are routed on met1 to met4 and met5 holds only the supply straps. The chip routes nothing over the
block. Because sky130 has no layer above met5, the chip can join the straps only at the block's east and west
edges. Each strap ends at the core edge, 10.12 um inside the outline, and the chip's met5 must run in along the
strap's opening to meet it.

Power
-----

The supply pins are the met5 straps ``VPWR`` and ``VGND``, 3.2 um wide at a pitch of 27.2 um (70 and 71 straps),
which run east to west across the core. They join met4 straps (1.6 um at a pitch of 55.2 um) and the met1 rails
below, and run on over the SRAMs to the macros' met4 ``vccd1`` and ``vssd1`` pins.

The power and the static IR drop of release 2.1 are given beside those of releases 1.2 and 2.0 at the top of these
notes. The
requirements allow 3% of static IR drop in all, and the block's own grid takes at most 1% of it. The chip can feed
the straps only at their ends on the block's west and east edges, so the IR drop is measured with sources there
alone, and it is the block's share, with the drop along the straps. Both figures rest on the workload's activity
and on 5 mW for each SRAM macro where the macro view gives nothing, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Source and use
   * - ``clk_core``
     - 12.0 ns
     - Payload PLL. Lanes, switch, contexts, scheduler, registers and the symbol stream.
   * - ``clk_chan``
     - 12.5 ns
     - Channelizer. Beam ports.
   * - ``hclk``
     - 25.0 ns
     - Fabric clock. AHB-Lite.
   * - ``clk_scan``
     - 50.0 ns
     - Test pin. Scan shift only.

The functional clocks are asynchronous to each other, and the block needs no phase relation between them. The
insertion delay of each clock from its pin to the register clock pins, late arrival with the constraints'
derates, from the hand-off read-back:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_core``
     - 3.762 (3.512 to 3.977)
     - 2.101 (1.943 to 2.236)
     - 1.411 (1.310 to 1.503)
   * - ``clk_chan``
     - 3.194 (2.973 to 3.547)
     - 1.740 (1.633 to 1.944)
     - 1.154 (1.080 to 1.289)
   * - ``hclk``
     - 1.333 (1.327 to 1.338)
     - 0.732 (0.728 to 0.735)
     - 0.495 (0.493 to 0.497)
   * - ``clk_scan`` (shift)
     - 4.846 (4.529 to 5.377)
     - 2.674 (2.487 to 2.953)
     - 1.783 (1.665 to 1.965)

Each cell gives the mean, then the earliest and latest sink, as ``make handoff`` measured them. The chip's tree
balances to the mean. The clk_core figures include the SRAM clock pins behind their port gates, and clk_scan
reaches every register through the clock muxes. A chip tree balanced to release 1.2's insertion delays (clk_core
3.414 ns at ss, 1.898 ns at tt and 1.286 ns at ff) is checked against these figures.

The SRAMs give their read data after the falling edge of clk_core, so the restore path and the lane-buffer read
path take half a period and are timed with a 50% duty cycle. No path is captured at the falling edge. In release
1.0 the worst path launched at it (context-bank read data into the engine's read register) kept 1.65 ns of setup
slack at ss in run ``closure``, which allowed a high phase of at most 7.6 ns (63%). The bound has not been
measured on the four-lane block.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Ports
     - Clock
     - Budget
   * - ``beam_*``
     - clk_chan
     - Input delay 5.6 ns of 12.5 ns.
   * - ``sym_*`` outputs
     - clk_core
     - Output delay 6.0 ns of 12.0 ns.
   * - ``sym_ready``
     - clk_core
     - Input delay 6.6 ns of 12.0 ns.
   * - ``ahb_*``
     - hclk
     - Input delay 10.0 ns and output delay 11.0 ns of 25.0 ns.
   * - ``hop_strobe``
     - clk_core
     - Input delay 4.8 ns of 12.0 ns.
   * - ``scan_*``
     - clk_scan
     - Set by the shift constraints.

Delays count from the mean clock arrival at the block's registers. The block is constrained with a
``sky130_fd_sc_hd__buf_4`` driving every input and a 10 fF load on every output. The hop strobe, the beams that
change at a hop and a packet that moves to another beam at a hop must keep the guard times of the interface
specification. At four lanes the stream is loaded to 97%, so the sink must take at least 97% of the stream's
cycles when the four lanes run at full rate, or symbols are dropped and counted as the interface specification
gives.

Resets
------

``rst_core_n`` and ``rst_chan_n`` may be asserted and released at any time, and the block synchronizes their
release. ``hresetn`` may be asserted at any time and must be released synchronously to hclk, as AHB-Lite
requires. Each reset must be held for its minimum length with every clock running, as the interface
specification gives them. At power-up all three are asserted. The context banks are not reset, so software
writes every packet's context before its first block. After ``rst_core_n`` software writes the plan and any
context that a lane held again.

``rst_core_n`` clears ``sym_valid`` asynchronously. A sink that is not reset with the block must discard a
symbol whose last beat it has not received.

Scan
----

Every flop of the block but the 76 spare flops stands on one of eight scan chains.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20

   * - Ports
     - Domain
     - Flops
   * - ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - clk_core
     - 1,983 each
   * - ``scan_in[4]``, ``scan_out[4]``
     - clk_core
     - 1,981
   * - ``scan_in[5]``, ``scan_in[6]``, ``scan_out[5]``, ``scan_out[6]``
     - clk_chan
     - 1,761 each
   * - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 182

``make scan-shift`` shifts a pattern through every chain of the routed netlist and measures these lengths, once
with the reset pins high and once with them held low. A pattern load takes 1,983 clk_scan cycles, set by the
longest chain. The chains hold the 32 flops of the SRAM wrappers, which release 1.2 did not have, and the 16 flops
of the beam FIFOs' discard state, which release 2.0 did not have. The netlist differs from both, so the test
program's patterns are generated again from release 2.1's.

To shift, hold ``scan_mode`` and ``scan_en`` high and run clk_scan at up to 20 MHz (50 ns). ``scan_mode``
selects clk_scan on every clock mux and holds every reset released, and ``scan_en`` selects the scan input of
every flop and opens every clock gate. Data on ``scan_in`` is taken and ``scan_out`` changes at the rising edge
of clk_scan, with the budgets of the shift constraints. For a capture cycle drop ``scan_en`` with ``scan_mode``
still high. Capture is not timed by either mode's constraints, so the test program runs it no faster than
clk_scan. ``scan_mode`` must be low in functional use.

Scan does not test the SRAM arrays. The eight macros are black boxes to the chains, their contents are
undefined after a scan test, and they need a memory test of their own. The clock muxes' functional inputs and
the reset synchronizers' raw reset inputs are bypassed in scan mode and are not covered by it either, and neither
are the spare cells.
