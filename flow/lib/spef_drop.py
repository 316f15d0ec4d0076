#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the nets named in a list.

Used by the routed ECO stages (flow/lib/eco_clock.tcl, eco_hold.tcl): after
an edit, the nets whose pins changed have no valid extracted parasitics, so
a session estimates every net from placement and then reads the routed
parasitics of all other nets from this copy.

Usage: spef_drop.py IN.spef OUT.spef NAMES

NAMES holds one net name a line. Fails if a name is not in the SPEF's name
map or its nets (a new net is listed with a leading '+' and is not looked
for), or if the file has no *D_NET section.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop.py IN.spef OUT.spef NAMES")
    src, dst, names_file = sys.argv[1:]
    wanted = set()
    new = set()
    with open(names_file) as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            if name.startswith("+"):
                new.add(plain(name[1:]))
            else:
                wanted.add(plain(name))
    index = {}
    dropped = set()
    nets = 0
    skipping = False
    with open(src) as fin, open(dst, "w") as fout:
        in_map = False
        for line in fin:
            if line.startswith("*NAME_MAP"):
                in_map = True
                fout.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    index[fields[0]] = plain(fields[1])
                    fout.write(line)
                    continue
                if line.strip() == "":
                    fout.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                nets += 1
                key = line.split()[1]
                name = index.get(key, plain(key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            fout.write(line)
    if nets == 0:
        sys.exit(f"spef_drop: no *D_NET section in {src}")
    missing = sorted(wanted - dropped)
    if missing:
        sys.exit(f"spef_drop: {len(missing)} listed nets not in {src}, first {missing[0]}")
    print(f"spef_drop: {len(dropped)} of {nets} nets dropped, {len(new)} new nets not looked for")


if __name__ == "__main__":
    main()
