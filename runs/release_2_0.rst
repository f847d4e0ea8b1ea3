Release 2.0
===========

Release 2.0 is revision B of the four-lane block (``muscatine_bhs4b``, views named ``muscatine_bhs4``). Its
layout is the one built from commit dd7c473 (run R of ``revision_b.rst``), final DEF MD5
c1fb67a22415689cf30ebdfaf74b0892, with release 1.2's pins drawn from ``flow/muscatine_bhs4b/pins.tsv``. Its whole
sign-off run and its release run passed every check with no sign-off item pending. The earlier layouts, built from
commits c2cef6d and 98f2b7e, are recorded at the end of this file.

Whole sign-off run
------------------

``signoff run signoff/muscatine_bhs4b.toml --record`` (run ``record``, four threads, 65 minutes, on commit 76111ab,
whose layout inputs are those of dd7c473, with ``signoff/pending`` empty) passed 29 checks and wrote its 16 main
figures to ``signoff.csv`` (commit 18fba62):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1703 s
   PASS  slack        45 of 45 items passed, 1708 s
   PASS  clocks       16 of 16 items passed, 2756 s
           slew/func/tt_025C_1v80: 138.47 ps (at most 150), g_lane[0].u_writer.buffer_wdata[1]$_DFFE_PP_/CLK; 0 of 13685 pins over
   PASS  mutants      2 of 2 items passed, 3863 s
   figures: ... power_mw=130.47 period_ns=12 setup_slack_ns=1.2788 hold_slack_ns=0.092185 ...
   SIGNOFF PASS muscatine_bhs4b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The electrical check's worst slew at ss is 0.460 ns at an SRAM address pin; the quadrant tap's net that failed on
the layout of c2cef6d is under it. The rtl, equivalence, crossings, DRC (0 markers), LVS, antenna (0 nets), routing
(0 violations), IR (0.217%, 3.91 mV) and coverage (99.7% / 99.3%) checks pass; the mutant check caught 30 of 30
mutants and 20 of 20 control mutants, 90% and 95% by the design's own bench, and proved control mutants 104 and 110
equivalent, as on the layout of c2cef6d. The clocks check reads clk_chan's port registers 0.470 ns apart at ss,
against 0.5 ns.

Release run
-----------

``signoff run signoff/muscatine_bhs4b.toml --release`` (run ``release``, four threads, 65 minutes, on commit
18fba62, which holds the record's figures, beside the clean build below and the project's checks) passed 30
checks, the record check among them, with ``signoff/pending`` empty:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1425 s
   PASS  clocks       16 of 16 items passed, 2476 s
   PASS  drc          3 of 3 items passed, 3592 s
   PASS  mutants      2 of 2 items passed, 3869 s
           note: survivor 26 (all): rtl/bhs_lane.sv:505: g_lane[3].u_lane.delay_valid[6] stuck at 1 in '|delay_valid', ...
           note: survivor 29 (all): rtl/bhs_beam_fifo.sv:283: g_beam[0].u_fifo.pin_sob stuck at 1 in 'write_enable && pin_sob', ...
           note: survivor 91 (control): rtl/bhs_lane.sv:441: g_lane[3].u_lane.frame is never reset
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=130.47 period_ns=12 setup_slack_ns=1.2788 hold_slack_ns=0.092185 ...
   SIGNOFF PASS muscatine_bhs4b: 30 passed; not applicable: frozen, rebuilt, levels, faults

The three survivors are those that the design's own bench leaves (90% and 95%, above its 85% and 70% bars); the
second bench's lane, gate and stream checks catch them, which gives the 100% and 100% of both benches. The
configuration lists no fault of its own, so the release faults are not applicable.

The project's checks on the same layout
---------------------------------------

``make checks``, ``make check-floorplan`` on the final DEF, ``make pin-positions``, ``make skew-schedule`` and
``make handoff`` ran in the working tree on the same layout:

