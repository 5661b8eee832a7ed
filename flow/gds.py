# GDS merge

import os
import re
import sys

import pya


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"GDS: {name} is not set")
    return value


# Read the cells' own layouts
libraries = []
for path in setting("GDS_CELL_FILES").split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    print(f"GDS: {library.cells()} cells from {path}")

# Read the routed DEF with the platform's layer map
# The LEF files are named in full, because the technology file names them
# relative to the DEF's folder, and a missed LEF drops the vias silently.
# Cells come from the libraries above, and a cell that none of them holds is
# left empty.
technology = pya.Technology()
technology.load(setting("KLAYOUT_TECH_FILE"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = [setting("TECH_LEF")] + setting("SC_LEF").split() + setting("ADDITIONAL_LEFS").split()
config.macro_layouts = libraries
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(setting("GDS_DEF"), options)
top = layout.top_cell()
print(f"GDS: top cell {top.name}, {layout.cells()} cells")

# Point every cell that a block's layout brought again at the kit's copy
# A hardened block's GDS holds its own copies of the kit's cells, which the
# reader keeps under new names with a $ suffix.
copies = {}
for name in [cell.name for cell in layout.each_cell()]:
    base, dollar, number = name.rpartition("$")
    if not dollar or not number.isdigit() or not layout.has_cell(base):
        continue
    if layout.cell(name).bbox() != layout.cell(base).bbox():
        sys.exit(f"GDS: {name} differs from {base}")
    copies[layout.cell(name).cell_index()] = layout.cell(base).cell_index()
moved = 0
for parent in layout.each_cell():
    for instance in parent.each_inst():
        if instance.cell_index in copies:
            instance.cell_index = copies[instance.cell_index]
            moved += 1
for index in copies:
    if layout.cell(index).parent_cells() != 0:
        sys.exit(f"GDS: {layout.cell(index).name} is still placed")
    layout.delete_cell(index)
print(f"GDS: {moved} instances of {len(copies)} repeated cells now use the kit's copies")

# Allow only the SRAMs to stay empty
empty_allowed = re.compile(setting("GDS_EMPTY_CELLS"))
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if empty_allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            print(f"GDS: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"GDS: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

# Write the merged layout, without time stamps so that a rerun gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(setting("GDS_FILE"), save_options)
print(f"GDS: wrote {setting('GDS_FILE')}")
