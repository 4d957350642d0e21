import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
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
