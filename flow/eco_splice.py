#!/usr/bin/env python3
# ============================================================================
# eco_splice.py
# Splices the routed change into the edited DEF
# ============================================================================

import argparse
import re
import sys


def read_nets(path):
    with open(path) as source:
        lines = source.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r'    - (\S+)', line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit('%s: line outside a net: %s' % (path, line.rstrip()))
        entries[current].append(line)
        if line.rstrip().endswith(';'):
            current = None
    return lines, start, end, entries, order


def via_names(path):
    names = set()
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith('VIAS '):
                inside = True
            elif line.startswith('END VIAS'):
                break
            elif inside and line.startswith('    - '):
                names.add(line.split()[1])
    return names


def split_entry(entry):
    """The pins of a net entry, and its wiring from + ROUTED on, without ;"""
    text = ''.join(entry).rstrip()
    if not text.endswith(';'):
        sys.exit('unterminated net entry: %s' % text[:80])
    text = text[:-1].rstrip()
    at = text.find('+ ROUTED')
    if at < 0:
        return text, None
    return text[:at].rstrip(), text[at:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--edited', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--splice', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lines, start, end, edited, order = read_nets(args.edited)
    _, _, _, routed, _ = read_nets(args.routed)

    missing = via_names(args.routed) - via_names(args.edited)
    if missing:
        sys.exit('vias of the routed change not in the edited DEF: %s' % ' '.join(sorted(missing)))

    # New nets and nets that lost a pin take the routed wire. A tapped net
    # keeps its wire, and its branch is added as further paths.
    changed = {}
    for line in open(args.splice):
        words = line.replace('{', '').replace('}', '').split()
        if not words:
            continue
        kind, name = words[0], words[1]
        if name not in edited:
            sys.exit('net %s is not in %s' % (name, args.edited))
        pins, wire = split_entry(edited[name])
        if kind == 'routed':
            _, new_wire = split_entry(routed[name])
            if new_wire is None and pins.count('(') > 1:
                sys.exit('net %s has pins but no wire' % name)
        elif kind == 'branch':
            _, branch_wire = split_entry(routed[words[2]])
            if branch_wire is None:
                sys.exit('branch of %s has no wire' % name)
            if wire is None:
                new_wire = branch_wire
            else:
                new_wire = wire + '\n      NEW ' + branch_wire[len('+ ROUTED '):]
        else:
            sys.exit('unknown kind %s' % kind)
        changed[name] = pins + ('\n      ' + new_wire if new_wire else '') + ' ;\n'

    with open(args.out, 'w') as out:
        out.writelines(lines[:start + 1])
        for name in order:
            out.write(changed.get(name, ''.join(edited[name])))
        out.writelines(lines[end:])
    print('eco_splice: %d nets spliced into %s' % (len(changed), args.out))


if __name__ == '__main__':
    main()
