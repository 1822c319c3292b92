# ============================================================================
# picture_labels.py
# Unit and interface labels on the routed layout picture
# ============================================================================

import argparse
import fnmatch
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", action="append", default=[], help="macro LEFs")
parser.add_argument("--image", required=True, help="picture of the whole die from the layout viewer")
parser.add_argument("--out", required=True)
args = parser.parse_args()

MACRO_GROUPS = [
    ("burst buffers\nu_ingress", "u_ingress", "fakeram_256x64"),
    ("correlator\nu_corr", "u_corr", "fakeregfile_64x64"),
    ("timing statistic\nu_timing", "u_timing", "fakeregfile_32x46"),
    ("tracking state\nu_track", "u_track", "fakeregfile_32x46"),
]

# Clocks and resets take the outer tier of labels, interfaces the inner one
PIN_GROUPS = [
    ("channelizer", 0, ["chn_*"]),
    ("decoder", 0, ["dec_*"]),
    ("AXI4-Lite configuration", 0, ["cfg_*"]),
    ("fabric in", 0, ["fab_in_*"]),
    ("fabric out", 0, ["fab_out_*"]),
    ("scan", 0, ["scan_*"]),
    ("clk_core, rst_core_n", 1, ["clk_core", "rst_core_n"]),
    ("clk_cfg, rst_cfg_n", 1, ["clk_cfg", "rst_cfg_n"]),
    ("clk_fab, rst_fab_n", 1, ["clk_fab", "rst_fab_n"]),
]

SHRINK = 0.75
BORDER = 20
FONT = "DejaVu-Sans"
POINTS = 15
MACRO_COLOR = "#ffe14d"
PIN_COLORS = ["#ffffff", "#a0f0a0"]

# Macros closer than this are boxed together, which joins a row across
# its pin channels
JOIN = 20.0


def fail(message):
    sys.exit(f"picture_labels: {message}")


# ----------------------------------------------------------------------------
# Macro sizes
# ----------------------------------------------------------------------------

sizes = {}
for lef in args.lef:
    with open(lef) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

# ----------------------------------------------------------------------------
# Die, macros and pins from the DEF
# ----------------------------------------------------------------------------

