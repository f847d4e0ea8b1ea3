#!/bin/sh
# front-end benches: beam fifo, sample switch, AHB slave with bridge, registers and scheduler
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/front_unit}
seed=${SEED:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

run() {
  name=$1
  shift
  mkdir -p "$work/$name"
  cd "$work/$name"
  verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -j 4 --x-assign unique --x-initial unique \
    --top-module "$name" -Mdir obj "$@" "$root/tests/unit/$name.sv" > build.log 2>&1 || { tail -40 build.log; exit 1; }
  ./obj/V"$name" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee run.log
  grep -q "^PASS $name" run.log
}

run bhs_beam_fifo_tb "$root/rtl/bhs_sync.sv" "$root/rtl/bhs_reset_sync.sv" "$root/rtl/bhs_clock_gate.sv" \
  "$root/rtl/bhs_beam_fifo.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"

for lanes in ${LANES_LIST:-4 3 5}; do
  run bhs_sample_switch_tb -GLANES=$lanes "$root/rtl/bhs_sample_switch.sv"
  run bhs_ahb_registers_tb -GLANES=$lanes "$root/rtl/bhs_pkg.sv" "$root/rtl/bhs_sync.sv" "$root/rtl/bhs_reset_sync.sv" \
    "$root/rtl/bhs_ahb_slave.sv" "$root/rtl/bhs_ahb_bridge.sv" "$root/rtl/bhs_control_registers.sv" \
    "$root/rtl/bhs_hop_scheduler.sv"
done
