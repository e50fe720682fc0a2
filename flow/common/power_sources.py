# ============================================================================
# power_sources.py : bump feed points of the top grid for IR analysis
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile

# Each rail has a bump every 50 um in both directions, VSS offset by half a
# pitch from VDD. A bump is a 16 um pad, and its feed points are the
# crossings of its net's M8 and M9 straps under the pad. Bumps are centred
# between two straps of their net, which puts four crossings under each.
BUMP_PITCH_UM = 50.0
PAD_UM        = 16.0
SHIFT_UM      = {"VDD": 0.0, "VSS": 25.0}

DUMP_TCL = r"""
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set out [open $::env(SOURCES_TXT) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $out "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
"""


def read_straps(db_path):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "dump.tcl")
        result = os.path.join(work, "straps.txt")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, SOURCES_DB=os.path.abspath(db_path), SOURCES_TXT=result)
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                             env=env, capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not os.path.isfile(result):
            raise RuntimeError("openroad could not read %s:\n%s" % (db_path, run.stdout[-2000:]))
        with open(result) as handle:
            lines = [line.split() for line in handle]
    die = [int(value) for value in lines[0][1:5]]
    dbu = int(lines[0][5])
    straps = {}
    for net, layer, x1, y1, x2, y2 in lines[1:]:
        straps.setdefault((net, layer), []).append([int(x1), int(y1), int(x2), int(y2)])
    return die, dbu, straps


def feed_points(die, dbu, straps, net):
    pad = PAD_UM * dbu / 2.0
    pitch = BUMP_PITCH_UM * dbu
    columns = sorted((s[0] + s[2]) / 2.0 for s in straps.get((net, "M9"), []))
    rows = sorted((s[1] + s[3]) / 2.0 for s in straps.get((net, "M8"), []))
    if len(columns) < 2 or len(rows) < 2:
        return []
    shift = SHIFT_UM[net] * dbu
    x0 = (columns[0] + columns[1]) / 2.0 + shift
    y0 = (rows[0] + rows[1]) / 2.0 + shift
    points = []
    y = y0
    while y + pad <= die[3]:
        x = x0
        while x + pad <= die[2]:
            for vertical in straps.get((net, "M9"), []):
                cx = (vertical[0] + vertical[2]) / 2.0
                if abs(cx - x) > pad:
                    continue
                for horizontal in straps.get((net, "M8"), []):
                    cy = (horizontal[1] + horizontal[3]) / 2.0
                    if abs(cy - y) <= pad and horizontal[0] <= cx <= horizontal[2] and vertical[1] <= cy <= vertical[3]:
                        points.append((cx / dbu, cy / dbu))
            x += pitch
        y += pitch
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("output")
    args = parser.parse_args()

    die, dbu, straps = read_straps(args.database)
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        points = feed_points(die, dbu, straps, net)
        if not points:
            print("power_sources: no %s strap crossing lies under a bump" % net)
            return 1
        entries = ", ".join('["M9", %.3f, %.3f]' % point for point in sorted(set(points)))
        lines.append("sources.%s = [%s]" % (net, entries))
        print("power_sources: %s has %d feed points" % (net, len(set(points))))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
