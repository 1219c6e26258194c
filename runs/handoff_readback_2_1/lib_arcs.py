import re
import sys

# Two timing views of the block, arc by arc: pins, arcs, and the largest
# change of any table value, per table kind and per port group. A pin or arc
# in one view only, or a pin of another direction, makes the exit status 1.
new_path, old_path = sys.argv[1:3]
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        body = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                body.append((name, None, tokens[position + 1].strip('"'), None))
                position += 3 if tokens[position + 2] == ";" else 2
                continue
            args = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                body.append((name, args, None, group()))
                position += 1
            else:
                body.append((name, args, None, None))
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return body

    tokens.append("}")
    library = group()[0][3]
    return library


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def view(path):
    library = parse(path)
    templates = {}
    for name, args, _, body in library:
        if name == "lu_table_template":
            templates[args[0]] = {key: numbers(values) for key, values, _, _ in body if key.startswith("index")}
    cell = next(body for name, args, _, body in library if name == "cell")
    pins, arcs = {}, {}

    def pin(name, body):
        attributes = {key: value for key, _, value, _ in body if value is not None}
        pins[name] = attributes
        seen = {}
        for key, args, _, timing in body:
            if key != "timing":
                continue
            fields = {field: value for field, _, value, _ in timing if value is not None}
            arc = (name, fields.get("related_pin", ""), fields.get("timing_type", ""),
                   fields.get("timing_sense", ""), fields.get("sdf_cond", ""))
            seen[arc] = seen.get(arc, 0) + 1
            tables = {}
            for table, table_args, _, table_body in timing:
                if table_body is None:
                    continue
                entry = dict(templates.get(table_args[0], {}))
                for key_name, values, _, _ in table_body:
                    entry[key_name] = numbers(values)
                tables[table] = entry
            arcs[arc + (seen[arc],)] = tables

    for name, args, _, body in cell:
        if name == "pin":
            pin(args[0], body)
        elif name == "bus":
            for inner, inner_args, _, inner_body in body:
                if inner == "pin":
                    pin(inner_args[0], inner_body)
    return pins, arcs


new_pins, new_arcs = view(new_path)
old_pins, old_arcs = view(old_path)
print("pins: %d and %d, only in the first: %s, only in the second: %s" % (
    len(new_pins), len(old_pins), " ".join(sorted(set(new_pins) - set(old_pins))) or "none",
    " ".join(sorted(set(old_pins) - set(new_pins))) or "none"))
print("arcs: %d and %d" % (len(new_arcs), len(old_arcs)))
for label, keys in (("only in the first", set(new_arcs) - set(old_arcs)), ("only in the second", set(old_arcs) - set(new_arcs))):
    for key in sorted(keys):
        print("arc %s: %s" % (label, " ".join(part for part in map(str, key) if part)))

mismatches = len(set(new_pins) ^ set(old_pins)) + len(set(new_arcs) ^ set(old_arcs))

# PIN ATTRIBUTES
directions = {}
for name, attributes in new_pins.items():
    directions[attributes.get("direction")] = directions.get(attributes.get("direction"), 0) + 1
print("directions in the first: %s" % ", ".join("%s %d" % item for item in sorted(directions.items())))
for attribute in ("direction", "capacitance", "max_transition", "max_capacitance"):
    changed = [name for name in new_pins if name in old_pins and new_pins[name].get(attribute) != old_pins[name].get(attribute)]
    if attribute == "direction":
        mismatches += len(changed)
        for name in changed:
            print("pin %s: %s against %s" % (name, new_pins[name].get(attribute), old_pins[name].get(attribute)))
    if attribute == "direction" or not changed:
        print("%s: %d pins differ" % (attribute, len(changed)))
        continue
    name = max(changed, key=lambda pin: abs(float(new_pins[pin].get(attribute, 0)) - float(old_pins[pin].get(attribute, 0))))
    print("%s: %d pins differ, largest at %s (%s against %s)" % (
        attribute, len(changed), name, new_pins[name].get(attribute), old_pins[name].get(attribute)))

# TABLES
# The writer picks each table's index points from the pin's own load and
# slew limits, so they differ between two layouts. The second table is read
# at the first one's points, linearly between its own and past its ends.
KINDS = {"cell_rise": "delay", "cell_fall": "delay", "rise_transition": "slew", "fall_transition": "slew",
         "rise_constraint": "constraint", "fall_constraint": "constraint"}


def segment(axis, point):
    if len(axis) < 2:
        return 0, 0.0
    lower = max(0, min(len(axis) - 2, sum(1 for value in axis[1:-1] if value <= point)))
    return lower, (point - axis[lower]) / (axis[lower + 1] - axis[lower])


def read_at(entry, first, second):
    rows, columns = entry.get("index_1", [0.0]), entry.get("index_2", [0.0])
    values = entry["values"]
    width = len(columns)
    row, row_weight = segment(rows, first)
    column, column_weight = segment(columns, second)
    result = 0.0
    for row_step, row_share in ((0, 1 - row_weight), (1, row_weight)):
        for column_step, column_share in ((0, 1 - column_weight), (1, column_weight)):
            if row_share == 0 or column_share == 0:
                continue
            result += row_share * column_share * values[(row + row_step) * width + column + column_step]
    return result


def table_change(entry, other):
    rows, columns = entry.get("index_1", [0.0]), entry.get("index_2", [0.0])
    if len(entry["values"]) != len(rows) * len(columns) or len(other["values"]) != len(other.get("index_1", [0.0])) * len(other.get("index_2", [0.0])):
        return None
    changes = [entry["values"][row * len(columns) + column] - read_at(other, first, second)
               for row, first in enumerate(rows) for column, second in enumerate(columns)]
    return max(changes, key=abs, default=0.0)


largest = {}
by_type = {}
groups = {}
index_change = 0.0
interpolated = 0
moved = []
for key in sorted(set(new_arcs) & set(old_arcs)):
    arc_largest = 0.0
    for table, entry in new_arcs[key].items():
        other = old_arcs[key].get(table)
        kind = KINDS.get(table, table)
        if other is None:
            print("table %s of %s is only in the first" % (table, " ".join(map(str, key))))
            continue
        same_points = all(entry.get(index, []) == other.get(index, []) for index in ("index_1", "index_2"))
        if same_points:
            change = max((first - second for first, second in zip(entry["values"], other["values"])), key=abs, default=0.0)
        else:
            for index in ("index_1", "index_2"):
                if len(entry.get(index, [])) == len(other.get(index, [])):
                    for first, second in zip(entry.get(index, []), other.get(index, [])):
                        index_change = max(index_change, abs(first - second))
            change = table_change(entry, other)
            if change is None:
                print("table %s of %s has values that do not fit its index" % (table, " ".join(map(str, key))))
                continue
            interpolated += 1
        if abs(change) >= abs(largest.get(kind, (0.0,))[0]):
            largest[kind] = (change, key, table)
        if kind != "slew" and abs(change) >= abs(by_type.get(key[2], (0.0,))[0]):
            by_type[key[2]] = (change, key, table)
        group = "%s %s" % (re.sub(r"\[\d+\]$", "", key[0]), key[2])
        if abs(change) >= abs(groups.get(group, (0.0,))[0]):
            groups[group] = (change, key[0], table)
        arc_largest = max(arc_largest, abs(change), key=abs)
    moved.append((arc_largest, key))

print("tables on other index points, read by interpolation: %d" % interpolated)
print("largest change of an index point, where both have as many: %.6f (ns or pF)" % index_change)
for kind, (change, key, table) in sorted(largest.items()):
    print("largest %s change %+.2f ps at %s (%s)" % (kind, change * 1000, " ".join(part for part in map(str, key[:4]) if part), table))
print("%-22s %12s  %-16s %-10s %s" % ("arc type", "change (ps)", "at", "clock", "table"))
for timing_type, (change, key, table) in sorted(by_type.items()):
    print("%-22s %+12.2f  %-16s %-10s %s" % (timing_type, change * 1000, key[0], key[1], table))
for key in sorted(set(new_arcs) & set(old_arcs)):
    if key[2] == "minimum_period":
        print("%s minimum period: %.5f against %.5f ns" % (
            key[0], new_arcs[key]["rise_constraint"]["values"][0], old_arcs[key]["rise_constraint"]["values"][0]))

# CAPACITANCE PER GROUP
capacitance = {}
for name in sorted(set(new_pins) & set(old_pins)):
    if "capacitance" not in new_pins[name] or "capacitance" not in old_pins[name]:
        continue
    change = float(new_pins[name]["capacitance"]) - float(old_pins[name]["capacitance"])
    group = "%s %s" % (re.sub(r"\[\d+\]$", "", name), new_pins[name].get("direction"))
    if abs(change) >= abs(capacitance.get(group, (0.0,))[0]):
        capacitance[group] = (change, name, new_pins[name]["capacitance"], old_pins[name]["capacitance"])
print("%-24s %14s  %-16s %s" % ("pin group", "change (fF)", "at", "pF, first and second"))
for group, (change, name, first, second) in sorted(capacitance.items()):
    print("%-24s %+14.2f  %-16s %s %s" % (group, change * 1000, name, first, second))

print("%-40s %12s  %s" % ("pin group and arc type", "change (ps)", "at"))
for group, (change, name, table) in sorted(groups.items()):
    print("%-40s %+12.2f  %s %s" % (group, change * 1000, name, table))
threshold = float(sys.argv[3]) if len(sys.argv) > 3 else 0.001
count = sum(1 for change, _ in moved if change > threshold)
print("arcs with a table value changed by more than %.1f ps: %d of %d" % (threshold * 1000, count, len(moved)))
print("pins or arcs in one view only, or of another direction: %d" % mismatches)
sys.exit(1 if mismatches else 0)
