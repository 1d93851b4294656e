# ============================================================================
# check_floorplan.py   Floorplan, pin, layer and scan rules of a placed block
# ============================================================================

import os
import re
import sys
import tomllib
from decimal import ROUND_HALF_UP, Decimal
from fractions import Fraction

import odb

LIMITS = "signoff/catboat_pmi.limits.toml"
CONFIG = "signoff/catboat_pmi.toml"
FUNC_SDC = "constraints/func.sdc"

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
UTILIZATION_MIN = 52.5
UTILIZATION_MAX = 53.5
FROZEN_DIE = (0.0, 0.0, 462.348, 94.23)
FROZEN_CORE = (1.08, 1.08, 461.268, 93.15)
CHAINS = 16
CHAIN_SLACK = 1.10
PAIRS = [("EB0", "EB1"), ("EB2", "EB3"), ("EB4", "EB5"), ("EB6", "EB7"),
         ("CB0", "CB1"), ("CB2", "CB3"), ("CB4", "CB5"), ("CB6", "CB7"),
         ("ES0", "ES1")]
# Two generate indices are a point and a polarization: bank 2p + q
BANK_UNITS = {"estimate_buffer": "EB", "coef_bank": "CB", "energy_buffer": "ES"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
SITE_PITCH = 25.0
PAD = 16.0
KEEP_OUT_SHARE = 0.02
SPARE_PREFIX = "spare_"
SPARE_MIX = {"SDFHx1": 4, "AOI21x1": 4, "OAI21x1": 4, "AOI22x1": 3, "OAI22x1": 3, "NAND2x1": 5, "NOR2x1": 4,
             "XNOR2x2": 3, "XOR2x2": 2, "AO22x1": 1, "INVx1": 2, "INVx4": 1, "BUFx2": 1, "BUFx4": 1}
SPARE_ISLANDS = 23
SPARE_REACH = 40.0
SPARE_SPAN = 15.0
SPARE_SHARE = (0.8, 1.3)

results = []


def record(rule, passed, detail):
    results.append((rule, passed, detail))


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: {name} is not set; run it through make")
    return os.environ[name]


def microns(value):
    return value / dbu


def layer_level(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


# ----------------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------------
database_path, chains_path = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

with open(LIMITS, "rb") as handle:
    limits = tomllib.load(handle)
with open(CONFIG, "rb") as handle:
    config = tomllib.load(handle)

channel_width = float(setting("CHANNEL_WIDTH"))
channel_min = float(setting("CHANNEL_MIN_WIDTH"))
halo_x = float(setting("MACRO_HALO_X"))
halo_y = float(setting("MACRO_HALO_Y"))

instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
def area(inst):
    master = inst.getMaster()
    return microns(master.getWidth()) * microns(master.getHeight())


core_area = microns(core.dx()) * microns(core.dy())
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)

# The outline was derived from the synthesized standard cells and the macros
# at 53% at the RTL freeze (52.97% once snapped to rows and sites) and is
# frozen. A later change keeps it while the utilization stays from 52.5% to
# 53.5%, cells at synthesis from 10,306 to 10,730 um2 (-1.9% to +2.1%).
synth_area = 0.0
stat_path = os.path.join(setting("REPORT_DIR"), "synth_stat.txt")
with open(stat_path) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 3 and "_ASAP7_75t_" in fields[2]:
            synth_area += float(fields[1])
if synth_area == 0.0:
    sys.exit(f"check_floorplan: no standard cell area in {stat_path}")
utilization = 100.0 * (synth_area + macro_area) / core_area
record("utilization", UTILIZATION_MIN <= utilization <= UTILIZATION_MAX,
       f"{utilization:.1f}% of {core_area:.0f} um2 (synthesized cells {synth_area:.0f}, macros {macro_area:.0f}),"
       f" from {UTILIZATION_MIN:.1f} to {UTILIZATION_MAX:.1f}%; placed cells now {cell_area:.0f}")


def box(rect):
    return tuple(round(microns(value), 3) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


record("outline", box(die) == FROZEN_DIE and box(core) == FROZEN_CORE,
       f"die {box(die)} and core {box(core)} um, frozen at die {FROZEN_DIE} and core {FROZEN_CORE}")

aspect = core.dx() / core.dy()
record("aspect", abs(aspect / 5.0 - 1.0) <= 0.02, f"core {aspect:.3f}:1, 5:1 within 2%")

die_area = microns(die.dx()) * microns(die.dy())
die_goal = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
record("die area", bool(die_goal) and die_area <= die_goal[0],
       f"{die_area:.0f} um2, at most {die_goal[0] if die_goal else 'no goal'}")

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
banks = {}
for inst in macros:
    name = inst.getName()
    unit = next((prefix for word, prefix in BANK_UNITS.items() if word in name), None)
    indices = [int(index) for index in re.findall(r"(\d+)\\?\]", name)]
    if unit and len(indices) in (1, 2):
        banks[f"{unit}{indices[0] if len(indices) == 1 else 2 * indices[0] + indices[1]}"] = inst
    else:
        record("sram names", False, f"{name} belongs to no bank")
expected = [bank for pair in PAIRS for bank in pair]
record("sram names", sorted(banks) == sorted(expected) and len(macros) == len(expected),
       f"{len(banks)} banks found among {len(macros)} macros")

if sorted(banks) == sorted(expected):
    boxes = {bank: banks[bank].getBBox() for bank in expected}
    row_y = {boxes[bank].yMin() for bank in expected}
    record("sram row", len(row_y) == 1 and microns(min(row_y) - core.yMin()) < 0.05,
           f"bottom edges at {sorted(microns(y) for y in row_y)} um, core edge at {microns(core.yMin()):.3f} um")

    order = sorted(expected, key=lambda bank: boxes[bank].xMin())
    record("sram order", order == expected, "west to east: " + " ".join(order))

    wrong = [f"{bank} {banks[bank].getOrient()}" for pair in PAIRS
             for bank, orient in zip(pair, ("MY", "R0")) if banks[bank].getOrient() != orient]
    record("sram orientation", not wrong, "MY west and R0 east of each channel" +
           (": " + ", ".join(wrong) if wrong else ""))

    free = microns(core.dx()) - sum(microns(boxes[bank].getDX()) for bank in expected)
    target = min(channel_width, free / len(PAIRS))
    widths = [microns(boxes[east].xMin() - boxes[west].xMax()) for west, east in PAIRS]
    record("pin channels", all(width >= channel_min and abs(width - target) < 0.01 for width in widths),
           f"{min(widths):.3f} to {max(widths):.3f} um, planned {target:.3f} um, never under {channel_min:.1f} um")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Each macro is kept out by cut rows and a blockage a halo wide. Global
# placement still overlaps them a little, which the legalizer resolves, so
# cells are judged by their outlines only once they sit on rows.
keep_outs = [(box.xMin() - round(halo_x * dbu), box.yMin() - round(halo_y * dbu), box.xMax() + round(halo_x * dbu),
              box.yMax() + round(halo_y * dbu)) for box in (inst.getBBox() for inst in macros)]
clipped = [(max(left, core.xMin()), max(bottom, core.yMin()), min(right, core.xMax()), min(top, core.yMax()))
           for left, bottom, right, top in keep_outs]
blockages = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for box in (blockage.getBBox() for blockage in block.getBlockages())]
unblocked = sum(1 for area in clipped if not any(b[0] <= area[0] and b[1] <= area[1] and b[2] >= area[2]
                                                 and b[3] >= area[3] for b in blockages))


def overlaps(shape, areas):
    return any(shape[0] < right and shape[2] > left and shape[1] < top and shape[3] > bottom
               for left, bottom, right, top in areas)


rows = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (row.getBBox() for row in block.getRows())]
crossing_rows = sum(1 for row in rows if overlaps(row, clipped))

