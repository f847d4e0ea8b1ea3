Revision B layouts
==================

Revision B (``muscatine_bhs4b``) was placed once from the RTL of commit e5a5e1a, whose clock gates are those of the
power chapter, and its clock step was then run seven times on that placement before one layout was taken for
sign-off. Placement gave a worst setup slack of +0.83 ns at ss on ideal clocks, the same with and without the 684
spare cells. Every figure below is read at the clock stage on placed wires (``4_cts_skew.txt``, skew over the
clk_core flops without an offset), or on the routed database before and after the routed trim
(``7_1_eco_clock_trim.txt``).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Run
     - Clock step
     - Skew at the clock stage
     - Outcome
   * - A
     - Each FIFO word gate and descriptor entry gate drives its flops alone; leaves and groups sized to their load;
       spares on their nearest ungated leaf
     - 0.766 ns
     - Routed 0.931 ns, 0.645 ns expected after the trim. Power 129.85 mW. The sign-off command's clock check
       failed the clock slew at tt (722 ps at ``g_beam[0].u_fifo.sample_memory[9][7]``, 3,944 of 13,685 clock
       pins over 150 ps), and its electrical check 51 clock pins over 0.75 ns at ss (up to 1.21 ns)
   * - B
     - As A, with the tree builder also building the nets below the word and entry gates
     - \-
     - The builder put up to three levels below each gate, and the word flops came 1.03 ns after the ungated
       clk_chan flops (spread 1.89 ns). The ECO round stopped on the dont_touch entry tap (ODB-0370)
   * - C
     - As A, a gate with a slow edge handing the far half of its flops to a copy of itself
     - 2.303 ns
     - 432 word gate copies and 192 entry gate copies, which loaded the entry tap: entry flops 1.61 ns late
   * - D
     - A clock buffer at the centre of each gate's flops; spares hung on the leaf or branch net nearest the
       flops' mean; two small buffers allowed behind a port gate
     - 1.486 ns
     - Routed 1.675 ns, 1.061 ns expected after the trim. Late leaves were hung on other leaves' nets and split
       again, up to +1.1 ns
   * - E
     - As D, leaves sized for 0.13 ns and groups left at clkinv_16, the entry tap fed from the quadrant inverter
     - 2.913 ns
     - Not routed
   * - F
     - As D, leaves, hung buffers and split copies kept out of the nets that feed a hung buffer
     - 1.622 ns
     - Not routed
   * - G
     - The buffers of D, and otherwise as A
     - 0.583 ns
     - Routed 0.536 ns, 0.498 ns expected after the trim. Taken for sign-off

Run G is commit 98f2b7e's clock step. The buffers behind the gates end the slow clock edges of run A, and the
spares' own placement on their nearest leaf keeps the skew of run A. Runs D to F show that the late leaves of the
clock step must not be hung anew on leaf nets, but they changed more than one thing at a time, so the spares'
branch nets and the two small buffers behind a port gate are not told apart as the cause.

Run G
-----

The flow's own timing of the final database (``7_eco_corners.txt``): setup +0.791 ns at ss, hold +0.534 ns at ss
and +0.127 ns at ff, in the functional mode. The final DEF's MD5 is 72b2de2273390113b35ebc376247b75d. The sign-off
run on it is recorded in ``release_2_0.rst``.

The clk_chan word flops come 0.19 ns after the ungated clk_chan flops at the clock stage: 74 of the 160 word gates
were hung on earlier nets one at a time, where that brought their words nearer and widened no spread, and the
words' mean stayed at 3.745 ns against 3.552 ns. The descriptor entry flops, on their own tap, came +0.105 ns from
the flops' mean (+0.034 to +0.207 ns).

Antenna rounds
--------------

The level runs four antenna rounds after the repair round, as the derivative did. In run G the repair round left
seven pins over their ratio as sign-off reads them, and the first antenna round one:

.. code-block:: text

   clk_chan u_chan_clock_mux.u_mux/A0 6508.43 2773.88
   net11772 u_context_engine._4665_/A1 3540.93 3486.68
   ...
   antenna_check: 7 pins over their ratio, listed in build/muscatine_bhs4b/pnr/7_1_eco_antenna.txt
   antenna_check: 1 pins over their ratio, listed in build/muscatine_bhs4b/pnr/7_2_eco_antenna.txt
   antenna_check: 0 pins over their ratio, listed in build/muscatine_bhs4b/pnr/7_3_eco_antenna.txt

