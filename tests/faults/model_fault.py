# ============================================================================
# model_fault.py
# Copies of a block model with one fault each
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--fault", required=True, choices=["arc", "group", "syntax"])
parser.add_argument("model")
parser.add_argument("out")
args = parser.parse_args()

with open(args.model) as source:
    lines = source.read().split("\n")


def pin_span(name):
    """First and last line of a pin group."""
    start = next(number for number, line in enumerate(lines) if line.strip() == f'pin("{name}") {{')
    indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
    end = next(number for number in range(start + 1, len(lines)) if lines[number] == indent + "}")
    return start, end


if args.fault == "arc":
    # The set-up check of chn_valid for a rising input, 5 ps later
    start, end = pin_span("chn_valid")
    setup = next(number for number in range(start, end) if "timing_type : setup_rising;" in lines[number])
    table = next(number for number in range(setup, end) if lines[number].strip().startswith("rise_constraint("))
    number = table + 1
    while True:
        lines[number] = re.sub(r'"([^"]*)"', lambda row: '"' + ",".join(
            f"{float(value) + 5.0:.2f}" for value in row.group(1).split(",")) + '"', lines[number])
        if lines[number].rstrip().endswith(");"):
            break
        number += 1
    print(f"model_fault: set-up of chn_valid (rise) 5 ps later, lines {table + 1} to {number + 1}")

elif args.fault == "group":
    # Every timing group of the soft output pins removed
    removed = 0
    names = [match.group(1) for line in lines if (match := re.match(r'\s*pin\("(dec_[^"]*)"\) \{', line))]
    for name in names:
        start, end = pin_span(name)
        kept = []
        number = start
        while number <= end:
            if lines[number].strip() == "timing() {":
                indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
                while lines[number] != indent + "}":
                    number += 1
                removed += 1
            else:
                kept.append(lines[number])
            number += 1
        lines[start:end + 1] = kept
    print(f"model_fault: {removed} timing groups of {len(names)} dec_ pins removed")

else:
    # The file cut in the middle of a table
    cut = next(number for number in range(len(lines) // 2, len(lines)) if "values(" in lines[number])
    print(f"model_fault: file cut in line {cut + 1} of {len(lines)}")
    lines = lines[:cut] + [lines[cut][:20]]

with open(args.out, "w") as out:
    out.write("\n".join(lines))
