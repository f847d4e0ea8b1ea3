Mutants of the lane clock gates
===============================

The derivative's whole sign-off run ``derivative`` left mutants 26 and 91 of its draw standing. Both act only on
lane 3's clock gate: mutant 26 keeps ``pipe_busy`` high, so the gate never closes, and mutant 91 drops the
reset of the ``frame`` pipeline, whose valid and cut bits then hold the gate open in reset. No port shows either.
The lane clocks section of the hop chapter now gives the drain bound (DELAY + 9 cycles after a lane goes dark)
and states that every gate is closed in reset, and the verification chapter gives the reasoning for mutant 91.

Checks bound into the design cannot go into the design's own bench, whose design check fails on a bind::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/bhs_clock_gate_checks.sv:94 bind muscatine_bhs

They run instead as a second bench of the sign-off configuration, the same testbench with the check file added.

The first version bound one checker into the top, on the nets ``lane_lit`` and ``lane_clock_enable``, with
immediate assertions. Its mutants-only run (``mut3a``, four lanes, 476 s) still left both standing::

    note: survivor 26 (all): rtl/bhs_lane.sv:505: g_lane[3].u_lane.delay_valid[6] stuck at 1 in '|delay_valid' ...
    note: survivor 91 (control): rtl/bhs_lane.sv:441: g_lane[3].u_lane.frame is never reset

The sign-off command builds its benches without ``--assert``, so the assertions never acted, and its mutant
runs simulate the design flattened, where only ports and cell instances keep their names. The undeclared nets
of the bind then became implicit one-bit wires, and the checker saw one lane. The reset check was rewritten with
``$error``, bound into the gate cells (enable at the ``GATE`` pin) with the reset taken at the ``rst_core_n``
port, and the dark-lane check, which needs ``lane_lit``, moved to the lane checks. Mutant 91 flips a single valid
or cut bit, which the open gate clears at the first edge in reset, so the reset check judges the first edge after
the reset is asserted rather than the second.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 20 24

   * - Run
     - Level
     - All modules
     - Control logic
     - Survivors
   * - ``derivative`` (whole run)
     - four lanes
     - 29 of 30
     - 19 of 20
     - 26, 91
   * - ``mut3a``
     - four lanes
     - 28 of 30
     - 19 of 20
     - 26, 29, 91
   * - ``ci3``
     - four lanes
     - 29 of 30
     - 20 of 20
     - 29
   * - ``ci3``
     - three lanes
     - 29 of 30 (29 by the own bench)
     - 19 of 20 (19 by the own bench)
     - 29, 111

Run ``ci3`` was ``signoff run --only lock,design,bench,coverage,mutants`` on each level, on 4 threads. At four
lanes it passed design, bench (162 s), coverage (99.656% of lines, 99.281% of branches, 180 s) and mutants
(523 s). Mutant 29's proof did not finish in it, as in run ``closure``. The lock check was not applicable,
because the worktree had no copy of the locked files beside it. At three lanes design, bench (172 s),
coverage (99.656% and 99.281%, 178 s) and mutants (536 s) passed, with mutants 29 and 111 standing as in run
``closure``. The new RTL copies were run through ``tests/lane_checks.sh``, which builds with assertions and binds both check
files:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Copy
     - Lanes
     - Outcome
   * - none
     - 3 and 4
     - every run passes; longest drain 17 of 17 cycles at four lanes (``cuts``), 8 of 16 at three
   * - ``lane_gate_stays_open.sed``
     - 4
     - ``hops``, ``cuts`` and ``contexts`` fail: "clock gate still enabled 17 cycles after the lane went dark"
   * - ``lane_frame_unreset.sed``
     - 3 and 4
     - ``resets``, ``reset_sweep`` and ``reset_random`` fail: "clock gate enabled while the core domain is in
       reset"
   * - ``lane_gate_never_closes.sed``
     - 3 and 4
     - all twelve runs fail on the reset rule, with the first version of the checks only

The four-lane pass, the four-lane run of the frame copy and the never-closes copy were run on the first version
of the checks, and the whole ``make lane-checks-case`` was not run.
