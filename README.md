# Muscatine-BHS

Muscatine-BHS is the uplink beam-hopping scheduler, sample switch and dechirp bank of a multibeam satellite IoT
payload ASIC, built in sky130hd as one flat block at 83.3 MHz. Eight beam ports from the channelizer feed small
asynchronous FIFOs. A hop plan, written over AHB-Lite, lights up to `LANES` beams in each dwell, and the sample
switch steers each lit beam onto a dechirp lane of its own. A lane multiplies the samples by a downchirp from its
phase-and-rate accumulator, requantizes to 8-bit I/Q and collects whole symbols in a 512x32 lane buffer. Complete
symbols leave on a 64-bit valid/ready stream. Packet state is saved to and restored from two context banks, so
bursts continue across hops.

The current release is 1.2 of the four-lane block `muscatine_bhs4`: eight SRAM macros, 323 Msample/s, a die of
2,893.86 x 1,939.36 um. It adds the `STREAM_STALLS` counter and a register map revision to release 1.1 as a
functional ECO on the routed layout.

<img src="doc/images/muscatine_bhs4_eco1/layout.png" alt="layout of release 1.2" width="420">

Release 1.2 is commit 1735e76. Its layout is the one built from commit b571779 with the patched copy of the
sources, judged by the whole sign-off run `eco1_record` (final DEF MD5 50786729a6c9fdcb98e0558fca224fd3), and its
release run `eco1_release` passed on the same layout. The figures come from those runs and from the project's
own checks on the same layout (`make LEVEL=muscatine_bhs4_eco1 ...`), as `runs/release_1_2.rst` gives them.

| Target | Limit | Release 1.2 | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 5% OCV (func / shift) | >= 0 | +1.148 ns / +10.227 ns | eco1_record |
| Hold, ss and ff (func) | >= 0 | +0.509 ns (ss), +0.116 ns (ff) | eco1_record |
| Port budgets, drivers, loads, derates | as specified | sdc, constrained, exceptions pass | eco1_record |
| clk_core insertion delay, with offsets | <= 4.0 ns (3.8 ns aimed) | 3.660 ns worst, 3.414 ns mean | clock-targets |
| Skew among clk_core flops without an offset | <= 0.6 ns | 0.520 ns | clock-targets |
| Scheduled offsets against plan / largest | <= 150 ps / <= 2.0 ns | both planned at 0; bank macros 66 ps, shadow registers 114 ps, lane-buffer macros 94 ps off | clock-targets |
| Clock slew at the typical corner | <= 150 ps | 145 ps | eco1_record |
| Hold buffers | < 8% of cell area | 1.51% | clock-targets |
| Die area (locked goal) | <= 5,613,000 um2 | 5,612,236 um2 (2,893.86 x 1,939.36 um, as release 1.1) | eco1_record |
| Static IR drop, 5 mW a macro | <= 3% (block's share 1%) | 0.247% (4.45 mV), fed at the strap ends | eco1_record |
| Block time / throughput (locked goal) | 66 cycles / >= 323 Msample/s | 66 cycles / 323 Msample/s | eco1_record |
| Longest scan chain | balanced by domain | 1,989 flops (clk_core chain 4; the other four 1,975) | check-floorplan, scan-shift |
| Coverage, lines / branches | >= 90% | 99.7% / 99.3% | eco1_record |
| Mutants, all / control | >= 85% / >= 70% | 96.7% / 100% with both benches; 93.3% / 95% by the own bench | eco1_record |
| DRC, LVS, antennas, routing | no marker | 0, pass, 0, 0 | eco1_record |
| Frozen start layout | ports, pins, pin order, outline, placement, clock tree | unchanged but for 1,079 swept cells and the 17 new sinks with their buffer | eco1_record |
| ECO size (own goals) | added <= 2,084, removed <= 1,100, moved 0, nets <= 5,600 | 1,631 added, 1,079 removed, 0 moved, 4,271 nets routed again | eco1_record |
| Power, workload run at tt | reported | 168.8 mW, 69.9 mW of it in the SRAMs | eco1_record |

Figures that rest on the SRAMs, which have typical Liberty only, are estimates: every slack through a macro,
the power and the IR drop. The tools are listed with their versions and steps in `tools/README.rst`.

Release run `eco1_release` (`signoff run --release`) gave SIGNOFF PASS with 32 checks passed and every figure
equal to `eco1_record`; mutants counted by the design's own bench alone were 93.3% and 95%. A clean `make signoff`
of 1735e76 gave SIGNOFF PASS at all three levels with the three final DEFs byte-identical (`runs/release_1_2.rst`).

## Releases

| Release | Level | Commit | Status |
|---|---|---|---|
| 1.0 | `muscatine_bhs`, three lanes | e709b1e (layout built from 6a765a5) | signed off: `--release` and a clean `make signoff` gave SIGNOFF PASS (`runs/release_1_0.rst`) |
| 1.1 | `muscatine_bhs4`, four lanes | 4d87b71 (layout built from 83ffe2b) | signed off: `--release` and a clean `make signoff` gave SIGNOFF PASS (`runs/release_1_1.rst`) |
| 1.2 | `muscatine_bhs4_eco1`, views named `muscatine_bhs4` | 1735e76 (layout built from b571779) | signed off: `--record`, `--release` and a clean `make signoff` gave SIGNOFF PASS (`runs/release_1_2.rst`) |

Each release is rebuilt from its own release commit. The head builds release 1.0's layout unchanged (final DEF
MD5 b574d1108e4e29d15295891c9dc64abe), but not release 1.1's: the derivative's layout at the head adds the routed
clock trim after release 1.1 (`runs/clock_trunk_bhs4.rst`, run `trim_record`, final DEF MD5
890a9948976715a0816b110ea41d7680), and that layout is the start of release 1.2. The specification is
`doc/specification.rst` with its chapters, the ports and registers are in `doc/interface.rst`, the hand-off to
chip integration is `doc/integration.rst`, the skew schedule is `doc/skew_schedule.rst`, and the review of the
plan is `doc/design_review.rst`.