row_levels = {row[1] for row in rows}
placed = [inst for inst in cells if inst.isPlaced()]
legal = all(inst.getBBox().yMin() in row_levels for inst in placed)
inside = []
for inst in placed:
    box = inst.getBBox()
    if legal:
        shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    else:
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        shape = (x, y, x, y)
    if overlaps(shape, keep_outs):
        inside.append(inst.getName())
allowed = 0 if legal else KEEP_OUT_SHARE * len(placed)
unplaced = len(cells) - len(placed)
record("keep-outs", not unblocked and not crossing_rows and len(inside) <= allowed and not unplaced,
       f"{len(macros) - unblocked} of {len(macros)} macros blocked {halo_x} x {halo_y} um around, "
       f"{crossing_rows} rows into them, {len(inside)} cells in them by their "
       f"{'outlines (legalized)' if legal else f'centres (before legalization, at most {allowed:.0f})'}, "
       f"{unplaced} unplaced")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
band_south = max(inst.getBBox().yMax() for inst in macros) + round(halo_y * dbu) if macros else core.yMin()
pins = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for pin in term.getBPins() for box in pin.getBoxes()]
    pins[term.getName()] = shapes


def edge_of(shape):
    layer, left, bottom, right, top = shape
    if left <= die.xMin():
        return "west"
    if right >= die.xMax():
        return "east"
    if top >= die.yMax():
        return "north"
    if bottom <= die.yMin():
        return "south"
    return "inside"


