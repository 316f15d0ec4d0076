#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py  Floorplan targets of a level's database
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys
import tempfile

# ============================================================================
# Targets
# ============================================================================

# Starting utilization in percent, with the window that the check allows.
UTILIZATION = {"mac_bank": 52.0, "resolve": 54.0}
UTILIZATION_WINDOW = 2.0

# Highest signal and supply layers.
LAYERS = {
    "mac_bank": ("M5", "M5"),
    "resolve": ("M5", "M5"),
    "evpn_top": ("M7", "M9"),
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Halo around every SRAM in which no row stands, in um.
HALO_UM = 1.08


def bus(name, msb, lsb):
    return [f"{name}[{i}]" for i in range(msb, lsb - 1, -1)]


# Height over width of the top's outline: about 2:1, long edge west.
TOP_RATIO = (1.9, 2.1)

# West edge of the top, north to south, in the forwarding pipe's field order.
TOP_WEST = (["desc_valid", "desc_ready"] + bus("desc_data", 175, 0)
            + ["res_valid", "res_ready"] + bus("res_data", 95, 0)
            + ["ntf_valid", "ntf_ready"] + bus("ntf_data", 127, 0))

# ============================================================================
# Database facts
# ============================================================================

DUMP = r"""
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set unit  [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc box {b} {
  global unit
  return [format {[%.4f, %.4f, %.4f, %.4f]} [expr {[$b xMin] / $unit}] [expr {[$b yMin] / $unit}] \
                                          [expr {[$b xMax] / $unit}] [expr {[$b yMax] / $unit}]]
}
proc quote {text} {
  return [string map {\\ \\\\ \" \\\"} $text]
}
set out [open $::env(CHECK_JSON) w]
puts $out "\{\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"

set cells 0.0
set count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "master": "%s", "orient": "%s", "status": "%s", "box": %s}} \
      [quote [$inst getName]] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]]
  } elseif {[$master getType] eq "CORE"} {
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / ($unit * $unit)}]
    incr count
  }
}
puts $out "\"cell_area\": $cells, \"cells\": $count, \"macros\": \[[join $macros ,]\],"

set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $rows ,]\],"

set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [format {{"layer": "%s", "box": %s}} [[$shape getTechLayer] getName] [box $shape]]
    }
  }
  lappend pins [format {{"name": "%s", "supply": %d, "shapes": [%s]}} [quote [$bterm getName]] \
    [expr {[$bterm getSigType] in {POWER GROUND}}] [join $shapes ,]]
}
puts $out "\"pins\": \[[join $pins ,]\],"

set layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      dict set layers "[[$sbox getTechLayer] getName] $supply" 1
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} { dict set layers "[[$shape getTechLayer] getName] $supply" 1 }
    }
  }
}
set used {}
foreach key [dict keys $layers] {
  lappend used [format {["%s", %d]} {*}$key]
}
puts $out "\"layers\": \[[join $used ,]\]\}"
close $out
"""


def read_facts(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        facts = os.path.join(folder, "facts.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, CHECK_ODB=os.path.abspath(odb), CHECK_JSON=facts)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(facts):
            sys.stderr.write(run.stdout + run.stderr)
            raise SystemExit(f"FAIL could not read {odb}")
        with open(facts) as handle:
            return json.load(handle)


# ============================================================================
# Checks
# ============================================================================

def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area([max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])])


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def edge(shape_box, die):
    x = (shape_box[0] + shape_box[2]) / 2
    y = (shape_box[1] + shape_box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pending_rows():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    if not os.path.exists(path):
        return set()
    with open(path) as handle:
        return {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}


def check(level, facts):
    failures = []
    die, core = facts["die"], facts["core"]
    srams = [m for m in facts["macros"] if m["master"].startswith("fakeram")]

    # Macro orientation and legality: SRAMs keep their M4 rails across the M5
    # straps (R0, MY), and the north banks of the top are mirrored (MX).
    for macro in facts["macros"]:
        allowed = ("R0", "MY") if macro["master"].startswith("fakeram") else ("R0", "MX")
        if macro["orient"] not in allowed:
            failures.append(f"macro {macro['name']} in {macro['orient']}, only {' and '.join(allowed)} are allowed")
        if macro["status"] not in ("FIRM", "LOCKED", "FIXED"):
            failures.append(f"macro {macro['name']} is {macro['status']}, not fixed by the floorplan")
        if overlap(macro["box"], core) < area(macro["box"]) - 1e-6:
            failures.append(f"macro {macro['name']} lies outside the core")
    for i, first in enumerate(facts["macros"]):
        for second in facts["macros"][i + 1:]:
            if overlap(first["box"], second["box"]) > 1e-6:
                failures.append(f"macros {first['name']} and {second['name']} overlap")

    # Keep-outs: no row within the halo of an SRAM
    for sram in srams:
        for row in facts["rows"]:
            if overlap(grow(sram["box"], HALO_UM - 0.01), row) > 1e-6:
                failures.append(f"a row at y {row[1]:.2f} enters the halo of {sram['name']}")
                break

    # Starting utilization over the rows, which are the core left free
    free = sum(area(row) for row in facts["rows"])
    if level in UTILIZATION:
        if free <= 0:
            failures.append("no rows: the free core area is unknown")
        else:
            utilization = 100.0 * facts["cell_area"] / free
            target = UTILIZATION[level]
            print(f"starting utilization {utilization:.1f}% ({facts['cell_area']:.0f} um2 of cells "
                  f"over {free:.0f} um2 free), target {target:.0f}%")
            if abs(utilization - target) > UTILIZATION_WINDOW:
                miss = (f"starting utilization {utilization:.1f}% is off the target {target:.0f}% "
                        f"by more than {UTILIZATION_WINDOW:.0f} points")
                # A miss stands only while signoff/pending lists it with its reason.
                key = f"utilization_{level}"
                if key in pending_rows():
                    print(f"listed miss ({key} in signoff/pending): {miss}")
                else:
                    failures.append(miss)

    # Outline: the top is about 2:1 with its long edge west
    if level == "evpn_top":
        width, height = die[2] - die[0], die[3] - die[1]
        ratio = height / width if width > 0 else 0.0
        print(f"outline {width:.3f} x {height:.3f} um, west edge {ratio:.2f} times the north edge")
        if not TOP_RATIO[0] <= ratio <= TOP_RATIO[1]:
            failures.append(f"outline {width:.3f} x {height:.3f} um is not about 2:1 with its long edge west "
                            f"(ratio {ratio:.2f}, allowed {TOP_RATIO[0]} to {TOP_RATIO[1]})")

    # Pin sides
    signal_pins = [p for p in facts["pins"] if not p["supply"]]
    sides = {}
    for pin in signal_pins:
        if not pin["shapes"]:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        sides[pin["name"]] = edge(pin["shapes"][0]["box"], die)
    if level == "mac_bank":
        allowed = {name: {"north"} for name in sides}
    elif level == "resolve":
        allowed = {name: {"north"} for name in sides}
    else:
        allowed = {name: ({"west"} if name in TOP_WEST else {"north"}) for name in sides}
        west = sorted((p for p in signal_pins if p["name"] in TOP_WEST and p["shapes"]),
                      key=lambda p: -p["shapes"][0]["box"][1])
        order = [p["name"] for p in west]
        if order != [name for name in TOP_WEST if name in order]:
            failures.append("west pins are not in the forwarding pipe's field order")
    misplaced = [f"{name} ({side})" for name, side in sorted(sides.items()) if side not in allowed[name]]
    if misplaced:
        failures.append(f"{len(misplaced)} pins on an edge not allowed for them, first: {', '.join(misplaced[:5])}")

    # Routing layers
    signal_top, supply_top = LAYERS[level]
    for pin in facts["pins"]:
        top = supply_top if pin["supply"] else signal_top
        for shape in pin["shapes"]:
            if LAYER_ORDER.index(shape["layer"]) > LAYER_ORDER.index(top):
                failures.append(f"pin {pin['name']} on {shape['layer']}, above {top}")
    if level in ("mac_bank", "resolve"):
        supply_layers = {s["layer"] for p in facts["pins"] if p["supply"] for s in p["shapes"]}
        if supply_layers != {"M5"}:
            failures.append(f"supply pins on {sorted(supply_layers)}, expected M5 straps")
    for layer, supply in facts["layers"]:
        top = supply_top if supply else signal_top
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top):
            failures.append(f"{'supply' if supply else 'signal'} wires on {layer}, above {top}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Checks a level's floorplan against its targets.")
    parser.add_argument("level", choices=sorted(LAYERS))
    parser.add_argument("odb", help="floorplan or placed database of the level")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        raise SystemExit(f"FAIL {args.odb} does not exist")
    failures = check(args.level, read_facts(args.odb))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.level}: {'FAIL' if failures else 'PASS'}, {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
