#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bumps.py  Supply bump feed points of the top for sign-off
# ----------------------------------------------------------------------------
"""Writes the [power] feed points of evpn_top.toml from the top's M9 straps.

The bump arrays are those of the integration notes, section 2: VDD bumps on a
50 um grid from (8, 25) um, VSS bumps on the same grid shifted by 25 um in both
directions, each a 16 um pad over the M9 strap of its own rail. A bump feeds
its strap at three points, at its centre and 6 um above and below it.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

PITCH = 50.0
ORIGIN = {"VDD": (8.0, 25.0), "VSS": (33.0, 50.0)}
PAD = 16.0
POINTS = (-6.0, 0.0, 6.0)
BEGIN = "# ---- bump feed points, written by scripts/bumps.py ----"
END = "# ---- end of bump feed points ----"

DUMP = r"""
read_db $::env(BUMPS_ODB)
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set out [list die [list [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]]]
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] \
                             [expr {[$box yMin] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
      }
    }
  }
  lappend out $name $straps
}
set handle [open $::env(BUMPS_OUT) w]
puts $handle $out
close $handle
"""


def straps_of(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        result = os.path.join(folder, "straps.txt")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, BUMPS_ODB=odb, BUMPS_OUT=result)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            sys.stderr.write(run.stdout + run.stderr)
            raise SystemExit("bumps: the database does not read")
        text = open(result).read()
    die = [float(v) for v in re.search(r"die \{([-\d. ]+)\}", text).group(1).split()]
    found = {"VDD": [], "VSS": []}
    for name in found:
        section = re.search(name + r" \{(.*?)\}\}?(?= VSS|$)", text, re.S)
        if not section:
            raise SystemExit(f"bumps: no M9 straps of {name}")
        for group in re.findall(r"\{([-\d. ]+)\}", section.group(0)):
            values = [float(v) for v in group.split()]
            if len(values) == 4:
                found[name].append(values)
    return die, found


def feed_points(die, straps):
    points = {}
    for net, (x0, y0) in ORIGIN.items():
        points[net] = []
        y = y0
        while y + PAD / 2 <= die[1]:
            x = x0
            while x + PAD / 2 <= die[0]:
                under = [s for s in straps[net]
                         if abs((s[0] + s[1]) / 2 - x) <= PAD / 2 and s[2] <= y + min(POINTS) and s[3] >= y + max(POINTS)]
                if not under:
                    raise SystemExit(f"bumps: no {net} M9 strap under the bump at ({x}, {y})")
                strap = min(under, key=lambda s: abs((s[0] + s[1]) / 2 - x))
                centre = round((strap[0] + strap[1]) / 2, 3)
                for offset in POINTS:
                    points[net].append((centre, round(y + offset, 3)))
                x += PITCH
            y += PITCH
    return points


def block_text(points):
    lines = [BEGIN, "[power]", 'mode = "func"']
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the top's bump feed points into its sign-off configuration.")
    parser.add_argument("odb", help="a database of the top with its supply grid")
    parser.add_argument("toml", help="sign-off configuration to update")
    args = parser.parse_args()
    die, straps = straps_of(args.odb)
    points = feed_points(die, straps)
    text = open(args.toml).read()
    block = block_text(points)
    if BEGIN in text:
        text = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", lambda _: block, text, flags=re.S)
    else:
        text = text.rstrip("\n") + "\n\n" + block
    with open(args.toml, "w") as handle:
        handle.write(text)
    print(f"bumps: {len(points['VDD']) // len(POINTS)} VDD and {len(points['VSS']) // len(POINTS)} VSS bumps, "
          f"{len(points['VDD']) + len(points['VSS'])} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
