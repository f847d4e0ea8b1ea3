# Muscatine-BHS

Muscatine-BHS is the uplink beam-hopping scheduler, sample switch and dechirp bank of a multibeam
satellite IoT payload ASIC, built in sky130hd as one flat block, `muscatine_bhs`, at 83.3 MHz. Eight
beam ports from the channelizer feed small asynchronous FIFOs. A hop plan, written over AHB-Lite, lights
up to `LANES` beams in each dwell, and the sample switch steers each lit beam onto a dechirp lane of its
own. A lane multiplies the samples by a downchirp from its phase-and-rate accumulator, requantizes to 8-bit
I/Q and collects whole symbols in a 512x32 lane buffer. Complete symbols leave on a 64-bit valid/ready
stream. Packet state is saved to and restored from two context banks, so bursts continue across hops.
The first synthesis set `LANES` to 3 (`runs/first_synthesis.rst`), which gives seven SRAM macros and a
capacity of 242 Msample/s.

![layout](doc/images/layout.png)

The specification is `doc/specification.rst` with its chapters, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

The RTL is frozen at commit 2c322c4. The figures below come from the runs named in the last column;
`runs/` keeps the table of runs and a record of each that decided something.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, ss_100C_1v60, 5% OCV, 0.36 ns uncertainty (func / shift) | >= 0 | +0.481 ns / +10.84 ns | final |
| Hold, ss and ff, 50 ps uncertainty (func, worst at ff) | >= 0 | +0.532 ns (ss), +0.128 ns (ff) | final |
| Port budgets, drivers, loads, derates | as specified | sdc, constrained, exceptions pass | final |
| clk_core insertion delay, with offsets | <= 4.0 ns | 4.000 ns worst, 3.861 ns mean | clock-targets on 8d3f459 |
| Skew among clk_core flops without an offset | <= 0.6 ns | 0.220 ns | clock-targets on 8d3f459 |
| Scheduled offsets against plan / largest | <= 150 ps / <= 2.0 ns | both planned at 0; worst 89 ps off | clock-targets on 8d3f459 |
| Hold buffers | < 8% of cell area | 1.41% | clock-targets on 8d3f459 |
| Utilization | 48% at the floorplan | 47.9% (floorplan), 50.2% (final) | check-floorplan, final |
| Static IR drop, VPWR and VGND, 5 mW a macro | <= 3% | 0.05% (0.82 mV), fed over the met5 pins | final |
| Block time | 66 cycles | 66 cycles | bench, capacity run |
| Swap, grant to loaded shadow | <= 4 cycles | 2 cycles (edge g+2) | bench, swap model |
| Throughput | 323 Msample/s at 4 lanes | 242 Msample/s at 3 lanes | bench, capacity run |
| Coverage, lines / branches | >= 90% | 99.7% / 99.3% | final |
| Mutants, all / control | >= 85% / >= 70% | 100% / 95% | final |
| DRC, LVS, antennas, routing | no marker | 0, pass, 0, 0 | final |
| Cells (planned 36,000; locked limit 72,000) | <= 108,000 synthesized | 44,739 synthesized, 44,348 logic | final |

Run `final` is the whole sign-off run of the layout built from commit 8d3f459 (RTL frozen at 2c322c4),
recorded with `--record` in `runs/signoff.csv`; `clock-targets` is `make checks` on the same layout.
Figures that rest on the SRAMs, which have typical Liberty only, are estimates.

**Signed off.** Run `final` gave `SIGNOFF PASS muscatine_bhs: 29 passed`. `make signoff` on a clean
checkout of commit 8d3f459, with the recorded `runs/signoff.csv` added, rebuilt every stage to the GDS
(a final DEF byte-identical to run `final`'s), gave `SIGNOFF PASS muscatine_bhs: 30 passed` including the
record check, and the project's own checks passed. `signoff/pending` is empty, so it is not committed.

Open points, none of them a failing check:

- The sizing rule set three lanes, so throughput is 242 Msample/s, not the 323 Msample/s of the planned four
  lanes, and the north macro row has an empty slot.
- The clk_core insertion delay sits at its 4.0 ns limit and has moved between 3.85 and 4.20 ns across
  placements, so any layout change must pass `make checks` again.
- Both scheduled clock offsets are zero; the method of applying offsets has been shown only for zero.
- The locked limits plan 72,000 cells, twice the 36,000 of the requirements; it loosens only the size bar.
- Known gaps of verification are listed in `doc/verification.rst`.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, sign-off's early checks on the placed design, the floorplan and scan check with its failing case, and the four-state reset check with its failing case |
| `make synth`, `floorplan`, `global`, `place`, `cts`, `route`, `finish`, `eco`, `gds` | the flow stage by stage, each from the database of the one before, under `build/` |
| `make equivalence` | equivalence of the placed netlist with the RTL |
| `make signoff` | every stage from a clean checkout to the GDS, the whole sign-off run and the project's own checks |
| `make checks` | the project's own checks (clock targets, scan shift through every chain, four-state reset check) and their failing cases |
| `make units` | the unit benches |
| `make model` | the Murphi models of the context protocol (outside CI) |

Required tools: the sign-off command `signoff` (1.6d), the synthesis, layout, equivalence and four-state
simulation tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, Magic and Netgen (run by the
sign-off command), the sky130A kit under `$PDK_ROOT`, and rumur for `make model`. `make check-tools`
names any that is missing, and `make ci` runs it first. `.ci/run` installs make, Tcl and Python from Debian's
packages.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking testbench, SRAM models, own check benches, the reference model and the protocol models |
| `tests/unit/`, `tests/cases/` | unit benches, and the bad inputs that the own checks must fail on |
| `constraints/` | SDC for the modes func and shift, and the skew schedule |
| `flow/` | the layout scripts by stage |
| `scripts/` | own checks and the scripts that run in OpenROAD or KLayout |
| `tools/` | everything that names the synthesis, layout, equivalence and simulation tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, integration notes, design review |
