# GDS of a routed DEF, with the platform's layer map and the cells' own layouts

import fnmatch
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# Every cell takes its layout from the GDS files, never from its LEF abstract.
# A cell already read keeps its first layout, so a block's GDS adds only its own cells.
cells = pya.Layout()
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    cells.read(path, reading)
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.macro_layouts = [cells]

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# A cell without a layout fails, unless it is a black box.
missing = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty.split()):
            missing.add(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print("wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
