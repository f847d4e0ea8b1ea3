# Muscatine-BHS

Muscatine-BHS is the uplink beam-hopping scheduler, sample switch and dechirp bank of a multibeam satellite IoT
payload ASIC, built in sky130hd as one flat block at 83.3 MHz. Eight beam ports from the channelizer feed small
asynchronous FIFOs. A hop plan, written over AHB-Lite, lights up to four beams in each dwell, and the sample switch
steers each lit beam onto a dechirp lane of its own. A lane multiplies the samples by a downchirp from its
phase-and-rate accumulator, requantizes to 8-bit I/Q and collects whole symbols in a 512x32 lane buffer. Complete
symbols leave on a 64-bit valid/ready stream. Packet state is saved to and restored from two context banks, so
bursts continue across hops.

The head is release 2.1: revision B of the four-lane block (level `muscatine_bhs4b`, views named
`muscatine_bhs4`), with release 1.2's register map, ports, outline and pins and release 2.0's power measures. It
gates the clocks of the beam FIFO words, of every SRAM port and of the output arbiter's descriptor queue entries,
sizes the clock tree's leaves to their load, and carries 684 spare cells. Against release 2.0 it mends four faults
of the RTL found against the interface specification: a beam port now discards samples after a loss or a reset up
to its next start of block, the FIFO head takes its tag only with a start of block, `STATUS` gives the new lit mask
with the new dwell index, and shift mode holds the reset synchronizers released. Its whole sign-off run passes
every check with no sign-off item pending (SIGNOFF PASS, run `record_2_1`), and its release run
`signoff run --release` gave SIGNOFF PASS (`runs/release_2_1.rst`).

<img src="doc/images/muscatine_bhs4b/layout.png" alt="layout of revision B" width="420">

The layout is the one built from commit ef6ad84 (final DEF MD5 f5b59a132a77108de2f75efa45f8177c), judged by the
whole sign-off run `record_2_1` (`signoff run --record`, on commit e8c5b5b) and by the project's own checks on the
same layout (`runs/release_2_1.rst`); release 2.0's figures are those of its run `record`.

