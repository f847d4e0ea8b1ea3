Power grid of the four-lane derivative (draft)
==============================================

The grid has met1 rails along the cell rows, vertical met4 straps and horizontal met5 straps. A macro grid
carries the met5 straps over each SRAM and joins them to the met4 bars of its ``vccd1`` and ``vssd1`` ring. The
block's supply pins are its met5 straps. sky130 has no layer above met5, so the chip can reach these straps only
where they end on the block's west and east edges. The IR analysis therefore holds each met5 strap at its two
ends and nowhere else, and the drop along the straps is part of the block's figure.

The specification allows a static drop of 3% on VPWR and on VGND with 5 mW for each SRAM macro. The drops of the
block and of the chip add up, so the block's own grid takes at most 1% (18 mV at 1.8 V) and the chip's grid the
rest.

.. list-table:: Chosen grid
   :header-rows: 1

   * - Layer
     - Width
     - Pitch (one net)
     - Offset from the core edge
     - Share of met4 tracks
   * - met1 rails
     - 0.48 um
     - every cell row
     -
     -
   * - met4, vertical
     - 1.6 um
     - 55.2 um
     - 13.8 um
     - 6.7%
   * - met5, horizontal
     - 3.2 um
     - 27.2 um
     - 6.8 um
     -

Fed at the strap ends, the derivative's placed layout drops 4.26 mV (0.24%) on VPWR and on VGND with the current
estimate below.

Current
-------

The derivative's power is estimated from the workload power of release 1.0, taken part by part from the
sign-off power report. A fourth lane is added at the power of one lane, the cells without a module (clock tree,
buffers and repair) are scaled by the synthesized cell count (54,228 against 44,739), and the output arbiter by
the share of the stream that it serves (97% against 73%). The SRAM figures rest on typical-only views, so the
total is an estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0, workload (mW)
     - Derivative, estimate (mW)
   * - lanes
     - 20.8
     - 27.8
   * - cells without a module
     - 33.2
     - 40.2
   * - beam FIFOs
     - 15.4
     - 15.4
   * - output arbiter
     - 6.2
     - 8.2
   * - scheduler, context engine, registers, AHB-Lite
     - 6.9
     - 6.9
   * - SRAMs, typical Liberty
     - 25.6
     - 29.8
   * - SRAMs, 5 mW each
     - 35.0
     - 40.0
   * - total
     - 143.0
     - 168.3

At 1.8 V this is 93.5 mA on each net, about 1.7e-8 A/um2 over the core of 2,873.6 x 1,917.6 um.

Resistances
-----------

The figures come from the kit's technology LEF for sky130_fd_sc_hd, which the sign-off IR check also uses. The
kit's nominal OpenRCX rules give slightly higher values for met4 and met5, and the derivation takes those.

.. list-table::
   :header-rows: 1

   * - Layer
     - Technology LEF
     - OpenRCX, nominal
     - DC current limit
   * - met1
     - 0.125 ohm/sq
     -
     -
   * - met4
     - 0.047 ohm/sq
     - 0.051 ohm/sq
     - 6.8 mA/um
   * - met5
     - 0.0285 ohm/sq
     - 0.030 ohm/sq
     - 10.17 mA/um
   * - via4
     - 0.38 ohm a cut
     -
     - 2.49 mA a cut
   * - via, via2, via3
     - 4.5, 3.41, 3.41 ohm a cut
     -
     -

Derivation
----------

The met5 straps carry the whole current from the west and east edges to the cells, because met4 runs at right
angles to them. With the current spread evenly over the core and both ends of every strap held, the met5 layer
acts as a sheet of rho5 p5 / w5 in the east-west direction, and the drop peaks in the middle of the core:

    dV = I rho5 p5 W / (8 w5 H)

where I is one net's current, W and H the core width and height, p5 the pitch between straps of one net and w5
their width. Current gathered near the middle of the core gives up to twice that, so half of the 18 mV (9 mV) is
allotted to the even case. That asks for p5 / w5 <= 8 H dV / (I rho5 W) = 17.1. The released 1.6 um at 27.2 um
(17.0) just meets this and leaves nothing for an error in the power estimate. Because met5 carries no signals, a
wider strap costs no routing. At 3.2 um the ratio is 8.5 and the even case drops 4.5 mV, and every crossing with
a met4 strap or an SRAM ring bar holds two via4 cuts instead of one. The pitch stays 27.2 um, which is 8 met5
tracks and 10 cell rows.

The met4 straps carry current only over half the met5 pitch, down to the rails. At 55.2 um, each crossing of
a met4 and a met5 strap of one net passes the current of a 55.2 x 27.2 um cell, 26 uA, through two via4 cuts
(5 uV). The met4 strap adds 3 uV over half the met5 pitch, the rails 9 uV over half the met4 pitch, and the
met1-to-met4 via stack at each rail about 20 uV. Together these stay below 0.1 mV, so the met4 pitch is set by
routing and by the floorplan, not by the drop.

Signals use met4 too, on tracks of 0.92 um. A 0.3 um wire needs 0.3 um of space, so a strap centred on a track
blocks three tracks, while a strap centred between two tracks blocks two if it is at most 1.86 um wide. The width
stays 1.6 um, which is enough for one via4 cut (0.8 um with 0.19 um of met4 around it). The core edge lies midway
between two met4 tracks, and the first strap stands a quarter pitch from it, so the straps sit between tracks
whenever a quarter pitch is a whole number of tracks. The released pitch of 27.6 um (6.9 um, 7.5 tracks) puts
every strap on a track, and the straps take 6 of every 30 tracks (20.0%). At 55.2 um (13.8 um, 15 tracks) they
take 4 of every 60 (6.7%).

