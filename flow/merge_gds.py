# rdoq GDS merge

import os
import sys

import pya

def_file = os.path.abspath(def_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
gds_files = [os.path.abspath(path) for path in gds_files.split()]
black_boxes = black_boxes.split()

# read the DEF with the platform layer map
# LEF paths are made absolute, because the technology file counts them from
# the DEF's folder and a GDS streamed with missing LEFs loses its vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}")

# read the cell layouts
library = pya.Layout()
for path in gds_files:
    library.read(path)
    print(f"gds: read {path}")

# replace each abstract with its layout
# Cells stay instances. Vias made from the DEF have no library layout.
replaced = 0
kept = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if any(cell.name.startswith(name) for name in black_boxes):
            kept.append(cell.name)
        elif cell.name.upper().startswith("VIA") or "_VIA" in cell.name.upper():
            continue
        else:
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
print(f"gds: {replaced} cells replaced by their layout, {len(kept)} kept as abstracts: {' '.join(kept)}")
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

layout.write(out_file)
print(f"gds: wrote {out_file}")
