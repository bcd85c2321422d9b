# GDS merge of a routed level
#
# Run as: klayout -zz -r flow/merge_gds.py -rd def_file=D -rd out_file=G -rd tech_file=T.lyt
#   -rd lef_files="TECH CELLS..." -rd gds_files="CELLS.gds..." -rd allow_empty=REGEX -rd top=NAME
import re
import sys

import pya

names = ("def_file", "out_file", "tech_file", "lef_files", "gds_files", "allow_empty", "top")
missing = [name for name in names if name not in globals()]
if missing:
    print("merge_gds: missing settings " + ", ".join(missing))
    sys.exit(1)

# Read the routed DEF with the technology's layer map. Every LEF is named here, with full paths,
# because the technology file's own LEF paths count from another folder and would lose the vias.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
layout = pya.Layout()
layout.read(def_file, options)
print("merge_gds: read " + def_file)

top_cell = layout.cell(top)
if top_cell is None:
    print("merge_gds: no top cell " + top)
    sys.exit(1)

# Stop where a placed cell is in no LEF: the DEF reader then makes a dummy macro without the cell's
# size, and the merged cell would land on wrong places while the merge exits 0
lef_macros = set()
for lef_file in lef_files.split():
    with open(lef_file) as lef:
        for line in lef:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                lef_macros.add(match.group(1))
unknown = []
for index in top_cell.called_cells():
    name = layout.cell(index).name
    if not name.startswith("VIA_") and name not in lef_macros:
        unknown.append(name)
if unknown:
    print("merge_gds: placed cells in no LEF: " + ", ".join(sorted(unknown)[:10]))
    sys.exit(1)

# Empty the cells that the LEF drew, keeping the top's wiring and the vias, and fill them from the
# cell libraries' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds_file in gds_files.split():
    layout.read(gds_file)
    print("merge_gds: read " + gds_file)

# Every cell under the top now has a layout, except the black boxes, which stay empty
black_box = re.compile(allow_empty)
undrawn = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if black_box.fullmatch(cell.name):
        print("merge_gds: black box " + cell.name + " left empty")
    else:
        undrawn.append(cell.name)
if undrawn:
    print("merge_gds: no layout for " + ", ".join(sorted(undrawn)))
    sys.exit(1)

# Write the top and the cells below it, without the write time, so that an equal layout gives an
# equal file: the top's sign-off finds a block's own run by its GDS, and a rebuilt slice with the
# same layout but a new date in its GDS left the top's run without the slice's power
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
save_options.select_cell(top_cell.cell_index())
layout.write(out_file, save_options)
print("merge_gds: wrote " + out_file)
