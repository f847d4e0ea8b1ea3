# Muscatine-BHS

Muscatine-BHS is the uplink beam-hopping scheduler, sample switch and dechirp bank of a multibeam
satellite IoT payload ASIC, built in sky130hd as one flat block at 83.3 MHz. Eight beam ports from the
channelizer feed small asynchronous FIFOs. A hop plan, written over AHB-Lite, lights up to `LANES` beams in
each dwell, and the sample switch steers each lit beam onto a dechirp lane of its own. A lane multiplies the
samples by a downchirp from its phase-and-rate accumulator, requantizes to 8-bit I/Q and collects whole
symbols in a 512x32 lane buffer. Complete symbols leave on a 64-bit valid/ready stream. Packet state is saved
to and restored from two context banks, so bursts continue across hops.

The same RTL is built at two levels. The design description of each level sets the lane count.

| Level | Lanes | SRAM macros | Throughput | Die | Status |
|---|---|---|---|---|---|
| `muscatine_bhs` (release 1.0) | 3 | 7 | 242 Msample/s | 2,738.84 x 1,740.80 um | signed off |
| `muscatine_bhs4` (release 1.1) | 4 | 8 | 323 Msample/s | 2,893.86 x 1,939.36 um | signed off |

<img src="doc/images/muscatine_bhs/layout.png" alt="layout of release 1.0" width="400"> <img src="doc/images/muscatine_bhs4/layout.png" alt="layout of the four-lane derivative" width="420">

The specification is `doc/specification.rst` with its chapters, the ports and registers are in
`doc/interface.rst`, the hand-off to chip integration is `doc/integration.rst`, the skew schedule is
`doc/skew_schedule.rst`, and the review of the plan is `doc/design_review.rst`. The tools that build the block,
with their versions, are in `tools/README.rst`.

## Release 1.0, muscatine_bhs

