Release 1.2
===========

Release 1.2 is ``muscatine_bhs4`` with ``STREAM_STALLS`` at 0x001C and the register map revision in
``STATUS[31:24]`` (the interface specification, and the status chapter of the specification). It is built as the
ECO level ``muscatine_bhs4_eco1`` on the derivative's routed layout as the frozen flow builds it, the layout that
run ``trim_record`` judged (final DEF MD5 890a9948976715a0816b110ea41d7680). The frozen RTL, testbench, model
and flow scripts are unchanged. The change is ``eco/muscatine_bhs4_eco1/rtl.patch``, which make applies to a copy
of the sources under ``build/muscatine_bhs4_eco1/source``, and the patched testbench and unit bench are patches
beside it.

ECO stage
---------

The patched RTL is synthesized with the frozen synthesis script and settings: 54,236 cells against 54,228
(``build/muscatine_bhs4_eco1/synth``), and its netlist is proved equal to the patched RTL. The registers whose
fan-in the patch changes are listed in ``eco/muscatine_bhs4_eco1/changed_registers.txt``: ``reg_rdata[31:24]``,
``reg_rdata[15:0]`` and ``reg_error``, with the 17 new flops found by name. ``scripts/eco_cones.py`` walks back
from each of their data pins in the patched netlist to registers, macros, ports and constants. The cones hold
1,022 cells and reach 1,042 signals of the start layout. They are the whole read mux and access decode, as the
design review found, and two gates for the stall flop, whose only new load on ``sym_ready`` is the A_N input of
one nand2b.

``flow/muscatine_bhs4_eco1/patch.tcl`` then works on the routed start database:

* the cone cells are created under the prefix ``eco1_``, the 17 new flops as sdfrtp_1 under their register
  names, and the 25 changed start registers take their new data nets;
