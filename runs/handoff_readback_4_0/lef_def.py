import re
import sys

# The abstract against the finished layout: outline and every signal pin's
# layer and rectangle. Prints each difference and exits 1 if there is one.
lef_path, def_path = sys.argv[1:3]


def lef_view(path):
    text = open(path).read()
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        sys.exit(f"FAIL {path}: no SIZE")
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer,) + tuple(round(float(value), 3) for value in words[1:5]))
        pins[name] = shapes
    return (0.0, 0.0, float(size[1]), float(size[2])), pins


def def_view(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not die or not section:
        sys.exit(f"FAIL {path}: no DIEAREA or PINS")
    pins = {}
    for entry in re.findall(r"\n    - [^;]*;", section[1]):
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        found = re.search(r"- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;",
                          entry, re.S)
        if not found:
            sys.exit(f"FAIL {path}: pin entry not understood: {entry.strip()[:80]}")
        name, layer = found[1], found[2]
        x0, y0, x1, y1, x, y = (int(value) for value in found.groups()[2:])
        pins[name] = {(layer,) + tuple(round((a + b) / units, 3) for a, b in ((x0, x), (y0, y), (x1, x), (y1, y)))}
    return tuple(int(value) / units for value in die.groups()), pins


lef_outline, lef_pins = lef_view(lef_path)
def_outline, def_pins = def_view(def_path)
faults = []
if lef_outline != def_outline:
    faults.append(f"outline: LEF {lef_outline}, DEF {def_outline}")
for name in sorted(set(lef_pins) | set(def_pins)):
    if name not in lef_pins or name not in def_pins:
        faults.append(f"pin {name}: only in the {'DEF' if name not in lef_pins else 'LEF'}")
    elif lef_pins[name] != def_pins[name]:
        faults.append(f"pin {name}: LEF {sorted(lef_pins[name])}, DEF {sorted(def_pins[name])}")
for fault in faults:
    print(fault)
print(f"{'FAIL' if faults else 'PASS'}: outline {lef_outline[2]:.2f} x {lef_outline[3]:.2f} um, "
      f"{len(lef_pins)} signal pins in the LEF, {len(def_pins)} in the DEF, {len(faults)} differences")
sys.exit(1 if faults else 0)
