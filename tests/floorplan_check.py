#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py
# Placed design held to the floorplan and scan targets
# ============================================================================

import argparse
import collections
import re
import sys

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_settings(path):
    """Scalar and list values of a Tcl settings file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{"):
                value = value.strip("{}").split()
            settings[match.group(1)] = value
    return settings


def read_kit(path):
    """LEF files named by the kit settings of the grade."""
    text = open(path).read()
    lefs = re.findall(r"set grade_(?:tech_lef|cell_lef\(\w+\)) (\S+)", text)
    macros = re.search(r"set grade_macro_lefs \{(.*)\}", text)
    lefs += macros.group(1).split() if macros else []
    return lefs


def read_sizes(lefs):
    """Width and height of each LEF macro, and its class."""
    sizes = {}
    name = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                sizes[name] = [0.0, 0.0, ""]
            elif name and words[:1] == ["SIZE"]:
                sizes[name][0:2] = [float(words[1]), float(words[3])]
            elif name and words[:1] == ["CLASS"]:
                sizes[name][2] = words[1]
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes


class Def:
    """Die, components, pins and net connections of a DEF file."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = [(float(y) / self.dbu) for y in re.findall(r"^ROW \S+ \S+ \S+ (\S+)", text, re.M)]
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, float(x) / self.dbu, float(y) / self.dbu, orient, status)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    self.components[unescape(match.group(1))] = (match.group(2), None, None, None, "UNPLACED")
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for entry in section.split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"LAYER (\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and place:
                self.pins[unescape(name.group(1))] = (layer.group(1) if layer else None,
                                                      float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu)
        self.regions = {}
        section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
        for name, *box in re.findall(r"-\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", section.group(1) if section else ""):
            self.regions[name] = [float(v) / self.dbu for v in box]
        self.groups = {}
        section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
        for entry in (section.group(1).split(";") if section else []):
            words = entry.split()
            if len(words) > 1 and words[0] == "-":
                members = words[2:words.index("+")] if "+" in words else words[2:]
                self.groups[words[1]] = [unescape(m) for m in members]
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        for entry in (section.group(1).split(";\n") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                self.nets[unescape(name.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Checks:
    def __init__(self):
        self.failed = 0

    def check(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text)
        self.failed += 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--kit", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(read_kit(args.kit))
    placed = Def(args.placed)
    floorplan = Def(args.floorplan)
    checks = Checks()

    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    x0, y0, x1, y1 = placed.die
    margin = float(settings["floorplan_margin"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    width, height = core[2] - core[0], core[3] - core[1]

    # Outline and utilization at the floorplan
    frozen_width, frozen_height = (float(value) for value in settings["floorplan_core"])
    checks.check(abs(width - frozen_width) < 0.0005 and abs(height - frozen_height) < 0.0005,
                 "core %.3f x %.3f um, frozen %.3f x %.3f um" % (width, height, frozen_width, frozen_height))
    checks.check(abs(width / height - float(settings["floorplan_aspect"])) < 0.01,
                 "outline %.3f x %.3f um, aspect %.3f (target %s)" % (width, height, width / height, settings["floorplan_aspect"]))
    area = collections.Counter()
    for master, *_ in floorplan.components.values():
        kind = "macro" if sizes[master][2] == "BLOCK" else "tap" if master.startswith("TAPCELL") else "cell"
        area[kind] += sizes[master][0] * sizes[master][1]
    # The outline was sized to the starting utilization at the RTL freeze,
    # and the die-area goal holds it since, so the mends made after the
    # freeze fill it further: one point under the start and two over it
    utilization = (area["cell"] + area["macro"]) / (width * height)
    target = float(settings["floorplan_utilization"])
    checks.check(target - 0.01 < utilization < target + 0.02,
                 "utilization at the floorplan %.1f %% of the core, cells and macros (start %.0f %%, %.0f to %.0f %% in the frozen core)"
                 % (100 * utilization, 100 * target, 100 * target - 1, 100 * target + 2))

    # Macros by unit
    macros = {}
    for name, (master, x, y, orient, status) in placed.components.items():
        if sizes[master][2] == "BLOCK":
            w, h = sizes[master][:2]
            if orient in ("W", "E", "FW", "FE"):
                w, h = h, w
            macros[name] = (master, x, y, x + w, y + h, orient, status)
    checks.check(all(m[6] in ("FIXED", "FIRM") for m in macros.values()), "%d macros placed and fixed" % len(macros))

    def unit(prefix, master):
        found = [(name, m) for name, m in macros.items() if name.startswith(prefix + ".") and m[0] == master]
        return [m for _, m in sorted(found, key=lambda pair: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", pair[0])])]

    flush_top = lambda m: abs(m[4] - core[3]) < 0.1
    flush_bottom = lambda m: abs(m[2] - core[1]) < 0.1
    pins_east = {"FN", "S"}  # MY and R180
    pins_west = {"N", "FS"}  # R0 and MX

    # Backs stand apart by at least the widest metal spacing of M1 to M4
    # (M4, 24 nm), whose obstructions reach the macro edges, and by at most
    # one site more
    back_gap_min = 0.024
    back_gap_max = back_gap_min + 0.054 + 0.006

    def pairs_face(row):
        """Alternate macros face each other over a channel, backs apart by the metal spacing."""
        row = sorted(row, key=lambda m: m[1])
        for index, macro in enumerate(row):
            facing = pins_east if index % 2 == 0 else pins_west
            if macro[5] not in facing:
                return False
            if index + 1 < len(row):
                gap = row[index + 1][1] - macro[3]
                if index % 2 == 0 and abs(gap - channel) > 0.06:
                    return False
                if index % 2 == 1 and not back_gap_min <= gap <= back_gap_max:
                    return False
        return True

    buffers = unit("u_ingress", "fakeram_256x64")
    north = [m for m in buffers if flush_top(m)]
    south = [m for m in buffers if flush_bottom(m)]
    input_end = core[0] + float(settings["region_input_end"]) * width
    correlator_end = core[0] + float(settings["region_correlator_end"]) * width
    checks.check(len(buffers) == 8 and len(north) == 4 and len(south) == 4,
                 "burst buffers: %d, %d flush north and %d flush south" % (len(buffers), len(north), len(south)))
    checks.check(all(core[0] - 0.01 <= m[1] and m[3] <= input_end for m in buffers),
                 "burst buffers within x 0 to %.2f W" % float(settings["region_input_end"]))
    checks.check(pairs_face(north) and pairs_face(south), "burst buffer rows as mirrored pairs facing shared channels")

    slices = unit("u_corr", "fakeregfile_64x64")
    north = [m for m in slices if flush_top(m)]
    south = [m for m in slices if flush_bottom(m)]
    checks.check(len(slices) == 9 and len(north) == 5 and len(south) == 4,
                 "correlator slices: %d, %d north and %d south" % (len(slices), len(north), len(south)))
    checks.check(all(input_end - 0.01 <= m[1] and m[3] <= correlator_end for m in slices),
                 "correlator slices within x %s to %s W" % (settings["region_input_end"], settings["region_correlator_end"]))
    in_order = [m[1] for m in slices[:5]] == sorted(m[1] for m in slices[:5]) and \
        [m[1] for m in slices[5:]] == sorted((m[1] for m in slices[5:]), reverse=True)
    checks.check(in_order and slices[:5] == sorted(north, key=lambda m: m[1]),
                 "correlator slices in word-slice order, west to east in the north row and back in the south row")
    checks.check(pairs_face(north) and pairs_face(south), "correlator rows as pairs facing shared channels")

    statistic = unit("u_timing", "fakeregfile_32x46")
    middle = lambda m: abs((m[2] + m[4]) / 2 - (core[1] + core[3]) / 2) < 0.25 * height
    checks.check(len(statistic) == 1 and middle(statistic[0]) and input_end <= statistic[0][1] and statistic[0][3] <= correlator_end,
                 "timing statistic macro in the middle band of the correlator region")

    states = unit("u_track", "fakeregfile_32x46")
    column = len({round(m[1], 3) for m in states}) == 1
    checks.check(states and column and all(m[1] >= correlator_end and m[5] in pins_east for m in states),
                 "%d tracking macros in one column east of %.2f W, pins facing east" % (len(states), float(settings["region_correlator_end"])))

    # Fabric stage bands
    buffer_height = sizes["fakeram_256x64"][1]
    bands = {"fab_stage_one": core[3] - buffer_height - halo, "fab_stage_two": core[1] + buffer_height + halo}
    for name, edge in sorted(bands.items()):
        box = placed.regions.get(name)
        flops = [m for m in placed.groups.get(name, []) if m.startswith("u_fab.") and placed.components[m][0].startswith("SDF")]
        outside = [m for m in flops if not (box[0] <= placed.components[m][1] <= box[2] and box[1] <= placed.components[m][2] <= box[3])] if box else flops
        beside = box and (abs(box[3] - edge) < 0.01 if name.endswith("one") else abs(box[1] - edge) < 0.01)
        checks.check(box and beside and len(flops) == 257 and not outside,
                     "%s: %d fabric registers in a band beside the buffer row, %d outside it" % (name, len(flops), len(outside)))

    # Keep-outs: no cell within a macro's halo
    intruders = []
    for name, (master, x, y, orient, status) in placed.components.items():
        if sizes[master][2] == "BLOCK" or x is None:
            continue
        w, h = sizes[master][:2]
        for macro in macros.values():
            if x < macro[3] + halo - 0.001 and macro[1] - halo + 0.001 < x + w and y < macro[4] + halo - 0.001 and macro[2] - halo + 0.001 < y + h:
                intruders.append(name)
                break
    checks.check(not intruders, "no cell within %.2f um of a macro%s" % (halo, (": " + ", ".join(intruders[:3])) if intruders else ""))

    # Pin sides
    def side(name):
        layer, x, y = placed.pins[name]
        if abs(x - x0) < 0.5:
            return "west"
        if abs(x - x1) < 0.5:
            return "east"
        if abs(y - y0) < 0.5:
            return "south"
        if abs(y - y1) < 0.5:
            return "north"
        return "inside"

    def group(pattern):
        return [name for name in placed.pins if re.fullmatch(pattern, name)]

    mid = (y0 + y1) / 2
    fab_x0 = core[0] + float(settings["fab_span"][0]) * width
    fab_x1 = core[0] + float(settings["fab_span"][1]) * width
    rules = [
        ("channelizer and clk_core west at mid-height", r"chn_.*|clk_core|rst_core_n", "west", lambda x, y: abs(y - mid) < 0.1 * height),
        ("soft output east at mid-height", r"dec_.*", "east", lambda x, y: abs(y - mid) < 0.1 * height),
        ("AXI4-Lite and clk_cfg south at the west end", r"cfg_.*|clk_cfg|rst_cfg_n", "south", lambda x, y: x < fab_x0),
        ("fabric input and clk_fab north over the buffers", r"fab_in_.*|clk_fab|rst_fab_n", "north", lambda x, y: x < input_end),
        ("fabric output south over the buffers", r"fab_out_.*", "south", lambda x, y: fab_x0 - 0.5 <= x <= fab_x1 + 0.5),
        ("scan ports south at the east end", r"scan_.*", "south", lambda x, y: x > correlator_end),
    ]
    for text, pattern, edge, where in rules:
        names = group(pattern)
        wrong = [n for n in names if side(n) != edge or not where(*placed.pins[n][1:])]
        checks.check(names and not wrong, "%s (%d pins)%s" % (text, len(names), (": " + ", ".join(wrong[:3])) if wrong else ""))
    crooked = [n for n in group(r"fab_in_.*") if abs(placed.pins[n][1] - placed.pins[n.replace("fab_in_", "fab_out_")][1]) > 0.001]
    checks.check(not crooked, "each fabric bit leaves at the x where it enters%s" % ((": " + ", ".join(crooked[:3])) if crooked else ""))

    # Routing layers
    top = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    high = [n for n, (layer, x, y) in placed.pins.items() if layer and layer.startswith("M") and int(layer[1:]) > 7 and n not in ("VDD", "VSS")]
    supply = [placed.pins.get(n, (None,))[0] for n in ("VDD", "VSS")]
    checks.check(top <= 7 and not high, "signals on M1 to M7 (routing to M%d, %d signal pins above M7)" % (top, len(high)))
    checks.check(supply == ["M9", "M9"], "supply pins on M9 (%s)" % supply)

    # Scan chains
    domains = settings["scan_chains"]
    counts = [(domains[i], int(domains[i + 1])) for i in range(0, len(domains), 2)]
    loads = collections.defaultdict(list)
    output = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            if pin in ("QN", "Y"):
                output[inst] = net
            else:
                loads[net].append((inst, pin))

    def next_flop(net, depth=0):
        """The flip-flop whose scan input the net reaches, through repair buffers."""
        for inst, pin in loads.get(net, []):
            if pin == "SI":
                return inst
        for inst, pin in loads.get(net, []):
            master = placed.components.get(inst, ("",))[0]
            if depth < 16 and pin == "A" and master.startswith("BUF"):
                found = next_flop(output.get(inst), depth + 1)
                if found:
                    return found
        return None

    def reaches_port(net, port, depth=0):
        if ("PIN", port) in placed.nets.get(net, []):
            return True
        return depth < 16 and any(reaches_port(output.get(inst), port, depth + 1) for inst, pin in loads.get(net, [])
                                 if pin == "A" and placed.components.get(inst, ("",))[0].startswith("BUF"))

    port_net = {pin[1]: net for net, pins in placed.nets.items() for pin in pins if pin[0] == "PIN"}
    lengths = []
    ends_ok = True
    for chain in range(sum(count for _, count in counts)):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        visited = set()
        flop = next_flop(net)
        while flop and flop not in visited:
            visited.add(flop)
            ends_ok = ends_ok and not flop.startswith("u_sync_")
            length += 1
            net = output.get(flop)
            flop = next_flop(net)
        lengths.append(length if net and reaches_port(net, "scan_out[%d]" % chain) else 0)
    first = 0
    for clock, count in counts:
        group_lengths = lengths[first:first + count]
        balanced = group_lengths and min(group_lengths) > 0 and max(group_lengths) - min(group_lengths) <= 1
        checks.check(balanced, "%d chains on %s, lengths %d to %d" % (count, clock, min(group_lengths), max(group_lengths)))
        first += count
    # Spare flip-flops stay out of the chains with their scan enable held low
    spares = [name for name, (master, *_) in placed.components.items()
              if master.startswith("SDF") and name.startswith("spare_")]
    scan_flops = sum(1 for name, (master, *_) in placed.components.items()
                     if master.startswith("SDF") and not name.startswith("spare_"))
    checks.check(sum(lengths) == scan_flops and ends_ok,
                 "%d of %d scan flip-flops stitched, no synchronizer in a chain" % (sum(lengths), scan_flops))
    enable_net = {inst: net for net, pins in placed.nets.items() for inst, pin in pins if pin == "SE"}
    held = [name for name in spares if re.fullmatch(r"spare_g\d+_low", enable_net.get(name, ""))]
    checks.check(len(held) == len(spares),
                 "%d spare flip-flops out of the chains, %d with the scan enable held low" % (len(spares), len(held)))

    print("%d checks failed" % checks.failed if checks.failed else "all checks passed")
    sys.exit(1 if checks.failed else 0)


main()
