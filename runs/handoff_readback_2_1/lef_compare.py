import re
import sys
from collections import Counter

# Two abstracts as the layout tool read them (logs of lef_read.tcl), and the
# LEF text behind them. Any difference of outline, pins or obstructions is a
# fault and makes the exit status 1. Antenna figures are reported only.
new_log, old_log, new_lef, old_lef = sys.argv[1:5]
FIELDS = {"master": 8, "origin": 10, "term": 7, "shape": 8, "pin": 5, "supply": 8, "obstruction": 6}


def read_log(path):
    view = {"terms": {}, "order": [], "shapes": {}, "pins": {}, "obstructions": Counter(), "supplies": {}}
    for line in open(path):
        words = line.split()
        kind = words[0] if words else ""
        if kind not in FIELDS:
            continue
        if len(words) < FIELDS[kind]:
            sys.exit("%s: cannot read line: %s" % (path, line.rstrip()))
        if kind == "master":
            view["master"] = " ".join(words[1:])
        elif kind == "origin":
            view["origin"] = " ".join(words[1:])
        elif kind == "term":
            view["order"].append(words[2])
            view["terms"][words[2]] = (words[3], words[4], words[6])
        elif kind == "shape":
            view["shapes"].setdefault(words[1], Counter())[(words[2], words[3], tuple(words[4:8]))] += 1
        elif kind == "pin":
            view["pins"][words[1]] = (words[2], float(words[3]), words[4])
        elif kind == "supply":
            view["supplies"][words[1]] = " ".join(words[2:])
        elif kind == "obstruction" and words[1] != "obstructions:":
            view["obstructions"][(words[1], tuple(words[2:6]))] += 1
    if "master" not in view or not view["terms"]:
        sys.exit("%s: no master or no pins read" % path)
    return view


def read_lef(path):
    pins, order, antenna, plain = {}, [], {}, []
    name = None
    for line in open(path):
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            name = match.group(1)
            order.append(name)
        elif re.match(r"\s*END (\S+)", line) and name and line.split()[1] == name:
            name = None
        if "ANTENNA" in line:
            antenna.setdefault(name, []).append(line.split())
            continue
        if not line.startswith("#"):
            plain.append(line)
    return order, antenna, plain


new, old = read_log(new_log), read_log(old_log)
faults = []


def check(label, first, second):
    if first != second:
        faults.append("%s: %s against %s" % (label, first, second))


# OUTLINE
check("outline", new["master"], old["master"])
check("origin and symmetry", new["origin"], old["origin"])
print("outline: %s, and %s" % (new["master"], old["master"]))

# PINS
only_new = sorted(set(new["terms"]) - set(old["terms"]))
only_old = sorted(set(old["terms"]) - set(new["terms"]))
check("pins only in the first", only_new, [])
check("pins only in the second", only_old, [])
check("order of pins in the database", new["order"] == old["order"], True)
common = [name for name in new["order"] if name in old["terms"]]
for name in common:
    check("%s direction, use, ports" % name, new["terms"][name], old["terms"][name])
    check("%s shapes" % name, sorted(new["shapes"].get(name, Counter()).items()),
          sorted(old["shapes"].get(name, Counter()).items()))
    if name in new["pins"] or name in old["pins"]:
        check("%s edge, offset, layer" % name, new["pins"].get(name), old["pins"].get(name))
for name in sorted(set(new["supplies"]) | set(old["supplies"])):
    check("%s supply" % name, new["supplies"].get(name), old["supplies"].get(name))
print("pins: %d and %d, only in the first: %s, only in the second: %s" % (
    len(new["terms"]), len(old["terms"]), " ".join(only_new) or "none", " ".join(only_old) or "none"))
print("shapes: %d and %d" % (sum(sum(shapes.values()) for shapes in new["shapes"].values()),
                             sum(sum(shapes.values()) for shapes in old["shapes"].values())))
print("direction and use: %s" % ", ".join("%s %s %d" % (key + (count,)) for key, count in sorted(
    Counter(terms[:2] for terms in new["terms"].values()).items())))

# ORDER ALONG EACH EDGE
for side in ("north", "east", "south", "west"):
    sequences = [[name for name, _ in sorted(((name, pin[1]) for name, pin in view["pins"].items() if pin[0] == side),
                                             key=lambda item: (item[1], item[0]))] for view in (new, old)]
    check("order along the %s edge" % side, sequences[0] == sequences[1], True)
    layers = sorted({pin[2] for pin in new["pins"].values() if pin[0] == side})
    print("%-5s edge: %3d and %3d pins on %s, same order: %s" % (
        side, len(sequences[0]), len(sequences[1]), ",".join(layers), "yes" if sequences[0] == sequences[1] else "no"))
inside = sorted(name for name, pin in new["pins"].items() if pin[0] == "inside")
check("pins off the edges", inside, [])

# OBSTRUCTIONS
check("obstructions", sorted(new["obstructions"].items()), sorted(old["obstructions"].items()))
print("obstructions: %s" % ", ".join("%s %s" % (layer, " ".join(box)) for (layer, box), _ in sorted(new["obstructions"].items())))

# LEF TEXT
new_order, new_antenna, new_plain = read_lef(new_lef)
old_order, old_antenna, old_plain = read_lef(old_lef)
check("order of PIN statements in the LEF", new_order == old_order, True)
changed_lines = sum(1 for first, second in zip(new_plain, old_plain) if first != second) + abs(len(new_plain) - len(old_plain))
check("LEF lines outside ANTENNA statements that differ", changed_lines, 0)
print("LEF text: %d and %d lines outside ANTENNA statements and the header comment, %d differ" % (
    len(new_plain), len(old_plain), changed_lines))

# ANTENNA
changed = [name for name in new_order if new_antenna.get(name) != old_antenna.get(name)]
print("antenna statements: %d and %d, pins whose figures differ: %d of %d" % (
    sum(map(len, new_antenna.values())), sum(map(len, old_antenna.values())), len(changed), len(new_order)))
for statement in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMAXAREACAR"):
    for label, antenna in (("first", new_antenna), ("second", old_antenna)):
        values = [(float(words[1]), name) for name, lines in antenna.items() for words in lines if words[0] == statement]
        value, name = max(values) if values else (0.0, "none")
        print("largest %s, %s: %.6f (%s)" % (statement, label, value, name))

print("faults: %d" % len(faults))
for fault in faults:
    print("  " + fault)
sys.exit(1 if faults else 0)
