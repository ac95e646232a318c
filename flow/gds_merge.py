# ----------------------------------------------------------------------
# gds_merge.py    Stream the routed DEF with the cell layouts
# ----------------------------------------------------------------------

# Run by KLayout in batch mode; the -rd values arrive as globals:
# tech_file, def_file, top, lef_files, gds_files, allow_empty, out_file

import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells with a stream view take it in place of their LEF outline; the
# SRAM macros have none and keep the outline
streamed = set()
for name in gds_files.split():
    view = pya.Layout()
    view.read(name)
    streamed.update(cell.name for cell in view.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top_index and cell.name in streamed:
        cell.clear()

for name in gds_files.split():
    layout.read(name)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# The SRAM macros have an abstract only and stay empty instances
empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and cell.name not in allow_empty.split()]
if empty:
    print("gds merge: cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

final.write(out_file)
print("gds merge: %d cells written to %s" % (final.cells(), out_file))
