#!/bin/sh
# scan shift of a stitched netlist in poppy: scan_shift.sh NETLIST CHAIN_FILE [CASE.sed]
# A case is a sed script that damages a copy of the netlist; the run must then fail.
# RESETS=low holds the reset pins low while the chains shift.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$1
chains=$2
case_file=$3
work=${CHECKS_DIR:-$root/build/checks}/scan_shift${case_file:+_$(basename "$case_file" .sed)}
reset_option=
if [ "${RESETS:-high}" = low ]; then
  work=${work}_resets_low
  reset_option=+resets_low
elif [ "${RESETS:-high}" != high ]; then
  echo "scan_shift: FAIL, RESETS must be high or low"
  exit 1
fi
cd "$root"
for input in "$netlist" "$chains" $case_file; do
  [ -r "$input" ] || { echo "scan_shift: FAIL, cannot read $input"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
if [ -n "$case_file" ]; then
  sed -f "$case_file" "$netlist" > "$work/netlist.v"
  cmp -s "$netlist" "$work/netlist.v" && { echo "scan_shift: case $case_file changes nothing"; exit 1; }
  netlist=$work/netlist.v
fi

# the flush and the search for each chain's end run to twice the longest listed chain
longest=$(awk '$1 == "chain" && $4 > longest { longest = $4 } END { print longest + 0 }' "$chains")
limit=$((2 * longest + 64))

kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "-nospecify"
  echo "$kit/primitives.v"
  echo "$kit/sky130_fd_sc_hd.v"
  ls tb/models/*.sv
  echo "$netlist"
  echo "tb/scan_shift_tb.sv"
} > "$work/files.f"

status=0
poppy sim -f "$work/files.f" --top scan_shift_tb --seed 1 --threads 4 +chains="$chains" +limit=$limit $reset_option \
  > "$work/sim.log" 2>&1 || status=$?
grep "^scan_shift:" "$work/sim.log" || tail -20 "$work/sim.log"
[ $status -eq 0 ] && grep -q "^scan_shift: PASS" "$work/sim.log"
