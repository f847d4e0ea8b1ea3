Release 2.1
===========

Release 2.1 is revision B of the four-lane block (``muscatine_bhs4b``, views named ``muscatine_bhs4``) with four
faults of release 2.0's RTL mended. Its layout is the one built from commit ef6ad84 (run U of ``revision_b.rst``),
final DEF MD5 f5b59a132a77108de2f75efa45f8177c, with release 1.2's pins drawn from
``flow/muscatine_bhs4b/pins.tsv``. Its whole sign-off run and its release run passed every check with no sign-off
item pending.

RTL mends
---------

Each fault was found against the interface specification, and each mend has a test in the project's own benches
that fails on release 2.0's RTL and passes on commit c8e5a97.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault of release 2.0
     - Mend
     - Test, and its result on release 2.0's RTL
   * - The beam FIFO's write side kept no state after a loss or a reset, so the rest of a block could enter
       without its head: after a ``rst_chan_n`` in mid-block, or after a start of block lost to a full tag queue
     - A discard state on each beam's write side, set by a loss and while either reset holds the side closed,
       cleared by a start of block that is written. Discards after a loss count in ``BEAM_OVERFLOW``
     - Beam FIFO unit bench, directed streams. Tag queue loss: 1 counted, 64 expected, and the 63 headless
       samples read. FIFO loss: 231 samples read, 209 expected. ``rst_chan_n`` in mid-block: 237 read, 199
       expected. ``rst_core_n`` in mid-block: 234 read, 212 expected
   * - ``head_tag`` was loaded at every head load, from a tag word that clk_chan may be writing, so the crossing
       configuration's reason for the tag words did not hold
     - The tag is loaded only with a start-of-block entry
     - Beam FIFO unit bench: 32 changes of ``head_tag`` without a start-of-block load
   * - ``STATUS`` gave the new dwell index with the old lit mask in cycle H+1 of a hop
     - The lit mask is registered at edge H+1 with the dwell index
     - Registers' unit bench, reads in cycles H, H+1 and H+2: 3 errors in cycle H+1 at three, four and five
       lanes, such as ``01030100`` where ``010c0100`` was due
   * - In shift mode the reset synchronizers' flops were cleared by the raw reset pins
     - ``scan_mode`` holds their clear off
     - ``make scan-shift`` with the reset pins held low (``RESETS=low``) on release 2.0's routed netlist: chains
       1 (clk_core) and 5 (clk_chan) never showed their pattern

The mends add two flops to each beam FIFO and take eight from the scheduler: 50,399 cells after synthesis, against
50,266. The layout of the mended RTL missed the insertion limit with release 2.0's routed trim, which was changed
for it in commit ef6ad84 (runs S to U of ``revision_b.rst``).

Whole sign-off run
------------------

``signoff run signoff/muscatine_bhs4b.toml --record`` (run ``record_2_1``, four threads, 30 minutes, on commit
e8c5b5b, whose layout inputs are those of ef6ad84) passed 29 checks and wrote its 16 main figures to
``signoff.csv`` (commit f920b7d):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 890 s
   PASS  slack        42 of 42 items passed, 892 s
   PASS  clocks       16 of 16 items passed, 1187 s
           slew/func/tt_025C_1v80: 130.22 ps (at most 150), g_lane[3].u_lane.shadow_data_q[54]$_DFFE_PP_/CLK; 0 of 13693 pins over
           port_skew/func/ss_100C_1v60/clk_chan: 0.21273 ns (at most 0.5), g_beam[2].u_fifo.pin_q[2]$_DFF_P_/CLK at 2.848, mean 3.06
   PASS  mutants      2 of 2 items passed, 1808 s
   figures: ... power_mw=130.1 period_ns=12 setup_slack_ns=0.59449 hold_slack_ns=0.12182 ...
   SIGNOFF PASS muscatine_bhs4b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss runs from the ``sym_ready`` port through a hold delay cell on its net to the arbiter's
``sym_data`` flops (+0.594 ns). The electrical check's worst slew at ss is 0.518 ns at an SRAM address pin. The
rtl, equivalence, crossings, DRC (0 markers), LVS, antenna (0 nets), routing (0 violations), IR (0.215%, 3.87 mV)
and coverage (99.7% / 99.3%) checks pass. The crossings check now accepts the tag words on the reason that a tag
word is read only with its start of block. The mutant check caught 30 of 30 mutants and 20 of 20 control mutants,
90% and 95% by the design's own bench, which left mutants 14, 26, 29 and 91 to the second bench, and proved
control mutants 103 and 109 equivalent. clk_chan's port registers lie 0.213 ns apart at ss, where release 2.0's
lay 0.470 ns apart.

Power by item (``scripts/power_split.py`` on the record's instance table, mW at tt, the SRAMs with the fixed 5 mW a
macro): flops 36.42, clock tree 24.16, clock gates 0.70, SRAM macros 51.22, logic 17.60, in all 130.10, against
130.47 in release 2.0's run ``record``.

Release run
-----------

