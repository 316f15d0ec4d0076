#!/usr/bin/env python3
"""Routed length by layer of named nets in a DEF (a diagnostic).

Usage: def_net_length.py FILE.def NET [NET ...]
Sums each ROUTED/NEW segment's Manhattan length; vias and patches count 0.
Fails if a named net is not in the DEF or has no routed segment.
"""
import re
import sys


def main():
    path, want = sys.argv[1], set(sys.argv[2:])
    units = None
    nets = {}
    cur = None
    seg = re.compile(r'(?:ROUTED|NEW) (\w+)(?: TAPER| TAPERRULE \S+)?\s+\( (\d+) (\d+)(?: \d+)? \)\s+\( (\S+) (\S+)(?: \d+)? \)')
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            head = re.match(r'\s*- (\S+)', line)
            if head:
                cur = head.group(1) if head.group(1) in want else None
                if cur:
                    nets[cur] = {}
            if cur:
                for m in seg.finditer(line):
                    layer, x0, y0 = m.group(1), int(m.group(2)), int(m.group(3))
                    x1 = x0 if m.group(4) == '*' else int(m.group(4))
                    y1 = y0 if m.group(5) == '*' else int(m.group(5))
                    nets[cur][layer] = nets[cur].get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
                if line.rstrip().endswith(';'):
                    cur = None
    if units is None:
        sys.exit('def_net_length: no UNITS line')
    failed = False
    for name in sorted(want):
        if not nets.get(name):
            print(f'def_net_length: {name}: not found or not routed')
            failed = True
            continue
        layers = ', '.join(f'{k} {v / units:.1f}' for k, v in sorted(nets[name].items()))
        print(f'def_net_length: {name}: {sum(nets[name].values()) / units:.1f} um ({layers})')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
