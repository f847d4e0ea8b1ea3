# klayout -zz -r scripts/handoff_gds_readback.py -rd gds=GDS -rd cell=NAME -rd def=LAYOUT.def
import re
import sys

import klayout.db as db

names = globals()
problems = []

with open(names["def"]) as layout_def:
    for line in layout_def:
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            break
        if line.startswith("COMPONENTS"):
            print(f"handoff_readback: gds: FAIL, no DIEAREA in {names['def']}")
            sys.exit(1)
die = [int(value) / 1000 for value in found.groups()]
die_width = die[2] - die[0]
die_height = die[3] - die[1]

layout = db.Layout()
layout.read(names["gds"])
tops = [cell.name for cell in layout.top_cells()]
if tops != [names["cell"]]:
    problems.append(f"top cells {' '.join(tops)}, not {names['cell']}")

box = layout.top_cell().dbbox()
if abs(box.width() - die_width) > 0.001 or abs(box.height() - die_height) > 0.001:
    problems.append(f"{box.width():.2f} x {box.height():.2f} um, the layout is {die_width:.2f} x {die_height:.2f} um")

if problems:
    print(f"handoff_readback: gds: FAIL, {'; '.join(problems)}")
    sys.exit(1)
print(f"handoff_readback: gds: top cell {tops[0]}, {box.width():.2f} x {box.height():.2f} um as the layout, "
      f"{layout.cells()} cells, ok")
