Whole sign-off run "closure"
============================

The sign-off command ran every check on the layout built stage by stage from commit 6a765a5 (RTL frozen at
2c322c4), with the two goals that the locked limits gained: a throughput of at least 242 Msample/s in the
testbench and a die of at most 4,768,000 um2. The layout differs from that of run ``final`` in four ways: the
outline is a fixed setting, the scan ports are allotted to the domains by flop count (five clk_core chains, two
clk_chan chains, one hclk chain) and the scan ports are timed on their new chains' clocks, and the clock tree
step keeps the earliest of four inverter trees (``clock_tree_margin.rst``). No later commit changes an input of
the layout. The run took 28 minutes and was made with ``--record``, which wrote ``runs/signoff.csv``. Its
verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  placement    4 of 4 items passed, 156 s
    PASS  antenna      1 of 1 items passed, 220 s
    PASS  crossings    6 of 6 items passed, 221 s
    PASS  grid         7 of 7 items passed, 244 s
    PASS  parasitics   3 of 3 items passed, 388 s
    PASS  electrical   19 of 19 items passed, 391 s
    PASS  corners      12 of 12 items passed, 397 s
    PASS  slack        45 of 45 items passed, 397 s
    PASS  constrained  19 of 19 items passed, 820 s
    PASS  clocks       16 of 16 items passed, 820 s
    PASS  exceptions   3 of 3 items passed, 820 s
    PASS  sdc          23 of 23 items passed, 825 s
    PASS  bench        18 of 18 items passed, 827 s
    PASS  macros       11 of 11 items passed, 910 s
    PASS  power        5 of 5 items passed, 972 s
    PASS  lvs          11 of 11 items passed, 987 s
    PASS  routing      6 of 6 items passed, 1114 s
    PASS  rtl          6 of 6 items passed, 1125 s
    PASS  coverage     3 of 3 items passed, 1136 s
    PASS  ir           2 of 2 items passed, 1161 s
    PASS  gatesim      24 of 24 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1665 s
    PASS  mutants      2 of 2 items passed, 1676 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS muscatine_bhs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The earlier crossing failure
----------------------------

A layout-only run on the first layout with the new chains failed ``crossings``: ``scan_out[5] takes
g_beam[*].u_fifo.sample_memory with no select, enable or clock gate that follows from a listed synchroniser
out of clk_chan``. Chain 5 had become a clk_chan chain, but the functional constraints still timed
``scan_out[5]`` on clk_core, so the last flop of the chain looked like a clk_chan word read by clk_core. The
constraints now time each scan port on the clock of its chain (commit dbe650d), and the crossing check passed.
That change moved the placement, and with it the clock tree, which led to the four trees of
``clock_tree_margin.rst``.

Figures
-------

=============================  ===================================  ===================================
Figure                         final                                closure
=============================  ===================================  ===================================
setup slack, ss_100C_1v60      +0.481 ns (func), +10.84 ns (shift)  +0.320 ns (func), +10.71 ns (shift)
hold slack                     +0.532 ns (ss), +0.128 ns (ff)       +0.562 ns (ss), +0.132 ns (ff)
clock skew (sign-off's)        0.450 ns                             0.545 ns
port skew                      0.264 ns                             0.357 ns (clk_scan)
clock slew at tt               125 ps                               102 ps
synthesized cells              44,739 (44,348 logic cells)          44,739 (44,348 logic cells)
placed cells                   59,865, 679,061 um2                  60,536, 689,439 um2
die                            4,767,773 um2                        4,767,773 um2 (goal 4,768,000)
utilization                    50.2%                                50.4%
throughput                     242 Msample/s                        242 Msample/s (goal 242)
power (workload run)           143.5 mW, 60.6 mW in the SRAMs       143.0 mW, 60.6 mW in the SRAMs
static IR drop                 0.05% (0.82 mV)                      0.046% (0.82 mV) VPWR, 0.041% VGND
coverage                       99.7% lines, 99.3% branches          99.7% lines, 99.3% branches
mutants                        100% of all, 95% of control          96.7% of all, 95% of control
DRC, router markers, antennas  0, 0, 0                              0, 0, 0
=============================  ===================================  ===================================

The setup slack fell by 0.16 ns. The worst path is the same kind as before, from ``sym_ready`` into the
arbiter's stream register, and its capturing flop now sees clk_core 0.37 ns before the registers' mean, where
the input budget counts from. The tree kept here was built without the builder's timing-driven choices (``-no_timing``), and
the early capture clock costs the path those 0.37 ns.

Mutant 29 (the arbiter's ``queue_tag``, bit 1 stuck at 0) survived this draw. The sign-off command proved it
equivalent in run ``final`` and in an earlier run on this RTL, and its proof did not finish here, with another
run beside it; an undecided proof counts as a survivor. Mutant 111 (``previous_block_open``) survived as in run
``final``, and the context chapter of the specification gives the argument why no test can reach it.

Worst paths
-----------

The worst path of each clock group in the sign-off command's timing reports (``timing/MODE/CORNER/*.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 16 12 34 10 28

   * - Check
     - Group
     - Start point, end point
     - Slack (ns)
     - Costliest stages, and what limits the path
   * - func, ss, setup
     - clk_core
     - ``sym_ready`` to ``u_arbiter.sym_tag[6]``
     - +0.320
     - ``or2b_4`` 0.55, ``a221o_1`` 0.52 and 0.51 ns. The port budget leaves 5.4 ns of the 12 ns period, and
       the stream register's hold select and data mux take 3.7 ns of it in 12 cells (the stages are named
       below the table).
   * - func, ss, setup
     - clk_chan
     - ``scan_in[6]`` to ``g_beam[3].u_fifo.sample_memory[2][0]``
     - +3.263
     - ``dlygate4sd3_1`` 1.25 ns, a hold buffer for the shift mode. The scan port's functional budget of half a
       period.
   * - func, ss, setup
     - hclk
     - ``u_ahb_bridge.hold_wdata[19]`` to ``scan_out[7]``
     - +10.094
     - Output buffer and wire. The scan port's functional budget.
   * - func, ss, recovery
     - asynchronous
     - ``u_core_reset_sync.sync`` to ``u_arbiter.sym_data[26]``
     - +1.466
     - The synchronized clk_core reset fans out through 40 buffer stages of 0.2 to 0.5 ns to the flops' reset
       pins.
   * - func, ss, setup
     - path delay
     - ``g_beam[4].u_fifo.sample_memory[15][3]`` to ``g_beam[4].u_fifo.head_q[3]``
     - +6.947
     - The FIFO read mux, 11 stages, against the 12 ns ``set_max_delay`` of the crossing.
   * - shift, ss, setup
     - path delay
     - ``hresetn`` to ``_3124_/B``
     - +10.713
     - ``clkdlybuf4s50_1`` 0.82 ns on the reset input, against the reset's ``set_max_delay``.
   * - shift, ss, setup
     - clk_scan
     - ``u_context_engine.g_bank[1].u_bank.u_high.u_macro`` to ``u_context_engine.ctx_rdata[21]``
     - +20.745
     - The macro's read data after the falling edge, 9 stages; the 50 ns period leaves much room.
   * - func, ff, hold
     - clk_core
     - ``g_lane[2].u_lane.scale[2]`` to ``u_context_engine.save_held_data[181]/SCD``
     - +0.132
     - Two scan neighbours, Q straight to the scan input: clock skew between them against the 50 ps hold
       uncertainty.
   * - func, ff, hold
     - clk_chan
     - ``g_beam[4].u_fifo.u_chan_down_sync.meta`` to ``...u_chan_down_sync.q``
     - +0.146
     - The two flops of a synchronizer, Q straight to D.
   * - func, ff, hold
     - hclk
     - ``u_ahb_bridge.u_core_down_sync.meta`` to ``...u_core_down_sync.q``
     - +0.188
     - The two flops of a synchronizer, Q straight to D.
   * - func, ff, removal
     - asynchronous
     - ``u_core_reset_sync.sync`` to ``u_context_engine.staging_low[11]``
     - +0.258
     - The nearest reset pin on the reset buffer tree.
   * - func, ss, hold
     - clk_core
     - ``g_lane[1].u_lane.shadow_data_q[61]`` to ``u_context_engine.save_held_data[124]/SCD``
     - +0.562
     - Two scan neighbours, as at ff.
   * - shift, ff, hold
     - clk_scan
     - ``g_lane[2].u_lane.scale[2]`` to ``u_context_engine.save_held_data[181]/SCD``
     - +0.132
     - The same scan neighbours as in func mode; the clock trees are the same below the muxes.

Every hold path is one that the hold repair left at its margin: a flop straight into the next, where only the
skew between two leaves of the tree can take the time.

The worst setup path
--------------------

An earlier version of this record put the worst path on the arbiter's ready-to-grant logic. The RTL does not
allow that: the grant waits on registered state, and the pin's ``sym_ready`` drives only the hold select of
the stream and skid registers (``output_load``, ``from_skid`` and ``from_arrival`` in the output arbiter), the
count of beats in flight and the symbol-sent event. The stages of the path, from
``timing/func/ss_100C_1v60/setup.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Cells
     - Types
     - Delay (ns)
     - Function
   * - ``input14868``
     - ``buf_6``
     - 0.177
     - port buffer
   * - ``_3098_``
     - ``and2b_4``
     - 0.374
     - ``transfer``, ``sym_valid`` and ready
   * - ``_3119_``
     - ``or2b_4``
     - 0.552
     - ``output_load``, no ``sym_valid`` or a transfer
   * - ``_3128_``, ``_3129_``
     - ``nand2b_2``, ``and2b_4``
     - 0.133, 0.385
     - ``from_skid`` and ``from_arrival``, with the skid count and stage 3 valid
   * - ``rebuffer14520``, ``rebuffer14521``, ``_3132_``, ``_5823_``
     - ``inv_4``, ``clkinv_8``, ``inv_8``, ``buf_12``
     - 0.148, 0.129, 0.093, 0.260
     - select buffering to the 86 bits of the stream register (fanout 14 on the last)
   * - ``_5789_``, ``_5790_``, ``_5791_``
     - ``a22o_1``, two ``a221o_1``
     - 0.386, 0.509, 0.516
     - data mux of ``sym_tag[6]`` (hold, skid output or arrival), a chain in which the select enters the first cell

The select could be built shallower. Every term except ``sym_ready`` is a register (``sym_valid``, the skid count,
stage 3 valid, the skid head), so each bit's next value can be formed for both values of ready ahead of time,
and ready then drives only a two-input mux in front of each of the 86 flops, through a buffer tree of two or three
stages. That would take about four of the twelve cells off the path, some 1.5 to 2 ns at ss by the delays above.
The RTL is frozen and the path meets its budget, so the change was not made. The four-lane derivative has the
same output arbiter and the same path.

Own checks
----------

The project's own checks ran on the same layout (``make checks check-floorplan``, 10 minutes) and passed, and
each check's bad input failed as it must:

- four-state check: no control output unknown after reset;
- scan shift: all eight chains shifted with the listed lengths (1,587 four times, 1,584, 1,753 twice, 182);
- clock targets: clk_core insertion delay 3.630 ns at its latest sink (limit 4.0 ns, 3.8 ns aimed), mean
  3.496 ns, skew 0.210 ns over 7,740 flops without an offset, both offsets planned at zero and at most 126 ps
  off, hold buffers 1.08% of standard-cell area;
- lane checks: every run of the testbench with the lane assertions bound in;
- floorplan check: the fixed outline, utilization 47.9% at the floorplan, the chains by domain;
- hand-off read-back (``make handoff``, run before): every view loaded, with 0 names not found and 0
  unconstrained endpoints in both modes at all three corners; the skew schedule table was generated from
  the same layout.

Where each change stands
------------------------

- The two new goals of the locked limits: the goals check above, and the README's table.
- The fixed outline: the floorplan chapter of the specification (Outline), and the floorplan check's outline
  line.
- clk_core's insertion delay: ``clock_tree_margin.rst``.
- The scan chains: the specification's clocking chapter (Scan), the integration notes, the floorplan check and
  the scan shift check.
- Counter saturation, ``hop_save_pending``, ``previous_block_open`` and the guard edge: the verification
  chapter, the context chapter and the hop chapter of the specification.
- The tools: ``tools/README.rst`` and ``make check-tools``.
- The worst paths and the pictures: this record and ``doc/images``.