.. code-block:: text

   clock_targets: insertion delay 4.000 ns at g_lane[0].u_buffer.after_reset0$_DFF_PP1_/CLK, limit 4.0 ns, 10013 sinks, ok
   clock_targets: skew 0.520 ns over 9741 flops without an offset (3.480 to 4.000 ns, mean 3.740), limit 0.6 ns, ok
   clock_targets: offset u_context_engine.g_bank*.u_macro: ... off by 0.100 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_lane.shadow_data_q*: ... off by 0.140 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_buffer.u_macro: ... off by 0.110 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: hold buffers 2.26% of standard-cell area (3055 named hold*, 124 other delay cells, 17903 of 791590 um2), limit 8%, ok
   clock_targets: PASS
   scan_shift: chains 0 to 3 of 1,985 flops, chain 4 of 1,981, chains 5 and 6 of 1,753 (clk_chan), chain 7 of 182 (hclk), all ok
   scan_shift: PASS, 8 chains
   xcheck: PASS
   ok   spare cells: 684 in 76 groups, 1.01% of 68017 placed cells
   check_floorplan: passed
   pin_table: ok, outline 2893.860 x 1939.360 um and 461 pins (459 signal) equal the table
   handoff_readback: every view ok (GDS, netlist, abstract, three Liberty views, six SDC and SPEF sessions)

``make lane-checks`` passed its 12 runs and ``make units`` every unit bench, and every case of ``make checks`` that
must fail did so for its reason (``xcheck-case``, ``scan-shift-case``, ``clock-targets-case``,
``skew-schedule-case``, ``handoff-case``, ``lane-checks-case``, ``power-sources-case``, ``spares-case``,
``stream-stalls-case``, ``gate-checks-case``); ``make checks`` ended without an error after 2 hours 39 minutes,
beside the sign-off runs. The shadow registers keep 140 ps against 150 ps and the latest sink sits on the 4.0 ns
limit, so the margin aim of 100 ps is still not met; the project's ``clock_targets`` row in ``signoff/pending``
keeps those figures.

Abstract against release 1.2
----------------------------

Release 1.2's abstract was written again by the same hand-off step (``flow/lib/handoff.tcl``, corner ss) from
release 1.2's routed database (the layout of commit 1735e76), and ``scripts/pin_table.py`` wrote its outline and
every pin shape to ``flow/muscatine_bhs4b/pins.tsv``. The floorplan now draws each signal pin at that shape, and
``make pin-positions`` compares the hand-off abstract with the table, rectangle by rectangle:

.. code-block:: text

   pin_table: ok, outline 2893.860 x 1939.360 um and 461 pins (459 signal) equal the table

On the layout of 98f2b7e, whose floorplan placed the pins by edge, the same comparison found 434 pins with other
shapes, and ``make pin-positions-case`` fails a copy of the abstract with one pin moved 1 um.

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
     - 3.06
     - 11.42
     - 13.05
   * - SRAM macros, gated by port
     - 69.88
     - 51.21
     - 18.67
     - 18.69
   * - Descriptor queue, gated by entry
     - 6.12
     - 0.29
     - 5.83
     - 5.84
   * - Spare cells
     - \-
     - 0.43
     - -0.43
     - -0.50
   * - The rest, leaves sized and gates' own cost included
     - 78.36
     - 75.48
     - 2.88
     - 1.30
   * - Total
     - 168.84
     - 130.47
     - 38.37
     - 38.38

By kind the flops fell from 48.73 to 36.47 mW, the clock tree from 31.85 to 24.56 mW, and the gates rose from 0.05
to 0.70 mW. The total is under the 140 mW limit and 0.47 mW over the 130 mW aim. The layout of 98f2b7e drew
129.58 mW with 23.73 mW of clock tree, and that of c2cef6d 130.82 mW with 24.89 mW. The figure rests on the
typical-only SRAM views and is an estimate. The split was made with::

   python3 scripts/power_split.py build/muscatine_bhs4b/pnr/final.v \
       build/muscatine_bhs4b/signoff/record/power/instances.tsv \
       --report build/muscatine_bhs4b/signoff/record/report.json \
       --group "Beam FIFO storage=g_beam*.u_fifo.g_sample_word*,g_beam*.u_fifo.g_tag_word*" \
       --group "Descriptor queue=u_arbiter.g_queue*"

