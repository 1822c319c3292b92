# ============================================================================
# model_check.py
# Block timing model against the routed block's timing
# ============================================================================

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="Liberty model of the block")
parser.add_argument("--reference", required=True, help="port timing of the routed block at the same corner")
parser.add_argument("--tolerance-ps", type=float, default=2.0)
args = parser.parse_args()

# The tolerance covers the two decimals of the written tables and the
# linear interpolation between their points, which left at most 1.1 ps on
# the routed layout. A missing derate, a second corner loaded or a clock
# driver counted in moves the arcs by 8 ps or more.

# Every group must have arcs in the model and times in the reference.
# Scan ports are compared where the functional mode times them.
GROUPS = {
    "in": {"chn": ["chn_*"], "cfg in": ["cfg_*"], "fab in": ["fab_in_*"]},
    "out": {"dec": ["dec_*"], "cfg out": ["cfg_*"], "fab out": ["fab_out_*"]},
    "clk": {"clock tree": ["clk_*"]},
}
OPTIONAL_GROUPS = {
    "in": {"scan in": ["scan_*"]},
    "out": {"scan out": ["scan_out*"]},
    "clk": {},
}

# The reset pins are bounded by a maximum delay that ignores the clock
# latency, which the model writer turns into a set-up arc against the clock
# less its latency. Their arcs are counted and left out of the comparison.
UNCOMPARED = ["rst_*"]


def fail(message):
    print(f"model check: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.values = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        token = tokens[position]
        if expected and token != expected:
            raise ValueError(f"expected '{expected}' near token {position} '{token}'")
        position += 1
        return token

    def peek():
        if position >= len(tokens):
            raise ValueError("unexpected end of file")
        return tokens[position]

    def group_body(group):
        while peek() != "}":
            name = take()
            if peek() == ":":
                take(":")
                words = []
                while peek() != ";":
                    words.append(take())
                take(";")
                group.values[name] = unquote(" ".join(words))
                continue
            take("(")
            arguments = []
            while peek() != ")":
                token = take()
                if token != ",":
                    arguments.append(unquote(token))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, arguments)
                group_body(child)
                take("}")
                group.children.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.values[name] = arguments

    kind = take()
    take("(")
    names = []
    while peek() != ")":
        names.append(unquote(take()))
    take(")")
    take("{")
    library = Group(kind, names)
    group_body(library)
    take("}")
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def lookup(table, templates, point):
    """Value of a table at {variable: value}, interpolated between the indices."""
    template = templates.get(table.names[0] if table.names else "scalar")
    variables = []
    for axis in ("1", "2"):
        variable = template.values.get("variable_" + axis) if template else None
        if variable is None:
            break
        index = table.values.get("index_" + axis) or template.values.get("index_" + axis)
        variables.append((variable, numbers(index[0])))
    rows = [numbers(row) for row in table.values["values"]]
    if not variables:
        return rows[0][0]
    weights = []
    for variable, index in variables:
        if variable not in point:
            raise ValueError(f"table axis {variable} has no value in the comparison")
        value = point[variable]
        if not index[0] <= value <= index[-1]:
            raise ValueError(f"{variable} {value} lies outside the table's {index[0]} to {index[-1]}")
        upper = next(number for number, bound in enumerate(index) if bound >= value)
        lower = max(upper - 1, 0)
        span = index[upper] - index[lower]
        share = (value - index[lower]) / span if span else 0.0
        weights.append([(lower, 1.0 - share), (upper, share)])
    if len(weights) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(values[at] * weight for at, weight in weights[0])
    return sum(rows[row][column] * row_weight * column_weight
               for row, row_weight in weights[0] for column, column_weight in weights[1])


# ----------------------------------------------------------------------------
# Model arcs
# ----------------------------------------------------------------------------

try:
    library = read_liberty(args.model)
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read {args.model}: {error}")

templates = {group.names[0]: group for group in library.find("lu_table_template")}
cells = library.find("cell")
if len(cells) != 1:
    fail(f"{args.model} holds {len(cells)} cells, not one")
pins = {}
for child in cells[0].children:
    if child.kind == "pin":
        pins[child.names[0]] = child
    elif child.kind == "bus":
        for pin in child.find("pin"):
            pins[pin.names[0]] = pin

# ----------------------------------------------------------------------------
# Reference times
# ----------------------------------------------------------------------------

