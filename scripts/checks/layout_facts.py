# ----------------------------------------------------------------------------
# layout_facts.py  Cells, macros and outline read from a database
# ----------------------------------------------------------------------------

import json
import os
import subprocess
import tempfile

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

set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    dict incr counts [$master getName]
    continue
  }
  set halo [$inst getHalo]
  set halo_box [expr {$halo eq "NULL" ? "null" : [box $halo]}]
  lappend macros [format {{"name": "%s", "master": "%s", "orient": "%s", "status": "%s", "box": %s, "halo": %s}} \
    [quote [$inst getName]] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]] $halo_box]
}
puts $out "\"macros\": \[[join $macros ,]\],"

set rows {}
foreach row [$block getRows] {
  lappend rows [box [$row getBBox]]
}
puts $out "\"rows\": \[[join $rows ,]\],"

set masters {}
dict for {name count} [expr {[info exists counts] ? $counts : {}}] {
  set master [[ord::get_db] findMaster $name]
  lappend masters [format {{"name": "%s", "type": "%s", "count": %d, "area": %.6f}} $name [$master getType] \
    $count [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]]
}
puts $out "\"masters\": \[[join $masters ,]\]\}"
close $out
"""

# Fill, decap, tap, end-cap and antenna cells carry no logic.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def read(odb):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        facts = os.path.join(folder, "facts.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        env = dict(os.environ, CHECK_ODB=os.path.abspath(odb), CHECK_JSON=facts)
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(facts):
            raise RuntimeError(f"openroad could not read {odb}: {(run.stdout + run.stderr).strip()[-400:]}")
        with open(facts) as handle:
            return json.load(handle)


def is_logic(master):
    if not master["type"].startswith("CORE"):
        return False
    if master["type"].startswith(PHYSICAL_TYPES):
        return False
    return not master["name"].startswith(PHYSICAL_PREFIXES)


def choose(databases, prefer_first):
    """The first database if it exists and is preferred, else the newest one that exists."""
    existing = [path for path in databases if os.path.isfile(path)]
    if prefer_first and existing and existing[0] == databases[0]:
        return existing[0]
    if not existing:
        return None
    return max(existing, key=os.path.getmtime)
