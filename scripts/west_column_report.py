#!/usr/bin/env python3
# ============================================================================
# west_column_report.py : crowding of the top's west column, for diagnosis
# ============================================================================
#
# Reads the top's placed or routed database and reports
#   - the cell area in the west column by height and in the spine by 40 um
#     of width, against the rows' area,
#   - the hold buffers in the west column by the port or cell that feeds
#     their chain,
# and, from a routed DEF, the nets whose wires span more than their pins
# (half-perimeter) by DETOUR_UM, and the clock wire length on each layer.
# It is a report, not a check: it fails only when it cannot read its
# inputs.

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

DETOUR_UM = 25.0

# ----------------------------------------------------------------------------
# Database side (OpenROAD)
# ----------------------------------------------------------------------------
DB_TCL = r"""
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [expr {round($::env(REPORT_WEST) * $dbu)}]
puts "ROWS_BEGIN"
foreach row [$block getRows] {
  set b [$row getBBox]
  puts "ROW [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock] || [regexp {TAPCELL|FILLER|DECAP} [$m getName]]} { continue }
  set b [$inst getBBox]
  puts "CELL [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$inst getName]"
  if {![string match hold* [$inst getName]] || [$b xMin] >= $west} { continue }
  # Walk back through the hold buffers and the port buffer to the source.
  set cur $inst
  set source ""
  for {set k 0} {$k < 32 && $source eq ""} {incr k} {
    set net [[$cur findITerm A] getNet]
    if {$net eq "NULL"} { set source "unconnected"; break }
    foreach bt [$net getBTerms] { set source "port [$bt getName]" }
    if {$source ne ""} { break }
    set next ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} { set next [$it getInst] }
    }
    if {$next eq ""} { set source "undriven"; break }
    if {[string match hold* [$next getName]] || [string match input* [$next getName]]} {
      set cur $next
    } else {
      set source "cell [$next getName]"
    }
  }
  puts "HOLD $source"
}
puts "REPORT_END"
"""


def um(value, dbu=1000.0):
    return value / dbu


def run_db(db, west):
    if not os.path.isfile(db):
        sys.exit("west_column_report: no database %s" % db)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(DB_TCL)
        script = handle.name
    env = dict(os.environ, REPORT_DB=db, REPORT_WEST=str(west))
    result = subprocess.run(["openroad", "-exit", "-no_init", script], env=env,
                            capture_output=True, text=True)
    os.unlink(script)
    if result.returncode != 0 or "REPORT_END" not in result.stdout:
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("west_column_report: OpenROAD failed on %s" % db)
    return result.stdout