## Open points

- The library's `hang_sinks`, which the clock steps of both frozen levels use, corrects its guess of a buffer's
  delay in the wrong direction, so a late group is sent to a later net. The frozen levels keep it as built, and
  the ECO does not use it.
- The released level's clock step names its tree cells by a pattern that matches no cell, so its leaf split and
  early hanging of the skew schedule never acted. It is kept so that release 1.0's layout stays as released.
- The clock groups keep less margin than the aim of 100 ps under the 150 ps limit: a second placement of the
  derivative keeps its shadow registers 149 ps off, and on release 1.2 the shadow registers lie 114 ps off
  because the ECO's routing moved 14 start clock nets. The item stands in `signoff/pending`.
- The derivative needs four antenna rounds after its repair round.
- Mutants 26 and 91 (the lane clock gates) are caught only by the second bench, which binds checks into the gate
  cells (`[[extra_bench]]`), since the design's own bench may not reach inside the design, and a release counts
  the own bench alone.
- The ECO's worst path is still the `sym_ready` path, which lost 107 ps (+1.255 to +1.148 ns) to the stall gate's
  load and the later clock tree, and the read mux into `reg_rdata` follows at +1.192 ns.
- The shared counter rule of the specification is not exact at the pins for `HOP_COUNT` and `SYMBOLS_SENT`
  (`doc/verification.rst`).
- The locked limits plan 72,000 cells, twice the 36,000 of the requirements; it loosens only the size bar. Three
  lanes give 242 Msample/s at release 1.0.
- Scan has no ATPG run or fault coverage, and the SRAM arrays need a memory test of their own.

## Building

From a clean clone, with the tools below installed and `PDK_ROOT` and `FLOW_HOME` set:

