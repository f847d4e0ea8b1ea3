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
standard-cell power from the workload run's activity. The drops of the block and of the chip add, so the block's
own grid takes at most 1% (18 mV at 1.8 V) and the chip's grid the rest. sky130 has no layer above met5, so the
chip can reach the block's met5 straps only where they end on the block's west and east edges, 10.12 um inside
the outline.

The released grid was not derived from that limit. Its widths and its met5 pitch are those of the sky130hd
platform's stock grid (1.6 um straps, the minimum width of met5, and met5 at 27.2 um, which is 10 cell rows). The
stock met4 pitch of 27.14 um became 27.6 um because the floorplan places macro columns on half the met4 pitch, and
13.8 um is a whole number of sites and met4 tracks where 13.57 um is not. The IR analysis came later and only
confirmed the grid. Fed over every met5 strap along its whole length, as the block's supply pins, it dropped
0.046% on VPWR and 0.041% on VGND in the whole sign-off run ``closure``. Fed only at both ends of each strap, as
the chip can feed it, the same layout drops 0.342% (6.15 mV) on VPWR and 0.340% (6.13 mV) on VGND
(``signoff run --only power,ir`` with the 126 end points of each net as ``power.sources``), within the block's
1%. Both figures rest on the SRAMs' typical-only power and the specification's 5 mW a macro, so they are
estimates.

Four-lane derivative
--------------------

The derivative ``muscatine_bhs4`` keeps the floorplan of the released block with four lane buffers, the fourth in
the north row's empty slot. Its outline is derived in the same way from its first synthesis and was fixed after
its first full pass.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - muscatine_bhs4
   * - Macros
     - 4 x ``sky130_sram_1kbyte_1rw1r_32x256_8`` and 4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``, 1.901 mm2
   * - Standard cells, every flop at its scan twin's size
     - 0.682 mm2 (54,228 synthesized cells)
   * - Core area at 48%, taps counted from the tap pitch
     - 5.510 mm2
   * - Core
     - 2,873.62 x 1,917.60 um (1.50:1)
   * - Die, with a 10 um margin
     - 2,893.86 x 1,939.36 um, 5,612,236 um2
   * - Utilization at the floorplan
     - 47.9%

The north row holds, from west to east, context bank 1 (high and low), lane buffer 2 and lane buffer 3, mirrored
(MX). The south row holds context bank 0, lane buffer 0 and lane buffer 1. The macro columns (0, 552.0, 1,242.0
and 1,987.2 um from the core's west edge) are those of the released block. The pins keep the released sides and
order, except ``clk_core``, which enters the south edge at x = 1,572 um, the centroid of the clk_core sinks of a
first placement, with the clock mux fixed beside it in the edge channel. The clock trunk from there is described
in the clocking chapter.

The derivative's grid is drawn for feeding at the strap ends. Its power was estimated at 168 mW from the released
workload (a fourth lane, the buffers and tree scaled by the cell count, the arbiter by the stream load, 5 mW and the
typical-view power for each SRAM), 93.5 mA on each net. With the current spread over the core and both ends of
every met5 strap held, the met5 layer acts as a sheet of resistance rho5 p5 / w5 east to west, and the drop peaks
in the middle of the core:

   dV = I rho5 p5 W / (8 w5 H)

where I is one net's current, W and H the core width and height, p5 the pitch between straps of one net and w5
their width. Current gathered near the middle can double that, so half of the 18 mV is allotted to this even case,
which asks for p5 / w5 <= 17.1 with met5 at 0.030 ohm/sq. The released 1.6 um at 27.2 um (17.0) just meets it.
met5 carries no signals, so the derivative's met5 straps are 3.2 um wide at the same pitch (8.5, 4.5 mV in the
even case), and each crossing with a met4 strap or an SRAM ring bar holds two via4 cuts.

The met4 straps carry current only over half the met5 pitch, and the met4 straps, rails and vias together add
less than 0.1 mV, so the met4 pitch is set by routing. A strap centred between two met4 tracks blocks two of them,
one centred on a track three. The released pitch puts every strap on a track and takes 20% of the met4 tracks;
at 55.2 um the straps stand between tracks and take 6.7%. The macro columns stay on half the new pitch, and every
channel between macros still crosses a strap of each net.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layer
     - Width
     - Pitch (one net)
     - Role
   * - met1
     - 0.48 um
     - every cell row
     - rails
   * - met4, vertical
     - 1.6 um
     - 55.2 um
     - ties met5 to the rails, 6.7% of the met4 tracks
   * - met5, horizontal
     - 3.2 um
     - 27.2 um
     - carries the current from the west and east edges, the block's supply pins

On the placed derivative, OpenROAD's ``analyze_power_grid`` with voltage sources at the strap ends and the cell
power spread by area (``make LEVEL=muscatine_bhs4 grid-drop``) gave 4.26 mV (0.24%) on each net, against 6.84 mV
with the released grid. The same estimate on release 1.0's final layout gave 6.07 mV against the sign-off check's
6.15 mV. The derivative's sign-off configuration lists both ends of every met5 strap as ``power.sources``,
generated from the floorplan by ``make LEVEL=muscatine_bhs4 power-sources``, and the figure of its whole
sign-off run is given in the integration notes. The floorplan and scan check generates the list again from the
floorplan and fails unless it equals the configuration's, so a floorplan change can't leave stale feed points. At
the released level the check requires that the configuration lists none, because that level is judged with
every strap fed over its length.