The RTL is frozen at commit 2c322c4; since then only the define that sets the lane count was added, which leaves
the three-lane netlist unchanged. The layout was built from commit 6a765a5. Rebuilt from commits c184096, 198a2ee and
5747e7f, after the flow was split into levels, it gave the same synthesized netlist, the same final
netlist and a final DEF with the release's MD5 (b574d1108e4e29d15295891c9dc64abe), and a GDS whose layout
`strmcmp` finds identical (`runs/derivative_signoff.rst`). The figures below come from the runs named in the
last column: `closure` is the whole sign-off run of
that layout (`runs/closure_signoff.rst`, recorded in `runs/signoff.csv`), `make checks` and `make handoff` are
the project's own checks on the same layout. `runs/` keeps the table of runs and a record of each run that
decided something.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty (func / shift) | >= 0 | +0.320 ns / +10.71 ns | closure |
| Hold, ss and ff, 50 ps uncertainty (func, worst at ff) | >= 0 | +0.562 ns (ss), +0.132 ns (ff) | closure |
| Port budgets, drivers, loads, derates | as specified | sdc, constrained, exceptions pass | closure |
| clk_core insertion delay, with offsets | <= 4.0 ns (3.8 ns aimed) | 3.630 ns worst, 3.496 ns mean | make checks |
| Skew among clk_core flops without an offset | <= 0.6 ns | 0.210 ns | make checks |
| Scheduled offsets against plan / largest | <= 150 ps / <= 2.0 ns | both planned at 0; worst pin 126 ps off | make checks |
| Hold buffers | < 8% of cell area | 1.08% | make checks |
| Die area (locked goal) | <= 4,768,000 um2 | 4,767,773 um2 (2,738.84 x 1,740.80 um, fixed) | closure |
| Utilization | 48% at the floorplan | 47.9% (floorplan), 50.4% (final) | check-floorplan, closure |
| Static IR drop, VPWR and VGND, 5 mW a macro | <= 3% (block's share 1%) | 0.342% (6.15 mV) fed at the strap ends; 0.046% fed over whole straps | `--only power,ir`; closure |
| Block time | 66 cycles | 66 cycles | closure, capacity run |
| Swap, grant to loaded shadow | <= 4 cycles | 2 cycles (edge g+2) | bench, swap model |
| Throughput (locked goal) | >= 242 Msample/s at 3 lanes | 242 Msample/s | closure, capacity run |
| Longest scan chain | balanced by domain | 1,753 flops (5 x 1,584 to 1,587 clk_core, 2 x 1,753 clk_chan, 182 hclk) | make checks |
| Coverage, lines / branches | >= 90% | 99.7% / 99.3% | closure |
| Mutants, all / control | >= 85% / >= 70% | 96.7% / 95% | closure |
| DRC, LVS, antennas, routing | no marker | 0, pass, 0, 0 | closure |
| Cells (planned 36,000; locked limit 72,000) | <= 108,000 synthesized | 44,739 synthesized, 44,348 logic | closure |
| Power, workload run at tt | reported | 143.0 mW, 60.6 mW of it in the SRAMs | closure |

Figures that rest on the SRAMs, which have typical Liberty only, are estimates: every slack through a macro,
the power and the IR drop.

**Signed off.** Run `closure` gave `SIGNOFF PASS muscatine_bhs: 29 passed`, with both locked goals, and the
project's own checks passed on the same layout. `signoff run --release` on that layout gave `SIGNOFF PASS
muscatine_bhs: 30 passed`, and `make signoff` on a clean clone of the release commit rebuilt a byte-identical
final DEF and gave the same verdict, with the own checks passing (`runs/release_1_0.rst`). `signoff/pending` is
empty, so it is not committed.

Open points, none of them a failing check:

- The sizing rule set three lanes, so throughput is 242 Msample/s, not the 323 Msample/s of the planned four
  lanes, and the north macro row has an empty slot.
- The tree builder's clk_core latency moves by several tenths of a ns with the placement, and the flow keeps
  the earliest of four trees; any layout change must pass `make checks` again. The lane-buffer macros' worst
  clock pin lies 126 ps from the mean, against 150 ps allowed.
- Both scheduled clock offsets are zero; the method of applying offsets has been shown only for zero. The
  released clock step names its tree cells by a pattern that matches no cell, so its leaf split and the early
  hanging of its skew schedule never acted; it is kept so that the layout stays as released.
- The worst setup path ends in the stream register's hold select, whose select could be built about 1.5 ns
  shallower (`runs/closure_signoff.rst`).
- The locked limits plan 72,000 cells, twice the 36,000 of the requirements; it loosens only the size bar.
- Known gaps of verification are listed in `doc/verification.rst`, among them two pieces of lane logic that no
  test can reach and that the lane checks assert never act. The testbench's `stream` run was corrected for the
  four-lane derivative; its three-lane stimulus is unchanged, and the released level's bench, coverage and
  mutant checks pass with it in CI.

## Release 1.1, muscatine_bhs4

The derivative is the frozen RTL at `LANES` = 4 (`designs/muscatine_bhs4.json` sets the define), laid out with its
own outline, clk_core trunk and scripted leaves, reset trees, power grid and scan chains. Its layout is built from
commit 83ffe2b, and release 1.1 is commit 4d87b71, which adds only that layout's records and pictures. The
figures come from the release run `release11` of that layout, whose record check matched the figures that the
whole sign-off run `release11_record` wrote to `runs/signoff.csv`, and from the project's own checks on the same layout (`make
LEVEL=muscatine_bhs4 ...`), as `runs/release_1_1.rst` gives them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60 (func / shift) | >= 0 | +1.359 ns / +10.24 ns | release11 |
| Hold, ss and ff (func, worst at ff) | >= 0 | +0.537 ns (ss), +0.142 ns (ff) | release11 |
| Port budgets, drivers, loads, derates | as specified | sdc, constrained, exceptions pass | release11 |
| clk_core insertion delay, with offsets | <= 4.0 ns (3.8 ns aimed) | 3.630 ns worst, 3.361 ns mean | clock-targets |
| Skew among clk_core flops without an offset | <= 0.6 ns | 0.520 ns | clock-targets |
| Scheduled offsets against plan / largest | <= 150 ps / <= 2.0 ns | both planned at 0; bank macros 99 ps, shadow registers 119 ps, lane-buffer macros 121 ps off | clock-targets |
| Clock slew at the typical corner | <= 150 ps | 121 ps | release11 |
| Hold buffers | < 8% of cell area | 1.40% | clock-targets |
| Die area (locked goal) | <= 5,613,000 um2 | 5,612,236 um2 (2,893.86 x 1,939.36 um, fixed) | release11 |
| Utilization | 48% at the floorplan | 47.9% (floorplan), 50.4% (final) | check-floorplan, release11 |
| Static IR drop, 5 mW a macro | <= 3% (block's share 1%) | 0.241% (4.33 mV), fed at the strap ends | release11 |
| Block time / throughput (locked goal) | 66 cycles / >= 323 Msample/s | 66 cycles / 323 Msample/s | release11 |
| Longest scan chain | balanced by domain | 1,975 flops (5 clk_core, 2 clk_chan, 1 hclk chains) | check-floorplan, scan-shift |
| clk_core reset, recovery at ss | >= 0 | +7.411 ns through 10 stages (release 1.0: +1.466 ns, about 40) | reset-report |
| Coverage, lines / branches | >= 90% | 99.7% / 99.3% | release11 |
| Mutants, all / control | >= 85% / >= 70% | 100% / 100% with the clock gate checks; 96.7% / 95% by the own bench, which binds at a release | release11_record, release11 |
| DRC, LVS, antennas, routing | no marker | 0, pass, 0, 0 | release11 |
| Cells (locked limit 72,000) | <= 108,000 synthesized | 54,228 synthesized, 54,182 logic, 72,095 placed | release11 |
| Power, workload run at tt | reported | 167.8 mW, 69.9 mW of it in the SRAMs | release11 |

Figures that rest on the SRAMs are estimates, as for release 1.0.

**Signed off.** Run `release11_record` gave `SIGNOFF PASS muscatine_bhs4: 29 passed`, and `signoff run --release`
on the same layout gave `SIGNOFF PASS muscatine_bhs4: 30 passed`. `make signoff` on a clean clone of 4d87b71
rebuilt byte-identical final DEFs of both levels, gave the same verdicts, and the own checks passed with each bad
input failing (`runs/release_1_1.rst`). Its `signoff/pending` held one row under the project's own key
`clock_targets`, the clock groups' margin below, which no sign-off check judges.

Open points of release 1.1:

- The clock groups keep less margin than aimed: the shadow registers lie 119 ps and the lane-buffer macros 121 ps
  from the flops' mean, against an aim of 100 ps under the 150 ps limit. A second placement (global density
  0.33) with the same flow missed the skew limit (0.610 ns) and put the bank macros 189 ps and the shadow
  registers 179 ps off (`runs/clock_trunk_bhs4.rst`). Any new placement of the derivative must pass `make
  LEVEL=muscatine_bhs4 checks` again.
- The mutants of the lane clock gates (26 and 91 of run `derivative`) are caught by a second bench that binds
  checks into the gate cells (`[[extra_bench]]`), since the design's own bench may not reach inside the design.
  The release bars count the own bench alone (`doc/verification.rst`).
- Four antenna rounds are needed; the last ones put buffers halfway along a port buffer's input wire.

### Since release 1.1

The derivative's first ECO round now balances the clk_core tree once more on the routed layout (the clocking
chapter of the specification, `runs/clock_trunk_bhs4.rst`). The layout that the head of the repository builds
therefore differs from release 1.1, and it is signed off but not released. The whole sign-off run `trim_record`
of that layout gave `SIGNOFF PASS muscatine_bhs4: 29 passed` and wrote the derivative's rows of `runs/signoff.csv`,
so a sign-off run of the head compares with it. The released level's final DEF built at the head keeps release
1.0's MD5. `make signoff` on a clean clone of commit 3729a72 rebuilt both final DEFs byte-identical to the judged
ones (derivative MD5 890a9948976715a0816b110ea41d7680) and gave SIGNOFF PASS at both levels (30 passed each).
Its own checks of the derivative passed up to the lane checks, and the run was stopped there, ahead of the
floorplan check and the skew schedule table, so those two ran only in the working build. No release run of the
head has been made. Release 1.1 is rebuilt from commit 4d87b71.

| Target | Limit | Release 1.1 | Head, placement A | Head, placement B (density 0.33) | Run |
|---|---|---|---|---|---|
| Latest clk_core sink | <= 4.0 ns (3.8 ns aimed) | 3.630 ns | 3.620 ns | 3.660 ns | clock-targets |
| Skew among flops without an offset | <= 0.6 ns | 0.520 ns | 0.500 ns | 0.480 ns | clock-targets |
| Bank / shadow / lane-buffer groups off the mean | <= 150 ps (100 ps aimed) | 99 / 119 / 121 ps | 30 / 100 / 80 ps | 71 / 149 / 111 ps | clock-targets |
| Hold buffers | < 8% | 1.40% | 1.52% | 1.79% | clock-targets |
| Clock slew at tt | <= 150 ps | 121 ps | 145 ps | not run | release11, trim_record |
| Setup at ss / hold at ff | >= 0 | +1.359 / +0.142 ns | +1.255 / +0.116 ns | +0.602 / +0.106 ns (flow) | release11, trim_record |
| Power, workload run at tt | reported | 167.8 mW | 168.6 mW | not run | release11, trim_record |

Placement A now keeps every group within the 100 ps aim, and placement B passes every limit but keeps its shadow
registers 149 ps and lane-buffer macros 111 ps off. That miss stands in `signoff/pending` under the clock targets
check. The routed trim also took 24 ps of the typical-corner clock slew margin and 26 ps of fast hold slack.

## Releases

| Release | Commit | Status | Open |
|---|---|---|---|
| 1.0 | e709b1e (layout built from 6a765a5, RTL frozen at 2c322c4) | signed off: `signoff run --release` and a clean `make signoff` both gave SIGNOFF PASS | the open points above; the SRAM timing, power and IR figures are estimates on typical-only views |
| 1.1 | 4d87b71 (four-lane derivative, layout built from 83ffe2b) | signed off: `signoff run --release` and a clean `make signoff` both gave SIGNOFF PASS | the clock groups' margin (listed in `signoff/pending`) and the open points above |

The release records are `runs/release_1_0.rst` and `runs/release_1_1.rst`, and `make handoff` builds the views that chip integration takes,
as `doc/integration.rst` describes.

## Building

From a clean clone, with the tools below installed and `PDK_ROOT` and `FLOW_HOME` set:

1. `make check-tools` lists the tools and fails on any that is missing.
2. `make ci` runs the test command on both levels, in about 27 minutes on a loaded machine.
3. `make signoff` rebuilds every result of both levels from the committed files: synthesis, every layout stage,
   the GDS, the pictures, the hand-off views and their read-back, the whole sign-off run and the own checks. It
   took 2 hours 25 minutes on four threads for both levels of release 1.1, on a loaded machine, and needs up to
   30 GB of memory. It writes under
   `build/LEVEL/`, and `build/` may be a link to a folder elsewhere.

Every target below works on one level, `muscatine_bhs` unless `LEVEL=muscatine_bhs4` is given; `ci` and
`signoff` run both.

| Command | What it does |
|---|---|
| `make ci` | the test command, for each level: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed design, the floorplan and scan check with its failing case, and the four-state reset check with its failing case |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `route`, `finish`, `eco`, `gds` | the flow stage by stage, each from the database of the one before, under `build/LEVEL/pnr` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make signoff` | every stage of both levels from a clean checkout to the GDS, the hand-off views with their read-back, the whole sign-off runs, the project's own checks and the skew schedule tables |
| `make handoff` | the hand-off views under the level's cell name (GDS, LEF, Liberty and SPEF per corner, netlist, stand-alone SDC per mode), read back in fresh timer sessions |
| `make checks` | the project's own checks (four-state reset check, scan shift through every chain, clock targets, lane checks) and their failing cases |
| `make power-sources`, `grid-drop` | the IR feed points at the strap ends for the level's configuration, and the grid's drop on the placed design |
| `make reset-report STAGE=...` | each reset's tree and its recovery and removal slack at ss and ff on a built stage |
| `make units` | the unit benches |
| `make model` | the Murphi models of the context protocol (outside CI) |

Required tools: the sign-off command `signoff` (1.6d), the synthesis, layout, equivalence and four-state
simulation tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Magic and Netgen (run by the
sign-off command), the sky130A kit under `$PDK_ROOT`, OpenROAD's flow folder under `$FLOW_HOME` (for the
sky130hd platform's RC settings, tracks and KLayout technology), and rumur for `make model` (Debian's package `rumur`). `make
check-tools` names any that is missing, and `make ci` runs it first. `.ci/run` installs make, Tcl and Python from Debian's
packages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench, SRAM models, own check benches, the reference model and the protocol models |
| `tests/unit/`, `tests/cases/` | unit benches, and the bad inputs that the own checks must fail on |
| `constraints/` | SDC for the modes func and shift, and each level's skew schedule |
| `designs/` | the design description of each level |
| `flow/` | the layout scripts: `lib/` shared by both levels, and each level's setup, floorplan, clock and ECO files |
| `scripts/` | own checks and the scripts that run in OpenROAD or KLayout |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `signoff/` | each level's sign-off configuration and locked limits, and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |
