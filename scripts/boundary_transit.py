#!/usr/bin/env python3
"""Transit of the top's wires from lane outputs to the association's inputs, per lane and port
group: the largest at the slow corner and the smallest at the fast one.
usage: boundary_transit.py FILE (written by scripts/boundary_transit.tcl)"""
import collections
import re
import sys


def main():
    transit = collections.defaultdict(lambda: {'slow': [], 'fast': []})
    lines = 0
    for line in open(sys.argv[1]):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 7 or not fields[3]:
            sys.exit(f'BOUNDARY FAIL: cannot read {line!r}')
        name, direction, corner, at_pin, end, _slack, endpoint = fields
        lines += 1
        instance, port = name.split('/', 1)
        if direction != 'output' or not instance.startswith('u_lane') or not endpoint.startswith('u_assoc/'):
            continue
        group = re.sub(r'\[\d+\]', '', port)
        transit[(instance, group)][corner].append(float(end) - float(at_pin))
    if not transit:
        sys.exit(f'BOUNDARY FAIL: no lane-to-association paths among {lines} lines')
    print(f"{'instance':8s} {'ports':12s} {'max SS ps':>10s} {'min FF ps':>10s}")
    for (instance, group), corners in sorted(transit.items()):
        print(f"{instance:8s} {group:12s} {max(corners['slow']):10.1f} {min(corners['fast']):10.1f}")


if __name__ == '__main__':
    main()
