Integration notes
=================

``muscatine_bhs`` is delivered as a hard block for the payload die. These notes give what chip integration
needs to place, supply, clock, route over and test the block. The ports, registers, protocols and reset rules
are specified in the interface specification. Every figure below names the run that measured it. Run
``closure`` is the whole sign-off run of the released layout, and ``make handoff`` is the hand-off read-back
of the same layout.

Hand-off views
--------------

``make handoff`` writes every view from the routed database into ``build/LEVEL/handoff`` and then reads each
one back in fresh sessions. Every view and its file carry the level's name as the cell name, ``muscatine_bhs``
for release 1.0 and ``muscatine_bhs4`` for the four-lane derivative, so that a library or GDS that holds both
blocks keeps them apart. The routed database keeps the RTL top's name, ``muscatine_bhs``, at both levels. The
read-back fails on a view under another cell name, a GDS or abstract whose size differs from the layout's, a
name that the SDC or SPEF reader does not find, an unconstrained endpoint, a loaded net without parasitics, a
command that is not plain SDC, an abstract that breaks the rules given under the outline below, or a view that
does not load.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - Corners and modes
     - Rests on
   * - ``LEVEL.gds``
     - all
     - The routed block, merged with the kit's cell and SRAM layouts. Its top cell is named ``LEVEL``.
   * - ``LEVEL.lef``
     - all
     - A place-and-route abstract of the routed database (macro ``LEVEL``), written with the ss session.
   * - ``LEVEL_<corner>.lib``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95, func mode only
     - Each corner's own timing with the functional constraints without the port drivers, written in a session
       that has only that corner loaded (library ``LEVEL_<corner>``, cell ``LEVEL``). The SRAM arcs inside rest
       on the macros' typical view.
   * - ``LEVEL.v``
     - all
     - The routed netlist with the eight scan chains, physical cells included, as module ``LEVEL``.
   * - ``LEVEL_<corner>.spef``
     - ss (max RC), tt (nominal RC), ff (min RC)
     - The kit's extraction rules for each corner. The header names the design ``LEVEL``.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - one file a mode, valid at every corner with propagated clocks
     - Plain SDC written by the timer from the routed database, with ``current_design LEVEL``. Each port delay
       counts from the clock arrival at a named register (``-reference_pin``), the one nearest the mean arrival
       of its clock. Every timing exception carries its written reason as a comment.

The SRAM macros have a typical view only, which stands in at the slow and fast corners with twice the cells'
derate (10%), so every timing view of the block and every timing figure below is an estimate.

Outline and pins
----------------

The block is 2,738.84 x 1,740.80 um, with a core of 2,718.60 x 1,719.04 um 10.12 um and 10.88 um inside the die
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
     - ``ahb_*``, ``hop_strobe``, ``scan_*``, ``clk_scan``, ``hclk``, ``hresetn``, ``clk_core``,
       ``rst_core_n``, in the gap between the south context bank and its lane buffers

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

The supply pins are the met5 straps ``VPWR`` and ``VGND``, 1.6 um wide at a pitch of 27.2 um, which run east
to west across the core. They join met4 straps (1.6 um at a pitch of 27.6 um) and the met1 rails below, and
run on over the SRAMs to the macros' met4 ``vccd1`` and ``vssd1`` pins.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - Power in the workload run, typical corner
     - 143.0 mW
     - ``closure``
   * - of which in the SRAMs
     - 60.6 mW
     - ``closure``
   * - Static IR drop of the block's own grid, VPWR and VGND, fed over every met5 strap
     - 0.046% (0.82 mV) on VPWR, 0.041% (0.75 mV) on VGND
     - ``closure``
   * - Static IR drop, fed only at both ends of each met5 strap on the west and east edges
     - 0.342% (6.15 mV) on VPWR, 0.340% (6.13 mV) on VGND
     - ``signoff run --only power,ir`` on the same layout, 126 feed points a net

The requirements allow 3% of static IR drop in all, and the block's own grid takes at most 1% of it. The chip can
feed the straps only at their ends on the block's west and east edges, so the second figure is the block's share:
0.34%, with the drop along the straps. The first, with every strap held over its whole length, is not reachable
on sky130 and only bounds the drop from below. Both rest on the workload's activity and on 5 mW for each SRAM
macro where the macro view gives nothing, so they are estimates.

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
     - 3.497 (3.374 to 3.633)
     - 1.917 (1.854 to 1.989)
     - 1.289 (1.241 to 1.329)
   * - ``clk_chan``
     - 2.409 (2.384 to 2.437)
     - 1.367 (1.352 to 1.385)
     - 0.943 (0.933 to 0.956)
   * - ``hclk``
     - 1.379 (1.374 to 1.387)
     - 0.771 (0.767 to 0.776)
     - 0.524 (0.520 to 0.528)
   * - ``clk_scan`` (shift)
     - 4.552 (4.282 to 4.749)
     - 2.495 (2.350 to 2.643)
     - 1.664 (1.558 to 1.779)

