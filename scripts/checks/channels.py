#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# channels.py  Channel widths between the top's partitions
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import layout_facts

LIMIT_UM = 12.0

# Core edges against which a partition stands flush, so that any gap there
# is a plain channel. A gap that holds rows, such as the west strip or the
# spine between the partition rows, holds the top's own logic and is not a
# channel.
FLUSH_EDGES = {"mac_bank": ("east",)}


def blocked(region, macros, skip):
    for macro in macros:
        if macro in skip:
            continue
        box = macro["box"]
        if min(box[2], region[2]) - max(box[0], region[0]) > 1e-6 and \
           min(box[3], region[3]) - max(box[1], region[1]) > 1e-6:
            return True
    return False


def holds_rows(region, rows):
    return any(min(row[2], region[2]) - max(row[0], region[0]) > 1e-6 and
               min(row[3], region[3]) - max(row[1], region[1]) > 1e-6 for row in rows)


def facing_gaps(macros):
    """Gaps between two partitions that face each other with nothing between them."""
    gaps = []
    for first in macros:
        for second in macros:
            a, b = first["box"], second["box"]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if b[0] - a[2] > 1e-6 and overlap_y > 1e-6:
                region = [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]
                if not blocked(region, macros, (first, second)):
                    gaps.append((first["name"], second["name"], "east-west", b[0] - a[2], region))
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if b[1] - a[3] > 1e-6 and overlap_x > 1e-6:
                region = [max(a[0], b[0]), a[3], min(a[2], b[2]), b[1]]
                if not blocked(region, macros, (first, second)):
                    gaps.append((first["name"], second["name"], "north-south", b[1] - a[3], region))
    return gaps


def edge_gaps(macros, core):
    gaps = []
    for macro in macros:
        box = macro["box"]
        for side in FLUSH_EDGES.get(macro["master"], ()):
            if side == "east":
                width, region = core[2] - box[2], [box[2], box[1], core[2], box[3]]
            else:
                width, region = box[1] - core[1], [box[0], core[1], box[2], box[1]]
            if width > 1e-6 and not blocked(region, macros, (macro,)):
                gaps.append((macro["name"], f"core {side} edge", side, width, region))
    return gaps


def main():
    parser = argparse.ArgumentParser(description="Widest channel between the top's partitions against the limit.")
    parser.add_argument("level")
    parser.add_argument("databases", nargs="+", help="floorplan or placed databases of the top; the newest is used")
    args = parser.parse_args()

    odb = layout_facts.choose(args.databases, prefer_first=False)
    if odb is None:
        print(f"FAIL no database of {args.level}: {' '.join(args.databases)}")
        print(f"check: channel {args.level} missing {LIMIT_UM:.1f} FAIL")
        return 1
    try:
        facts = layout_facts.read(odb)
    except RuntimeError as error:
        print(f"FAIL {error}")
        print(f"check: channel {args.level} unreadable {LIMIT_UM:.1f} FAIL")
        return 1

    partitions = [m for m in facts["macros"] if not m["master"].startswith("fakeram")]
    gaps = [gap for gap in facing_gaps(partitions) + edge_gaps(partitions, facts["core"])
            if not holds_rows(gap[4], facts.get("rows", []))]
    print(f"{args.level}: {len(partitions)} partitions in {os.path.relpath(odb)}")
    for first, second, direction, width, _ in sorted(gaps, key=lambda gap: gap[:4]):
        print(f"  {first:12s} {second:18s} {direction:12s} {width:8.3f} um")
    if not gaps:
        print(f"FAIL no channel found between {len(partitions)} partitions")
        print(f"check: channel {args.level} none {LIMIT_UM:.1f} FAIL")
        return 1

    widest = max(gap[3] for gap in gaps)
    verdict = "PASS" if widest <= LIMIT_UM + 1e-6 else "FAIL"
    print(f"check: channel {args.level} {widest:.3f} {LIMIT_UM:.1f} {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
