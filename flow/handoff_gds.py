import xml.etree.ElementTree as ElementTree

import pya

# KIT LAYERS
# TopMetal2 and TopVia2 belong to the chip, and fill is the chip's to add.
names = {}
for entry in ElementTree.parse(layers).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = (entry.findtext("source") or "").split("@")[0].strip()
    if "/" in source and "." in name:
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = name
forbidden = {key for key, name in names.items()
             if name.split(".")[0] in ("TopMetal2", "TopVia2") or name.endswith(".filler")}

# LAYERS PRESENT
# Shapes are counted in each cell's own definition, SRAMs and cells included.
layout = pya.Layout()
layout.read(design)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    raise RuntimeError("top cells %s, not %s alone" % (tops, top))

counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if shapes:
        counts[(info.layer, info.datatype)] = shapes

with open(report, "w") as output:
    output.write("%-24s %8s %10s\n" % ("layer", "gds", "shapes"))
    for key in sorted(counts):
        output.write("%-24s %8s %10d\n" % (names.get(key, "unknown"), "%d/%d" % key, counts[key]))

found = sorted(key for key in counts if key in forbidden)
if found:
    raise RuntimeError("the GDS has shapes on " + ", ".join(
        "%s (%d/%d, %d shapes)" % (names[key], key[0], key[1], counts[key]) for key in found))
