# ============================================================================
# slvt_check.py
# Share of SLVT cells in a placed DEF
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
args = parser.parse_args()

# Taps and fillers carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")

cells = 0
slvt = 0
in_components = False
with open(args.def_file) as lines:
    for line in lines:
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        found = COMPONENT.match(line)
        if not found:
            continue
        master = found.group(1)
        if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) or PHYSICAL.match(master):
            continue
        cells += 1
        if master.endswith("_SL"):
            slvt += 1

if cells == 0:
    sys.exit(f"slvt_check: no standard cells found in {args.def_file}")

share = 100.0 * slvt / cells
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"{verdict} SLVT {slvt} of {cells} cells, {share:.2f}% against a limit of {args.limit:.1f}%")
sys.exit(0 if verdict == "PASS" else 1)
