Clocking and test
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Clock
     - Period
     - Internal net
     - Logic
   * - clk_core
     - 12.0 ns
     - ``core_clk``
     - Lanes, sample switch, context engine and banks, lane buffers, output stream, hop
       scheduler and plan, registers, read side of the beam FIFOs, core side of the AHB bridge.
   * - clk_chan
     - 12.5 ns
     - ``chan_clk``
     - Beam pin registers and the write side of the eight beam FIFOs.
   * - hclk
     - 25.0 ns
     - ``ahb_clk``
     - AHB-Lite slave and the AHB side of the bridge.
   * - clk_scan
     - 50.0 ns
     -
     - Every scan flop, in shift mode only.

The three functional clocks are asynchronous to each other. Each passes a clock mux
(``bhs_clock_mux``, a ``sky130_fd_sc_hd__mux2_2``) selected by ``scan_mode``, so that in shift
mode every flop runs on clk_scan and no chain crosses a live clock boundary. Each lane's clock is
taken from ``core_clk`` through a clock gate (``bhs_clock_gate``, a
``sky130_fd_sc_hd__sdlclkp_4``) whose test enable is ``scan_en``. The gate's enable comes from a
register of the hop scheduler and passes the gate's latch while the clock is low. The beam FIFO
words on ``chan_clk``, every SRAM port and the output arbiter's descriptor queue entries have clock
gates of the same kind, which the power chapter lists. Every macro clock pin takes its clock through
its port gate, and the write port of a lane buffer takes its clock from the lane's gate.

Clock domain crossings
----------------------

Signals cross between the domains only at the following points, all through two-flop
synchronizers (``bhs_sync``, ``bhs_reset_sync``).

* Beam FIFO pointers and tag queue pointers, in Gray code, both ways.
* The beam FIFOs' far-side reset flags and the flush request and acknowledge.
* The beam overflow count, in Gray code, from clk_chan to clk_core.
* The AHB bridge's request and acknowledge levels and its far-side reset flags. The address,
  data and response words are held stable from before the level that announces them until after
  its acknowledge, so they are not synchronized.

``hresetn`` resets only hclk flops, so it crosses into clk_core only as the bridge's hclk-side state.

Clock tree
----------

The clk_core insertion delay is at most 4.0 ns, scheduled offsets included, and the skew among
flops without a scheduled offset is at most 0.6 ns. Setup uncertainty is 0.36 ns and hold
uncertainty 50 ps on every clock. Each scheduled offset must lie within 150 ps of its plan at the
slow corner, and none may exceed 2.0 ns. The clock slew at every clock pin is at most 150 ps at the
typical corner. Flops behind a clock gate, the spare flops and the macro clock pins count in the
skew and in the group figures like every other sink.

Two offsets are planned for the restore path. The context-bank macro clocks may run early (up to
-0.8 ns) and the lane shadow registers late (up to +0.6 ns). Their values are set from placed
timing, and an offset that timing does not need is set to zero. The schedule records each
offset's reason and achieved latency. A late shadow clock moves hold into the paths that reach
the shadow registers from ordinary flops (crossbar selects, grants) at the fast corner, so those
paths get hold buffers, which together with all others must stay under 8% of the standard-cell
area.

An offset is applied only where a half-cycle path keeps less than 0.3 ns of setup slack at ss with ideal clocks at
placement, the early bank-macro offset first, and a late shadow offset only where the shadow registers' own latency
leaves room under the 4.0 ns limit. The restore path kept 1.98 ns at the first placement of the four-lane block and
its lane-buffer read 2.81 ns, so both offsets are zero. Revision B keeps them at zero, with 2.337 ns on its
restore path at placement.

clk_core tree
^^^^^^^^^^^^^