def planned_edge(name):
    if name.startswith("est_"):
        return "west"
    if name.startswith("rpt_") and name != "rpt_rst_n":
        return "east"
    return "north"


misplaced = []
for name, shapes in sorted(pins.items()):
    if len(shapes) != 1:
        misplaced.append(f"{name} has {len(shapes)} shapes")
        continue
    shape = shapes[0]
    edge = planned_edge(name)
    if edge_of(shape) != edge:
        misplaced.append(f"{name} on the {edge_of(shape)} edge")
    elif shape[0] not in EDGE_LAYERS[edge]:
        misplaced.append(f"{name} on {shape[0]}")
    elif edge in ("west", "east") and (shape[2] < band_south or shape[4] > core.yMax()):
        misplaced.append(f"{name} outside the logic band")
record("pin sides", not misplaced,
       f"{len(pins)} ports: est_* west and rpt_* east on M4/M6 within the band from "
       f"{microns(band_south):.2f} um, the rest north on M5/M7"
       + (": " + ", ".join(misplaced[:6]) if misplaced else ""))

if "clk" in pins and pins["clk"]:
    middle = (die.xMin() + die.xMax()) / 2
    clock_x = (pins["clk"][0][1] + pins["clk"][0][3]) / 2
    resets = [abs((pins[name][0][1] + pins[name][0][3]) / 2 - clock_x)
              for name in ("rst_n", "rpt_rst_n") if pins.get(name)]
    record("clock entry", abs(clock_x - middle) <= dbu and len(resets) == 2 and max(resets) <= 5 * dbu,
           f"clk {microns(clock_x - middle):+.2f} um from the middle of the north edge, "
           f"resets within {microns(max(resets, default=0)):.2f} um of it")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
