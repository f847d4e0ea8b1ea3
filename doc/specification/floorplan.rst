Floorplan
=========

Outline
-------

The core is a rectangle of 1.5:1, sized so that the standard cells, the tap cells and the macros
fill 48% of it at the floorplan, as OpenROAD reports utilization. At four lanes the macros would
take 1.901 mm2; at the three lanes that the first synthesis chose they take 1.616 mm2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan estimate (four lanes)
     - Three lanes, from the first floorplan
   * - Macros
     - 4 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` and 4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``,
       1.901 mm2
     - 4 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.50 um) and 3 x
       ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 x 416.54 um), 1.616 mm2
   * - Standard cells, every flop at its scan twin's size
     - 0.47 mm2 (40,000 cells)
     - 0.575 mm2 (44,668 cells)
   * - Tap cells
     - 0.05 mm2
     - counted in the core formula from the tap pitch
   * - Core area at 48%
     - 5.04 mm2
     - 4.673 mm2
   * - Core
     - 2,750 x 1,834 um
     - 2,718.6 x 1,719.0 um (1.58:1), no narrower than the south macro row

The plan estimates stood only until the first synthesis (the run record "First synthesis and the lane count" and
the run record "First placements"). The die is 2,738.8 x 1,740.8 um with a 10 um margin. Utilization is
47.9% at the floorplan and 50.1% after routing. The core is 1.58:1 rather than 1.5:1 because the
south row of two bank macros and two lane buffers sets its width.

From RTL freeze the outline is fixed: a core of 2,718.60 x 1,719.04 um and a die of 2,738.84 x 1,740.80 um,
set in the flow's settings, so that an ECO or a later change can't move what the chip integrates. The floorplan
still derives the core at 48% from the netlist and reports it beside the fixed one, and the floorplan check
fails on any other outline and reports the utilization against the fixed core.

Macros
------

The macros stand in a south row and a north row, 60 um apart within a row. From west to east
each row holds one context bank (its lo and hi macros side by side) and two lane buffers. The
south row's macros are placed R0 and the north row's MX, so that port 1 of every macro, whose
read data pins lie on the macro's north edge in R0, faces the middle band. Port 1 carries the
half-cycle reads (restores and lane-buffer reads). Port 0 (saves, AHB context accesses and lane
writes) has its data pins on the opposite edge, which faces the die edge across a 40 um routing
channel. Some port-1 address pins sit on the macros' east edge and on their port-0 edge near the
east corner. Those paths have a full cycle, so the detour through the 60 um spacing costs
nothing. The macro edges lie on the power-strap grid.

Each row is 2,445.76 um of macros and spacing. With 60 um between the outer macros and the
core's west and east edges, a gap of W - 2,565.76 um remains between each row's context bank and
its lane buffers, where W is the core width. At the planned outline this gap is about 185 um
wide. The middle band between the rows is H - 913 um tall at the lane buffers (H is the core
height), about 920 um at the planned outline.

Standard cells
--------------

The middle band holds the data flow from west to east: the beam FIFOs and the sample switch by
the west edge, the context engine and crossbar between the two banks, the lanes next to their
lane buffers, and the output arbiter by the east edge between the two pairs of lane buffers. Each
lane's shadow register is placed toward the crossbar. The pin registers of the south edge and the
AHB slave stand in the south row's gap. The dwell plan, its read mux and the scheduler stand in
the middle band just north of that gap.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Edge
     - Ports
     - Count
   * - west
     - ``beam_*``, ``clk_chan``, ``rst_chan_n``, along the middle band
     - 250
   * - east
     - ``sym_*``, along the middle band between the lane buffers
     - 88
   * - south
     - ``ahb_*``, ``hop_strobe``, ``hclk``, ``hresetn``, ``clk_core``, ``rst_core_n``,
       ``scan_*``, ``clk_scan``, in the south gap
     - 121

The south pins fit the gap at a pitch of about 1.5 um on the vertical pin layers. Every data pin
meets its register within a short distance of the pin.

Power grid
----------

The grid has met1 rails along the cell rows, vertical met4 straps and horizontal met5 straps. A
macro grid of met5 straps runs over each SRAM and connects to the macro's met4 supply pins
(``vccd1``, ``vssd1``). The block's supply pins (``VPWR``, ``VGND``) are its met5 straps.
Signals route on met1 to met4, and met5 carries power only.

The static IR drop must stay within 3% on VPWR and on VGND, with 5 mW for each SRAM macro and the
standard-cell power from the workload run's activity. The strap pitch is set from that analysis.
In the first whole sign-off run the drop was 0.05% (0.82 mV) on each net, fed over the met5
straps as the block's supply pins (the run record "First whole sign-off run"). Because the macro power is an
assumption and the feed is the whole strap set, the result is an estimate; the share of the 3%
that the chip's own grid takes is for the chip team.
