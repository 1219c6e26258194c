#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict

# LIMITS
SUM_TOLERANCE_MW = 0.01
REPORT_TOLERANCE_MW = 0.1

# NAMES
# The layout tool and synthesis name the cells that they add like this.
# They carry no hierarchy, so their unit comes from the cells around them.
GENERATED = re.compile(
    r"^(_\d+_|(input|output|wire|rebuffer|split|max_length|max_cap|hold|clone|load_slew|fanout|place|tie|remap)\d+"
    r"|scan_out_gate_\d+)$"
)
REPAIR = re.compile(r"^(input|output|wire|rebuffer|split|max_length|max_cap|hold|load_slew|fanout)\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf_.*|clkload\d+)$")
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|ANTENNA|PHY|decap)_")
SPARE = re.compile(r"^spare_\d+_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
FLOP_CELL = re.compile(r"^sg13g2_s?df")
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}
SPLIT_UNIT = "u_filter"

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
]
CLASSES = ["SRAM macro", "flip-flop", "clock gate", "clock tree buffer", "combinational", "repair buffer", "spare", "fill"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(what, message):
    sys.exit(f"FAIL {what}: {message}")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(what, f"{path} cannot be read ({error.strerror})")


# INSTANCES
def read_instances(path):
    lines = read_text(path, "instances").splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        fail("instances", f"{path} line 1 is not the header {' '.join(INSTANCE_COLUMNS)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            fail("instances", f"{path} line {number} has {len(fields)} fields, not {len(INSTANCE_COLUMNS)}: {line!r}")
        name, cell = fields[0], fields[1]
        try:
            watts = [float(item) for item in fields[2:]]
        except ValueError:
            fail("instances", f"{path} line {number} has a power that is not a number: {line!r}")
        if not name or not cell or not all(math.isfinite(item) and item >= 0.0 for item in watts):
            fail("instances", f"{path} line {number} does not parse: {line!r}")
        if name in instances:
            fail("instances", f"{path} line {number} repeats instance {name}")
        instances[name] = {"cell": cell, "mw": watts[3] * 1000.0}
    if not instances:
        fail("instances", f"{path} holds no instance")
    return instances


# REPORT
def read_figures(path):
    text = read_text(path, "report")
    try:
        figures = json.loads(text)["figures"]
    except (ValueError, KeyError, TypeError):
        fail("report", f"{path} is not a sign-off report with figures")
    values = {}
    for key, _ in FIGURES:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail("report", f"{path} has no figure {key}")
        values[key] = float(value)
    return values


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        tokens = re.sub(r"#[^\n]*", "", read_text(path, "lef")).split()
        master = pin = None
        for index, word in enumerate(tokens[:-1]):
            following = tokens[index + 1]
            if word == "MACRO":
                master = masters.setdefault(following, {"class": "", "pins": {}})
                pin = None
            elif master is None:
                continue
            elif word == "END" and following in masters:
                master = pin = None
            elif word == "PIN":
                pin = re.sub(r"\[\d+\]$", "", following)
            elif word == "OBS":
                pin = None
            elif word == "CLASS" and pin is None and not master["class"]:
                master["class"] = following
            elif word == "DIRECTION" and pin is not None:
                master["pins"][pin] = following
    return masters


# NETLIST
TOKEN = re.compile(r"\\\S+|\[[^\]]*\]|[\w$']+|[(){},;.]")
DECLARATIONS = {"input", "output", "inout", "wire"}


def bus_bits(name, bounds):
    high, low = (int(item) for item in bounds.strip("[]").split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path, "netlist"), flags=re.S)
    tokens = TOKEN.findall(text)
    try:
        header_end = tokens.index(";")
    except ValueError:
        fail("netlist", f"{path} holds no module")
    if tokens[0] != "module":
        fail("netlist", f"{path} does not begin with a module")
    if "module" in tokens[1:]:
        fail("netlist", f"{path} holds more than one module, and only a flat netlist can be read")

    ports = {}
    cells = {}
    statement = []
    for token in tokens[header_end + 1:]:
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] in DECLARATIONS:
            bounds = statement[1] if len(statement) > 1 and statement[1].startswith("[") else None
            for name in statement[2 if bounds else 1:]:
                if name == ",":
                    continue
                for net in bus_bits(name.lstrip("\\"), bounds) if bounds else [name.lstrip("\\")]:
                    if statement[0] != "wire":
                        ports[net] = statement[0]
        elif statement and statement[0] == "assign":
            fail("netlist", f"{path} has an assign statement, which this script does not follow")
        elif statement:
            try:
                read_cell(path, statement, cells)
            except IndexError:
                fail("netlist", f"{path} has an instance that does not parse: {' '.join(statement[:2])}")
        statement = []
    return ports, cells


