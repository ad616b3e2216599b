import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block-gds", action="append", default=[])
parser.add_argument("--output", required=True)
args = parser.parse_args()

# LAYOUT FROM DEF
# The LEF files are given with full paths, because the technology file names
# its own relative to the DEF's folder. Cells come in empty and take their
# drawing from the kit's GDS below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
used = {layout.cell(index).name for index in top.called_cells()}

# CELL DRAWINGS
for path in args.gds:
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS also holds the kit's cells that it uses. Those already drawn
# are kept, and only the block and the cells new to the layout are taken.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.block_gds:
    layout.read(path, block_options)

# A memory without a GDS stays an empty cell, which sign-off takes as a black
# box with its LEF pins.
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
if empty:
    print("cells without a drawing:", ", ".join(empty))

# Cells of the kit's files that the design does not place are dropped, so
# that the design is the only top cell.
for cell in list(layout.top_cells()):
    if cell.name != args.top:
        cell.prune_cell()

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
# The library and cell records carry no write time, so that two builds of
# the same database give the same file.
save.gds2_write_timestamps = False
layout.write(args.output, save)
print(f"wrote {args.output}: {len(used)} cells under {args.top}")
