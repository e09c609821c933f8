# GDS of the final DEF, for klayout -zz -r, with -rd design, def_file, gds_file, tech_file,
# lef_files and libraries
import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The cell libraries replace the LEF views of their cells; the macros have no layout of
# their own and keep their LEF pins
library_cells = set()
for path in libraries.split(","):
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
for path in libraries.split(","):
    layout.read(path)

# Top-level pin shapes also on the drawing layer of their metal, so that the wires that
# end on them meet metal
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(index))

# Every cell that the top uses must have a body, the macros aside
empty = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        empty.add(cell.name)
if empty:
    raise RuntimeError("gds_merge: cells without layout: " + " ".join(sorted(empty)))

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
result.write(gds_file)
print("gds_merge: wrote %s with %d cells" % (gds_file, result.cells()))