The worst is the clk_chan port's net to its clock mux, which the tree builder moves to the middle of the clk_chan
tree, far from the west edge. The round puts a buffer beside the port, and the next round cures the wire that is
left between that buffer and the mux. The other pins are nets into the context engine that the repair lengthened,
cured by diodes. The rounds after the third find nothing on this layout. They stay, since each costs about three
minutes and an earlier placement of the derivative needed the fourth.

Layout with release 1.2's pins
------------------------------

Revision B was placed a second time after two changes: the RTL of commit c1d842a (each FIFO word and descriptor
queue entry a register of its own generate block, for the rtl check) and the floorplan of commit f2a875c, which
draws every signal pin at release 1.2's shape from ``flow/muscatine_bhs4b/pins.tsv`` in place of placing the
pins by edge. Placement gave a worst setup slack of +0.74 ns at ss on ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 36

   * - Run
     - Clock step
     - Skew at the clock stage
     - Outcome
   * - H
     - Run G's clock step on the new placement (commit f2a875c)
     - 7.764 ns
     - The entry tap was fed from ``clock_tap_3_delay_2``, a delay cell behind the quadrant's inverting tap and
       now the nearest candidate, so the 1,216 entry flops took the falling edge, 6 ns late. Routed with setup
       -1.33 ns at ss; not used
   * - I
     - As H, the entry tap fed only from a net of the root's polarity (commit c0fb8e9)
     - 0.823 ns
     - Entry flops +0.164 ns from the flops' mean. Routed with setup +1.048 ns at ss. Its routed rounds are runs J to M

Run I's routed trim (commits c7e7513 and 8100466) now reaches the port gates, the schedule buffers and the
shadow groups' hung buffers, and splits leaves of flops with a slow routed edge. Before it the routed flops
spread 0.692 ns, the bank macro pins lay up to 0.25 ns from the flops' mean, a shadow group of 14 flops behind
``skew_9`` +0.308 ns and one of three behind a hung buffer +0.233 ns. The trim dropped ``skew_1``, ``skew_3``,
``skew_9`` and that hung buffer, added delay cells ahead of three port gates and split one FIFO word leaf
(0.394 ns of slew at ss). The project's clock targets check on the first ECO round's routed parasitics:

.. code-block:: text

   clock_targets: insertion delay 3.970 ns at g_lane[0].u_buffer.after_reset1$_DFF_PP1_/CLK, limit 4.0 ns, 10013 sinks, ok
   clock_targets: skew 0.500 ns over 9741 flops without an offset (3.470 to 3.970 ns, mean 3.741), limit 0.6 ns, ok
   clock_targets: offset u_context_engine.g_bank*.u_macro: plan +0.000 ns, achieved +0.002 ns (-0.091 to +0.059) over 8 sinks, off by 0.091 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_lane.shadow_data_q*: plan +0.000 ns, achieved +0.006 ns (-0.091 to +0.139) over 256 sinks, off by 0.139 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_buffer.u_macro: plan +0.000 ns, achieved -0.019 ns (-0.041 to +0.009) over 8 sinks, off by 0.041 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: PASS

The same trim on run G's routed database (the layout of commit 98f2b7e, not released) gave bank macro pins -0.057
to +0.033 ns and lane-buffer macro pins -0.027 to +0.103 ns, against -0.247 and +0.157 ns before.

Runs J to M, the routed rounds on run I
---------------------------------------

