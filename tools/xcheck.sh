#!/bin/sh
# four-state simulation of the RTL in poppy: xcheck.sh [CASE.sed]
# A case is a sed script for one RTL file, named on its "# file:" line; the run must then fail.
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
case_file=$1
work=${CHECKS_DIR:-$root/build/checks}/xcheck${case_file:+_$(basename "$case_file" .sed)}
rm -rf "$work"
mkdir -p "$work"
cd "$root"

kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
design=${DESIGN:-designs/muscatine_bhs4b.json}
sources=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
defines=$(python3 -c "import json; print(' '.join('-D' + d for d in json.load(open('$design')).get('defines') or []))")
if [ -n "$case_file" ]; then
  target=$(sed -n 's/^# file: //p' "$case_file")
  # a level built from a patched copy of the sources takes the damage in its own copy
  target=$(echo "$sources" | tr ' ' '\n' | grep -x "\(.*/\)\?$target" | head -1)
  [ -n "$target" ] || { echo "case $case_file names a file that is not among the sources"; exit 1; }
  sed -f "$case_file" "$target" > "$work/$(basename "$target")"
  cmp -s "$target" "$work/$(basename "$target")" && { echo "xcheck: case $case_file changes nothing"; exit 1; }
  sources=$(echo "$sources" | sed "s|$target|$work/$(basename "$target")|")
fi

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  for define in $defines; do echo "$define"; done
  echo "-nospecify"
  echo "$kit/primitives.v"
  echo "$kit/sky130_fd_sc_hd.v"
  ls tb/models/*.sv
  echo "$sources" | tr ' ' '\n'
  echo "tb/xcheck_tb.sv"
} > "$work/files.f"

status=0
poppy sim -f "$work/files.f" --top xcheck_tb --seed 1 --threads 4 > "$work/sim.log" 2>&1 || status=$?
grep "^xcheck:" "$work/sim.log" || tail -20 "$work/sim.log"
[ $status -eq 0 ] && grep -q "^xcheck: PASS" "$work/sim.log"