| Target | Limit | Release 2.0 | Release 2.1 | Run |
|---|---|---|---|---|
| Power, workload run at tt (estimate) | <= 140 mW (aim 130 mW) | 130.5 mW | 130.1 mW, 51.2 mW of it in the SRAMs | record_2_1 |
| Setup, ss_100C_1v60, 5% OCV (func / shift) | >= 0 | +1.279 / +10.808 ns | +0.594 / +10.556 ns | record_2_1 |
| Hold, ss and ff (func) | >= 0 | +0.408 / +0.092 ns | +0.527 / +0.122 ns | record_2_1 |
| Port budgets, drivers, loads, derates | as specified | pass | pass (sdc, constrained, exceptions) | record_2_1 |
| Clock slew at tt | <= 150 ps | 138.5 ps | 130.2 ps | record_2_1 |
| Slew at ss, every pin | <= 0.75 ns | 0.460 ns | 0.518 ns (an SRAM address pin) | record_2_1 |
| clk_core insertion delay, with offsets | <= 4.0 ns | 4.000 ns | 3.980 ns | clock-targets |
| Skew among clk_core flops without an offset | <= 0.6 ns | 0.520 ns | 0.470 ns | clock-targets |
| Scheduled groups against plan (worst pin) | <= 150 ps | bank macros 100 ps, lane-buffer macros 110 ps, shadow registers 140 ps | bank macros 118 ps, lane-buffer macros 118 ps, shadow registers 148 ps | clock-targets |
| Hold buffers | < 8% of cell area | 2.26% | 1.93% | clock-targets |
| Outline and pins against release 1.2's abstract | equal | equal | equal: outline and all 461 pins | pin-positions |
| Die area | <= 5,613,000 um2 | 5,612,236 um2 | 5,612,236 um2 (2,893.86 x 1,939.36 um) | record_2_1 |
| Static IR drop, fed at the strap ends | <= 3% (block's share 1%) | 0.217% | 0.215% (3.87 mV) | record_2_1 |
| Block time / throughput | 66 cycles / >= 323 Msample/s | 66 / 323 | 66 / 323 | record_2_1 |
| Longest scan chain | balanced by domain | 1,985 flops | 1,983 flops, spares on no chain | check-floorplan |
| Coverage, lines / branches | >= 90% | 99.7% / 99.3% | 99.7% / 99.3% | record_2_1 |
| Mutants, all / control, by the design's own bench | >= 85% / >= 70% | 90% / 95% | 90% / 95% (100% / 100% with the second bench) | record_2_1 |
| RTL against netlist structure, equivalence | pass | pass, pass | pass, pass | record_2_1 |
| DRC, LVS, antennas, routing | no marker | 0, pass, 0, 0 | 0, pass, 0, 0 | record_2_1 |

Figures that rest on the SRAMs, which have typical Liberty only, are estimates: every slack through a macro, the
power and the IR drop. The power by item is in `runs/release_2_0.rst` for release 2.0 and in
`runs/release_2_1.rst` for release 2.1. The tools are listed with their versions and steps in `tools/README.rst`.

## Releases

| Release | Level | Commit | Status |
|---|---|---|---|
| 1.0 | `muscatine_bhs`, three lanes | e709b1e (layout built from 6a765a5) | signed off: `--release` and a clean `make signoff` gave SIGNOFF PASS (`runs/release_1_0.rst`) |
| 1.1 | `muscatine_bhs4`, four lanes | 4d87b71 (layout built from 83ffe2b) | signed off: `--release` and a clean `make signoff` gave SIGNOFF PASS (`runs/release_1_1.rst`) |
| 1.2 | `muscatine_bhs4_eco1`, views named `muscatine_bhs4` | 1735e76 (layout built from b571779) | signed off: `--record`, `--release` and a clean `make signoff` gave SIGNOFF PASS (`runs/release_1_2.rst`) |
| 2.0 | `muscatine_bhs4b`, views named `muscatine_bhs4` | 63fb098 (layout built from dd7c473) | signed off: `--record`, `--release` and a clean `make signoff` gave SIGNOFF PASS (`runs/release_2_0.rst`) |
| 2.1 | `muscatine_bhs4b`, views named `muscatine_bhs4` | head (layout built from ef6ad84) | signed off: `--record`, `--release` and a clean `make signoff` gave SIGNOFF PASS (`runs/release_2_1.rst`) |

Releases 1.0 to 2.0 are rebuilt from their own release commits with `make signoff` there; each record above shows a
clean build of that commit that gave SIGNOFF PASS. The levels, ECO patches and limits of releases 1.0 to 1.2 have
left the head, whose make, CI and `signoff/` build revision B alone, and release 2.0's layout comes from the routed
trim as it stood at 63fb098. They keep the library's `hang_sinks` and the released
level's clock tree cell pattern as built. At the head `hang_sinks` seeks an earlier net for a late group, and the
pattern left with its level.

## Open points

- The power is 130.1 mW, under the 140 mW limit and 0.1 mW over the 130 mW aim.
- The latest clk_core sink arrives at 3.980 ns, 20 ps under the 4.0 ns insertion limit, and the shadow registers
  keep 148 ps of the 150 ps group limit; the 100 ps margin aim of release 1.2's review is not met. The project's
  `clock_targets` row in `signoff/pending` keeps these figures. The routed trim now splits a branch cell whose net
  routes slower than 0.50 ns at ss, and sizes no lane gate or quadrant tap past its loads' slew (commit ef6ad84,
  runs S to U in `runs/revision_b.rst`); without them the mended RTL's layout missed the insertion limit.
- Setup slack at ss fell from +1.279 ns to +0.594 ns. The worst path runs from the `sym_ready` port through a hold
  delay cell on its net to the arbiter's `sym_data` flops.