The whole sign-off run of run I's first final layout (commit 8100466, DEF MD5 5ac6ebfac2b19d58931515237ff4db61,
a ``--record`` run whose figures were later written over) failed the clock slew at tt at one pin (262 ps) and the
slew at ss at 14 pins (0.868 ns against 0.75 ns): the routed split of the slow FIFO word leaf had sent a router's
antenna load cell and a flop 1,000 um apart to one copy, whose input then lay 1,450 um from the word gate. The
ECO rounds were then changed and run again on the same routed database of run I:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Routed rounds
     - Outcome
   * - J
     - The split takes the flops' clock pins alone, and a moved buffer gets clkbuf_16 repeaters every 600 um
       (commit c2cef6d)
     - The word's pins 0.153 ns at ss on the flow's extraction; clock targets pass. Sign-off (run ``record``):
       27 checks pass; clock slew at tt 150.53 ps at 7 shadow register pins, and 7 pins over 0.75 ns at ss,
       worst 0.812 ns at ``clock_branch_24_split50/A``, a branch copy that the clock step had put 1,690 um from
       its quadrant tap (0.73 ns on the flow's extraction). Taken as the layout of the head
   * - K
     - As J, and every tree cell over 600 um from its driver on a net over 0.6 ns at ss fed through repeaters
       (one every 600 um) in the first round
     - Three cells fed; the cells behind them came up to 0.3 ns late and the trim expected skew 0.768 ns. Not
       routed on
   * - L
     - As K with one repeater halfway, then the far cell moved halfway instead, from 600 um and then from
       1,200 um only; the trim's choice no longer sizes a cell that a drop takes away
     - The tap's net got faster and moved the flops' mean by 35 to 47 ps, so shadow registers sat 0.207 to
       0.214 ns off their plan on the routed round. Sizing the late shadow leaves within their inverters gave
       nothing on placed wires
   * - M
     - J's first round, and in the last round only moves on routed wires: the far branch copy halfway, and each
       hung buffer whose flops see over 0.215 ns at ss halfway to its flops (no trim)
     - Skew 0.660 ns and bank macro pins 0.193 ns early, on the flow's extraction. The first try of this round
       left placement estimates loaded, and the repair that followed sized 11,098 cells anew and removed 2,371
       buffers

Run J stands: neither the long tap net nor the late shadow leaves could be mended by moves after routing without
moving one quadrant's tree, which the routed trim then does not bring back within the group limits. The cause is
the clock step's split of slow leaves, which hands the far half of a branch's loads to a copy at their centre
however far that is from the branch's own driver, and the hung buffers of the trim, which stand at their feed's
driver. Both are for the clock step of the next layout.

The flow's own timing of run J's final database (``7_eco_corners.txt``): setup +0.799 ns at ss, hold +0.426 ns at
ss and +0.100 ns at ff in the functional mode, shift mode +10.756 ns and +0.100 ns. The repair round left four
antenna pins as sign-off reads them, the first antenna round one and the second none. The final DEF's MD5 is
8b5a4619675dea34dca7e17dc63019f7. The project's clock targets check on it:

.. code-block:: text

   clock_targets: insertion delay 3.970 ns at g_lane[0].u_buffer.after_reset1$_DFF_PP1_/CLK, limit 4.0 ns, 10013 sinks, ok
   clock_targets: skew 0.500 ns over 9741 flops without an offset (3.470 to 3.970 ns, mean 3.741), limit 0.6 ns, ok
   clock_targets: offset u_context_engine.g_bank*.u_macro: plan +0.000 ns, achieved +0.000 ns (-0.091 to +0.059) over 8 sinks, off by 0.091 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_lane.shadow_data_q*: plan +0.000 ns, achieved +0.004 ns (-0.091 to +0.139) over 256 sinks, off by 0.139 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_buffer.u_macro: plan +0.000 ns, achieved -0.020 ns (-0.041 to +0.019) over 8 sinks, off by 0.041 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: hold buffers 2.46% of standard-cell area (3174 named hold*, 171 other delay cells, 19545 of 793719 um2), limit 8%, ok
   clock_targets: PASS

Runs N to R, the clock step and routed trim of commit dd7c473
-------------------------------------------------------------

These runs follow the cause that runs K to M found, in the clock step and the routed trim rather than after
routing. The placement is run I's: on a new machine ``make gds`` of commit 42c0b47, from an empty build folder,
gave run J's final DEF byte for byte (MD5 8b5a4619675dea34dca7e17dc63019f7) in 31 minutes, and each run below
starts from that placement (runs N to R) or from run N's routed database (runs O to R, which change only the
routed trim). Figures are the project's clock targets check and the flow's own extraction at ss
(``7_eco_slow.spef``); on run J that extraction read 0.231 ns at the shadow register pins that sign-off read at
150.53 ps at tt.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Outcome
   * - N
     - The clock step's split copy stands at its far sinks' centre, but no farther than 300 um from the cell it
       copies; the routed trim moves a hung buffer halfway to its flops above 0.16 ns of placed slew at ss (was
       0.19 ns)
     - Skew at the clock stage 0.752 ns (run J 0.823 ns); ``clock_branch_24`` was no longer split. Clock
       targets pass (insertion 4.000 ns, skew 0.520 ns, groups within 112 ps). Sign-off's electrical, slack and
       clocks checks on it (``--only``): no pin over 0.75 ns at ss, setup +1.277 ns, hold +0.092 ns, but 64
       clock pins over 150 ps at tt, worst 258.56 ps: a hung shadow buffer at its feed's driver, 400 um from its
       three flops, that the trim of schedule buffers had sized down to clkbuf_4 for 0.09 ns of delay
   * - O
     - As N, and the trim of macro pins and schedule buffers takes no size and no drop that leaves the loads over
       0.16 ns of placed slew and slower than before
     - A shadow group 0.368 ns late had moved from its schedule buffer to a hung buffer at +0.331 ns, and the
       drop of that buffer was now refused: shadow registers 0.320 ns off their plan, insertion 4.060 ns
   * - P
     - As O with drops free again
     - Clock targets pass (shadow registers 130 ps), but 40 flop clock pins over 0.22 ns at ss, worst 0.270 ns:
       a dropped hung buffer had put its group on another hung buffer's net, 15 flops 480 um from that buffer
   * - Q
     - As O, and no group hangs behind another group's buffer, hung or scheduled
     - Flop clock pins at most 0.216 ns at ss; the group of run O again 0.331 ns late on a hung buffer
       (insertion 4.070 ns). The same with a limit of 0.14 ns in place of 0.16 ns changed the late leaves' hangs
       and gave skew 0.680 ns
   * - R
     - As Q, and a group on a schedule buffer keeps that buffer unless a move gains 0.05 ns, since the trim can
       then drop the delay cell ahead of it
     - Clock targets pass, flop clock pins at most 0.216 ns at ss; sign-off's electrical and clocks checks on
       it (``--only``) pass both slew items. Taken as the layout of the head

