# Routed level to GDS

import sys

import pya


def say(message):
    print(f"gds: {message}", flush=True)


# Read the DEF with the platform's layer map (pins on datatype 2, labels on
# 25). Name every LEF by its full path, because the technology file would
# look for it beside the DEF.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
say(f"{def_file} read, top cell {design}")

# empty the abstract cells
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Overwrite cells of the same name, because a hardened block's GDS holds
# the kit's cells again.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge_options)
    say(f"{path} merged")

# copy the design's tree
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# Fail on cells without layout or placement. The SRAMs' bit-cell kit cells
# are empty placeholders.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        say(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        say(f"ERROR cell {cell.name} is not placed")
        errors += 1

# write the stream
stream.write(out_file)
say(f"{out_file} written with {stream.cells()} cells")
sys.exit(1 if errors else 0)
