Release 2.0
===========

Release 2.0 is revision B of the four-lane block (``muscatine_bhs4b``, views named ``muscatine_bhs4``). Its layout
is the one built from commit 98f2b7e (the seventh clock step of ``revision_b.rst``), final DEF MD5
72b2de2273390113b35ebc376247b75d. It is not signed off.

Whole sign-off run
------------------

``signoff run signoff/muscatine_bhs4b.toml --record`` (run ``record``, four threads, 58 minutes) passed 27 checks
and wrote its 16 main figures to ``signoff.csv``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3103 s
           fail slew/func/tt_025C_1v80: 181.45 ps (at most 150), g_beam[0].u_fifo.sample_memory[12][10]$_DFF_P_/CLK; 4 of 13685 pins over
   ERROR rtl          0 of 1 items passed, 1028 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/bhs_pkg.sv:40: ...
   PASS  power        5 of 5 items passed, 2060 s
   figures: ... power_mw=129.58 period_ns=12 setup_slack_ns=0.85744 hold_slack_ns=0.11182
   SIGNOFF FAIL muscatine_bhs4b (not signed off): 27 passed; failed: rtl, clocks; not applicable: frozen, rebuilt, levels, faults, record

The slow clock pins are four flops of one FIFO word. The word's 21 flops share no logic but their gate, placement
spread them up to 500 um apart, and the one buffer at their centre drives them all. Without that buffer (layout A
of ``revision_b.rst``) 3,944 clock pins missed the limit, up to 722 ps. The RTL check's reader meets a memory cell,
and the change since its last passing run is the FIFO words and descriptor queue entries, which are now written
element by element from generate blocks. The equivalence check passed in the same run. Both stand in
``signoff/pending``, with the project's clock targets check, whose macro groups lie 247 ps (bank macros) and
157 ps (lane-buffer macros) from the flops' mean at their worst pin: the routed clock trim does not reach the port
gates that replaced the pin buffers. No release run was made, since a release allows nothing open.

The project's checks on the same layout:

.. code-block:: text

   clock_targets: insertion delay 3.980 ns at g_lane[2].u_buffer.selected1_q$_DFF_PP0_/CLK, limit 4.0 ns, 10013 sinks, ok
   clock_targets: skew 0.520 ns over 9741 flops without an offset (3.460 to 3.980 ns, mean 3.727), limit 0.6 ns, ok
   clock_targets: offset u_context_engine.g_bank*.u_macro: plan +0.000 ns, achieved -0.138 ns (-0.247 to +0.023) over 8 sinks, off by 0.247 ns, limits 0.150 and 2.0 ns, FAIL
   clock_targets: offset g_lane*.u_lane.shadow_data_q*: plan +0.000 ns, achieved +0.039 ns (-0.047 to +0.143) over 256 sinks, off by 0.143 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_buffer.u_macro: plan +0.000 ns, achieved -0.001 ns (-0.157 to +0.153) over 8 sinks, off by 0.157 ns, limits 0.150 and 2.0 ns, FAIL
   clock_targets: hold buffers 2.44% of standard-cell area (3136 named hold*, 197 other delay cells, 19296 of 790043 um2), limit 8%, ok
   ok   all 13609 flops but the spares are in a chain
   ok   76 flops spare, on no scan chain: kept for metal-only ECOs
   ok   spare cells: 684 in 76 groups, 1.06% of 64795 placed cells

The shadow registers' group now keeps 143 ps, against 114 ps on release 1.2, so the margin row of release 1.2 is
kept with the new figures.

Abstract against release 1.2
----------------------------

Release 1.2's abstract was written again by the same hand-off step (``flow/lib/handoff.tcl``, corner ss) from
release 1.2's routed database, and compared with revision B's, pin by pin and rectangle by rectangle, without the
antenna figures:

.. code-block:: text

   SIZE 2893.860 BY 1939.360 in both; VPWR and VGND shapes equal
   459 signal pins: 459 on the same edge and layer, 432 moved along their edge, by up to 459.7 um

The floorplan places the pins again from each placement, within their edge, so revision B's pins do not stand at
release 1.2's positions, and a chip that took release 1.2 must route again to them. The item stands in
``signoff/pending`` as ``pin_positions``. The fix is to place the pins at release 1.2's positions in the floorplan.

Power
-----

Release 1.2's release run ``eco1_release`` and run ``record``, split by ``scripts/power_split.py`` with the FIFO
storage and the descriptor queue (their flops, gates and the clock cells below them) as rows of their own (mW, at
tt; the SRAMs include the fixed 5 mW a macro):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Item
     - Release 1.2
     - Revision B
     - Saving
     - Budget
   * - Beam FIFO storage, gated by word
     - 14.48
     - 3.42
     - 11.06
     - 13.05
   * - SRAM macros, gated by port
     - 69.88
     - 51.21
     - 18.67
     - 18.69
   * - Descriptor queue, gated by entry
     - 6.12
     - 0.30
     - 5.82
     - 5.84
   * - Spare cells
     - \-
     - 0.49
     - -0.49
     - -0.50
   * - The rest, leaves sized and gates' own cost included
     - 78.36
     - 74.16
     - 4.20
     - 1.30
   * - Total
     - 168.84
     - 129.58
     - 39.26
     - 38.38

By kind the flops fell from 48.73 to 36.40 mW, the clock tree from 31.85 to 23.73 mW, and the gates rose from 0.05
to 0.71 mW. The FIFO row saved less than its budget because the word buffers and the gates' enable logic cost
0.90 mW of tree and 1.15 mW of logic. The rest saved more than the budget's leaves and gates, since the whole clock
tree above the gated banks carries less load. The figure rests on the typical-only SRAM views and is an estimate.

Clean build
-----------

``make signoff`` ran from a fresh clone of commit 98f2b7e with an empty ``HOME``, on four threads a tool, beside
run ``record`` for most of its time. It rebuilt the layout to the same final DEF, MD5
72b2de2273390113b35ebc376247b75d, and its whole sign-off run gave every figure of run ``record`` (power 129.58 mW,
setup +0.857 ns, hold +0.112 ns):

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for muscatine_bhs4b: run once with --record, and commit it
   SIGNOFF FAIL muscatine_bhs4b (not signed off): 26 passed; failed: rtl, clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

The rtl and clocks checks failed as in run ``record``. The record check failed because that commit comes before the
record's figures were committed, and the lock check has no lock outside the project's checkout. The build took 1
hour 32 minutes to the sign-off verdict, and make stopped there, so the project's own checks, the floorplan check
and the skew schedule of ``make signoff`` did not run in that build. The working tree ran these on the same layout: the
clock targets check above, the floorplan and scan check on the final DEF (passed, the 684 spare cells 1.00% of
68,103 placed cells), the scan shift through all eight chains of the final netlist (passed), the four-state check
(passed), ``make skew-schedule``, ``make handoff`` with its read-back (every view ok), and three of the five RTL
copies of ``make stream-stalls-case``, each failing for its reason, before that run was stopped to time CI on an
idle machine. The lane checks, the gate and spare cases and the unit benches ran on the same RTL
while it was written (``doc/verification.rst``).
