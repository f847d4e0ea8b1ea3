#!/bin/sh
# every run of the top-level testbench with the lane checks bound in: lane_checks.sh [CASE.sed]
# A case is a sed script for one RTL or bench file, named on its "# file:" line; a run must then fail.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
case_file=$1
work=${CHECKS_DIR:-$root/build/checks}/lane_checks${case_file:+_$(basename "$case_file" .sed)}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
rm -rf "$work"
mkdir -p "$work"
cd "$root"

design=${DESIGN:-designs/muscatine_bhs4b.json}
sources=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
defines=$(python3 -c "import json; print(' '.join('-D' + d for d in json.load(open('$design')).get('defines') or []))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))")
bench="$bench tb/bhs_lane_checks.sv tb/bhs_clock_gate_checks.sv"
python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))" > "$work/plusargs.txt"
if [ -n "$case_file" ]; then
  target=$(sed -n 's/^# file: //p' "$case_file")
  # a level built from a patched copy of the sources takes the damage in its own copy
  target=$(echo "$sources $bench" | tr ' ' '\n' | grep -x "\(.*/\)\?$target" | head -1)
  [ -n "$target" ] || { echo "case $case_file names a file that is neither a source nor a bench file"; exit 1; }
  sed -f "$case_file" "$target" > "$work/$(basename "$target")"
  cmp -s "$target" "$work/$(basename "$target")" && { echo "lane checks: case $case_file changes nothing"; exit 1; }
  sources=$(echo "$sources" | sed "s|$target|$work/$(basename "$target")|")
  bench=$(echo "$bench" | sed "s|$target|$work/$(basename "$target")|")
fi

# the bench stays outside the design, so the checks reach the lanes and their clock gates by binds of their own
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= $defines -j 4 \
  --x-assign unique --x-initial unique --top-module muscatine_bhs_tb -Mdir "$work/obj" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $sources $bench \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

status=0
number=0
while read -r arguments; do
  number=$((number + 1))
  log=$work/run$number.log
  # shellcheck disable=SC2086
  "$work/obj/Vmuscatine_bhs_tb" +verilator+seed+1 $arguments +period_ns=12 +gate_report > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "lane checks: $arguments: pass"
  else
    echo "lane checks: $arguments: FAIL"
    grep "%Error\|MISMATCH\|BENCH FAIL" "$log" | head -5
    status=1
  fi
  grep "^lane checks:\|^clock gate checks:" "$log" | sed 's/muscatine_bhs_tb\.dut\.//'
done < "$work/plusargs.txt"

[ $status -eq 0 ] && echo "lane checks: PASS"
exit $status