The top of the clk_core tree is a trunk that the clock step builds and places by script. The clk_core pin stands on
the south edge at the centroid of the clk_core sinks (x = 1,572 um) with the clock mux fixed beside it. A clkbuf_16
root beside the mux drives two clkinv_16 branches along the edge channel, one at the foot of the bank gap for the
west half of the middle band and one at the foot of the channel between lane buffers 0 and 1 for the east half.
Each branch drives two clkinv_16 quadrant cells. A quadrant cell drives its lane's clock gate, which is placed at
the centroid of the lane's flops, and a clkinv_16 tap for a quarter of the ungated flops. Below each gate (through
an inverter beside it) and each tap the clock step builds three levels of inverters by script: the flops are
quartered at the medians of the wider side, each quarter gets a cell at its centroid, and so on, which leaves about
20 flops a leaf. The leaf and group inverters are then sized to their load by the rule of the power chapter.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Stage, on the latest sink's path at ss
     - Planned stage (ns)
     - Arrival, four-lane derivative (ns)
     - Arrival, revision B (ns)
   * - pin and clock mux
     - 0.35
     - 0.345
     - 0.343
   * - root clkbuf_16, 830 um along the edge channel
     - 0.50
     - 0.852
     - 0.881
   * - branch clkinv_16, up the bank gap or the buffer channel
     - 0.45
     - 1.271
     - 1.444
   * - quadrant clkinv_16
     - 0.40
     - 1.633
     - 1.881
   * - lane gate, its root inverter and the three scripted levels (mean of the flops)
     - 1.85
     - 3.44
     - 3.809

The arrivals are taken on placed wires, those of the derivative from a placement in the run record "clk_core trunk
of the four-lane derivative" and those of revision B from its clock step on the layout built from commit c2cef6d. The aim is 3.8 ns at the latest sink. On
three placements of the four-lane block the trunk reached its taps and gates at 1.81 to 2.08 ns and the latest sink
moved by 0.17 ns.

Each lane gate and quadrant tap is brought to the latest one's mean with delay cells ahead of it. A leaf more than
0.12 ns late has its flops hung on a buffer of its own, fed from the tree net of the same branch that brings them
nearest the flops' mean. A hung buffer whose flops see more than 0.19 ns of slew at ss on placed wires is moved to
their centre and fed anew, which keeps the routed clock pins under the slew limit. A tree cell whose sinks still see
more than 0.19 ns hands the far half of them to a copy of itself at their centre, but no farther than 300 um from
the cell, since the wire to the copy loads the net above it: a copy put 1,306 um out, beside one macro pin's delay
cell, gave a quadrant tap's net 0.81 ns of slew at ss.

Each SRAM port gate stands beside its macro's clock pin, outside the halo on the pin's side, where release 1.2 had
a clkbuf_8 pin buffer. It is fed from the nearest branch buffer, one of its own lane's behind a lane gate and
otherwise one below any quadrant tap. It is then brought to the flops' mean: a late gate is hung on an earlier net,
an early one gets delay cells ahead of it, and it takes the size (``sdlclkp_4``, ``_2`` or ``_1``) that comes
nearest. This is done once after the leaves are built and once more after the late leaves are hung anew, because
they move the flops' mean.

The tree builder builds the clk_chan and hclk trees below their muxes. The flops of one FIFO word share no logic but
their gate, so placement spreads them up to 500 um apart, and a gate driving them alone gave 0.72 ns of clock slew
at tt. Each word gate, and likewise each descriptor entry gate, therefore drives its flops through a clock buffer at
their centre. The builder's leaves, these buffers and the gates are sized to their load like the leaf inverters. A
FIFO word gate whose words come more than 0.10 ns after the ungated clk_chan flops is hung on an earlier net of the
clk_chan tree, one gate at a time. A move is kept only where it brings the words nearer and widens no spread.

