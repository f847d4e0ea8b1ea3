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
register of the hop scheduler and passes the gate's latch while the clock is low. The macros of
the context banks and lane buffers run on ``core_clk``.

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
slow corner, and none may exceed 2.0 ns.

Two offsets are planned for the restore path. The context-bank macro clocks may run early (up to
-0.8 ns) and the lane shadow registers late (up to +0.6 ns). Their values are set from placed
timing, and an offset that timing does not need is set to zero. The schedule records each
offset's reason and achieved latency. A late shadow clock moves hold into the paths that reach
the shadow registers from ordinary flops (crossbar selects, grants) at the fast corner, so those
paths get hold buffers, which together with all others must stay under 8% of the standard-cell
area.

In the four-lane derivative an offset is applied only where a half-cycle path keeps less than 0.3 ns of setup
slack at ss with ideal clocks at placement, the early bank-macro offset first, and a late shadow offset only where
the shadow registers' own latency leaves room under the 4.0 ns limit. Its restore path kept 1.98 ns at the first
placement and its lane-buffer read 2.81 ns, so both offsets are zero.

clk_core trunk of the four-lane derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the released block the tree builder builds the whole clk_core tree from the clock mux down, and its latency
moved with the placement. The derivative's larger core is clocked through a trunk that the clock step builds and
places by script, down to the leaves. The clk_core pin stands on the south edge at
the centroid of the clk_core sinks (x = 1,572 um) with the clock mux fixed beside it. A clkbuf_16 root beside the
mux drives two clkinv_16 branches along the edge channel, one at the foot of the bank gap for the west half of
the middle band and one at the foot of the channel between lane buffers 0 and 1 for the east half. Each branch
drives two clkinv_16 quadrant cells. A quadrant cell drives its lane's clock gate, which is placed at the centroid
of the lane's flops, and a clkinv_16 tap for a quarter of the ungated flops. Below each gate (through a clkinv_16
beside it) and each tap the clock step builds three levels of clkinv_16 by script: the flops are quartered at the
medians of the wider side, each quarter gets a cell at its centroid, and so on, which leaves about 20 flops a leaf.
The tree builder builds only the clk_chan and hclk trees. Each gate and tap is brought to the latest one's mean
with delay cells ahead of it, and a leaf more than 0.12 ns late has its flops hung on a buffer of its own. A hung
buffer whose flops see more than 0.19 ns of slew at ss on placed wires is moved to their centre and fed anew, so
that every clock pin stays under the 150 ps limit at the typical corner. Every macro clock pin has a buffer beside
it, outside the halo on the pin's side, fed from the nearest branch cell and brought to the flops' mean with delay
cells. The skew schedule then hangs anew every group more than 0.10 ns from its plan on placed wires (0.14 ns in
the released block), because routing moves the macro pins by up to 0.05 ns more.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Stage, on the latest sink's path at ss
     - Planned (ns)
     - Achieved (ns)
     - Arrival (ns)
   * - pin and clock mux
     - 0.35
     - 0.345
     - 0.345
   * - root clkbuf_16, 830 um along the edge channel
     - 0.50
     - 0.507
     - 0.852
   * - branch clkinv_16, up the bank gap or the buffer channel
     - 0.45
     - 0.419
     - 1.271
   * - quadrant clkinv_16
     - 0.40
     - 0.362
     - 1.633
   * - lane gate, its root clkinv_16 and the three scripted levels (mean of the flops)
     - 1.85
     - 1.81
     - 3.44

The achieved column is from a placement on placed wires (the run record "clk_core trunk of the four-lane
derivative"), and the aim is 3.8 ns at the latest sink. On three placements of the same floorplan the trunk
reached its taps and gates at 1.81 to 2.08 ns and the latest sink moved by 0.17 ns, where the released block's
builder moved it by up to 1.1 ns.

Routing moves each branch, leaf and macro pin by its own amount, so the first ECO round (``7_1_eco``) balances
the tree once more on the routed layout, ahead of its timing and hold repair. It takes every clk_core sink's
arrival at ss from the round's own extraction and measures it against the mean of the flops without an offset,
as the clock targets check does. A lane gate or quadrant tap whose flops lie more than 0.06 ns from that mean
loses or gains one delay cell ahead of it and takes the size of its own cell that comes nearest. Leaves more than
0.10 ns late and shadow-register groups more than 0.06 ns from the mean are hung anew on a clkbuf_16 of their
own, and a macro clock pin more than 0.06 ns off loses or gains one delay cell ahead of its buffer and takes the
size that comes nearest. Each change is chosen by what it moves the sinks on placed wires, added to the routed
arrival. A hung buffer whose flops would see more than 0.19 ns of slew at ss moves halfway towards them, and its
flops go back to their own leaf where the edge stays slow. The round then reads its routed parasitics again and
routes the changed clock nets with the rest of its changes. The later rounds leave the clock tree as it is, and
the released block's rounds have no such step.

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

Every flop is a scan flop. The flops are swapped for scan flops after the floorplan and stitched
by location after global placement into eight chains. The scan ports are allotted to the domains
in proportion to their flops: five chains of clk_core flops (``scan_in[4:0]``), two of clk_chan
flops (``scan_in[6:5]``) and one of hclk flops (``scan_in[7]``). Each chain ends on the
``scan_out`` bit of the same number, and the chains of one domain are balanced in length. No
chain mixes domains, so the chains need no lockup latches. Mixing domains would shorten the
longest chain only from about 1,750 to about 1,450 flops, for a lockup latch at every change of
domain. No chain ends on the first stage of a synchronizer. The scan ports stand in the RTL with
their outputs tied low and are connected when the chains are stitched.

In shift mode the reset synchronizers' outputs and the AHB slave's reset are held released, and
the clock gates pass clk_scan. The contents of the macros are undefined after a scan test.

The chain lengths follow from the flop count of the placed netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Chain
     - Domain
     - Flops
   * - 0 to 3
     - clk_core
     - 1,587 each
   * - 4
     - clk_core
     - 1,584
   * - 5, 6
     - clk_chan
     - 1,753 each
   * - 7
     - hclk
     - 182

The clk_chan chains set the shift time, 1,753 clk_scan cycles a pattern load, about half the
3,506 of a single clk_chan chain.