Each cell gives the mean, then the earliest and latest sink, as ``make handoff`` measured them on the released
layout. The chip's tree balances to the mean. The clk_core figures include the SRAM clock pins, and clk_scan
reaches every register through the clock muxes.

The SRAMs give their read data after the falling edge of clk_core, so the restore path and the lane-buffer
read path take half a period and are timed with a 50% duty cycle. No path is captured at the falling edge. The
worst path launched at it (context-bank read data into the engine's read register) keeps 1.65 ns of setup slack
at ss in run ``closure``, so the low phase of clk_core at the block pin must be at least 4.4 ns, a high phase of
at most 7.6 ns (63%). The chip must hold clk_core's duty-cycle error within that.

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
``sky130_fd_sc_hd__buf_4`` driving every input and a 10 fF load on every output. The hop strobe and the beams
that change at a hop must keep the guard times of the interface specification, and the sink must take at least
73% of the stream's cycles when the three lanes run at full rate.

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

Every flop of the block is a scan flop, in eight chains.

.. list-table::
   :header-rows: 1
   :widths: 30 25 20

   * - Ports
     - Domain
     - Flops
   * - ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``
     - clk_core
     - 1,587 each
   * - ``scan_in[4]``, ``scan_out[4]``
     - clk_core
     - 1,584
   * - ``scan_in[5]``, ``scan_in[6]``, ``scan_out[5]``, ``scan_out[6]``
     - clk_chan
     - 1,753 each
   * - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 182

``make scan-shift`` shifts a pattern through every chain of the routed netlist and measures these lengths. A
pattern load takes 1,753 clk_scan cycles, set by the clk_chan chains.

To shift, hold ``scan_mode`` and ``scan_en`` high and run clk_scan at up to 20 MHz (50 ns). ``scan_mode``
selects clk_scan on every clock mux and holds every reset released, and ``scan_en`` selects the scan input of
every flop and opens every clock gate. Data on ``scan_in`` is taken and ``scan_out`` changes at the rising edge
of clk_scan, with the budgets of the shift constraints. For a capture cycle drop ``scan_en`` with ``scan_mode``
still high. Capture is not timed by either mode's constraints, so the test program runs it no faster than
clk_scan. ``scan_mode`` must be low in functional use.

Scan does not test the SRAM arrays. The seven macros are black boxes to the chains, their contents are
undefined after a scan test, and they need a memory test of their own. The clock muxes' functional inputs and
the reset synchronizers' raw reset inputs are bypassed in scan mode and are not covered by it either.

Four-lane derivative, muscatine_bhs4
------------------------------------

The derivative is the same block at four lanes, with eight SRAM macros and 323 Msample/s. Its views carry the
cell name ``muscatine_bhs4`` and are read back under it, while its routed database keeps the RTL top's name. Its
ports, modes, clocks, port budgets and reset rules are those above. Where it differs, the figures below come from
its whole sign-off run ``release11_record`` (layout of commit 83ffe2b, release 1.1) and from ``make
LEVEL=muscatine_bhs4 handoff`` on the same layout. The layout that the head of the repository builds adds a routed trim of the clock tree
and is not released. Its views read back with clk_core at 3.390 ns (3.120 to 3.621 ns) at ss, 1.886 ns at tt and
1.280 ns at ff, worst setup slack +1.255 ns at ss and hold slack +0.116 ns at ff (run ``trim_record``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - muscatine_bhs4
   * - Die, core
     - 2,893.86 x 1,939.36 um, core 2,873.62 x 1,917.60 um 10.12 um and 10.88 um inside the die edges, fixed
   * - Pins
     - the sides and order of release 1.0, except ``clk_core``, which enters the south edge alone at
       x = 1,572 um, below lane buffer 0
   * - Supply straps
     - met5 ``VPWR`` and ``VGND``, 3.2 um wide at a pitch of 27.2 um (70 and 71 straps), over met4 straps of
       1.6 um at 55.2 um
   * - Power in the workload run, typical corner
     - 167.8 mW, 69.9 mW of it in the SRAMs (estimate)
   * - Static IR drop, fed only at both ends of each met5 strap
     - 0.241% (4.33 mV) on VPWR, 0.240% (4.33 mV) on VGND, within the block's 1% share (estimate)
   * - Scan chains
     - ``scan_in[0]`` to ``[3]`` 1,975 clk_core flops each, ``[4]`` 1,972, ``[5]`` and ``[6]`` 1,753 clk_chan
       flops each, ``[7]`` 182 hclk flops; a pattern load takes 1,975 clk_scan cycles
   * - Worst setup and hold slack (func)
     - +1.359 ns at ss, +0.142 ns at ff

The insertion delay of each clock, late arrival with the constraints' derates, as the mean with the earliest
and latest sink:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_core``
     - 3.362 (3.112 to 3.631)
     - 1.870 (1.744 to 2.041)
     - 1.270 (1.187 to 1.390)
   * - ``clk_chan``
     - 3.301 (3.274 to 3.329)
     - 1.804 (1.787 to 1.821)
     - 1.203 (1.191 to 1.214)
   * - ``hclk``
     - 1.309 (1.304 to 1.320)
     - 0.719 (0.715 to 0.726)
     - 0.486 (0.483 to 0.491)
   * - ``clk_scan`` (shift)
     - 4.504 (4.151 to 5.047)
     - 2.479 (2.297 to 2.774)
     - 1.666 (1.548 to 1.847)

At four lanes the stream is loaded to 97%, so the sink must take at least 97% of the stream's cycles when the
four lanes run at full rate, or symbols are dropped and counted as the interface specification gives. The
duty-cycle bound on clk_core has not been measured on the derivative.

Release 1.2 of muscatine_bhs4
-----------------------------

Release 1.2 replaces release 1.1 at integration. It keeps the cell name ``muscatine_bhs4``, the pins with their
shapes, sides and order, the outline, the supply straps and the macro placement, so a chip that took release 1.1
takes release 1.2 without a change to its floorplan or routing. The hand-off views are built again from the
release 1.2 layout and read back under ``muscatine_bhs4``.

The register map gains ``STREAM_STALLS`` at 0x001C, which counts the clk_core cycles in which the block offered a
beat (``sym_valid`` high) and the sink held it (``sym_ready`` low). At four lanes the sink must take at least 97%
of the stream's cycles, and the counter shows how close it came to that share before any symbol was dropped.
The counter's rule in pin cycles is given in the specification's status chapter. Software tells the releases
apart by ``STATUS[31:24]``, which reads 1 on release 1.2 and 0 on releases 1.0 and 1.1, always with OKAY. ``ID``
is unchanged, and on the older releases a read of 0x001C gets ERROR, so software must test the revision field
before it reads the counter.

The figures of release 1.2 come from its release run ``eco1_release`` (``signoff run --release``, SIGNOFF PASS),
whose figures all equal those of the record run ``eco1_record``, and from ``make LEVEL=muscatine_bhs4_eco1
handoff`` on the same layout. Where the table of the derivative above is silent,
release 1.2 keeps its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Release 1.2
   * - Worst setup and hold slack (func)
     - +1.148 ns at ss, +0.116 ns at ff
   * - Power in the workload run, typical corner
     - 168.8 mW, 69.9 mW of it in the SRAMs (estimate)
   * - Static IR drop, fed only at both ends of each met5 strap
     - 0.247% (4.45 mV), within the block's 1% share (estimate)
   * - Scan chains
     - ``scan_in[0]`` to ``[3]`` 1,975 clk_core flops each, ``[4]`` 1,989, ``[5]`` and ``[6]`` 1,753 clk_chan
       flops each, ``[7]`` 182 hclk flops; a pattern load takes 1,989 clk_scan cycles

The insertion delay of each clock, late arrival with the constraints' derates, as the mean with the earliest
and latest sink:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_core``
     - 3.414 (3.139 to 3.659)
     - 1.898 (1.758 to 2.046)
     - 1.286 (1.195 to 1.391)
   * - ``clk_chan``
     - 3.296 (3.269 to 3.324)
     - 1.801 (1.784 to 1.817)
     - 1.202 (1.190 to 1.212)
   * - ``hclk``
     - 1.310 (1.304 to 1.320)
     - 0.719 (0.715 to 0.726)
     - 0.486 (0.483 to 0.491)
   * - ``clk_scan`` (shift)
     - 4.541 (4.176 to 5.046)
     - 2.500 (2.311 to 2.774)
     - 1.677 (1.555 to 1.847)