settings = {}
reference = []
try:
    with open(args.reference) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2:
                settings[words[0]] = words[1]
            elif len(words) == 6:
                reference.append((words[0], words[1], words[2], words[3], words[4], float(words[5])))
            elif words:
                raise ValueError(f"unexpected line '{line.strip()}'")
    clock_slew = float(settings["clock_slew_ps"])
    data_slew = float(settings["data_slew_ps"])
    load = float(settings["load_ff"])
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {args.reference}: {error}")
if not reference:
    fail(f"{args.reference} holds no port times")

point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
         "input_net_transition": clock_slew, "total_output_net_capacitance": load}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Inputs carry set-up and hold checks, outputs late and early times, and
# clock pins the latest and earliest latency to their registers
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
TREE_TYPES = {"late": "max_clock_tree_path", "early": "min_clock_tree_path"}


def model_value(port, direction, clock, check, edge):
    pin = pins.get(port)
    if pin is None:
        raise ValueError("no such pin")
    found = []
    for timing in pin.find("timing"):
        kind = timing.values.get("timing_type")
        if direction == "clk":
            if kind == TREE_TYPES[check]:
                found += [lookup(table, templates, point) for table in timing.find(f"cell_{edge}")]
            continue
        if timing.values.get("related_pin") != clock:
            continue
        if direction == "in":
            if kind != CHECK_TYPES[check]:
                continue
            tables = timing.find(f"{edge}_constraint")
        else:
            # The early clock-to-output times stand in the group with an sdf_cond
            early = "sdf_cond" in timing.values
            if kind != "rising_edge" or early != (check == "early"):
                continue
            tables = timing.find(f"cell_{edge}")
        # An output's load axis counts the capacitance of the pin's own net
        # inside the block, which the model gives as the pin's capacitance
        at = dict(point)
        if direction == "out":
            at["total_output_net_capacitance"] = load + float(pin.values.get("capacitance", 0.0))
        found += [lookup(table, templates, at) for table in tables]
    if len(found) != 1:
        raise ValueError(f"{len(found)} arcs")
    return found[0]


def group_of(port, direction):
    for name, patterns in list(GROUPS[direction].items()) + list(OPTIONAL_GROUPS[direction].items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


compared = {}
worst = {}
problems = []
for port, direction, clock, check, edge, value in reference:
    group = group_of(port, direction)
    label = f"{port} {clock} {check} {edge}"
    try:
        model = model_value(port, direction, clock, check, edge)
    except ValueError as error:
        problems.append(f"{label}: model {error}")
        continue
    difference = model - value
    compared[group] = compared.get(group, 0) + 1
    if group not in worst or abs(difference) > abs(worst[group][0]):
        worst[group] = (difference, label, model, value)
    if abs(difference) > args.tolerance_ps:
        problems.append(f"{label}: model {model:.2f} ps, block {value:.2f} ps, off by {difference:+.2f}")

# Arcs of the model that the block's timing does not have
checked = {(port, clock) for port, _, clock, _, _, _ in reference}
uncompared = 0
for name, pin in pins.items():
    for timing in pin.find("timing"):
        kind = timing.values.get("timing_type")
        if kind not in ("setup_rising", "hold_rising", "rising_edge"):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in UNCOMPARED):
            uncompared += 1
        elif (name, timing.values.get("related_pin")) not in checked:
            problems.append(f"{name} {timing.values.get('related_pin')} {kind}: arc of the model with no time in the block")

for group in reversed([name for groups in GROUPS.values() for name in groups]):
    if group not in compared:
        problems.insert(0, f"group {group}: no arc compared")

print(f"model check: {args.model} against {args.reference}")
print(f"clock slew {clock_slew:g} ps, data slew {data_slew:g} ps, load {load:g} fF, tolerance {args.tolerance_ps:g} ps")
print(f"{'group':<10} {'arcs':>6} {'worst_ps':>9}  {'model':>9} {'block':>9}  arc")
for group in sorted(compared):
    difference, label, model, value = worst[group]
    print(f"{group:<10} {compared[group]:>6} {difference:>+9.2f}  {model:>9.2f} {value:>9.2f}  {label}")
print(f"{'reset':<10} {uncompared:>6} not compared, maximum delay without a clocked check")
if problems:
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    fail(f"{len(problems)} problems")
print(f"model check: PASS {sum(compared.values())} arcs within {args.tolerance_ps:g} ps")