Run R is the clock step and trim of commit dd7c473. The routed trim expected skew 0.495 ns and every scheduled
group within 0.118 ns of its plan; the repair round left two antenna pins as sign-off reads them, the first
and second antenna rounds two and one, the third none. One of them was the net from the ``clk_chan`` pin to its
clock mux, whose antenna buffer made clk_chan 0.46 ns later than on run J (mean 4.303 ns at ss by the hand-off
read-back), as a trace of the clock path on placed wires of both final DEFs showed. The flow's own timing of its final database: setup +1.274 ns at
ss, hold +0.113 ns at ff in the functional mode, shift mode +10.842 ns and +0.113 ns. The final DEF's MD5 is
c1fb67a22415689cf30ebdfaf74b0892. The project's clock targets check on it:

.. code-block:: text

   clock_targets: insertion delay 4.000 ns at g_lane[0].u_buffer.after_reset0$_DFF_PP1_/CLK, limit 4.0 ns, 10013 sinks, ok
   clock_targets: skew 0.520 ns over 9741 flops without an offset (3.480 to 4.000 ns, mean 3.740), limit 0.6 ns, ok
   clock_targets: offset u_context_engine.g_bank*.u_macro: plan +0.000 ns, achieved +0.019 ns (-0.050 to +0.100) over 8 sinks, off by 0.100 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_lane.shadow_data_q*: plan +0.000 ns, achieved -0.013 ns (-0.110 to +0.140) over 256 sinks, off by 0.140 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_buffer.u_macro: plan +0.000 ns, achieved -0.010 ns (-0.110 to +0.110) over 8 sinks, off by 0.110 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: hold buffers 2.26% of standard-cell area (3055 named hold*, 124 other delay cells, 17903 of 791590 um2), limit 8%, ok
   clock_targets: PASS

The latest sink sits exactly at the 4.0 ns insertion limit (the check reads it as no later than the limit), and the
shadow registers keep 140 ps of the 150 ps group limit, so the margin aim of 100 ps is not met.

Runs S to U, the layout of the mended RTL
-----------------------------------------

