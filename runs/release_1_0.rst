Release 1.0
===========

Release 1.0 is commit e709b1e. Its layout is the one built from commit 6a765a5 and judged by run ``closure``
(``closure_signoff.rst``); no later commit changes an input of the layout.

Release run
-----------

``signoff run --release`` judged that layout with every check and the release bars, with nothing on the
pending list, and passed in 29 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        18 of 18 items passed, 1049 s
    PASS  coverage     3 of 3 items passed, 1207 s
    PASS  gatesim      24 of 24 items passed, 1294 s
    PASS  drc          3 of 3 items passed, 1699 s
    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS muscatine_bhs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The other 21 checks passed as in run ``closure``, and every figure lay within 2% of ``signoff.csv``.

Clean build
-----------

``make signoff`` ran once on a fresh clone of e709b1e, with an empty ``HOME`` and nothing but the README's
steps. It rebuilt synthesis, every layout stage and the GDS in about six minutes, with a final DEF
byte-identical to the one that runs ``closure`` and ``release`` judged, and pictures and a skew schedule table
identical to the committed ones. Then it wrote and read back the hand-off views, ran the whole sign-off and the
own checks. The sign-off command ended with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS muscatine_bhs: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks passed, and each of their bad inputs failed as it must: the four-state check, the scan shift
through all eight chains, the clock targets (clk_core insertion delay 3.630 ns at its latest sink), the lane
checks, the hand-off read-back (10 views and sessions, 0 names not found, 0 unconstrained endpoints), the
floorplan check and the skew schedule table. The whole target took 50 minutes on four threads, with nothing
else of weight on the machine for most of it.

Figures against the targets
---------------------------

=====================================  ========================  ==============================
Target                                 Limit                     Release 1.0 (run)
=====================================  ========================  ==============================
setup slack, ss, func / shift          >= 0                      +0.320 / +10.71 ns (closure)
hold slack, ss / ff                    >= 0                      +0.562 / +0.132 ns (closure)
clk_core insertion delay, latest sink  <= 4.0 ns (3.8 ns aimed)  3.630 ns (make checks)
skew among flops without an offset     <= 0.6 ns                 0.210 ns (make checks)
hold buffers                           < 8% of cell area         1.08% (make checks)
die area                               <= 4,768,000 um2          4,767,773 um2 (closure)
throughput                             >= 242 Msample/s          242 Msample/s (closure)
block time                             66 cycles                 66 cycles (closure)
static IR drop                         <= 3%                     0.046% (closure)
coverage, lines / branches             >= 90%                    99.7% / 99.3% (closure)
mutants, all / control                 >= 85% / >= 70%           96.7% / 95% (closure, release)
DRC, LVS, antennas, router markers     none                      0, clean, 0, 0 (closure)
longest scan chain                     balanced by domain        1,753 flops (make checks)
=====================================  ========================  ==============================

Not run, or resting on an estimate
----------------------------------

- The SRAM macros have a typical Liberty view only. Every slack through a macro, the block's timing views, the
  power (60.6 mW of the 143.0 mW in the SRAMs) and the IR drop rest on that view with a 10% derate, or on 5 mW
  a macro where the view gives nothing.
- The IR drop is static, with every met5 strap fed as an ideal supply; the chip's own feed points were not
  analysed.
- Metastability is not simulated, and the guard edge was measured without a late synchronizer resolution.
- Mutant 29 (the arbiter's ``queue_tag`` write) survived in runs ``closure`` and ``release`` because its
  equivalence proof did not finish with other work on the machine; run ``final`` proved it equivalent. Mutant
  111 (``previous_block_open``) survived, and the specification's context chapter shows why no test reaches it.
- The scan patterns themselves are not generated here: the chains are shifted through, but no ATPG run gives a
  fault coverage, and the SRAM arrays need a memory test of their own.
- The Murphi models of the context protocol (``make model``) ran on the release commit and passed: 5,251,896
  states of the message model in 64 s and 2,353,437 states of the cycle model in 96 s. They stop at two lanes
  with hops and AHB.