* the dead gates are swept from each old data net backwards, 1,079 cells (among them 307 ``rebuffer`` and 12
  ``load_slew`` cells of the start's repair);
* the new cells are placed with every start cell locked, and the start cells are checked not to have moved;
* the 17 flops get one clkbuf_8 of their own at their centroid, and a buffer each for reset and scan enable;
* the flops join clk_core chain 4 after the start flop nearest them on the arbiter's leaf, so that chain holds
  1,989 flops and the other clk_core chains 1,975;
* every start cell and untouched start net is marked to be left alone, so that the repair that follows changes
  only the new logic;
* the touched nets are routed again, with antenna repair, fill and the supply connection.

The derivative's ECO rounds then run as for the frozen level (``flow/lib/eco.tcl``), one repair round and one
antenna round, without the routed clock trim. The ECO does not use the library's ``hang_sinks``: the one new
clock buffer is placed and fed by the patch stage itself.

The stall flop, the counter and the counter's own logic (the saturating increment and the clear, 54 cells that
no start register's cone shares) stand beside the output arbiter's ``sym_valid`` register, where the pin's ready
arrives and where the arbiter's clock branch runs. The read mux stays with the registers, so each count bit
crosses the core once, to the mux, and the clear once, to the counter.

The new flops' clock comes from the arbiter's branch. From the leaf of ``sym_valid`` the patch stage walks up the
tree to the first net whose polarity is that of the leaf, and fails on a clock gate on the way, so the buffer
hangs on ``clock_branch_16_clock``, two inverter levels above the leaf, ungated. The stage sizes it from the
sinks' pin and wire load (about 100 fF, clkbuf_8). No start leaf takes a new load.

Placing the new cells
---------------------

Three placements of the cones were taken to routing, each judged at the router's first passes. The first two
ran on the derivative's first ECO round's database, which differs from the start only by the later antenna
rounds, and the third on the start. The figures are the patch stage's own log.

========================================================  ================  =========================
New cells at                                              global overflow   router markers
========================================================  ================  =========================
the mean of their neighbours, then legalized              6,129             17,711 after 1 pass, stop
the nearest swept place within 400 um                     3,650             0 after 15 passes
the place of an old gate on the same start signal         517               0 after 6 passes
========================================================  ================  =========================

Mean positions pile the read mux onto a few spots near (1,366, 580 um), and the legalizer packs them there, so
the router found more nets than tracks over 150 um. The swept cells' places come from the start's global
placement, whose spread was routable, so the cones take them. A cone cell that reads a start signal now takes the
free place of a swept gate on that same signal (471 cells), the counter's logic stands with its flops (54), and
the rest take the nearest free swept place within 150 um (82 found none and stay at their mean). Repair of the
new logic's drive then added 570 buffers, against 319 repair buffers swept with the old cones.

The first layouts kept 0.11 to 0.31 ns of setup slack at ss in the flow, on the read path from the bridge's
address register through the decode and the read mux to ``reg_rdata``, because the synthesized cones come
without the start's timing repair and the counter's mux gates had stood with the counter, so a read crossed the
core twice. With the read mux at the registers, and setup repaired to a margin of 0.3 ns on placement and again on
the routed wires, the flow reads +0.863 ns. The margin stays under the slack of the start paths through the nets
that the patch joins, so that repair leaves them alone. A first sign-off run on an earlier layout (``eco1_try``,
setup +0.172 ns at ss) ran before the patched testbench was in. Its bench, coverage, mutant, gate simulation,
power and IR checks failed on the locked testbench's reads of ``STATUS`` and 0x001C, as they must on the patched
RTL. It also found the stall gate on ``sym_ready`` ahead of its input buffer (electrical, port buffers), because
the port net carries an antenna diode beside the buffer. The stage now joins the port behind its buffer and fails if
it finds none.

Record run
----------

``signoff run --record`` (run ``eco1_record``) on the final DEF (MD5 50786729a6c9fdcb98e0558fca224fd3) passed
every check in 72 minutes on four threads, beside other work, and wrote the level's rows of ``signoff.csv``::

    PASS  frozen       7 of 7 items passed, 890 s
            note: placement: frozen.except allows 1079 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3977 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS muscatine_bhs4_eco1: 31 passed; not applicable: levels, faults, record

The frozen check found every start cell in its place except the 1,079 swept ones, and the clock tree unchanged
but for the 17 new sinks and their buffer. Its figures against the goals of the configuration:

==================  =========  =====  ====================================================================
Figure              Measured   Goal   Reason of the bound
==================  =========  =====  ====================================================================
``cells_added``     1,631      2,084  1,042 cells of the patch (cones, flops, buffers), at most one repair
                                      or antenna cell each on top
``cells_removed``   1,079      1,100  the start cells that only the changed registers' data pins used
``cells_moved``     0          0      every start cell locked
``nets_rerouted``   4,271      5,600  2,799 nets routed again by the patch stage, and as many again that the
                                      router moves beside them
==================  =========  =====  ====================================================================

Release run
-----------

``signoff run --release`` (run ``eco1_release``) on the same final DEF, rebuilt on another machine from commit
1735e76 (``make LEVEL=muscatine_bhs4 gds``, then ``make LEVEL=muscatine_bhs4_eco1 gds``; final DEF MD5s
890a9948976715a0816b110ea41d7680 for the start and 50786729a6c9fdcb98e0558fca224fd3 for the ECO), passed in 56
minutes on four threads, beside the clean build below; its largest process held 10.5 GB::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 556 s
    PASS  slack        45 of 45 items passed, 1015 s
    PASS  mutants      2 of 2 items passed, 3042 s
    PASS  drc          3 of 3 items passed, 3332 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS muscatine_bhs4_eco1: 32 passed; not applicable: levels, faults

The record check passed all 18 of its figures against ``signoff.csv``, and every figure of the report equalled
the record run's: setup +1.148, +3.036 and +3.805 ns at ss, tt and ff, hold +0.509, +0.228 and +0.116 ns, shift
setup +10.227 ns, clock slew 145 ps, power 168.8 mW, IR drop 0.247%, utilization 50.5%, 1,631 cells added, 1,079
removed, 0 moved and 4,271 nets routed again. ``signoff/pending`` held one row, under the project's own key
``clock_targets``, which the sign-off command does not judge. The configuration lists no ``[[fault]]``, so the
faults check had nothing to plant.

At a release the mutant check counts the design's own bench alone. It caught 28 of 30 mutants (93.3%) and 19 of
20 in the control logic (95%), against 85% and 70%. The survivors are mutants 26 and 91 (the lane clock gates'
``pipe_busy`` and ``frame``), which only the clock gate checks of the second bench catch, and mutant 29 (the
arbiter's ``queue_tag`` bit 1), whose equivalence proof ran out of time, as in the record run.

Clean build
-----------

``make signoff`` ran once on a fresh clone of 1735e76, with an empty ``HOME`` and ``build/`` a link to an empty
folder. It rebuilt the three levels, the ECO level from the derivative's routed database, with their pictures,
hand-off views and read-back, whole sign-off runs, own checks and skew schedule tables. All three final DEFs came
out byte-identical to the judged ones (released level b574d1108e4e29d15295891c9dc64abe, derivative
890a9948976715a0816b110ea41d7680, ECO level 50786729a6c9fdcb98e0558fca224fd3), and the clone's work tree stayed
clean, so the regenerated pictures and skew schedule tables equal the committed ones. The sign-off command
ended with::

    SIGNOFF PASS muscatine_bhs: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS muscatine_bhs4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS muscatine_bhs4_eco1: 31 passed; not applicable: lock, levels, faults

The lock check had nothing to compare in a clone that lies outside the project's checkout. Every figure of the
ECO level's run equalled the record run's, mutants included (96.7% and 100% with both benches), and its own
checks passed with their failing cases: clock targets (latest sink 3.660 ns, skew 0.520 ns, hold buffers 1.51%),
floorplan and scan, scan shift, four-state, lane checks and hand-off read-back. The whole target took 3 hours 4
minutes on four threads a tool, with the release run above beside it for an hour; the machine's memory in use
peaked at 40 GB of 47 while three sign-off runs overlapped, and the largest process held 10.6 GB. The derivative's
and the ECO level's whole runs waited for each other, as the target now makes them.

Before and after
----------------

Start is the derivative's layout of run ``trim_record``: its setup and hold by corner come from a timing-only
sign-off run of the same final DEF in this build (``--only timing``), its clock figures from ``make
LEVEL=muscatine_bhs4 clock-targets``. Release 1.2 is run ``eco1_record`` and ``make LEVEL=muscatine_bhs4_eco1
clock-targets`` and ``scan-shift``.

=========================================  ==================  ==================
Figure                                     Start               Release 1.2
=========================================  ==================  ==================
setup, func, ss / tt / ff                  +1.255 / +3.088 /   +1.148 / +3.036 /
                                           +3.825 ns           +3.805 ns
hold, func, ss / tt / ff                   +0.529 / +0.239 /   +0.509 / +0.228 /
                                           +0.116 ns           +0.116 ns
setup, shift, ss                           +10.239 ns          +10.227 ns
sym_ready path (worst setup at ss)         +1.255 ns           +1.148 ns
clock slew at tt                           145 ps              145 ps
skew among flops without an offset         0.500 ns            0.520 ns
latest clk_core sink                       3.620 ns            3.660 ns
bank / shadow / lane-buffer off the mean   30 / 100 / 80 ps    66 / 114 / 94 ps
hold buffers                               1.52%               1.51%
utilization                                50.4%               50.5%
power, workload at tt                      168.6 mW            168.8 mW
IR drop, strap ends                        0.247%              0.247%
clk_core scan chains                       4 x 1,975, 1,972    4 x 1,975, 1,989
=========================================  ==================  ==================

The ``sym_ready`` path still sets the worst setup slack and lost 107 ps. Its input buffer now drives the stall
gate as well (34.8 fF against 29.2 fF, 31 ps), the register whose clock the port delay counts from arrives 21 ps
later, and the rest comes from the rerouted net beside the arbiter. The next path is the read path into
``reg_rdata`` at +1.192 ns. The whole clk_core tree arrives about 25 ps later than on the start: the router
rerouted 14 start clock nets beside the signal nets that it routed again, ``clock_trunk_west_clock`` among them,
although none of them gained or lost a pin. The shadow registers therefore lie 114 ps from the flops' mean,
within the 150 ps limit but over the 100 ps aim, which stands in ``signoff/pending``. The new flops' own leaf
keeps the clock slew of the start, whose worst pin is still the arbiter's leaf at 145 ps.

Own checks on the release 1.2 layout
------------------------------------

All passed on the final layout of run ``eco1_record``, each with its failing cases:

- ``clock-targets``: latest sink 3.660 ns, skew 0.520 ns, groups 66, 114 and 94 ps off, hold buffers 1.51%.
- ``check-floorplan``: outline, keep-outs, pin sides, macro rows, chains (clk_core chain 4 holds 1,989 flops),
  routing layers and feed points, checked on the final DEF against the start's floorplan.
- ``scan-shift``: every chain shifted through, lengths as listed.
- ``xcheck``: no control output unknown after reset, on the patched RTL.
- ``lane-checks``: every run of the patched bench with the lane and clock gate checks bound in.
- ``stream-stalls-case`` and ``units``: the patched bench and unit bench fail each damaged copy for its reason.
- ``skew-schedule``: the table of the release 1.2 layout, in the skew schedule chapter.
- ``handoff``: the views under ``muscatine_bhs4``, read back in fresh sessions.
