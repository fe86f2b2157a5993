# GDS from a routed DEF

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="GDS of the cells, and of hardened blocks")
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

for path in [args.def_file, args.lyt] + args.lef + args.gds:
    if not os.path.isfile(path):
        sys.exit(f"stream_gds: missing {path}")

# Write a run-time copy of the technology beside the output. KLayout resolves its LEF paths from the DEF's
# folder, and a DEF read from another folder loses its vias with only a warning. The folder is taken with its
# links resolved, as KLayout takes it: build/ is a link.
def_dir = os.path.dirname(os.path.realpath(args.def_file))
for lef in args.lef:
    if not os.path.isfile(os.path.join(def_dir, os.path.relpath(os.path.realpath(lef), def_dir))):
        sys.exit(f"stream_gds: {lef} is not found from {def_dir}")
with open(args.lyt) as handle:
    technology_text = handle.read()
lef_entries = "".join(f"<lef-files>{os.path.relpath(os.path.realpath(lef), def_dir)}</lef-files>" for lef in args.lef)
technology_text, count = re.subn(r"<lef-files>.*?</lef-files>", lef_entries, technology_text, count=1, flags=re.S)
if count != 1:
    sys.exit(f"stream_gds: no <lef-files> entry in {args.lyt}")
technology_copy = os.path.splitext(os.path.abspath(args.out))[0] + ".lyt"
with open(technology_copy, "w") as handle:
    handle.write(technology_text)
print(f"stream_gds: technology copy {technology_copy}")

technology = db.Technology()
technology.load(technology_copy)
options = technology.load_layout_options

# Read the DEF with its LEFs
layout = db.Layout()
print(f"stream_gds: reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")
via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
print(f"stream_gds: {layout.cells()} cells, {via_count} of them vias")
if via_count == 0:
    sys.exit("stream_gds: the DEF gave no via cells, so the LEF paths did not resolve")

# Empty every cell but the top and the vias, then fill them from the GDS files. A cell read again replaces
# its content, so a cell that a block's GDS carries too is not doubled.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.gds:
    print(f"stream_gds: reading {path}")
    layout.read(path, gds_options)

# Keep only what the top instantiates
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(args.top)
output_top.copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in output.each_cell():
    if cell.cell_index() == output_top.cell_index():
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"stream_gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"stream_gds: {errors} errors")

output.write(args.out)
print(f"stream_gds: wrote {args.out} with {output.cells()} cells")
