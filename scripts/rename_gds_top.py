# klayout -zz -r scripts/rename_gds_top.py -rd gds=IN -rd out=OUT -rd cell=NAME
import sys

import klayout.db as db

names = globals()
layout = db.Layout()
layout.read(names["gds"])

tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    print(f"rename_gds_top: {names['gds']} has {len(tops)} top cells ({' '.join(tops)}), not 1")
    sys.exit(1)
if names["cell"] != tops[0] and layout.has_cell(names["cell"]):
    print(f"rename_gds_top: {names['gds']} already holds a cell {names['cell']} below its top")
    sys.exit(1)

top = layout.top_cell()
top.name = names["cell"]
layout.write(names["out"])
print(f"rename_gds_top: {names['out']}, top cell {tops[0]} written as {top.name}")
