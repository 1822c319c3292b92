# ============================================================================
# gds_merge.py
# Routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", action="append", default=[], help="cell layouts")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# Cells are never drawn from their LEF, so every cell comes from a layout
# file or stays empty and is caught below.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = args.gds

layout = db.Layout()
layout.read(args.def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_merge: {len(tops)} top cells after reading the DEF")
top = tops[0]

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout, first {sorted(empty)[:5]}")

layout.write(args.out)
print(f"gds_merge: {top.name}, {len(top.called_cells())} cells, written to {args.out}")
