#!/usr/bin/env python3
# ============================================================================
# chain_trace.py
# Scan chains traced through a netlist
# ============================================================================

import argparse
import re
import sys

SCAN_CELL = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
BUFFER_CELL = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER_CELL = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"spare_g\d+_SDFHx\d+_\d+")
SPARE_TIE = re.compile(r"spare_g\d+_low")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def plain(name):
    """Instance name without Verilog or Tcl escapes."""
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Cells, net loads and port aliases of the top module."""
    text = open(path).read()
    header_end = text.index(");") + 2
    match = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
    if not match:
        sys.exit(f"chain_trace: {path} has no scan_in bus")
    width = int(match.group(1)) + 1
    cells = {}
    loads = {}
    aliases = {}
    for statement in text[header_end:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "endmodule")):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.setdefault(match.group(2), []).append(match.group(1))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"chain_trace: cannot read statement '{statement[:80]}'")
        cell, name, body = match.groups()
        name = plain(name)
        pins = dict(CONNECTION.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, aliases, width


def read_chains(path):
    """Chain number, clock, length, first and last flip-flop of the report."""
    chains = []
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "length"]:
        sys.exit(f"chain_trace: {path} has no chain table header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            sys.exit(f"chain_trace: cannot read chain line '{line}'")
        chains.append((int(fields[0]), fields[1], int(fields[2]), plain(fields[3]), plain(fields[4])))
    return chains


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------


def next_stage(net, cells, loads, aliases):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    inputs = []
    ports = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        ports += [(port, inverted) for port in aliases.get(net, [])]

        # An output buffer drives the port net itself
        if net.startswith("scan_out["):
            ports.append((net, inverted))
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if SCAN_CELL.match(cell) and pin == "SI":
                inputs.append((name, inverted))
            elif BUFFER_CELL.match(cell) and pin == "A":
                pending.append((pins.get("Y"), inverted))
            elif INVERTER_CELL.match(cell) and pin == "A":
                pending.append((pins.get("Y"), 1 - inverted))
    return inputs, ports


def trace(chain, cells, loads, aliases):
    """Flip-flops in chain order and the count of inverting stages, or an error."""
    order = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        inputs, ports = next_stage(net, cells, loads, aliases)
        ports = [(port, inverted) for port, inverted in ports if port.startswith("scan_out")]
        if len(inputs) == 1 and not ports:
            name, inverted = inputs[0]
            if name in order:
                return order, inversions, f"loops back to {name}"
            order.append(name)
            inversions += inverted + 1
            net = cells[name][1].get("QN")
            continue
        if not inputs and len(ports) == 1 and ports[0][0] == f"scan_out[{chain}]":
            return order, inversions + ports[0][1], ""
        reached = [name for name, _ in inputs] + [port for port, _ in ports]
        where = order[-1] if order else f"scan_in[{chain}]"
        return order, inversions, f"after {where} reaches {reached if reached else 'nothing'}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include written for the bench")
    arguments = parser.parse_args()

    cells, loads, aliases, width = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    if [chain[0] for chain in chains] != list(range(width)):
        sys.exit(f"chain_trace: the report does not list chains 0 to {width - 1} in order")

    failures = 0
    stitched = set()
    lengths = []
    inverts = []
    print(f"{'chain':<6} {'clock':<9} {'report':>7} {'traced':>7} {'invert':>7}  result")
    for number, clock, length, first, last in chains:
        order, inversions, error = trace(number, cells, loads, aliases)
        stitched.update(order)
        if not error and order[0] != first:
            error = f"starts at {order[0]}, not {first}"
        if not error and order[-1] != last:
            error = f"ends at {order[-1]}, not {last}"
        if not error and len(order) != length:
            error = f"holds {len(order)} flip-flops, not {length}"

        # A broken chain keeps the polarity of its length for the bench
        invert = inversions % 2 if not error else length % 2
        lengths.append(length)
        inverts.append(invert)
        failures += bool(error)
        print(f"{number:<6} {clock:<9} {length:>7} {len(order):>7} {invert:>7}  {error or 'ok'}")

    # Spare flip-flops stay out of the chains with the scan enable held low
    # by their group's tie, used or not
    outside = sorted(name for name, (cell, _) in cells.items() if SCAN_CELL.match(cell) and name not in stitched)
    spares = [name for name in outside if SPARE.fullmatch(name) and SPARE_TIE.fullmatch(cells[name][1].get("SE", ""))]
    outside = [name for name in outside if name not in spares]
    used = [name for name in spares if not SPARE_TIE.fullmatch(cells[name][1].get("D", ""))]
    print(f"{len(spares)} spare flip-flops out of the chains, {len(used)} of them in use{': ' if used else ''}{' '.join(used)}")
    if outside:
        failures += 1
        print(f"{len(outside)} scan flip-flops in no chain, first {outside[0]}")

    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n")

    if failures:
        print(f"FAIL chain trace: {failures} faults")
        return 1
    print(f"PASS chain trace: {len(chains)} chains, {len(stitched)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