def read_cell(path, statement, cells):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        fail("netlist", f"{path} has a statement that does not parse: {' '.join(statement[:6])}")
    cell, name = statement[0], statement[1].lstrip("\\")
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            fail("netlist", f"{path} instance {name} has a connection that does not parse")
        pin = body[index + 1]
        depth = 0
        nets = []
        index += 2
        while True:
            token = body[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            elif token.startswith("[") and nets:
                nets[-1] += token
            elif token not in ("{", "}", ","):
                nets.append(token.lstrip("\\"))
            index += 1
        pins[pin] = [net for net in nets if "'" not in net]
        index += 1
    cells[name] = {"cell": cell, "pins": pins}


# CONNECTIVITY
def connect(path, ports, cells, masters):
    drivers = {}
    loads = defaultdict(list)
    for net, direction in ports.items():
        if direction == "input":
            drivers[net] = None
        else:
            loads[net].append(None)
    for name, item in cells.items():
        master = masters.get(item["cell"])
        if master is None:
            fail("netlist", f"{path} instance {name} is a {item['cell']}, which no LEF describes")
        item["outputs"], item["inputs"] = [], []
        for pin, nets in item["pins"].items():
            direction = master["pins"].get(pin)
            if direction is None:
                fail("netlist", f"{path} instance {name} pin {pin} is not in the LEF of {item['cell']}")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = name
                    item["outputs"].append(net)
                else:
                    loads[net].append(name)
                    item["inputs"].append((pin, net))
    return drivers, loads


# CLOCK NETWORK
# Every cell that drives a clock pin, through buffers and through the clock
# gates' clock inputs, is part of the clock tree. Clock gates keep the unit of
# their own hierarchy.
def clock_tree(cells, drivers):
    pending = [net for item in cells.values() for pin, net in item["inputs"] if pin in CLOCK_PINS]
    seen = set()
    tree = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        item = cells[driver]
        if "lgcp" in item["cell"]:
            pending += [source for pin, source in item["inputs"] if pin in CLOCK_PINS]
        elif not FLOP_CELL.match(item["cell"]) and item["kind"] != "named":
            tree.add(driver)
            pending += [source for _, source in item["inputs"]]
    return tree


# UNITS
def level_name(level):
    return re.sub(r"\[[^\]]*\]|\$.*", "", level)


def named_unit(name):
    levels = name.split(".")
    if levels[0] == SPLIT_UNIT and len(levels) > 1:
        return f"{SPLIT_UNIT}.{level_name(levels[1])}"
    return level_name(levels[0])


def reach(start, cells, step):
    found = set()
    seen = {start}
    pending = [start]
    while pending:
        for neighbour in step(cells[pending.pop()]):
            if neighbour is None or neighbour in seen:
                continue
            seen.add(neighbour)
            kind = cells[neighbour]["kind"]
            if kind == "named":
                found.add(neighbour)
            elif kind == "generated":
                pending.append(neighbour)
    return found


def majority(names, cells):
    counts = Counter(cells[name]["unit"] for name in names)
    if not counts:
        return None
    return sorted(counts.items(), key=lambda pair: (-pair[1], pair[0]))[0][0]


def attribute(cells, drivers, loads):
    def forward(item):
        return [sink for net in item["outputs"] for sink in loads.get(net, [])]

    def backward(item):
        return [drivers.get(net) for _, net in item["inputs"]]

    for item in cells.values():
        if item["kind"] == "named":
            item["unit"] = item["name_unit"]
    for name, item in cells.items():
        if item["kind"] == "generated":
            item["unit"] = (majority(reach(name, cells, forward), cells)
                            or majority(reach(name, cells, backward), cells)
                            or "unattributed")


def classify(name, cell, masters, tree):
    if PHYSICAL_CELL.match(cell) or PHYSICAL_NAME.match(name):
        return "fill"
    if masters[cell]["class"] == "BLOCK":
        return "SRAM macro"
    if FLOP_CELL.match(cell):
        return "flip-flop"
    if "lgcp" in cell:
        return "clock gate"
    if name in tree:
        return "clock tree buffer"
    if SPARE.match(name):
        return "spare"
    if REPAIR.match(name):
        return "repair buffer"
    return "combinational"


# TABLES
def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def count(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off power run's instances by unit and by class.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that was signed off")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions; repeatable")
    parser.add_argument("--out", required=True, help="reStructuredText tables to write")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    figures = read_figures(arguments.report)
    masters = read_lef(arguments.lef)
    ports, cells = read_netlist(arguments.netlist)

    # MATCH RUN AND NETLIST
    for name, instance in instances.items():
        if name not in cells:
            fail("netlist", f"instance {name} of {arguments.instances} is not in {arguments.netlist}")
        if cells[name]["cell"] != instance["cell"]:
            fail("netlist", f"instance {name} is a {instance['cell']} in {arguments.instances} "
                            f"but a {cells[name]['cell']} in {arguments.netlist}")
    for name in cells:
        if name not in instances:
            fail("instances", f"instance {name} of {arguments.netlist} has no line in {arguments.instances}")

    # UNITS AND CLASSES
    drivers, loads = connect(arguments.netlist, ports, cells, masters)
    for name, item in cells.items():
        if PHYSICAL_CELL.match(item["cell"]) or PHYSICAL_NAME.match(name):
            item["kind"], item["unit"] = "physical", "fill and taps"
        elif CLOCK_TREE.match(name):
            item["kind"], item["unit"] = "clock", "clock tree"
        elif SPARE.match(name):
            item["kind"], item["unit"] = "spare", "spare cells"
        elif GENERATED.match(name):
            item["kind"] = "generated"
        else:
            item["kind"], item["name_unit"] = "named", named_unit(name)
    tree = clock_tree(cells, drivers)
    for name in tree:
        cells[name]["kind"], cells[name]["unit"] = "clock", "clock tree"
    attribute(cells, drivers, loads)

    units = defaultdict(lambda: {"instances": 0, "flops": 0, "mw": 0.0})
    classes = defaultdict(lambda: {"instances": 0, "mw": 0.0})
    for name, instance in instances.items():
        group = classify(name, instance["cell"], masters, tree)
        unit = units[cells[name]["unit"]]
        unit["instances"] += 1
        unit["flops"] += group == "flip-flop"
        unit["mw"] += instance["mw"]
        classes[group]["instances"] += 1
        classes[group]["mw"] += instance["mw"]

    # TOTALS
    total_mw = math.fsum(instance["mw"] for instance in instances.values())
    unit_mw = math.fsum(unit["mw"] for unit in units.values())
    if abs(unit_mw - total_mw) > SUM_TOLERANCE_MW:
        fail("total", f"the units sum to {unit_mw:.3f} mW but {arguments.instances} to {total_mw:.3f} mW")
    if abs(total_mw - figures["power_mw"]) > REPORT_TOLERANCE_MW:
        fail("total", f"{arguments.instances} sums to {total_mw:.3f} mW, which does not match "
                      f"power_mw {figures['power_mw']:.3f} mW of {arguments.report}")

    unlisted = sorted(set(classes) - set(CLASSES))
    if unlisted:
        fail("classes", f"classes {', '.join(unlisted)} have no row in the class table")

    # OUTPUT
    group_rows = [[label, f"{figures[key]:.2f}"] for key, label in FIGURES]
    unit_rows = [[f"``{name}``" if name.startswith("u_") else name, count(unit["instances"]), count(unit["flops"]),
                  f"{unit['mw']:.2f}", f"{100.0 * unit['mw'] / total_mw:.1f}"]
                 for name, unit in sorted(units.items(), key=lambda pair: (-pair[1]["mw"], pair[0]))]
    unit_rows.append(["total", count(len(instances)), count(sum(unit["flops"] for unit in units.values())),
                      f"{total_mw:.2f}", "100.0"])
    class_rows = [[group, count(classes[group]["instances"]), f"{classes[group]['mw']:.2f}",
                   f"{100.0 * classes[group]['mw'] / total_mw:.1f}"] for group in CLASSES if group in classes]
    class_rows.append(["total", count(len(instances)), f"{total_mw:.2f}", "100.0"])

    text = [
        f".. Generated by checks/power_units.py from {arguments.instances}, {arguments.netlist}"
        f" and {arguments.report}.",
        "",
        table("Sign-off power groups (mW)", ["Group", "Power (mW)"], group_rows),
        table("Power by unit", ["Unit", "Instances", "Flip-flops", "Power (mW)", "Share (%)"], unit_rows),
        table("Power by class", ["Class", "Instances", "Power (mW)", "Share (%)"], class_rows),
    ]
    try:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(text))
    except OSError as error:
        fail("output", f"{arguments.out} cannot be written ({error.strerror})")
    unattributed = units.get("unattributed", {"instances": 0})["instances"]
    print(f"power-units: {len(instances)} instances, {total_mw:.2f} mW in {len(units)} units "
          f"({unattributed} unattributed), power_mw {figures['power_mw']:.2f}, written to {arguments.out}")


if __name__ == "__main__":
    main()