- The hop plan, the event counters, the context engine's save register and the skid buffer are not gated (8.2 mW
  by the budget), since the gates above came near the aim without them.
- The level runs four antenna rounds; on this layout the second leaves none.
- The mutant check proved control mutants 103 (the low address bits of the context space decode, which no access
  reaches, since the AHB slave answers every unaligned access with ERROR) and 109 (`!restore_cancel` stuck at 1 in
  a lane's shadow capture) equivalent, so they count as neither caught nor missed. Mutants 26, 29 and 91 survive
  the design's own bench and are caught by the second bench. Mutant 14 (an SRAM wrapper's `after_reset0` stuck at
  0) is caught only by the second bench in run `record_2_1`, and the release run set it aside by the check's rule
  for changes to a RAM's idle pins.
- Scan has no ATPG run or fault coverage, and the SRAM arrays need a memory test of their own. The locked limits
  plan 72,000 cells, twice the 36,000 of the requirements.

## Building

From a clean clone, with the tools below installed and `PDK_ROOT` and `FLOW_HOME` set:

1. `make check-tools` lists the tools and fails on any that is missing.
2. `make ci` is the test command: lock, design, bench, coverage and mutants beside synthesis, the flow through
   placement, the equivalence of the placed netlist, the early sign-off checks, the floorplan and scan check with
   its failing cases and the four-state check. On commit f920b7d `.ci/run` passed in 10 minutes 25 seconds on a
   clean clone with an empty `HOME`, beside a sign-off run and the project's checks.
3. `make signoff` rebuilds every result of the level from the committed files, to the GDS, the hand-off views, the
   whole sign-off run and the project's checks with their failing cases. On a clean clone of commit f920b7d with an
   empty `HOME` it rebuilt the same final DEF byte for byte in 13 minutes, reached SIGNOFF PASS in 48 minutes and
   ended its project checks without an error after 2 hours 7 minutes, on four threads a tool, beside the release
   run (`runs/release_2_1.rst`). It writes under
   `build/muscatine_bhs4b/`, and `build/` may be a link to a folder elsewhere.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `global`, `place`, `cts`, `route`, `finish`, `eco`, `gds` | the flow stage by stage, each from the database of the one before, under `build/muscatine_bhs4b/pnr` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make handoff` | the hand-off views under the cell name `muscatine_bhs4`, read back in fresh timer sessions |
| `make checks` | the project's own checks (four-state reset check, scan shift through every chain, clock targets, lane and clock gate checks, unit benches) and their failing cases |
| `make check-floorplan` | the floorplan and scan targets, spares named apart |
| `make power-sources`, `grid-drop` | the IR feed points at the strap ends, and the grid's drop on the placed design |
| `make reset-report STAGE=...` | each reset's tree and its recovery and removal slack at ss and ff |
| `make model` | the Murphi models of the context protocol (outside CI) |

`scripts/power_split.py` splits the power check's instance table by unit and kind.

Required tools: the sign-off command `signoff` (1.6d), the synthesis, layout, equivalence and four-state
simulation tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Magic and Netgen (run by the sign-off
command), `patch`, the sky130A kit under `$PDK_ROOT`, OpenROAD's flow folder under `$FLOW_HOME` (for the sky130hd
platform's RC settings, tracks and KLayout technology), and rumur for `make model` (Debian's package `rumur`).
`.ci/run` installs make, patch, Tcl and Python from Debian's packages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench, SRAM models, own check benches, the reference model and the protocol models |
| `tests/unit/`, `tests/cases/` | unit benches, and the bad inputs that the own checks must fail on |
| `constraints/` | SDC for the modes func and shift, and each level's skew schedule |
| `designs/` | the design description of each level |
| `flow/` | the layout scripts: `lib/` shared by the levels, and each level's setup, floorplan, clock, ECO and patch files |
| `scripts/` | own checks and the scripts that run in OpenROAD, KLayout or Python |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `signoff/` | each level's sign-off configuration and locked limits, and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |
