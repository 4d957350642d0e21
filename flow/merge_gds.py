import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks' own merged GDS, each under its top cell")
parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may stay without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH ITS LEFS
# The technology's reader options name its LEF relative to the DEF's folder; the full list is given
# here instead, or a DEF from another folder loses its vias with a warning only.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Each cell that a LEF defines holds only its LEF view: it is emptied and takes the shapes of the
# cell of the same name in the kit's GDS. Vias stay as the DEF and LEF draw them.
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in args.gds:
    layout.read(path)

# HARDENED BLOCKS
# A block's GDS holds its own copies of the kit's cells. Its top cell fills the block's empty LEF
# cell, and each cell below it is taken by name from what is already read; only cells missing here
# are copied from the block, so that every kit cell stays defined once.
def merge_cell(source_layout, source, target):
    target.copy_shapes(source)
    for instance in source.each_inst():
        child = source_layout.cell(instance.cell_index)
        existing = layout.cell(child.name)
        if existing is None:
            existing = layout.create_cell(child.name)
            merge_cell(source_layout, child, existing)
        array = instance.cell_inst.dup()
        array.cell_index = existing.cell_index()
        target.insert(array)


for path in args.blocks:
    block = db.Layout()
    block.read(path)
    if block.dbu != layout.dbu:
        sys.exit(f"{path}: database unit {block.dbu} against {layout.dbu}")
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None or block_top.name not in masters:
        sys.exit(f"{path}: its top cell {block_top.name} is no cell of the LEFs")
    if not target.is_empty():
        sys.exit(f"{path}: {block_top.name} already has a layout")
    merge_cell(block, block_top, target)
    print(f"{path}: {block_top.name} merged, {block_top.child_cells()} cells below it")

allowed = re.compile(args.allow_empty)
used = {instance.cell.name for instance in top.each_inst()}
missing = sorted(name for name in used & masters if layout.cell(name).is_empty() and not allowed.fullmatch(name))
if missing:
    sys.exit("no layout for: " + ", ".join(missing[:20]))

# TOP CELL ALONE
# Cells of the kit's GDS that the design does not use are left out.
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)
merged.write(args.out)
print(f"{args.out}: {len(used)} cell types under {top.name}, {len(merged.top_cells())} top cell")
