import re
import sys

import klayout.db as db

# The block's GDS against its abstract: outline, signal pins, supply pins.
gds, lef, layer_map = sys.argv[1:4]

# KIT LAYER MAP
drawing, pin, label = {}, {}, {}
for line in open(layer_map):
    words = line.split()
    if len(words) == 4 and words[2].isdigit():
        key = (int(words[2]), int(words[3]))
        if "NET" in words[1].split(",") or words[1] == "VIA":
            drawing[words[0]] = key
        elif words[1] == "PIN,LEFPIN":
            pin[words[0]] = key
        elif words[0] == "NAME":
            label[words[1].split("/")[0]] = key

# ABSTRACT
text = open(lef).read()
size = [float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()]
pins = {}
for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
    for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT [^\n]*\n?)+)", body):
        for rect in re.findall(r"RECT\s+([\d.\s-]+);", rects):
            pins.setdefault(name, []).append((layer, [float(value) for value in rect.split()]))

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def box(values):
    return db.Box(*[round(value / dbu) for value in values])


def region(key, recursive=False):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    if recursive:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(top.shapes(index))


# OUTLINE
boundary = region((189, 4)).bbox()
outline = box([0, 0] + size)
print("outline: LEF %.2f x %.2f, GDS boundary %s, all shapes %s" % (size[0], size[1], boundary.to_dtype(dbu), top.dbbox()))
faults = []
if boundary != outline:
    faults.append("boundary %s differs from the LEF outline" % boundary)
if not outline.contains(top.bbox().p1) or not outline.contains(top.bbox().p2):
    faults.append("shapes reach beyond the outline: %s" % top.dbbox())

# PINS
labels = {}
for layer, key in label.items():
    index = layout.find_layer(*key)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))

# A supply pin has one label, on one of its straps.
checked = 0
for name, rects in sorted(pins.items()):
    labelled = False
    for layer, values in rects:
        lef_box = box(values)
        if not (db.Region(lef_box) - region(pin[layer])).is_empty():
            faults.append("%s: LEF pin %s on %s has no GDS pin shape" % (name, values, layer))
        placed = [where for where_layer, where in labels.get(name, []) if where_layer == layer]
        labelled = labelled or any(lef_box.contains(where) for where in placed)
        checked += 1
    if not labelled:
        faults.append("%s: no GDS label inside its LEF pin" % name)
print("pins: %d names, %d shapes checked against GDS pin shapes and labels" % (len(pins), checked))

# SUPPLY
# TopMetal1 carries only the supply pins, since the abstract leaves it unblocked.
supply = db.Region()
for name in ("VDD", "VSS"):
    for layer, values in pins.get(name, []):
        supply.insert(box(values))
top_metal = region(drawing["TopMetal1"], recursive=True)
stray = top_metal - supply
print("TopMetal1: %d GDS shapes, %d LEF supply rectangles, area outside the supply pins %.3f um2"
      % (top_metal.count(), supply.count(), stray.area() * dbu * dbu))
if not stray.is_empty():
    faults.append("TopMetal1 shapes outside the supply pins: %s" % stray.bbox().to_dtype(dbu))
for name in ("TopMetal2", "TopVia2"):
    present = region(drawing[name], recursive=True)
    print("%s: %d shapes" % (name, present.count()))
    if not present.is_empty():
        faults.append("shapes on " + name)

for fault in faults[:40]:
    print("FAULT " + fault)
print("faults: %d" % len(faults))
sys.exit(1 if faults else 0)