``signoff run signoff/muscatine_bhs4b.toml --release`` (run ``release_2_1``, four threads, 30 minutes, on commit
f920b7d, which holds the record's figures, beside a clean build and the project's checks) passed 30 checks, the
record check among them, with no sign-off item pending:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 458 s
   PASS  clocks       16 of 16 items passed, 954 s
   PASS  mutants      2 of 2 items passed, 1805 s
           note: all: set aside by rule, without proof, and redrawn: 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 26 (all): rtl/bhs_lane.sv:505: g_lane[3].u_lane.delay_valid[6] stuck at 1 in '|delay_valid', ...
           note: survivor 29 (all): rtl/bhs_beam_fifo.sv:311: g_beam[0].u_fifo.pin_sob stuck at 1 in 'write_enable && pin_sob', ...
           note: survivor 91 (control): rtl/bhs_lane.sv:441: g_lane[3].u_lane.frame is never reset
   PASS  drc          3 of 3 items passed, 1808 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS muscatine_bhs4b: 30 passed; not applicable: frozen, rebuilt, levels, faults

By the design's own bench the release run caught 28 of 30 mutants (93.3%) and 19 of 20 control mutants (95%),
above the bars of 85% and 70%. The three survivors are those of release 2.0, and the second bench's lane, gate and
stream checks catch them.

The project's checks on the same layout
---------------------------------------

``make checks``, ``make check-floorplan`` on the final DEF, ``make pin-positions``, ``make skew-schedule`` and
``make handoff`` ran in the working tree on the same layout, beside the two sign-off runs:

.. code-block:: text

   clock_targets: insertion delay 3.980 ns at u_context_engine.bank_select_q[2]$_DFFE_PP0P_/CLK, limit 4.0 ns, 10005 sinks, ok
   clock_targets: skew 0.470 ns over 9733 flops without an offset (3.510 to 3.980 ns, mean 3.762), limit 0.6 ns, ok
   clock_targets: offset u_context_engine.g_bank*.u_macro: ... off by 0.118 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_lane.shadow_data_q*: ... off by 0.148 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_buffer.u_macro: ... off by 0.118 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: hold buffers 1.93% of standard-cell area (2704 named hold*, 72 other delay cells, 15328 of 793544 um2), limit 8%, ok
   clock_targets: PASS
   scan_shift: chains 0 to 3 of 1,983 flops, chain 4 of 1,981, chains 5 and 6 of 1,761 (clk_chan), chain 7 of 182 (hclk), all ok
   scan_shift: PASS, 8 chains
   scan_shift: reset pins held low
   scan_shift: PASS, 8 chains
   ok   spare cells: 684 in 76 groups, 0.99% of 69375 placed cells
   check_floorplan: passed
   pin_table: ok, outline 2893.860 x 1939.360 um and 461 pins (459 signal) equal the table

The four-state check, the 12 runs of ``make lane-checks`` and every unit bench passed, and every case of ``make
checks`` that must fail did so for its reason (``xcheck-case``, ``scan-shift-case``, ``clock-targets-case``,
``skew-schedule-case``, ``handoff-case``, ``lane-checks-case``, ``power-sources-case``, ``spares-case``,
``stream-stalls-case``, ``gate-checks-case``); ``make checks`` ended without an error after 1 hour 20 minutes. Every
hand-off view was read back; the hand-off read-back puts clk_chan's mean at 3.194 ns at ss, where release 2.0's was
4.303 ns behind an antenna buffer on the net from its pin to its clock mux, which this layout does not have. The
shadow registers keep 148 ps against 150 ps, so the margin aim of 100 ps is still not met; the project's
``clock_targets`` row in ``signoff/pending`` keeps those figures.

Clean builds
------------

``make signoff`` ran from a fresh clone of commit f920b7d (the record's figures committed) with an empty ``HOME``,
on four threads a tool, beside run ``release_2_1`` and the project's checks in the working tree. It rebuilt the
layout to the same final DEF, MD5 f5b59a132a77108de2f75efa45f8177c, in 13 minutes, wrote layout pictures equal to
the committed ones, read back every hand-off view, and its whole sign-off run gave every figure of run
``record_2_1`` and compared them with the committed record:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=130.1 period_ns=12 setup_slack_ns=0.59449 hold_slack_ns=0.12182 ...
   SIGNOFF PASS muscatine_bhs4b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 48 minutes to the verdict (11:26 to 12:14 on the run's clock). The lock check has no lock outside the
project's checkout. The build then ran the project's checks with every failing case, the floorplan and scan check
and the skew schedule table, and ended without an error after 2 hours 7 minutes in all; the table it wrote equals
the one committed from the working tree (commit c94023f).

An earlier clean build, of commit e8c5b5b, whose ``signoff.csv`` still held release 2.0's figures, rebuilt the
same final DEF in 12 minutes and passed 28 checks, but its record check failed, as it must on a layout whose
figures differ from the committed ones:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 1092, recorded as 1096 (within 0.02)
           fail setup_slack_ns: 0.59449, recorded as 1.2788 (within 0.24)