flow_layers = {name: setting(name) for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLOCK_ROUTING_LAYER")}
record("flow layers", layer_level(flow_layers["MAX_ROUTING_LAYER"]) <= layer_level(top_layer)
       and layer_level(flow_layers["MIN_ROUTING_LAYER"]) >= 1
       and layer_level(flow_layers["MIN_CLOCK_ROUTING_LAYER"]) <= layer_level(flow_layers["MAX_ROUTING_LAYER"]),
       f"signals {flow_layers['MIN_ROUTING_LAYER']} to {flow_layers['MAX_ROUTING_LAYER']}, clocks from "
       f"{flow_layers['MIN_CLOCK_ROUTING_LAYER']}, limit {top_layer}")

high_pins = [name for name, shapes in pins.items() if any(layer_level(shape[0]) > layer_level(top_layer) for shape in shapes)]
supply_pins = {box.getTechLayer().getName() for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")
               for pin in term.getBPins() for box in pin.getBoxes()}
record("pin layers", not high_pins and supply_pins == {supply_layer},
       f"signal ports up to {top_layer}, supply ports on {', '.join(sorted(supply_pins)) or 'nothing'}"
       + (": " + ", ".join(high_pins[:5]) if high_pins else ""))

high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer_level(layer.getName()) > layer_level(top_layer):
            high_wires.append(net.getName())
            break
        operation = decoder.next()
record("signal wires", not high_wires,
       f"no signal wire above {top_layer}" if not high_wires else f"above {top_layer}: {', '.join(high_wires[:5])}")

supply_shapes = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    shapes = []
    if net is not None:
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    supply_shapes[name] = shapes
# The via stacks join neighbouring layers only, so M7 carries straps and the
# mesh above it sits on M8 and M9.
mesh = {layer: sum(1 for shapes in supply_shapes.values() for shape in shapes if shape[0] == layer)
        for layer in ("M7", "M8", "M9")}
# The mesh is drawn at the kit's greatest width, so a wider shape breaks
# M8.W.5 or M9.W.5 and a narrower one loses the drop margin.
MESH_WIDTH = 2.0
widths = sorted({round(microns(min(shape[3] - shape[1], shape[4] - shape[2])), 3)
                 for shapes in supply_shapes.values() for shape in shapes if shape[0] in ("M8", "M9")})
record("supply layers", all(mesh.values()) and widths == [MESH_WIDTH],
       f"straps on M7 {mesh['M7']}, M8 {mesh['M8']} and M9 {mesh['M9']}, M8 and M9 {widths} um wide"
       f" (planned {MESH_WIDTH})")

# ----------------------------------------------------------------------------
# Sign-off feed points
# ----------------------------------------------------------------------------
# A VDD and a VSS site every 50 um in two rows, each the points where the
# net's M9 straps cross a 16 um pad centred on the site.
# Places are rounded half up to 1 nm from their exact values, as the
# configuration's are: Python's round() took 70.6725 um to 70.672.
def nanometres(value):
    exact = Decimal(value.numerator) / Decimal(value.denominator)
    return float(exact.quantize(Decimal("0.001"), rounding=ROUND_HALF_UP))


width = microns(die.dx())
count = int((width - PAD) // SITE_PITCH) + 1
first = (width - SITE_PITCH * (count - 1)) / 2
expected_sources = {"VDD": [], "VSS": []}
for quarter in (1, 3):
    row = Fraction(die.yMin(), dbu) + Fraction(quarter * die.dy(), 4 * dbu)
    for site in range(count):
        net = "VDD" if site % 2 == 0 else "VSS"
        centre = microns(die.xMin()) + first + site * SITE_PITCH
        for layer, left, bottom, right, top in supply_shapes[net]:
            x = Fraction(left + right, 2 * dbu)
            if layer == "M9" and abs(float(x) - centre) < PAD / 2 and Fraction(bottom, dbu) <= row <= Fraction(top, dbu):
                expected_sources[net].append(["M9", nanometres(x), nanometres(row)])

given = config.get("power", {}).get("sources", {})
same = all(sorted(map(tuple, given.get(net, []))) == sorted(map(tuple, points))
           for net, points in expected_sources.items())
record("feed points", same and all(expected_sources.values()),
       f"{len(expected_sources['VDD'])} VDD and {len(expected_sources['VSS'])} VSS points on M9 under "
       f"{count} pads a row" + ("" if same else f"; {CONFIG} [power] sources differ, expected below"))
if not same:
    print("[power]")
    for net, points in expected_sources.items():
        print(f"sources.{net} = [")
        for point in sorted(points, key=lambda point: (point[2], point[1])):
            print(f'  ["M9", {point[1]:.3f}, {point[2]:.3f}],')
        print("]")

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
def base_name(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master.getName())


def centre(inst):
    box = inst.getBBox()
    return microns(box.xMin() + box.xMax()) / 2, microns(box.yMin() + box.yMax()) / 2


spares = [inst for inst in cells if inst.getName().startswith(SPARE_PREFIX)]
islands = {}
for inst in spares:
    islands.setdefault(inst.getName().split("_")[1], []).append(inst)

faults = []
centres = {}
for island, members in sorted(islands.items()):
    kept = [inst for inst in members if not base_name(inst.getMaster()).startswith("TIE")]
    mix = {}
    for inst in kept:
        mix[base_name(inst.getMaster())] = mix.get(base_name(inst.getMaster()), 0) + 1
    if mix != SPARE_MIX:
        faults.append(f"{island} holds {mix}")
    points = [centre(inst) for inst in members]
    centres[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    if any(abs(x - centres[island][0]) + abs(y - centres[island][1]) > SPARE_SPAN for x, y in points):
        faults.append(f"{island} spreads over {SPARE_SPAN} um")
    for inst in kept:
        sequential = inst.getMaster().isSequential()
        if not sequential and not inst.isDoNotTouch():
            faults.append(f"{inst.getName()} is not dont_touch")
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            if term.isOutputSignal():
                if net is not None:
                    faults.append(f"{inst.getName()}/{term.getMTerm().getName()} drives {net.getName()}")
            elif term.getMTerm().getName() == "CLK":
                gates = [other.getInst() for other in (net.getITerms() if net else []) if other.isOutputSignal()]
                if net is None or not (any(port.getName() == "clk" for port in net.getBTerms()) or
                                       (gates and gates[0].getMaster().getName().startswith("ICG"))):
                    faults.append(f"{inst.getName()}/CLK is on neither clk nor a clock gate")
            else:
                sources = [other.getInst() for other in (net.getITerms() if net else [])
                           if other.isOutputSignal()]
                if len(sources) != 1 or not base_name(sources[0].getMaster()).startswith("TIE") \
                        or not sources[0].getName().startswith(SPARE_PREFIX):
                    faults.append(f"{inst.getName()}/{term.getMTerm().getName()} is not on a spare tie")

logic = [inst for inst in cells if not inst.getName().startswith(SPARE_PREFIX)
         and not re.match(r"(TAPCELL|FILLER|DECAP|FILL)", inst.getMaster().getName())]
farthest = 0.0
for inst in logic:
    x, y = centre(inst)
    nearest = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.values()), default=float("inf"))
    farthest = max(farthest, nearest)

channels_served = 0
if sorted(banks) == sorted(expected):
    for west, east in PAIRS:
        left, right = microns(boxes[west].xMax()), microns(boxes[east].xMin())
        top = microns(boxes[west].yMax())
        if any(left < cx < right and cy < top for cx, cy in centres.values()):
            channels_served += 1

spare_area = sum(area(inst) for inst in spares)
share = 100.0 * spare_area / max(1e-9, sum(area(inst) for inst in logic))
passed = (len(islands) >= SPARE_ISLANDS and not faults and farthest <= SPARE_REACH
          and channels_served == len(PAIRS) and SPARE_SHARE[0] <= share <= SPARE_SHARE[1])
record("spare islands", passed,
       f"{len(islands)} islands (at least {SPARE_ISLANDS}), {len(spares)} cells with their ties, "
       f"{spare_area:.1f} um2 or {share:.2f}% of the cell area ({SPARE_SHARE[0]} to {SPARE_SHARE[1]}%), "
       f"{channels_served} of {len(PAIRS)} pin channels served, every logic cell within {farthest:.1f} um "
       f"(at most {SPARE_REACH:.0f})" + (": " + "; ".join(faults[:6]) if faults else ""))

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Spare flip-flops stay off the chains.
flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")
         and not inst.getName().startswith(SPARE_PREFIX)]