The 64 descriptor queue entry gates take their clock from a tap of their own (``clock_entry_tap``, a clkbuf_16 at
the gates' centre). It is fed from the nearest quadrant net ahead of its tap, with delay cells ahead of it until
the entries' flops come at the flops' mean.

The 76 spare flops (names beginning ``spare_``) stand on a grid away from the logic. Each hangs on the nearest
ungated clk_core leaf once the leaves stand. Hung instead on the leaf or branch net that brought it nearest the
flops' mean, in a run that changed two things at once, the routed flops spread over 1.7 ns (``runs/revision_b.rst``).

The skew schedule then hangs anew every group more than 0.10 ns from its plan on placed wires, because routing
moves the macro pins by up to 0.05 ns more. To hang a late group the library's ``hang_sinks`` seeks an earlier
tree net. Releases 1.0 and 1.1 were built with a version that sought a later one, and their release commits keep
it, as they keep the three-lane level's clock step, whose tree cell pattern matched no cell.

Routing moves each branch, leaf and macro pin by its own amount, so the first ECO round (``7_1_eco``) balances the
tree once more on the routed layout, ahead of its timing and hold repair. It takes every clk_core sink's arrival at
ss from the round's own extraction and measures it against the mean of the flops without an offset, as the clock
targets check does. A lane gate or quadrant tap whose flops lie more than 0.06 ns from that mean loses or gains one
delay cell ahead of it and takes the size of its own cell that comes nearest. Leaves more than 0.10 ns late and
shadow-register groups more than 0.06 ns from the mean are hung anew on a clkbuf_16 of their own, fed only from tree
cells of size 8 or 16 and never from another group's buffer. A group on a schedule buffer keeps it unless the move
gains 0.05 ns. Each macro clock pin's port gate or buffer, each schedule buffer and each hung shadow buffer more than
0.06 ns from the mean then loses or gains a delay cell ahead of it, or is itself dropped, and takes the size that
comes nearest. Each change is chosen by what it moves the sinks on placed wires, added to the routed arrival. A hung
buffer whose flops would see more than 0.16 ns of slew at ss on placed wires moves halfway towards them, and its
flops go back to their own leaf where the edge stays slow; no size or drop is taken that leaves a group's loads
over that slew and slower than before. A leaf of flops whose routed edge is over 0.22 ns at ss hands its far half to
a copy of itself, with clkbuf_16 repeaters every 600 um ahead of a buffer that moved farther from its driver. The
round then reads its routed parasitics again and routes the changed clock nets with the rest of its changes. The
later rounds leave the clock tree as it is.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Case analysis
     - Clocks
   * - func
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - clk_core, clk_chan, hclk
   * - shift
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - clk_scan

Scan
----

Every flop is a scan flop, and every flop but the spare flops stands on a chain. The flops are
swapped for scan flops after the floorplan and stitched by location after global placement into
eight chains. The scan ports are allotted to the domains in proportion to their flops: five chains
of clk_core flops (``scan_in[4:0]``), two of clk_chan flops (``scan_in[6:5]``) and one of hclk flops
(``scan_in[7]``). Each chain ends on the ``scan_out`` bit of the same number, and the chains of one
domain are balanced in length. No chain mixes domains, so the chains need no lockup latches. In
release 1.2 mixing domains would have shortened the longest chain only from 1,989 to about 1,700
flops, for a lockup latch at every change of domain. No chain ends on the first stage of a
synchronizer. The scan ports stand in the RTL with their outputs tied low and are connected when the
chains are stitched.

In shift mode the reset synchronizers' outputs and the AHB slave's reset are held released, and
the clock gates pass clk_scan. The contents of the macros are undefined after a scan test.

The chain lengths follow from the flop count of the placed netlist. Revision B adds the 32 flops of
the SRAM wrappers to the clk_core chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Chain
     - Domain
     - Flops
   * - 0 to 3
     - clk_core
     - 1,985 each
   * - 4
     - clk_core
     - 1,981
   * - 5, 6
     - clk_chan
     - 1,753 each
   * - 7
     - hclk
     - 182

The longest chain sets the shift time, 1,985 clk_scan cycles a pattern load.
