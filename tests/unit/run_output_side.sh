#!/bin/sh
# output side bench at each lane count
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/output_side}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${SEED:-1}

for lanes in ${LANES_LIST:-4 3 5}; do
  mkdir -p "$work/lanes$lanes"
  cd "$work/lanes$lanes"
  verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -j 4 --x-assign unique --x-initial unique \
    --top-module bhs_output_side_tb -GLANES=$lanes -Mdir obj \
    "$root/tests/unit/bhs_output_side_tb.sv" \
    "$root/rtl/bhs_symbol_writer.sv" \
    "$root/rtl/bhs_output_arbiter.sv" \
    "$root/rtl/bhs_sram_512x32.sv" \
    "$root/rtl/bhs_clock_gate.sv" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > build.log 2>&1 || { tail -40 build.log; exit 1; }
  ./obj/Vbhs_output_side_tb +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 | tee run.log
  grep -q "^PASS bhs_output_side_tb" run.log
done
