import re
import sys

# Pin positions of two abstracts, from the "pin" lines of lef_read.tcl's log:
# edge and offset along it per group, and the largest move of each group.
new_log, old_log = sys.argv[1:3]
GROUPS = (("in_", r"in_"), ("out_", r"out_"), ("prev_", r"prev_"), ("bist_", r"bist_"),
          ("clocks and resets", r"(pix|cfg)_(clk|rst_n)$"), ("reg_", r"reg_"),
          ("scan and test_mode", r"(scan_|test_mode)"))


def read(path):
    pins, size = {}, None
    for line in open(path):
        words = line.split()
        if line.startswith("master "):
            size = (float(words[5]), float(words[7]))
        elif words[:1] == ["pin"]:
            pins[words[1]] = (words[2], float(words[3]), words[4])
    return size, pins


def group_of(name):
    for label, pattern in GROUPS:
        if re.match(pattern, name):
            return label
    return "other"


new_size, new_pins = read(new_log)
old_size, old_pins = read(old_log)
print("outline: %.2f x %.2f against %.2f x %.2f um" % (new_size + old_size))
print("pins: %d and %d, only in the first: %s, only in the second: %s" % (
    len(new_pins), len(old_pins), " ".join(sorted(set(new_pins) - set(old_pins))) or "none",
    " ".join(sorted(set(old_pins) - set(new_pins))) or "none"))

# PER GROUP
header = ("group", "pins", "edge", "layer", "span, first (um)", "spread", "span, second (um)", "spread",
          "closest", "closest", "largest move (um)", "at")
print("%-20s %4s %-12s %-14s %-20s %8s %-20s %8s %8s %8s %18s  %s" % header)
faults = 0
for label in [label for label, _ in GROUPS] + ["other"]:
    names = sorted(name for name in set(new_pins) & set(old_pins) if group_of(name) == label)
    if not names:
        continue
    edges = sorted({"%s/%s" % (new_pins[name][0], old_pins[name][0]) for name in names})
    layers = sorted({"%s/%s" % (new_pins[name][2], old_pins[name][2]) for name in names})
    first = [new_pins[name][1] for name in names]
    second = [old_pins[name][1] for name in names]
    moves = [(new_pins[name][1] - old_pins[name][1], name) for name in names]
    move, at = max(moves, key=lambda item: abs(item[0]))
    closest = [min((b - a for a, b in zip(sorted(values), sorted(values)[1:])), default=0.0)
               for values in (first, second)]
    changed = [name for name in names if new_pins[name][0] != old_pins[name][0]]
    faults += len(changed)
    print("%-20s %4d %-12s %-14s %8.2f to %8.2f %8.2f %8.2f to %8.2f %8.2f %8.2f %8.2f %+18.2f  %s" % (
        label, len(names), ",".join(edges), ",".join(layers), min(first), max(first), max(first) - min(first),
        min(second), max(second), max(second) - min(second), closest[0], closest[1], move, at))
    for name in changed:
        print("  %s changed edge: %s against %s" % (name, new_pins[name][0], old_pins[name][0]))
print("pins on another edge: %d" % faults)