The floorplan places macro columns on half the met4 pitch, so that every macro edge lies midway between a VPWR
and a VGND strap. Half the pitch must be a whole number of met4 tracks and sites, or the macros lose the track
alignment of their pins. Every row segment must also cross a strap of each net. The shortest segments lie in the
channels between the macros of a row, which are at least 60 um wide, less the 10 um halo on each side. A channel
of width g holds both nets when g >= 3 p4 / 4 + 10 um + w4 / 2, which is 52.2 um at 55.2 um. All four macro
columns of the derivative (0, 552.0, 1,242.0 and 1,987.2 um) are multiples of 27.6 um, so no macro moves from
where the released pitch placed it.

Check on the placed layout
--------------------------

``make LEVEL=muscatine_bhs4 place`` builds the derivative through detailed placement.
``make LEVEL=muscatine_bhs4 power-sources`` lists both ends of each met5 strap, and
``make LEVEL=muscatine_bhs4 grid-drop`` runs OpenROAD's ``analyze_power_grid`` with those points as voltage
sources (``-vsrc``). The standard cells share 98.5 mW in
proportion to their area, because the placed design has no clock tree and no activity, and each macro draws its
typical Liberty power plus 5 mW. The same assignment on the final layout of release 1.0 gives 6.07 mV on VPWR and
5.98 mV on VGND, against 6.15 and 6.13 mV from the sign-off IR check with the workload's activity.

.. list-table::
   :header-rows: 1

   * - met4
     - met5
     - met4 tracks taken
     - VPWR
     - VGND
   * - 1.6 um at 27.6 um (released)
     - 1.6 um at 27.2 um (released)
     - 20.0%
     - 6.84 mV (0.38%)
     - 6.86 mV (0.38%)
   * - 1.6 um at 55.2 um
     - 1.6 um at 27.2 um
     - 6.7%
     - 7.22 mV (0.40%)
     - 7.23 mV (0.40%)
   * - 1.6 um at 55.2 um
     - 3.2 um at 27.2 um
     - 6.7%
     - 4.26 mV (0.24%)
     - 4.26 mV (0.24%)

The worst drop lies in the middle of the core, at x = 1,404 to 1,470 um, as the model predicts. The analysis
stays below the even-case model (8.9 and 4.5 mV) because the met1 rails also conduct from east to west.
``check_power_grid`` at the floorplan and after placement found every shape of both nets connected, and the
sign-off grid and macros checks on the placed DEF passed, the macros' supply pins included. The macro ring bars
meet the met5 straps in 472 via4 arrays, as with the released grid, now of two cuts each.

Global routing of both placed designs, with the routing stage's layer adjustments, gave the met4 capacity and
use below. Both left a small overflow after their last iteration, with no GCell edge short of tracks, and the
placements differ slightly, so only the capacities compare exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released grid
     - Chosen grid
   * - met4 capacity (GCell edges)
     - 352,560
     - 408,579
   * - met4 use
     - 16.0%
     - 14.7%
   * - met3 capacity
     - 454,078
     - 542,316
   * - overflow, all layers
     - 42 tracks on 42 GCell edges
     - 40 tracks on 40 GCell edges

The largest via4 current in the analysis, 5.1 mA through two cuts, sits on the west ring bar of the context-bank
macro at the west edge, where the solver draws the whole macro current from one node. The SRAM spreads that
current over its own grid, so this is not a figure for the real ring. Current density is not judged by sign-off.

The released grid fed at the strap ends
---------------------------------------

Release 1.0's final layout was analysed with the same two feed points on each of its 63 met5 straps per net
(``signoff run ... --only power,ir``, 143.0 mW on the workload). The drop is seven times the figure with every
strap fed over its length, and still within the block's 1%::

    PASS  ir           2 of 2 items passed, 314 s
            note: static, with ideal supplies: VGND at the 126 points of power.sources; VPWR at the 126 points of power.sources
    drop/VGND  0.34033 % (at most 3), 6.13 mV at clkbuf_4_1__f__2054_ (1299.5, 903.04)
    drop/VPWR  0.34183 % (at most 3), 6.15 mV at clkbuf_3_1_0__2055_ (1444.4, 884)

.. list-table::
   :header-rows: 1

   * - Feed
     - VPWR
     - VGND
   * - every met5 strap over its length (release 1.0 sign-off)
     - 0.046% (0.82 mV)
     - 0.041% (0.75 mV)
   * - both ends of each strap, west and east edges
     - 0.342% (6.15 mV)
     - 0.340% (6.13 mV)

Origin of the released pitch
----------------------------

The released grid was written with the flow's first scripts, before the first IR analysis, and was not changed
afterwards. Its widths and its met5 pitch are those of the stock sky130hd grid of OpenROAD-flow-scripts (1.6 um
straps, met5 at 27.2 um), and 1.6 um is the minimum met5 width. The stock met4 pitch of 27.14 um became 27.6 um
because the floorplan places macro columns on half the met4 pitch: 13.8 um is 30 sites and 15 met4 tracks, so the
macros stay on the site and track grid, which 13.57 um would not. The met5 pitch of 27.2 um is 10 cell rows and 8
met5 tracks. The IR figure of 0.05% came later and confirmed the grid, so the floorplan chapter's statement that
the pitch is set from the IR analysis should be replaced by this origin.

Open points
-----------

- The feed points in the derivative's sign-off configuration come from its floorplan DEF. The outline is not
  fixed yet, so ``make LEVEL=muscatine_bhs4 power-sources`` must be run again, and its lines copied into the
  configuration, whenever the floorplan moves the straps.
- The drop was analysed on the placed design with an estimated current. The workload power and the sign-off IR
  run on the derivative's routed layout have not been run.
- The derivative has not been routed with the new grid, and met5 at 3.2 um has not been through the kit's DRC
  deck.
