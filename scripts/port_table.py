# ============================================================================
# port_table.py   Port timing of the models against the budgets
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--limits", required=True)
parser.add_argument("--sdc", required=True)
# A run without a name is labelled by its commit alone.
parser.add_argument("--run", default="")
parser.add_argument("--commit", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--mode", default="func")
parser.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
args = parser.parse_args()

problems = []


def fail(message):
    print(f"port_table: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        name = tokens[position]
        arguments = []
        position += 2
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        node = {"name": name, "args": arguments, "attrs": {}, "groups": []}
        if tokens[position] == ";":
            position += 1
            return node
        if tokens[position] != "{":
            fail(f"{path}: unexpected '{tokens[position]}' after {name}")
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                value = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
                node["attrs"][key] = value
            elif tokens[position + 1] == "(":
                child = group()
                if child["name"] in ("values", "index_1"):
                    node["attrs"][child["name"]] = ",".join(child["args"])
                else:
                    node["groups"].append(child)
            else:
                fail(f"{path}: cannot read '{tokens[position]}'")
        position += 1
        return node

    try:
        library = group()
    except IndexError:
        fail(f"{path}: ends inside a group")
    cells = [node for node in library["groups"] if node["name"] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells where one is expected")
    pins = {}

    def collect(node):
        for child in node["groups"]:
            if child["name"] == "pin":
                pins[child["args"][0]] = child
            elif child["name"] == "bus":
                collect(child)

    collect(cells[0])
    return library["args"][0], pins


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


def table_value(node, load):
    values = numbers(node["attrs"]["values"])
    if "index_1" not in node["attrs"]:
        return values[0]
    index = numbers(node["attrs"]["index_1"])
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def arcs(pin, kind):
    return [node for node in pin["groups"]
            if node["name"] == "timing" and node["attrs"].get("timing_type") == kind]


def arc_values(arc, tables, load=0.0):
    found = [table_value(node, load) for node in arc["groups"] if node["name"] in tables]
    if not found:
        fail(f"arc {arc['attrs'].get('timing_type')} has none of {tables}")
    return found


# ----------------------------------------------------------------------------
# Budgets, periods and loads of the specification
# ----------------------------------------------------------------------------
try:
    limits = tomllib.load(open(args.limits, "rb"))
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"{args.limits}: {error}")
timing = limits.get("timing", {})


def first_entry(entries, name, key):
    for entry in entries:
        if key not in entry:
            continue
        if "modes" in entry and args.mode not in entry["modes"]:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in names):
            return entry[key]
    return None


# The port's clock comes from the mode's constraints as the views wrote them.
clock_of = {}
case_ports = set()
try:
    sdc_text = open(args.sdc).read()
except OSError as error:
    fail(f"{args.sdc}: {error}")
for line in sdc_text.splitlines():
    if line.startswith(("set_input_delay", "set_output_delay")):
        clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
        port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
        if not clock or not port:
            fail(f"{args.sdc}: cannot read '{line[:80]}'")
        clock_of[port.group(1)] = clock.group(1)
    elif line.startswith("set_case_analysis"):
        case_ports.update(re.findall(r"get_ports \{([^}]+)\}", line))

# ----------------------------------------------------------------------------
# Ports against budgets
# ----------------------------------------------------------------------------
BASE = re.compile(r"\[\d+\]$")

corners = []
for path in args.libs:
    library_name, pins = parse_liberty(path)
    corner = library_name.rsplit("_", 1)[-1]
    clock_pin = pins.get("clk")
    if clock_pin is None:
        fail(f"{path}: no clk pin")
    insertion = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = arcs(clock_pin, kind)
        if len(found) != 1:
            fail(f"{path}: clk has {len(found)} {kind} arcs")
        insertion[kind] = arc_values(found[0], ("cell_rise",))[0]
    early = insertion["min_clock_tree_path"]
    late = insertion["max_clock_tree_path"]

    groups = {}
    for name, pin in pins.items():
        direction = pin["attrs"].get("direction")
        if name == "clk" or direction not in ("input", "output"):
            continue
        if name in args.supplies:
            continue
        if name not in clock_of and name not in case_ports:
            problems.append(f"{corner} {name}: no port delay in {args.sdc}")
            continue
        base = BASE.sub("", name)
        row = groups.setdefault(base, {"direction": direction, "ports": 0, "left": None,
                                       "hold_left": None, "setup": None, "hold": None,
                                       "note": ""})
        row["ports"] += 1

        if name in case_ports:
            row["note"] = "held by case analysis"
            continue
        clock = clock_of[name]
        period = first_entry(timing.get("clock", []), clock, "period_ns")
        uncertainty = first_entry(timing.get("clock", []), clock, "uncertainty_ns")
        budget = first_entry(timing.get("port", []), name,
                             "input_ns" if direction == "input" else "output_ns")
        load = first_entry(timing.get("port", []), name, "load_ff") or 0.0
        if period is None or uncertainty is None or budget is None:
            problems.append(f"{corner} {name}: no period, uncertainty or budget for clock {clock}")
            continue
        period *= 1000.0
        hold_margin_ps, setup_margin_ps = uncertainty[0] * 1000.0, uncertainty[1] * 1000.0
        least, most = budget[0] * 1000.0, budget[1] * 1000.0
        row.update(clock=clock, budget=most, period=period)

        # The neighbour's clock is taken at whichever end of the model's
        # insertion is worse for the check.
        if direction == "input":
            setups = arcs(pin, "setup_rising")
            holds = arcs(pin, "hold_rising")
            if len(setups) != 1 or len(holds) != 1:
                problems.append(f"{corner} {name}: {len(setups)} setup and {len(holds)} hold arcs")
                row["note"] = "arc missing"
                continue
            setup = max(arc_values(setups[0], ("rise_constraint", "fall_constraint")))
            hold = max(arc_values(holds[0], ("rise_constraint", "fall_constraint")))
            left = period - setup_margin_ps - setup - late
            hold_left = early + least - hold - hold_margin_ps
            worse = (max, max)
        else:
            edges = arcs(pin, "rising_edge")
            if len(edges) != 1:
                problems.append(f"{corner} {name}: {len(edges)} clock-to-output arcs")
                row["note"] = "arc missing"
                continue
            delays = arc_values(edges[0], ("cell_rise", "cell_fall"), load)
            setup, hold = max(delays), min(delays)
            left = period - setup_margin_ps - setup + early
            hold_left = hold - late + least - hold_margin_ps
            worse = (max, min)

        if left < most:
            problems.append(f"{corner} {name}: leaves {left:.1f} ps against a budget of {most:.0f} ps")
        if hold_left < 0:
            problems.append(f"{corner} {name}: hold misses by {-hold_left:.1f} ps")
        for key, value, pick in (("setup", setup, worse[0]), ("hold", hold, worse[1]),
                                 ("left", left, min), ("hold_left", hold_left, min)):
            row[key] = value if row[key] is None else pick(row[key], value)
    corners.append((corner, early, late, groups))

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
ORDER = ["est_valid", "est_type", "est_data", "est_ready", "rpt_valid", "rpt_first",
         "rpt_last", "rpt_data", "rpt_ready", "rpt_phase", "rst_n", "rpt_rst_n",
         "scan_en", "scan_in", "scan_out"]

header = ["Port", "Dir", "Clock", "Budget", "Setup, delay", "Hold, min delay",
          "Left", "Hold margin"]
if args.run:
    run = f"run {args.run} (commit {args.commit})"
else:
    run = f"the run at commit {args.commit}"
lines = [
    f".. Generated by scripts/port_table.py (make port-table) from the timing models of {run}.",
    ".. Do not edit.",
    "",
]
for corner, early, late, groups in corners:
    rows = []
    for base in sorted(groups, key=lambda name: (ORDER.index(name) if name in ORDER else 99, name)):
        row = groups[base]
        name = f"``{base}``" if row["ports"] == 1 else f"``{base}`` ({row['ports']})"
        direction = "in" if row["direction"] == "input" else "out"
        if row["left"] is None:
            rows.append([name, direction, ".", ".", ".", ".", ".", row["note"] or "."])
            continue
        rows.append([name, direction, row["clock"], f"{row['budget']:.0f}",
                     f"{row['setup']:.1f}", f"{row['hold']:.1f}",
                     f"{row['left']:.1f}", f"{row['hold_left']:.1f}"])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines += [f"The ports of the {corner} model of {run} are given in the following table,",
              f"in ps. The model's clock insertion spans {early:.1f} to {late:.1f} ps.", "", rule,
              "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]

if problems:
    lines += ["Misses:", ""] + [f"- {problem}" for problem in problems] + [""]
else:
    lines += ["Every port leaves its neighbour at least its budget at every corner.", ""]

with open(args.out, "w") as handle:
    handle.write("\n".join(lines))

for problem in problems:
    print(f"port_table: miss: {problem}")
print(f"port table: {'FAIL' if problems else 'PASS'}, {len(problems)} misses")
sys.exit(1 if problems else 0)