1. `make check-tools` lists the tools and fails on any that is missing.
2. `make ci` is the test command. On commit c7442ab it passed in 58 minutes (`.ci/run` on a clean clone with an empty
   `HOME`), on a machine that ran two sign-off runs beside it.
3. `make signoff` rebuilds every result of the three levels from the committed files. On commit 1735e76 it took 3 hours 4 minutes
   on four threads a tool, with at most two levels' sign-off runs side by side (32 GB of memory in use at their
   peak, before a release run joined them). It writes under `build/LEVEL/`, and `build/` may be a link to a
   folder elsewhere.

| Check | CI (`make ci`) | `make signoff` |
|---|---|---|
| lock and design | every level | every level |
| testbench, coverage, mutants | `muscatine_bhs` and the ECO level, on the patched RTL | every level, in the whole sign-off run |
| synthesis, flow through placement, equivalence of the placed netlist, early checks on the placed design | `muscatine_bhs`, `muscatine_bhs4` | every stage to the GDS |
| synthesis, equivalence of the synthesized netlist, early checks on it | the ECO level | the ECO stage on the derivative's routed layout, then the whole sign-off run |
| floorplan and scan check, four-state check, with their failing cases | the layout levels; the four-state check at every level | every level, on the final layout |
| whole sign-off run, hand-off views, clock targets, scan shift, lane checks, skew schedule table | no | every level |

Every target works on one level, `muscatine_bhs` unless `LEVEL=muscatine_bhs4` or `LEVEL=muscatine_bhs4_eco1` is
given; `ci` and `signoff` run them all.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `global`, `place`, `cts`, `route`, `finish`, `eco`, `gds` | the flow stage by stage, each from the database of the one before, under `build/LEVEL/pnr`; at the ECO level `eco` starts from the derivative's routed database |
| `make source` | the ECO level's patched copy of the RTL, testbench and unit benches, from `eco/muscatine_bhs4_eco1/` |
| `make equivalence` | equivalence of the placed netlist (the ECO level: the synthesized netlist) with the RTL |
| `make handoff` | the hand-off views under the level's cell name, read back in fresh timer sessions |
| `make checks` | the project's own checks (four-state reset check, scan shift through every chain, clock targets, lane checks) and their failing cases |
| `make power-sources`, `grid-drop` | the IR feed points at the strap ends, and the grid's drop on the placed design |
| `make reset-report STAGE=...` | each reset's tree and its recovery and removal slack at ss and ff |
| `make units` | the unit benches |
| `make model` | the Murphi models of the context protocol (outside CI) |

Required tools: the sign-off command `signoff` (1.6d), the synthesis, layout, equivalence and four-state
simulation tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Magic and Netgen (run by the
sign-off command), `patch`, the sky130A kit under `$PDK_ROOT`, OpenROAD's flow folder under `$FLOW_HOME` (for the
sky130hd platform's RC settings, tracks and KLayout technology), and rumur for `make model` (Debian's package
`rumur`). `make check-tools` names any that is missing, and `make ci` runs it first. `.ci/run` installs make,
patch, Tcl and Python from Debian's packages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, frozen |
| `tb/`, `model/` | the self-checking testbench, SRAM models, own check benches, the reference model and the protocol models |
| `eco/` | the ECO level's patches to the RTL, the testbench and the unit benches, and its changed registers |
| `tests/unit/`, `tests/cases/` | unit benches, and the bad inputs that the own checks must fail on |
| `constraints/` | SDC for the modes func and shift, and each level's skew schedule |
| `designs/` | the design description of each level |
| `flow/` | the layout scripts: `lib/` shared by the levels, and each level's setup, floorplan, clock, ECO and patch files |
| `scripts/` | own checks and the scripts that run in OpenROAD, KLayout or Python |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `signoff/` | each level's sign-off configuration and locked limits, and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |
