Whole sign-off run of the four-lane derivative
==============================================

The sign-off command judged the derivative ``muscatine_bhs4`` whole, with ``--record``, on the layout built stage
by stage from commit 5747e7f: the fixed outline, the grid drawn for feeding at the strap ends, the planned reset
trees, the clk_core trunk with its branches balanced, eight scan chains by flop count, and four antenna rounds.
The verdict, in 25 minutes on four threads beside other work::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  drc          3 of 3 items passed, 1389 s
    PASS  mutants      2 of 2 items passed, 1469 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS muscatine_bhs4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` had no row of the derivative to compare with, and this run wrote its 16 figures to ``signoff.csv``.
The limits give the derivative no goal on the die yet. The project's own checks passed on the same layout.

Runs before it
--------------

Two earlier attempts decided the last changes.

- On the layout built from commit 2c41747 (reset trees, trunk, new grid) the command could not read the
  final netlist: ``Cannot add cell `\reset_ahb_level1_1' because a signal with the same name was already
  created``. Each reset tree buffer and its net shared a name, which the netlist writer keeps and the reader
  refuses. The same run failed ``antenna`` on one pin (``net4097 on met4 at u_context_engine._6249_/B1, ratio
  4675.04, at most 4190.84``) that the second ECO round's diodes had not cured. The run was stopped. The nets
  now end in ``_net``, and a pin that keeps its fault through diodes gets a buffer halfway along its wire.
- On the layout of commit c6ffb55 the command gave ``SIGNOFF PASS muscatine_bhs4: 29 passed`` (setup +0.969 ns,
  hold +0.133 ns at ff, 0.242% IR drop), but the clock targets check failed: the bank macros lay 0.161 ns, the
  shadow registers 0.229 ns and the lane-buffer macros 0.211 ns from the flops' mean, against 150 ps. The four
  lane gates' trees sat up to 0.16 ns apart. The clock step now brings the ten branches below the quadrant
  cells to the latest branch's mean on a global route of the placed tree (the run record "clk_core trunk of
  the four-lane derivative"). The balanced branches moved the routing, one output buffer's input then kept its
  antenna fault through three rounds, and the fourth antenna round with the halfway buffer cleared it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - c6ffb55
     - 5747e7f (this run)
   * - setup slack, ss (func / shift)
     - +0.969 / +10.388 ns
     - +1.047 / +10.208 ns
   * - hold slack, ss / ff
     - +0.399 / +0.133 ns
     - +0.526 / +0.149 ns
   * - clk_core latest sink, mean, skew (``make clock-targets``)
     - 3.730, 3.501, 0.450 ns
     - 3.830, 3.676, 0.260 ns
   * - scheduled groups, worst pin against the mean
     - 0.229 ns (fails 0.150)
     - 0.144 ns
   * - hold buffers, share of standard-cell area
     - 1.32%
     - 1.43%
   * - static IR drop, fed at the 140 and 142 strap ends
     - 0.242% (4.35 mV)
     - 0.236% (4.25 mV) VPWR, 0.239% (4.30 mV) VGND
   * - power in the workload run (SRAMs)
     - 167.7 mW (69.9 mW)
     - 167.4 mW (69.9 mW)
   * - placed cells, standard-cell area, utilization
     - 71,835, 815,432 um2, 50.3%
     - 71,920, 814,610 um2, 50.3%
   * - coverage, lines / branches
     - 99.7% / 99.3%
     - 99.7% / 99.3%
   * - mutants, all / control
     - 96.7% / 95%
     - 96.7% / 95%
   * - DRC, router markers, antennas, LVS
     - 0, 0, 0, pass
     - 0, 0, 0, pass

The IR drop takes 0.24% of the 3% limit with the chip feeding only the strap ends, within the block's 1% share.
The figures that rest on the SRAMs, which have typical Liberty only, are estimates: every slack through a macro,
the power and the IR drop.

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
     - ``sym_ready`` to ``u_arbiter.sym_last``
     - +1.047
     - ``a221o_1`` 0.62 and 0.52 ns, 15 stages: the stream register's hold select and data mux, as in release
       1.0, against the port's budget of 5.4 ns.
   * - func, ss, setup
     - clk_chan
     - ``beam_sob[7]`` to ``g_beam[7].u_fifo.pin_sob``
     - +2.872
     - Two ``dlygate4sd3_1`` of 1.19 ns each, hold buffers for the input's zero minimum delay.
   * - func, ss, setup
     - hclk
     - ``scan_in[7]`` to ``u_ahb_slave.state[2]``
     - +9.037
     - A hold buffer of 1.17 ns on the scan port, against its functional budget of half a period.
   * - func, ss, recovery
     - asynchronous
     - ``u_core_reset_sync.sync`` to ``g_lane[1].u_writer.symbol_done``
     - +7.639
     - The clk_core reset tree, 12 stages (``buf_16`` levels of 0.5 ns), against +1.466 ns through about 40
       repair buffers in release 1.0.
   * - func, ss, setup
     - path delay
     - ``g_beam[5].u_fifo.sample_memory[14][12]`` to ``g_beam[5].u_fifo.head_i[2]``
     - +7.387
     - The FIFO read mux, 11 stages, against the 12 ns ``set_max_delay`` of the crossing.
   * - shift, ss, setup
     - clk_scan
     - ``u_context_engine.g_bank[0].u_bank.u_low.u_macro`` to ``g_lane[1].u_lane.shadow_data_q[4]``
     - +21.287
     - The restore path at the 50 ns scan period.
   * - func, ff, hold
     - clk_core
     - ``g_lane[1].u_lane.scale_pipe[3][5]`` to ``...scale_pipe[4][5]``
     - +0.149
     - A pipeline flop straight into the next, against the 50 ps hold uncertainty.
   * - func, ff, hold
     - clk_chan
     - ``g_beam[1].u_fifo.pin_q[3]`` to ``...pin_q[0]/SCD``
     - +0.151
     - Two scan neighbours, Q straight to the scan input.
   * - func, ff, hold
     - hclk
     - ``u_ahb_bridge.u_core_state_sync.meta[1]`` to ``...q[1]``
     - +0.187
     - The two flops of a synchronizer.
   * - func, ff, removal
     - asynchronous
     - ``hresetn`` to ``u_ahb_slave.bus_write``
     - +0.203
     - The hresetn tree, 8 stages, the shortest reset path.
   * - func, ss, hold
     - clk_core
     - ``u_arbiter.read_pointer[0][1]`` to ``g_lane[0].u_buffer.u_macro/addr1[1]``
     - +0.554
     - A register straight into a lane buffer's address pin.

Recovery and removal of each reset on the same layout (``make LEVEL=muscatine_bhs4 reset-report STAGE=7_eco``,
flow's extraction)::

    domain   pins  stages  cells   fanout    rec ss    rec ff    rem ss    rem ff
    core    3494      10    355       14     7.629    10.185     2.028     0.727
    chan      24       5     11        6    10.211    11.449     1.014     0.333
    ahb       94       6     13       12    13.240    14.107     0.560     0.211

Own checks
----------

Each ran on the same layout with its bad input (``make LEVEL=muscatine_bhs4 ...``), and each passed while its
bad input failed for the reason that the case names:

- clock targets: latest clk_core sink 3.830 ns (limit 4.0 ns, 3.8 ns aimed), skew 0.260 ns over 9,616 flops
  without an offset, bank macros 0.046 ns, shadow registers 0.046 ns and lane-buffer macros 0.144 ns from the
  mean, hold buffers 1.43%;
- floorplan and scan: the fixed outline, 47.9% at the floorplan, both macro rows as planned, chains of 1,975
  (four), 1,972 clk_core, 1,753 (two) clk_chan and 182 hclk flops, all 13,560 flops in a chain;
- scan shift through all eight chains, four-state check after reset, lane checks on all twelve runs with the
  three damaged copies of the drop rule failing (run on commit 5ff5679's bench and RTL, which are unchanged
  since);
- skew schedule table (``doc/skew_schedule_table_bhs4.rst``) and its unmatched case;
- hand-off views under the cell name ``muscatine_bhs4`` read back in every mode and corner: ``gds: top cell
  muscatine_bhs4, 2893.86 x 1939.36 um as the layout``, ``lef: macro muscatine_bhs4 ... VPWR and VGND on met5 (70
  and 71 straps)``, the LEF 257,636 bytes.

The released level rebuilt
--------------------------

The released level was rebuilt from the head of this work three times, after the flow became a library with a
folder for each level (commit c184096), after the trunk, reset tree and hand-off changes (198a2ee), and after the
last ECO change (5747e7f), each with ``make LEVEL=muscatine_bhs gds``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Release 1.0 (clean ``make signoff`` of 7ce4a07)
     - Rebuilt from 5747e7f
   * - synthesized netlist
     - (the release build's)
     - byte-identical
   * - final DEF, MD5
     - b574d1108e4e29d15295891c9dc64abe
     - b574d1108e4e29d15295891c9dc64abe
   * - final netlist, MD5
     - d375a91471139b23b4571dd632a1902c
     - d375a91471139b23b4571dd632a1902c
   * - GDS
     - the release build's
     - ``strmcmp`` finds no difference; the files differ only in the header's date

The released level's layout is therefore release 1.0's, and it was not signed off again. Its testbench changed
(the ``stream`` run's correction), and CI ran its lock, design, bench, coverage and mutant checks with the new
testbench and passed; its lane checks with the three damaged drop rules passed as well.

Not checked
-----------

The derivative's lane-buffer macros lie 0.144 ns from the mean against 150 ps, and its latest sink at 3.830 ns
is over the 3.8 ns aim, because every branch is raised to the latest lane. On a second placement (density 0.33)
the balanced trunk put one lane-buffer pin 0.151 ns off. Mutants 26 and 91 survived at four lanes (the
verification chapter). The derivative's release run (``--release``) and a clean ``make signoff`` of both levels
were not run.