plain = [inst.getName() for inst in cells if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
record("scan flip-flops", not plain and flops, f"{len(flops)} SDFH flip-flops, {len(plain)} without scan")

with open(FUNC_SDC) as handle:
    gate = re.search(r"create_generated_clock[^\n]*(?:\\\n[^\n]*)*get_pins\s+\{?([^\s}\]]+)/GCLK", handle.read())
report_gate = gate[1] if gate else None


# Every flip-flop's clock is traced back through nets of thousands of pins,
# so each net's driver is looked up once.
drivers = {}


def driver(net):
    key = net.getId()
    if key not in drivers:
        drivers[key] = next((term for term in net.getITerms() if term.isOutputSignal()), None)
    return drivers[key]


def upstream(term, through):
    """Follows a pin's net back through buffers and clock gates, noting whether it passed the named one."""
    net = term.getNet()
    passed = False
    for _ in range(64):
        if net is None:
            return None, passed
        source = driver(net)
        if source is None:
            ports = list(net.getBTerms())
            return (ports[0].getName() if ports else None), passed
        inst = source.getInst()
        if inst.getName().replace("\\", "") == through:
            passed = True
        inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getMTerm().getName() in ("A", "CLK")]
        if len(inputs) != 1:
            return inst.getName(), passed
        net = inputs[0].getNet()
    return None, passed