def report_db(text, west):
    rows, cells, holds = [], [], collections.Counter()
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ROW":
            rows.append([int(v) for v in fields[1:5]])
        elif fields[0] == "CELL":
            cells.append([int(v) for v in fields[1:5]])
        elif fields[0] == "HOLD":
            source = " ".join(fields[1:])
            holds[re.sub(r"\[\d+\]", "", source)] += 1
    if not rows or not cells:
        sys.exit("west_column_report: the database holds no rows or no cells")

    def row_area(x1, y1, x2, y2):
        area = 0
        for rx1, ry1, rx2, ry2 in rows:
            w = min(x2, rx2) - max(x1, rx1)
            h = min(y2, ry2) - max(y1, ry1)
            if w > 0 and h > 0:
                area += w * h
        return area

    west_dbu = west * 1000
    bins = collections.defaultdict(lambda: [0, 0])
    for x1, y1, x2, y2 in cells:
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        key = ("west", int(um(cy) // 20) * 20) if cx < west_dbu else ("spine", int(um(cx) // 40) * 40)
        bins[key][0] += 1
        bins[key][1] += (x2 - x1) * (y2 - y1)
    print("Cell area by region (um2; share of the rows in the same region)")
    for (region, start), (count, area) in sorted(bins.items()):
        if region == "west":
            box = (0, start * 1000, west_dbu, (start + 20) * 1000)
            label = "west column y %3d-%3d um" % (start, start + 20)
        else:
            box = (max(start * 1000, west_dbu), 0, (start + 40) * 1000, 10 ** 9)
            label = "spine x %3d-%3d um" % (start, start + 40)
        rows_here = row_area(*box)
        share = 100.0 * area / rows_here if rows_here else float("nan")
        print("  %-26s %6d cells %8.1f um2 %5.0f%%" % (label, count, area / 1e6, share))
    print("Hold buffers in the west column by source (%d)" % sum(holds.values()))
    for source, count in holds.most_common(12):
        print("  %6d %s" % (count, source))


# ----------------------------------------------------------------------------
# DEF side
# ----------------------------------------------------------------------------
def report_def(path):
    if not os.path.isfile(path):
        sys.exit("west_column_report: no DEF %s" % path)
    text = open(path).read()
    try:
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        pins_section = text[text.index("\nPINS"):text.index("END PINS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except (AttributeError, ValueError):
        sys.exit("west_column_report: %s lacks UNITS, COMPONENTS, PINS or NETS" % path)
    place, macro = {}, set()
    for m in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", comps):
        place[m.group(1)] = (int(m.group(3)) / units, int(m.group(4)) / units)
        if "ASAP7" not in m.group(2):
            macro.add(m.group(1))
    ports = {}
    for m in re.finditer(r"-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", pins_section):
        ports[m.group(1)] = (int(m.group(2)) / units, int(m.group(3)) / units)

    detours, clock_layers, skipped = [], collections.Counter(), 0
    for block in nets.split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if not head or "+ ROUTED" not in block:
            continue
        name = head.group(1)
        route = block[block.index("+ ROUTED"):]
        points, length_by_layer = [], collections.Counter()
        for segment in re.split(r"\bNEW\b|\+ ROUTED", route):
            layer = re.match(r"\s*(M\d+)", segment)
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if last is None:
                    here = (float(x) / units, float(y) / units)
                else:
                    here = (last[0] if x == "*" else float(x) / units, last[1] if y == "*" else float(y) / units)
                    if layer:
                        length_by_layer[layer.group(1)] += abs(here[0] - last[0]) + abs(here[1] - last[1])
                points.append(here)
                last = here
        if "USE CLOCK" in block:
            clock_layers.update(length_by_layer)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+ ROUTED")[0])
        if any(c in macro for c, _ in connections):
            skipped += 1
            continue
        anchors = [ports.get(p) if c == "PIN" else place.get(c) for c, p in connections]
        anchors = [a for a in anchors if a]
        if len(anchors) < 2 or not points:
            continue
        pin_span = (max(a[0] for a in anchors) - min(a[0] for a in anchors)
                    + max(a[1] for a in anchors) - min(a[1] for a in anchors))
        wire_span = (max(p[0] for p in points) - min(p[0] for p in points)
                     + max(p[1] for p in points) - min(p[1] for p in points))
        if wire_span > pin_span + DETOUR_UM:
            detours.append((wire_span - pin_span, name, len(anchors), pin_span, wire_span,
                            sum(length_by_layer.values())))
    detours.sort(reverse=True)
    print("Nets whose wires span their pins by more than %.0f um (%d; %d nets on a macro pin left out)"
          % (DETOUR_UM, len(detours), skipped))
    for excess, name, count, pin_span, wire_span, length in detours[:20]:
        print("  %-44s %3d pins  pins %6.1f um  wires %6.1f um  length %7.1f um" % (name, count, pin_span, wire_span, length))
    print("Clock wire length by layer (um)")
    for layer in sorted(clock_layers):
        print("  %-4s %9.0f" % (layer, clock_layers[layer]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", help="top database (.odb)")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the same layout")
    parser.add_argument("--west", type=float, default=10.8, help="west column width (um)")
    args = parser.parse_args()
    report_db(run_db(args.db, args.west), args.west)
    if args.def_file:
        report_def(args.def_file)


if __name__ == "__main__":
    main()
