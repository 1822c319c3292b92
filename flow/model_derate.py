# ============================================================================
# model_derate.py
# Grade derates on a model's clock-to-output and clock tree arcs, and its
# check arcs set on the timer's check times
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="model as the timer wrote it")
parser.add_argument("--times", required=True, help="derated and plain times from flow/views_model.tcl")
parser.add_argument("--checks", required=True, help="check times at the tables' first point from flow/views_model.tcl")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# A table value V, whose plain time at the first point is P and derated
# time D there, becomes V + (D - P) + (k - 1) (V - P). The last term
# derates the steps in load and clock slew with the cell derate k, since
# the output driver and the clock root buffer make them.
derates = {}
times = {}
with open(args.times) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "derate":
            derates[words[1]] = float(words[2])
        else:
            times[tuple(words[:5])] = (float(words[5]), float(words[6]))

# A check table is moved as a whole, so that its first point, where both
# pins have slew 0, equals the timer's check time. Inputs without a clocked
# check (the reset pins) keep the writer's tables.
checks = {}
unchecked = set()
with open(args.checks) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "check" and len(words) == 6:
            checks[tuple(words[1:5])] = float(words[5])
        elif words[0] == "unchecked" and len(words) == 2:
            unchecked.add(words[1])
        else:
            sys.exit(f"model_derate: unread line in {args.checks}: {line.strip()}")

PIN = re.compile(r'^\s*pin\("(.+)"\) \{')
TIMING = re.compile(r"^(\s*)timing\(\) \{")
VALUE = re.compile(r'^\s*(related_pin|timing_type|sdf_cond) : "?([^";]*)"?;')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\(")
CHECK_TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint)\(")
ROW = re.compile(r'"([^"]*)"')


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def move(row, derated, plain, step):
    values = [float(value) for value in row.split(",")]
    return ",".join(number(value + (derated - plain) + (step - 1.0) * (value - plain)) for value in values)


anchored = set()
kept = []
largest = (0.0, None)


def anchor_checks(lines, start, end, pin, clock, kind):
    global largest
    table = None
    shift = None
    for at in range(start, end):
        found = CHECK_TABLE.match(lines[at])
        if found:
            table = found.group(1).split("_")[0]
            key = (pin, clock, kind, table)
            if key not in checks:
                if pin not in unchecked:
                    sys.exit(f"model_derate: no check time for the arc {' '.join(key)}")
                kept.append(key)
                table = None
                continue
            anchored.add(key)
            shift = None
            continue
        if table and ROW.search(lines[at]):
            if shift is None:
                first = float(ROW.search(lines[at]).group(1).split(",")[0])
                shift = checks[key] - first
                if abs(shift) > abs(largest[0]):
                    largest = (shift, key)
            lines[at] = ROW.sub(lambda row: '"' + ",".join(number(float(value) + shift) for value in row.group(1).split(",")) + '"', lines[at])
        if table and lines[at].strip() == "}":
            table = None


with open(args.model) as source:
    lines = source.read().split("\n")

used = set()
pin = None
position = 0
while position < len(lines):
    line = lines[position]
    found = PIN.match(line)
    if found:
        pin = found.group(1)
    found = TIMING.match(line)
    if not found:
        position += 1
        continue

    # One timing group, up to the brace at its own indent
    indent = found.group(1)
    end = position + 1
    while lines[end] != indent + "}":
        end += 1
    values = {}
    for inner in lines[position:end]:
        found = VALUE.match(inner)
        if found:
            values[found.group(1)] = found.group(2)
    kind = values.get("timing_type")
    if kind in ("setup_rising", "hold_rising"):
        anchor_checks(lines, position, end, pin, values.get("related_pin"), kind.split("_")[0])
        position = end + 1
        continue
    if kind == "rising_edge":
        key_head = ("output", pin, values.get("related_pin"), "early" if "sdf_cond" in values else "late")
        step = derates["data_" + key_head[3]]
    elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
        key_head = ("clock", pin, pin, "late" if kind.startswith("max") else "early")
        step = derates["clock_" + key_head[3]]
    else:
        position = end + 1
        continue

    table = None
    for at in range(position, end):
        found = TABLE.match(lines[at])
        if found:
            table = found.group(1).split("_")[1]
            key = key_head + (table,)
            if key not in times:
                sys.exit(f"model_derate: no times for the arc {' '.join(key)}")
            used.add(key)
            continue
        if table and ROW.search(lines[at]):
            derated, plain = times[key]
            lines[at] = ROW.sub(lambda row: '"' + move(row.group(1), derated, plain, step) + '"', lines[at])
        if table and lines[at].strip() == "}":
            table = None
    position = end + 1

missing = sorted(set(times) - used)
if missing:
    sys.exit(f"model_derate: {len(missing)} timed arcs are not in the model, first {' '.join(missing[0])}")

missing = sorted(set(checks) - anchored)
if missing:
    sys.exit(f"model_derate: {len(missing)} timed checks are not in the model, first {' '.join(missing[0])}")
if not anchored:
    sys.exit("model_derate: no check arc anchored")
shift, key = largest
print(f"model_derate: {len(anchored)} check tables set on the timer's times, largest move {shift:+.2f} ps"
      + (f" ({' '.join(key)})" if key else "") + f", {len(kept)} of unchecked inputs kept")

# The writer's own first line names the program and its build, and the
# project's header below it names the generator
with open(args.out, "w") as out:
    out.write("\n".join(line for line in lines if "generated-by:" not in line))
print(f"model_derate: {len(used)} arcs derated, written to {args.out}")