# Sections after PINS are not needed, and the wires make up most of the file
die = None
macros = []
pins = {}
section = None
with open(args.def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(words[i]) / dbu for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and words[1:] == ["PINS"]:
            break
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
            at = words.index("(")
            x, y = float(words[at + 1]) / dbu, float(words[at + 2]) / dbu
            w, h = sizes[words[2]]
            if words[at + 4] in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((words[1], words[2], (x, y, x + w, y + h)))
        elif section == "PINS" and words[0] == "-":
            pin = words[1]
        elif section == "PINS" and len(words) > 4 and words[1] in ("FIXED", "PLACED"):
            pins[pin] = (float(words[3]) / dbu, float(words[4]) / dbu)

if die is None:
    fail(f"no DIEAREA in {args.def_file}")
die_x0, die_y0, die_x1, die_y1 = die

# ----------------------------------------------------------------------------
# Die to pixels
# ----------------------------------------------------------------------------

# The viewer draws the block's bounding box grown on every side by 5 % of
# its shorter side. That box must be the die, or the labels would drift.
size = subprocess.run(["identify", "-format", "%w %h", args.image],
                      capture_output=True, text=True, check=True).stdout.split()
width, height = int(size[0]), int(size[1])
margin = int(min(die_x1 - die_x0, die_y1 - die_y0) * dbu * 0.05) / dbu
um_per_pixel = (die_x1 - die_x0 + 2 * margin) / width
if abs((die_y1 - die_y0 + 2 * margin) / um_per_pixel - height) > 1.0:
    fail(f"{args.image} is {width} x {height} pixels, which does not fit the die with the viewer's margin")
scale = SHRINK / um_per_pixel


def pixel(x, y):
    return (BORDER + (x - die_x0 + margin) * scale, BORDER + (die_y1 + margin - y) * scale)


left, top = pixel(die_x0, die_y1)
right, bottom = pixel(die_x1, die_y0)
canvas_width = round(width * SHRINK) + 2 * BORDER
canvas_height = round(height * SHRINK) + 2 * BORDER


def label_size(text):
    result = subprocess.run(["convert", "-font", FONT, "-pointsize", str(POINTS), f"label:{text}",
                             "-format", "%w %h", "info:"], capture_output=True, text=True, check=True)
    return [int(value) for value in result.stdout.split()]


def outline(boxes):
    x0s, y0s, x1s, y1s = zip(*boxes)
    return [min(x0s), min(y0s), max(x1s), max(y1s)]


draw = []
labels = []

# ----------------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------------

# One box a row or column, one label a group, set inside the group's
# outline where it fits and east of it otherwise
for text, unit, master in MACRO_GROUPS:
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    boxes = [box for name, kind, box in macros if kind == master and name.startswith(unit + ".")]
    if not boxes:
        fail(f"no {master} macro under {unit} in {args.def_file}")

    clusters = []
    for box in boxes:
        joined = [c for c in clusters if box[0] - JOIN < c[2] and c[0] < box[2] + JOIN
                  and box[1] - JOIN < c[3] and c[1] < box[3] + JOIN]
        for cluster in joined:
            clusters.remove(cluster)
        clusters.append(outline(joined + [box]))
    for x0, y0, x1, y1 in clusters:
        (px0, py0), (px1, py1) = pixel(x0, y1), pixel(x1, y0)
        draw.append((MACRO_COLOR, f"rectangle {px0 - 1:.0f},{py0 - 1:.0f} {px1 + 1:.0f},{py1 + 1:.0f}"))

    x0, y0, x1, y1 = outline(boxes)
    (px0, py0), (px1, py1) = pixel(x0, y1), pixel(x1, y0)
    w, h = label_size(text)
    x = (px0 + px1 - w) / 2 if w < px1 - px0 else px1 + 8
    labels.append((text, MACRO_COLOR, 0, x, (py0 + py1 - h) / 2))

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# A bar outside the die edge spans each group's pins, with its label
# beyond it, spread along the edge where labels would overlap
tiers = {}
for text, tier, patterns in PIN_GROUPS:
    names = [name for name in pins if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    if not names:
        fail(f"no pin matching {' '.join(patterns)} in {args.def_file}")
    edges = set()
    for name in names:
        x, y = pins[name]
        distance = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edges.add(min(distance, key=distance.get))
    if len(edges) != 1:
        fail(f"pins of {text} lie on the {' and '.join(sorted(edges))} edges")
    edge = edges.pop()

    along = 1 if edge in ("west", "east") else 0
    ends = sorted(pixel(*pins[name])[along] for name in names)
    middle = (ends[0] + ends[-1]) / 2
    low, high = min(ends[0] - 1, middle - 3), max(ends[-1] + 1, middle + 3)
    if edge == "west":
        bar = f"line {left - 3:.0f},{low:.0f} {left - 3:.0f},{high:.0f}"
    elif edge == "east":
        bar = f"line {right + 3:.0f},{low:.0f} {right + 3:.0f},{high:.0f}"
    elif edge == "north":
        bar = f"line {low:.0f},{top - 3:.0f} {high:.0f},{top - 3:.0f}"
    else:
        bar = f"line {low:.0f},{bottom + 3:.0f} {high:.0f},{bottom + 3:.0f}"
    draw.append((PIN_COLORS[tier], bar))
    w, h = label_size(text)
    tiers.setdefault((edge, tier), []).append([middle - w / 2, w, h, text])

for (edge, tier), placed in tiers.items():
    placed.sort()
    limit = canvas_height if edge in ("west", "east") else canvas_width
    for before, after in zip(placed, placed[1:]):
        after[0] = max(after[0], before[0] + before[1] + 8)
    placed[-1][0] = min(placed[-1][0], limit - 4 - placed[-1][1])
    for before, after in reversed(list(zip(placed, placed[1:]))):
        before[0] = min(before[0], after[0] - before[1] - 8)
    placed[0][0] = max(placed[0][0], 4)

    for start, w, h, text in placed:
        gap = 6 + tier * (h + 1)
        color = PIN_COLORS[tier]
        if edge == "west":
            labels.append((text, color, 270, left - gap - h, start))
        elif edge == "east":
            labels.append((text, color, 90, right + gap, start))
        elif edge == "north":
            labels.append((text, color, 0, start, top - gap - h))
        else:
            labels.append((text, color, 0, start, bottom + gap))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

command = ["convert", args.image, "-resize", f"{SHRINK * 100:g}%",
           "-bordercolor", "black", "-border", str(BORDER),
           "-fill", "none", "-strokewidth", "2"]
for color, item in draw:
    command += ["-stroke", color, "-draw", item]
for text, color, angle, x, y in labels:
    command += ["(", "-background", "#000000a0", "-fill", color, "-stroke", "none", "-font", FONT,
                "-pointsize", str(POINTS), "-gravity", "center", f"label:{text}", "-rotate", str(angle),
                ")", "-gravity", "northwest", "-geometry", f"{x:+.0f}{y:+.0f}", "-composite"]
command += ["-colors", "32", "-set", "comment", f"Generated by flow/picture_labels.py from {args.def_file}",
            "-define", "png:exclude-chunks=date,time", f"PNG8:{args.out}"]
subprocess.run(command, check=True)