Clean build
-----------

``make signoff`` ran from a fresh clone of commit 18fba62 (the record's figures committed) with an empty ``HOME``, on
four threads a tool, beside run ``release`` and the project's checks in the working tree. It rebuilt the layout to
the same final DEF, MD5 c1fb67a22415689cf30ebdfaf74b0892, in 28 minutes, wrote layout pictures equal to the
committed ones, read back every hand-off view, and its whole sign-off run gave every figure of run ``record`` and
compared them with the committed record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1423 s
   PASS  clocks       16 of 16 items passed, 2236 s
   PASS  mutants      2 of 2 items passed, 4374 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=130.47 period_ns=12 setup_slack_ns=1.2788 hold_slack_ns=0.092185 ...
   SIGNOFF PASS muscatine_bhs4b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 1 hour 49 minutes to the verdict (00:40 to 02:29 on the run's clock). The lock check has no lock outside the
project's checkout. The build then went on into its project checks, which the end of the working session stopped;
those checks ran in the working tree on the same layout and RTL (above).

Layout of commit c2cef6d
------------------------

The second layout of revision B, built from commit c2cef6d (run J of ``revision_b.rst``, final DEF MD5
8b5a4619675dea34dca7e17dc63019f7), was judged by a whole sign-off run also named ``record`` (written over since),
which failed two clock slew limits by small margins. Its sections follow as they were recorded.

Whole sign-off run of commit c2cef6d
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/muscatine_bhs4b.toml --record`` (run ``record``, four threads, 55 minutes, on the head's
sources at commit 7044b32, whose layout inputs are those of c2cef6d) passed 27 checks and wrote its 16 main
figures to ``signoff.csv``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1150 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst clock_branch_24_split50/A 0.8117 ns (at most 0.75), clock_branch_24/A 0.7976 ns (at most 0.75)
   FAIL  clocks       14 of 16 items passed, 2124 s
           fail slew/func/tt_025C_1v80: 150.53 ps (at most 150), g_lane[1].u_lane.shadow_data_q[4]$_DFFE_PP_/CLK; 7 of 13685 pins over
   figures: ... power_mw=130.82 period_ns=12 setup_slack_ns=0.90688 hold_slack_ns=0.086927
   SIGNOFF FAIL muscatine_bhs4b (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The rtl check, which stopped on a memory cell at 98f2b7e, passes since each FIFO word and descriptor queue entry
is a register of its own generate block (commit c1d842a); the equivalence, crossings (with the new word register
names), DRC, LVS, antenna, routing, IR (0.220%, 3.96 mV), coverage (99.7% / 99.3%) and mutant checks (100% /
100%) pass as well. The two misses and their causes are in ``revision_b.rst`` (runs J to M): a branch copy that
the clock step put 1,690 um from its quadrant tap, and shadow groups that the routed trim hung on buffers at
their feed's driver. No release run was made, since a release allows nothing open.

The project's checks on that layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   clock_targets: insertion delay 3.970 ns at g_lane[0].u_buffer.after_reset1$_DFF_PP1_/CLK, limit 4.0 ns, 10013 sinks, ok
   clock_targets: skew 0.500 ns over 9741 flops without an offset (3.470 to 3.970 ns, mean 3.741), limit 0.6 ns, ok
   clock_targets: offset u_context_engine.g_bank*.u_macro: ... off by 0.091 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_lane.shadow_data_q*: ... off by 0.139 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_buffer.u_macro: ... off by 0.041 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: hold buffers 2.46% of standard-cell area (3174 named hold*, 171 other delay cells, 19545 of 793719 um2), limit 8%, ok
   clock_targets: PASS
   scan_shift: chain 0 clock clk_core length 1985, listed 1985, unknown 0, extra ones 0, pattern errors 0, ok
   ... chains 1 to 3 of 1,985 flops, chain 4 of 1,981, chains 5 and 6 of 1,753 (clk_chan), chain 7 of 182 (hclk), all ok
   xcheck: PASS
   pin_table: ok, outline 2893.860 x 1939.360 um and 461 pins (459 signal) equal the table
   ok   spare cells: 684 in 76 groups, 1.00% of 68292 placed cells

Every case that must fail did so for its reason (``make xcheck-case scan-shift-case clock-targets-case
skew-schedule-case handoff-case power-sources-case pin-positions-case``), the floorplan and scan check passed on
the final DEF, and ``make skew-schedule`` wrote the committed table. ``make handoff`` wrote the views and read
each back. The shadow registers keep 139 ps against 150 ps, so the margin aim of 100 ps is still not met.

On the RTL of commit c1d842a, ``make lane-checks`` passed its 12 runs, ``make units`` passed, and every damaged copy
of ``make gate-checks-case``, ``make stream-stalls-case`` (five RTL copies and the unit-bench copy) and ``make
lane-checks-case`` failed for its reason; ``make equivalence`` proved the placed netlist equal to the RTL.

Clean build of commit 106fe2e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran from a fresh clone of commit 106fe2e (the record's figures committed, layout inputs those of
c2cef6d) with an empty ``HOME``, on four threads a tool, beside the project's RTL checks in the working tree. It
rebuilt the layout to the same final DEF, MD5 8b5a4619675dea34dca7e17dc63019f7, wrote layout pictures equal to the
committed ones, read back every hand-off view, and its whole sign-off run gave every figure of run ``record`` and
compared them with the committed record:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 1094 s
   OPEN  clocks       14 of 16 items passed, 1889 s
   PASS  mutants      2 of 2 items passed, 3174 s
   figures: ... power_mw=130.82 period_ns=12 setup_slack_ns=0.90688 hold_slack_ns=0.086927 ...
   SIGNOFF OPEN muscatine_bhs4b (not signed off): 27 passed; open: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The two misses are those of ``signoff/pending``, so the verdict is OPEN and make went on. It took 1 hour 22 minutes
to the verdict. The build was then stopped in its project checks (after the spare cases), to time CI on an idle
machine; those checks ran in the working tree on the same layout and RTL (above).

Layout of commit 98f2b7e
------------------------

The first layout of revision B, built from commit 98f2b7e (final DEF MD5 72b2de2273390113b35ebc376247b75d), placed
the pins by edge. Its whole sign-off run (also named ``record``, written over since) passed 27 checks and failed
two:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3103 s
           fail slew/func/tt_025C_1v80: 181.45 ps (at most 150), g_beam[0].u_fifo.sample_memory[12][10]$_DFF_P_/CLK; 4 of 13685 pins over
   ERROR rtl          0 of 1 items passed, 1028 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/bhs_pkg.sv:40: ...
   figures: ... power_mw=129.58 period_ns=12 setup_slack_ns=0.85744 hold_slack_ns=0.11182

The RTL check's reader left 19 arrays written element by element from many clocks as memory cells; the four slow
clock pins were flops of one FIFO word, 500 um apart on one buffer. The project's clock targets check missed the
macro groups (bank macros 247 ps, lane-buffer macros 157 ps from the flops' mean), since the routed trim did not
yet reach the port gates. Its power, by the same split: FIFO storage 3.42, SRAMs 51.21, descriptor queue 0.30,
spares 0.49, the rest 74.16 mW; flops 36.40, clock tree 23.73, gates 0.71 mW.

Clean build of commit 98f2b7e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
