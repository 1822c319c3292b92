#!/usr/bin/env python3
# ============================================================================
# eq_netlist.py
# Drops an output port from a flat netlist
# ============================================================================

import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]

    # Port list
    header = re.sub(r",\s*\b%s\b" % re.escape(port), "", header)
    header = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", header)

    # Declaration and assignments of the port
    body = re.sub(r"\n\s*output\s*(\[[^\]]*\])?\s*%s\s*;" % re.escape(port), "", body)
    body = re.sub(r"\n\s*assign\s+%s(\[\d+\])?\s*=[^;]*;" % re.escape(port), "", body)

    # Pins still wired to the port get a net of their own
    bits = sorted(set(re.findall(r"\b%s\[(\d+)\]" % re.escape(port), body)), key=int)
    for bit in bits:
        body = re.sub(r"\b%s\[%s\]" % (re.escape(port), bit), "%s_dropped_%s" % (port, bit), body)
    wires = "".join("\n wire %s_dropped_%s;" % (port, bit) for bit in bits)
    body = body.replace(");", ");" + wires, 1)

    if re.search(r"\b%s\b" % re.escape(port), header + body):
        sys.exit("eq_netlist: %s is still named in the netlist" % port)
    sys.stdout.write(header + body)


main()
