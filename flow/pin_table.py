# ============================================================================
# pin_table.py
# Pin groups of a routed DEF as RST tables
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
args = parser.parse_args()

INTERFACES = [
    ("Channelizer", ["chn_*"]),
    ("Core clock and reset", ["clk_core", "rst_core_n"]),
    ("Soft output", ["dec_*"]),
    ("AXI4-Lite", ["cfg_*"]),
    ("Configuration clock and reset", ["clk_cfg", "rst_cfg_n"]),
    ("Fabric in", ["fab_in_*"]),
    ("Fabric out", ["fab_out_*"]),
    ("Fabric clock and reset", ["clk_fab", "rst_fab_n"]),
    ("Test", ["scan_*"]),
]
EDGES = ["west", "east", "south", "north"]
SUPPLY_USES = {"POWER", "GROUND"}


def fail(message):
    print(f"pin_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def microns(value):
    return f"{value / units:.3f}"


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

units = None
die = None
declared = None
statements = []
ended = False
try:
    lines = open(args.def_file)
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")
with lines:
    text = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if declared is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"DIEAREA is not one rectangle in {args.def_file}")
                die = numbers
            elif words[0] == "PINS":
                declared = int(words[1])
            continue
        if words[:2] == ["END", "PINS"]:
            ended = True
            break
        if words[0] == "-" and text:
            statements.append(text)
            text = []
        text.extend(words)
    if text:
        statements.append(text)

if units is None or die is None:
    fail(f"no UNITS or DIEAREA before the pins in {args.def_file}")
if declared is None:
    fail(f"no PINS section in {args.def_file}")
if not ended:
    fail(f"PINS section truncated: no END PINS after {len(statements)} of {declared} pins")
if len(statements) != declared:
    fail(f"PINS section truncated: {len(statements)} pins against {declared} declared")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each pin has ports, each port rectangles on layers and one placement.
# Only orientation N is read, where a rectangle is the placement plus its
# offsets.
pins = []
for words in statements:
    if words[-1] != ";":
        fail(f"pin {words[1]} has no closing semicolon")
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    ports = [{"shapes": [], "at": None}]
    position = 2
    while position < len(words):
        word = words[position]
        if word == "PORT":
            if ports[-1]["shapes"] or ports[-1]["at"]:
                ports.append({"shapes": [], "at": None})
        elif word == "LAYER":
            layer = words[position + 1]
            start = words.index("(", position)
            corners = [int(value) for value in words[start:start + 8] if re.fullmatch(r"-?\d+", value)]
            if len(corners) != 4:
                fail(f"pin {name} has a shape on {layer} that is not a rectangle")
            ports[-1]["shapes"].append((layer, corners))
            position = start + 7
        elif word in ("POLYGON", "VIA"):
            fail(f"pin {name} has a {word} shape, which this table does not read")
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[position + 2]), int(words[position + 3]), words[position + 5]
            if orientation != "N":
                fail(f"pin {name} has orientation {orientation}, only N is read")
            ports[-1]["at"] = (x, y)
            position += 5
        position += 1

    rectangles = []
    for port in ports:
        if not port["shapes"] or port["at"] is None:
            fail(f"pin {name} has a port without shapes or placement")
        x, y = port["at"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            rectangles.append((layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
    pins.append({"name": name, "use": use, "rectangles": rectangles})

# ----------------------------------------------------------------------------
# Signal pins by interface and edge
# ----------------------------------------------------------------------------

die_x0, die_y0, die_x1, die_y1 = die
groups = {}
for pin in pins:
    if pin["use"] in SUPPLY_USES:
        continue
    name = pin["name"]
    layers = sorted({layer for layer, _ in pin["rectangles"]})
    if len(layers) != 1:
        fail(f"pin {name} is on {len(layers)} layers ({', '.join(layers)})")
    x0 = min(box[0] for _, box in pin["rectangles"])
    y0 = min(box[1] for _, box in pin["rectangles"])
    x1 = max(box[2] for _, box in pin["rectangles"])
    y1 = max(box[3] for _, box in pin["rectangles"])
    touched = [edge for edge, hit in zip(EDGES, [x0 <= die_x0, x1 >= die_x1, y0 <= die_y0, y1 >= die_y1]) if hit]
    if not touched:
        fail(f"pin {name} touches no die edge")
    if len(touched) > 1:
        fail(f"pin {name} touches the {' and '.join(touched)} die edges, not one")
    edge = touched[0]
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2

    found = [title for title, patterns in INTERFACES if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not found:
        fail(f"pin {name} is in no interface")
    if len(found) > 1:
        fail(f"pin {name} is in {len(found)} interfaces ({', '.join(found)})")
    groups.setdefault((found[0], edge, layers[0]), []).append((along, name))

for title, _ in INTERFACES:
    if not any(key[0] == title for key in groups):
        fail(f"interface {title} has no pins")


def pitch(coordinates):
    steps = Counter(round(b - a) for a, b in zip(coordinates, coordinates[1:]))
    if not steps:
        return ".."
    common = min(steps, key=lambda step: (-steps[step], step))
    if len(steps) == 1:
        return microns(common)
    return f"{microns(common)} ({microns(min(steps))} to {microns(max(steps))})"


order = {title: index for index, (title, _) in enumerate(INTERFACES)}
signal_rows = []
for (title, edge, layer), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], EDGES.index(item[0][1]), item[0][2])):
    members.sort()
    coordinates = [along for along, _ in members]
    single = len(members) == 1
    signal_rows.append([title, edge, layer, str(len(members)), microns(coordinates[0]),
                        ".." if single else microns(coordinates[-1]), pitch(coordinates), members[0][1],
                        ".." if single else members[-1][1]])

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

supply_rows = []
for pin in sorted((pin for pin in pins if pin["use"] in SUPPLY_USES), key=lambda pin: pin["name"]):
    by_layer = {}
    for layer, box in pin["rectangles"]:
        by_layer.setdefault(layer, []).append(box)
    for layer, boxes in sorted(by_layer.items()):
        vertical = all(box[3] - box[1] >= box[2] - box[0] for box in boxes)
        centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes)
        widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes})
        low = min(box[1] if vertical else box[0] for box in boxes)
        high = max(box[3] if vertical else box[2] for box in boxes)
        supply_rows.append([pin["name"], layer, "vertical" if vertical else "horizontal", str(len(boxes)),
                            ", ".join(microns(width) for width in widths), microns(centres[0]), microns(centres[-1]),
                            pitch(centres), f"{microns(low)} to {microns(high)}"])
if not supply_rows:
    fail("no supply pins")

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


print(table(["Interface", "Edge", "Layer", "Pins", "First (um)", "Last (um)", "Pitch (um)", "First pin", "Last pin"],
            signal_rows))
print()
print(table(["Net", "Layer", "Direction", "Straps", "Width (um)", "First (um)", "Last (um)", "Pitch (um)", "Span (um)"],
            supply_rows))
