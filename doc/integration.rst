Integration notes
=================

``muscatine_bhs`` is delivered as a hard block for the payload die. This note lists what the
chip must provide and what it receives. The ports, registers and protocols are specified in
the interface specification.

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

The functional clocks are asynchronous to each other, and the block needs no phase relation
between them. The restore path and the lane-buffer read path use half a clk_core period, and
they are timed with a 50% duty cycle. The duty-cycle error of clk_core at the block pin must
therefore be given to the block owner so that it can be added to the clock uncertainty.

The block's clk_core insertion delay is at most 4.0 ns, scheduled offsets included. Its port
timing is given in the block's Liberty views relative to the clock pins.

Resets
------

``rst_core_n`` and ``rst_chan_n`` may be asserted and released at any time, and the block
synchronizes their release. ``hresetn`` may be asserted at any time and must be released
synchronously to hclk, as AHB-Lite requires. Each reset must be held for its minimum length with
every clock running, and the minimum lengths are given in the interface specification. At power-up all three
are asserted. The context banks are not reset, so software writes every packet's context before
its first block. After ``rst_core_n`` software writes the plan and any context that a lane held
again.

``rst_core_n`` clears ``sym_valid`` asynchronously. A sink that is not reset with the block must
discard a symbol whose last beat it has not received.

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
``sky130_fd_sc_hd__buf_4`` driving every input and a 10 fF load on every output. The hop strobe
and the beams that change at a hop must keep the guard times of the interface specification, and the sink
must take at least 97% of the stream's cycles when four lanes run at full rate (73% at the three lanes
that the first synthesis chose).

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - The routed block, merged with the standard cells and the SRAM macros.
   * - LEF
     - Abstract with pins, obstructions on met1 to met4 and the met5 supply straps.
   * - Liberty
     - One view per corner, ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written from that
       corner's timing alone.
   * - Netlist
     - The routed Verilog netlist with scan chains stitched.
   * - SPEF
     - Parasitics for the max, nominal and min RC corners.
   * - SDC
     - One file per mode, func and shift.

``make handoff`` builds every view from the repository into ``build/handoff``. Each Liberty view is written in
a session that has only its own corner loaded, from the functional SDC without the port drivers, so the
drivers are not counted into the block's arcs.

Power
-----

The supply pins are the met5 straps ``VPWR`` and ``VGND``, which run horizontally across the
block. The chip's grid connects to them on met5 or from above. The block keeps its own static IR
drop within 3% on VPWR and on VGND. Drops of the levels add, so the chip's own grid must keep its
drop to these straps within the rest of the chip budget. Macro power is taken as 5 mW per SRAM
macro, 40 mW for eight.

Scan
----

``scan_mode`` selects clk_scan on every clock mux, holds every reset released and must be low in
functional use. ``scan_en`` enables shift in every scan flop and the test enable of every clock
gate. The eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 4 hold clk_core
flops, chains 5 and 6 clk_chan flops and chain 7 hclk flops. Only the shift mode is constrained, at
clk_scan. Capture cycles with ``scan_mode`` high and ``scan_en`` low are not timed by either
mode's constraints, so the test program should run them no faster than clk_scan. Macro contents
are undefined after a scan test.

Estimates
---------

The following figures are estimates and are replaced as runs give them.

* SRAM timing. The macros have typical Liberty only, derated by 10% at the slow corner, so the
  restore path, the lane-buffer read path and every macro timing in the slow and fast Liberty
  views of the block rest on that derate.
* Macro power of 5 mW per macro, used for the IR drop analysis.
* The block's power of 142 mW in the workload run, of which 60.6 mW in the SRAMs, rests on the
  macros' typical view and on 5 mW a macro where the view gives nothing.
* The block's standard-cell power, from the workload run's activity.
