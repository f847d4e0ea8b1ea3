#!/bin/sh
# core side benches: SRAM wrappers, lanes with the context engine, and the output side at each lane count
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/output_side}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
seed=${SEED:-1}

for words in 256 512; do
  mkdir -p "$work/sram$words"
  cd "$work/sram$words"
  verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -j 4 --x-assign unique --x-initial unique \
    --top-module bhs_sram_wrapper_tb -GWORDS=$words -Mdir obj \
    "$root/tests/unit/bhs_sram_wrapper_tb.sv" \
    "$root/rtl/bhs_sram_256x32.sv" \
    "$root/rtl/bhs_sram_512x32.sv" \
    "$root/rtl/bhs_clock_gate.sv" \
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > build.log 2>&1 || { tail -40 build.log; exit 1; }
  ./obj/Vbhs_sram_wrapper_tb +verilator+seed+$seed +verilator+rand+reset+2 | tee run.log
  grep -q "^PASS bhs_sram_wrapper_tb" run.log
done

for lanes in ${LANES_LIST:-4 3 5}; do
  mkdir -p "$work/context$lanes"
  cd "$root"
  verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -j 4 --x-assign unique --x-initial unique \
    --top-module bhs_lane_context_tb -GLANES=$lanes -Mdir "$work/context$lanes/obj" -f tests/unit/bhs_lane_context.f \
    > "$work/context$lanes/build.log" 2>&1 || { tail -40 "$work/context$lanes/build.log"; exit 1; }
  "$work/context$lanes/obj/Vbhs_lane_context_tb" +verilator+seed+$seed +verilator+rand+reset+2 \
    | tee "$work/context$lanes/run.log"
  grep -q "^1 passed, 0 failed" "$work/context$lanes/run.log"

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