def pin_of(inst, name):
    return next(term for term in inst.getITerms() if term.getMTerm().getName() == name)


stitched = [inst for inst in flops if pin_of(inst, "SI").getNet() is not None]
if not stitched:
    record("scan chains", True, "not stitched yet, so chains are not judged (skipped)")
else:
    by_si = {}
    for inst in flops:
        net = pin_of(inst, "SI").getNet()
        if net is not None:
            by_si.setdefault(net.getName(), []).append(inst)
    chains = []
    faults = []
    for index in range(CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        end = block.findBTerm(f"scan_out[{index}]")
        if start is None or end is None:
            faults.append(f"chain {index} has no ports")
            continue
        net, members, seen = start.getNet(), [], set()
        while net is not None and not any(term.getName() == end.getName() for term in net.getBTerms()):
            nexts = by_si.get(net.getName(), [])
            if len(nexts) != 1 or nexts[0].getName() in seen:
                faults.append(f"chain {index} breaks after {len(members)} flip-flops")
                break
            members.append(nexts[0])
            seen.add(nexts[0].getName())
            net = pin_of(nexts[0], "QN").getNet()
        chains.append(members)
    covered = [inst.getName() for members in chains for inst in members]
    if len(covered) != len(set(covered)) or set(covered) != {inst.getName() for inst in flops}:
        faults.append(f"{len(set(covered))} of {len(flops)} flip-flops on chains")

    mixed = []
    for index, members in enumerate(chains):
        domains = {upstream(pin_of(inst, "CLK"), report_gate) for inst in members}
        if len({passed for _, passed in domains}) > 1:
            mixed.append(str(index))
        if {root for root, _ in domains} != {"clk"}:
            faults.append(f"chain {index} has flip-flops not clocked from the clk port")
    if mixed:
        faults.append("chains " + ", ".join(mixed) + " mix clk and rpt_clk")

    enables = {upstream(pin_of(inst, "SE"), None)[0] for inst in flops}
    if enables != {"scan_en"}:
        faults.append(f"scan enables come from {sorted(map(str, enables))}")

    lengths = [len(members) for members in chains]
    longest = max(lengths, default=0)
    ideal = -(-len(flops) // CHAINS)
    if longest > CHAIN_SLACK * ideal:
        faults.append(f"longest chain {longest} over {CHAIN_SLACK:.2f} x {ideal}")

    far = []
    for index, members in enumerate(chains):
        xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in members]
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            shape = pins.get(port, [None])[0]
            if xs and shape and not min(xs) - 10 * dbu <= (shape[1] + shape[3]) // 2 <= max(xs) + 10 * dbu:
                far.append(port)
    if far:
        faults.append("ports away from their chains: " + ", ".join(far[:6]))

    listed = {}
    with open(chains_path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                chain, position, name, clock = line.split()
                listed.setdefault(int(chain), []).append(name)
    if any(listed.get(index, []) != [inst.getName().replace("\\", "") for inst in members]
           for index, members in enumerate(chains)):
        faults.append(f"{chains_path} disagrees with the database")

    record("scan chains", not faults,
           f"{len(chains)} chains of {min(lengths, default=0)} to {longest} flip-flops, gate {report_gate} apart, "
           f"{len(cells) and sum(1 for inst in spares if inst.getMaster().isSequential())} spare flip-flops off them"
           + (": " + "; ".join(faults) if faults else ""))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
for rule, passed, detail in results:
    print(f"{'PASS' if passed else 'FAIL'}  {rule:<18} {detail}")
failed = [rule for rule, passed, _ in results if not passed]
print(f"check_floorplan: {'FAILED ' + ', '.join(failed) if failed else 'passed'} on {database_path}")
sys.exit(1 if failed else 0)
