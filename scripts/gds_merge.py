# ===========================================================================
# gds_merge.py: final DEF and cell layouts merged into one GDS
# ===========================================================================
import argparse
import sys

import klayout.db as db


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="cell layouts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------------
# Design from DEF
# ---------------------------------------------------------------------------
# The layer map and reader settings come from the kit's technology. The LEF
# list is given whole here, because the technology names its LEF relative to
# the DEF's folder, and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"the DEF has no cell {args.top}")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------
# Each cell that the DEF placed from its LEF abstract is replaced by the
# kit's drawn layout of the same name
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# Library cells that the design does not use are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every placed master that a LEF declares must now have a drawn layout. A
# block (a macro) without one stays an empty cell, a black box to the
# decks, while a standard cell without one stops the merge. Via cells come
# from the DEF itself.
declared = set()
blocks = set()
for path in args.lef:
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                declared.add(macro)
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None

masters = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in declared:
        masters[name] = masters.get(name, 0) + 1
if not masters:
    fail("no placed instance has a master from the LEF files")

missing = sorted(name for name in masters if name not in drawn and name not in blocks)
black_boxes = sorted(name for name in masters if name not in drawn and name in blocks)
empty = sorted(name for name in masters if name in drawn and layout.cell(name).bbox().empty())
if missing:
    fail(f"standard cells without a drawn layout: {', '.join(missing)}")
if empty:
    fail(f"cells with an empty layout: {', '.join(empty)}")
for name in black_boxes:
    print(f"note: {name} has no drawn layout and stays an empty black box ({masters[name]} instances)")

layout.write(args.out)

# The written file must open again with the same top cell
check = db.Layout()
check.read(args.out)
tops = [cell.name for cell in check.top_cells()]
if tops != [args.top]:
    fail(f"{args.out} has top cells {tops}, not {args.top} alone")
placed = sum(1 for _ in check.cell(args.top).each_inst())
print(f"gds: {args.out}, top {args.top}, {placed} instances, "
      f"{len(masters) - len(black_boxes)} drawn masters, {len(black_boxes)} black boxes")
