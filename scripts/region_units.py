# ============================================================================
# region_units.py   Standard-cell area of each unit by region of the strip
# ============================================================================
"""Run as: openroad -python -exit scripts/region_units.py DATABASE [REPORT]

Splits the core of a placed database into the regions of the floorplan
(Catboat-PMI Specification, section 8.2) and prints, for each region, the
flip-flops of each unit and the area of all placed standard cells:

  band      above the macro row and its halo, west of the row's east end
  channels  between the macros of a pair, below the band
  east end  east of the macro row, full height

A cell counts where its centre lies. Only flip-flops keep their hierarchical
names through flat synthesis, so they alone are counted by unit (the first
level of the name, u_pursuit.x -> pursuit); the rest is area. Well taps are
left out. The script fails where the database has no macro or flip-flop, or
a cell lies outside the core."""

import re
import sys
from collections import defaultdict

import odb

if len(sys.argv) not in (2, 3):
    sys.exit(__doc__)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    sys.exit("region_units: the database has no macro")
row_east = max(box.xMax() for box in macros)
row_top = max(box.yMax() for box in macros)
band_south = row_top + round(1.08 * dbu)


def unit_of(name):
    match = re.match(r"(?:u|g)_([A-Za-z_]+?)(?:\\?\[\d+\\?\])*\.", name)
    return match.group(1) if match else "flow"


def region_of(x, y):
    if x >= row_east:
        return "east end"
    if y >= band_south:
        return "band"
    return "channels"


flops = defaultdict(lambda: defaultdict(int))
areas = defaultdict(float)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP") or not inst.isPlaced():
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
        sys.exit(f"region_units: {inst.getName()} lies outside the core")
    area = master.getWidth() * master.getHeight() / dbu / dbu
    region = region_of(x, y)
    areas[region] += area
    if master.getName().startswith(("SDFH", "DFF")):
        flops[region][unit_of(inst.getName())] += 1
if not flops:
    sys.exit("region_units: the database has no flip-flop")

regions = ["band", "channels", "east end"]
sizes = {
    "band": (row_east - core.xMin()) * (core.yMax() - band_south),
    "channels": None,
    "east end": (core.xMax() - row_east) * core.dy(),
}
units = sorted({unit for region in regions for unit in flops[region]},
               key=lambda unit: -sum(flops[region][unit] for region in regions))
lines = [f"Flip-flops by unit and region, and cell area by region ({sys.argv[1]})",
         f"macro row east end at x = {row_east / dbu:.3f} um, band from y = {band_south / dbu:.3f} um",
         "",
         f"{'flip-flops':<18}" + "".join(f"{region:>12}" for region in regions) + f"{'sum':>12}"]
for unit in units:
    values = [flops[region][unit] for region in regions]
    lines.append(f"{unit:<18}" + "".join(f"{value:12d}" for value in values) + f"{sum(values):12d}")
totals = [sum(flops[region].values()) for region in regions]
lines.append(f"{'sum':<18}" + "".join(f"{value:12d}" for value in totals) + f"{sum(totals):12d}")
values = [areas[region] for region in regions]
lines.append(f"{'cell area um2':<18}" + "".join(f"{value:12.0f}" for value in values) + f"{sum(values):12.0f}")
lines.append("")
for region in ("band", "east end"):
    size = sizes[region] / dbu / dbu
    lines.append(f"{region}: {size:.0f} um2 of core, cells fill {100 * areas[region] / size:.1f}%")

text = "\n".join(lines) + "\n"
print(text, end="")
if len(sys.argv) == 3:
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
