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


block_names = set()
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
    block_names.add(block_top.name)
    print(f"{path}: {block_top.name} merged, {block_top.child_cells()} cells below it")

# BLOCK PLACEMENT
# The DEF reader anchors a block of no SYMMETRY at its placement point whatever its orientation, so a
# flipped block lands beside its place. Each block is placed again from its component's orientation,
# its LEF size and the lower-left corner that the DEF gives.
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FN": (2, True), "FW": (3, True), "FS": (0, True), "FE": (1, True)}
sizes = {}
for path in args.lef:
    with open(path) as lef:
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+)\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read(),
                                              re.MULTILINE | re.DOTALL):
            sizes.setdefault(name, (float(width), float(height)))
with open(args.def_file) as def_file:
    def_text = def_file.read()
def_units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_text).group(1))
components = re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        def_text, re.MULTILINE)
for name in block_names:
    width, height = sizes[name]
    wanted = [(int(x) / def_units, int(y) / def_units, orientation) for master, x, y, orientation in components
              if master == name]
    instances = [instance for instance in top.each_inst() if instance.cell.name == name]
    if len(instances) != len(wanted):
        sys.exit(f"{name}: {len(instances)} instances in the layout against {len(wanted)} in the DEF")
    for instance in instances:
        origin = instance.dcplx_trans.disp
        match = [entry for entry in wanted if abs(entry[0] - origin.x) < 1e-3 and
                 (abs(entry[1] - origin.y) < 1e-3 or abs(entry[1] + height - origin.y) < 1e-3)]
        if len(match) != 1:
            sys.exit(f"{name}: no single DEF component at {origin}")
        x, y, orientation = match[0]
        wanted.remove(match[0])
        rotation, mirror = ORIENTATIONS[orientation]
        turned = db.DTrans(rotation, mirror, 0, 0) * db.DBox(0, 0, width, height)
        instance.dcplx_trans = db.DCplxTrans(db.DTrans(rotation, mirror, x - turned.left, y - turned.bottom))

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
