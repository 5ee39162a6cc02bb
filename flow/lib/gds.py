# GDS stream of a routed level

import sys

import pya


def say(message):
    print(f"gds: {message}", flush=True)


# Read the DEF with the platform's layer map, which puts pins on datatype 2
# and their labels on datatype 25. Every LEF is named by its full path,
# because the technology file would look for them beside the DEF.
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

# Empty the abstract cells so that the layouts of the cells and macros fill them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A hardened block's GDS holds the kit's cells again, so a later file
# replaces a cell of the same name rather than adding a second copy.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge_options)
    say(f"{path} merged")

# Keep only the tree below the design's cell.
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# The SRAMs hold empty placeholder cells of their bit-cell kit.
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        say(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        say(f"ERROR cell {cell.name} is not placed")
        errors += 1

stream.write(out_file)
say(f"{out_file} written with {stream.cells()} cells")
sys.exit(1 if errors else 0)