The RTL of commit c8e5a97 adds a discard state to each beam FIFO's write side, loads the head's tag only with a
start of block, registers the STATUS lit mask at edge H+1 and holds the reset synchronizers' clears off in shift
mode. Synthesis gave 50,399 cells (run R's 50,266): two flops more in each beam FIFO and eight fewer in the
scheduler. On a new machine ``make gds`` of commit 63fb098 first rebuilt run R's final DEF byte for byte
(c1fb67a22415689cf30ebdfaf74b0892) in 12 minutes. Runs S to U were then built from an empty build folder with the
new RTL, and each later run redid the routed rounds from run S's routed database. Figures are the project's clock
targets check and sign-off's electrical, slack and clocks checks (``--only``).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Outcome
   * - S
     - The flow of run R on the new RTL (final DEF MD5 7999f92ca93e0c102acc18c35ac53a64)
     - Latest clk_core sink 4.010 ns, over the 4.0 ns limit, at a spare flop; 5 pins over 0.75 ns at ss, worst
       ``clock_branch_16/A`` at 0.754 ns. The routed trim had taken quadrant tap ``clock_tap_1`` from clkinv_16
       to clkinv_8, with one delay cell less, for 5 ps on placed wires; routed, its branch buffers saw 0.70 ns
   * - T
     - As S, and the trim takes no size of a lane gate or quadrant tap that brings its loads over 0.16 ns of
       placed slew and slower than its own size does (7e7504618d6c26c4309f5d646bbbe10c)
     - ``clock_tap_1`` kept clkinv_16. Latest sink 4.040 ns, shadow registers and lane-buffer macros 155 ps off
       their plan. The late sinks hang below ``clock_branch_30``, whose net carries its four groups and ten
       late-leaf buffers hung from it, the farthest 1,108 um away: 0.59 ns at ss routed, and the leaves of its
       own groups up to 0.33 ns after the flops' mean
   * - U
     - As T, and the trim hands the far half of a branch cell's loads to a copy of the cell, fed from the same net
       and placed at their centre but within 300 um of the cell, where the branch net's routed slew exceeds
       0.50 ns at ss (f5b59a132a77108de2f75efa45f8177c)
     - ``clock_branch_16`` (15 loads, 0.530 ns) and ``clock_branch_30`` (13 loads, 0.585 ns) split. Clock targets
       pass, with 20 ps under the insertion limit. Electrical, slack and clocks pass: no pin over 0.75 ns at ss,
       setup +0.594 ns, hold +0.122 ns. Taken as the layout of the head

Run U is the clock step and trim of commit ef6ad84. The routed trim expected skew 0.451 ns and every scheduled group
within 0.124 ns of its plan. The flow's own timing of its final database: setup +0.586 ns at ss, hold +0.135 ns at
ff in the functional mode, shift mode +10.611 ns and +0.135 ns. The worst setup path that sign-off read runs from the
``sym_ready`` port through a hold delay cell on its net to the arbiter's ``sym_data`` flops, where run R kept
+1.279 ns. The project's clock targets check on it:

.. code-block:: text

   clock_targets: insertion delay 3.980 ns at u_context_engine.bank_select_q[2]$_DFFE_PP0P_/CLK, limit 4.0 ns, 10005 sinks, ok
   clock_targets: skew 0.470 ns over 9733 flops without an offset (3.510 to 3.980 ns, mean 3.762), limit 0.6 ns, ok
   clock_targets: offset u_context_engine.g_bank*.u_macro: plan +0.000 ns, achieved +0.024 ns (-0.032 to +0.118) over 8 sinks, off by 0.118 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_lane.shadow_data_q*: plan +0.000 ns, achieved +0.002 ns (-0.102 to +0.148) over 256 sinks, off by 0.148 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: offset g_lane*.u_buffer.u_macro: plan +0.000 ns, achieved +0.020 ns (-0.082 to +0.118) over 8 sinks, off by 0.118 ns, limits 0.150 and 2.0 ns, ok
   clock_targets: hold buffers 1.93% of standard-cell area (2704 named hold*, 72 other delay cells, 15328 of 793544 um2), limit 8%, ok
   clock_targets: PASS

The shadow registers keep 148 ps of the 150 ps group limit, 8 ps less than on run R, and the 100 ps margin aim is
still not met. Runs S and T are not kept: their flow is commit c8e5a97's and a working copy between it and
ef6ad84.
