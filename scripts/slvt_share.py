# ============================================================================
# slvt_share.py   SLVT share of the standard cells of a layout
# ============================================================================

import collections
import os
import re
import sys

import odb

LIMIT_PCT = 25.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

database_path, report_path = sys.argv[1], sys.argv[2]
if not os.path.exists(database_path):
    print(f"slvt_share: {database_path} does not exist")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()

# ----------------------------------------------------------------------------
# Cells by threshold flavour
# ----------------------------------------------------------------------------
# Fill, decap and tap cells carry no logic and are left out of the count.
flavours = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or PHYSICAL.match(name):
        continue
    found = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", name)
    flavours[found.group(1) if found else "other"] += 1

cells = sum(flavours.values())
share = 100.0 * flavours["SL"] / cells if cells else 0.0
passed = cells > 0 and share <= LIMIT_PCT

lines = [f"{'flavour':8} {'cells':>8} {'share':>8}"]
for flavour, count in sorted(flavours.items()):
    lines.append(f"{flavour:8} {count:8d} {100.0 * count / cells:7.2f}%")
lines.append(f"SLVT share {share:.2f}% of {cells} cells, limit {LIMIT_PCT:.0f}%: {'PASS' if passed else 'FAIL'}")

os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
