import os
import pya

# INPUTS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(tech), os.path.basename(config.map_file))
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.macro_layout_files = cells.split()

# MERGE
# Cells and SRAMs come from their own GDS by the LEF's FOREIGN names, and
# the DEF gives the placement, pins, wires and grid.
layout = pya.Layout()
layout.read(design, options)
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise RuntimeError("no layout for " + " ".join(missing[:10]))
layout.write(output)
