# ============================================================================
# hold_buffers.py   Area of hold buffers against all cell area
# ============================================================================

import os
import re
import sys

import odb

LIMIT_PCT = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Hold repair names every buffer that it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")

database_path, report_path = sys.argv[1], sys.argv[2]
if not os.path.exists(database_path):
    print(f"hold_buffers: {database_path} does not exist")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Cell area counts the standard cells that carry logic or clock: macros,
# fill, decap and taps are left out.
cell_area = 0.0
hold_area = 0.0
hold_count = 0
by_master = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL.match(master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / micron / micron
    cell_area += area
    if HOLD_NAME.match(inst.getName()):
        hold_area += area
        hold_count += 1
        by_master[master.getName()] = by_master.get(master.getName(), 0) + 1

share = 100.0 * hold_area / cell_area if cell_area else 0.0
passed = cell_area > 0 and share < LIMIT_PCT

lines = [f"cell area        {cell_area:10.1f} um2",
         f"hold buffers     {hold_count:10d}",
         f"hold buffer area {hold_area:10.1f} um2"]
for name, count in sorted(by_master.items()):
    lines.append(f"  {name:28} {count:6d}")
lines.append(f"hold buffer share {share:.2f}% of cell area, limit under {LIMIT_PCT:.0f}%: {'PASS' if passed else 'FAIL'}")

os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
