#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design held to floorplan and scan targets
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Engine utilization at placement. The clock tree and the hold buffers add
# about five points by sign-off, where the frozen outline gives 56%.
UTILIZATION_PCT   = (49.0, 55.0)
ASPECT_RATIO      = (1.8, 2.2)
ESCAPE_CHANNEL_UM = 2.16
EDGE_KEEPOUT_UM   = 1.0
ROW_REACH_UM      = 6.0
ROW_COVER         = 0.9
CHANNEL_MAX_UM    = 10.0
CHAIN_BALANCE     = 0.10
CHAINS            = {"cdec_engine": 4, "cdec_top": 32}
ENGINE_CHAINS     = os.path.join(ROOT, "build", "engine", "scan_chains.txt")
TOP_LAYER         = {"cdec_engine": "M6", "cdec_top": "M7"}
FLAT_ORIENTS      = {"R0", "MX", "MY", "R180"}
WEST_PREFIXES     = ("axi_", "config_", "count_", "test_", "core_clk", "core_rst_n")

# ----------------------------------------------------------------------------
# Database dump
# ----------------------------------------------------------------------------
DUMP_TCL = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(CHECK_JSON) w]
proc box {b} { return "\[[$b xMin],[$b yMin],[$b xMax],[$b yMax]\]" }
proc q {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
puts $out "\{\"design\": \"[$block getName]\", \"dbu\": [$block getDbUnitsPerMicron],"
puts $out "\"die\": [box [$block getDieArea]], \"core\": [box [$block getCoreArea]],"
set rows {}
foreach row [$block getRows] { lappend rows [box [$row getBBox]] }
puts $out "\"rows\": \[[join $rows ,]\],"
set blockages {}
foreach blockage [$block getBlockages] { lappend blockages [box [$blockage getBBox]] }
puts $out "\"blockages\": \[[join $blockages ,]\],"
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "\"\""
  }
  return [q [[$iterm getNet] getName]]
}
set macros {}
set cells {}
set scan {}
set links {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros "\{\"name\": [q $name], \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\", \"status\": \"[$inst getPlacementStatus]\", \"box\": [box [$inst getBBox]]\}"
    foreach iterm [$inst getITerms] {
      if {[regexp {^test_scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
        lappend links "\[\"block\", [q $name], [net_of $inst test_scan_in\[$chain\]], [net_of $inst test_scan_out\[$chain\]], $chain\]"
      }
    }
    continue
  }
  lappend cells "\[\"[$master getName]\", [$master getWidth], [$master getHeight], \"[$inst getPlacementStatus]\", [box [$inst getBBox]]\]"
  if {[string match SDF* [$master getName]]} {
    lappend scan "\[[q $name], [net_of $inst SI], [net_of $inst QN]\]"
  } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
    lappend links "\[\"repeater\", [q $name], [net_of $inst A], [net_of $inst Y], 0\]"
  } elseif {[string match DLL* [$master getName]]} {
    lappend links "\[\"latch\", [q $name], [net_of $inst D], [net_of $inst Q], 0\]"
  }
}
puts $out "\"macros\": \[[join $macros ,]\],"
puts $out "\"cells\": \[[join $cells ,]\],"
puts $out "\"scan\": \[[join $scan ,]\],"
puts $out "\"links\": \[[join $links ,]\],"
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes "\[\"[[$shape getTechLayer] getName]\", [$shape xMin], [$shape yMin], [$shape xMax], [$shape yMax]\]"
    }
  }
  set net [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
  lappend pins "\{\"name\": [q [$bterm getName]], \"net\": [q $net], \"signal\": [expr {[$bterm getSigType] eq "SIGNAL" || [$bterm getSigType] eq "CLOCK"}], \"shapes\": \[[join $shapes ,]\]\}"
}
puts $out "\"pins\": \[[join $pins ,]\],"
set layers {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} { continue }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
  }
}
puts $out "\"wire_layers\": \[\"[join [dict keys $layers] {", "}]\"\]\}"
close $out
"""


def dump(db_path):
    if not os.path.isfile(db_path):
        raise RuntimeError("no database at %s" % db_path)
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "dump.tcl")
        result = os.path.join(work, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, CHECK_DB=os.path.abspath(db_path), CHECK_JSON=result)
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                             env=env, capture_output=True, text=True, timeout=1800)
        if run.returncode != 0 or not os.path.isfile(result):
            raise RuntimeError("openroad could not read %s:\n%s" % (db_path, run.stdout[-2000:] + run.stderr[-2000:]))
        with open(result) as handle:
            text = handle.read().replace('"wire_layers": [""]', '"wire_layers": []')
            return json.loads(text)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def pin_side(orient):
    return "left" if orient in ("R0", "MX") else "right"


def covered_length(intervals, low, high):
    spans = sorted((max(a, low), min(b, high)) for a, b in intervals if b > low and a < high)
    total, reach = 0, low
    for a, b in spans:
        if b > reach:
            total += b - max(a, reach)
            reach = b
    return total


def rtl_engines():
    with open(os.path.join(ROOT, "rtl", "top", "cdec_top.sv")) as handle:
        match = re.search(r"parameter\s+int\s+ENGINES\s*=\s*(\d+)", handle.read())
    if not match:
        raise RuntimeError("rtl/top/cdec_top.sv sets no ENGINES")
    return int(match.group(1))


def flow_setting(name):
    with open(os.path.join(ROOT, "flow", "stages.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*%s\s*=\s*(\S+)" % re.escape(name), line)
            if match:
                return match.group(1)
    raise RuntimeError("flow/stages.mk sets no %s" % name)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print("%-5s %-28s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1

    def note(self, name, detail):
        print("%-5s %-28s %s" % ("NOTE", name, detail))


def check_utilization(data, report):
    um = 1.0 / data["dbu"]
    core = data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) * um * um
    cell_area = sum(w * h for master, w, h, status, box in data["cells"]
                    if not re.match(r"(TAPCELL|FILLER|DECAP)", master)) * um * um
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in data["macros"]) * um * um
    unplaced = [c for c in data["cells"] if c[3] in ("NONE", "UNPLACED")]
    if unplaced:
        report.item("placement", False, "%d cells are not placed" % len(unplaced))
        return
    if data["design"] == "cdec_top":
        row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in data["rows"]) * um * um
        report.note("row fill", "%.1f%% (own cells %.0f um2 over rows %.0f um2 in the west column and spine)"
                    % (100.0 * cell_area / row_area, cell_area, row_area))
        return
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = UTILIZATION_PCT
    report.item("utilization", low <= utilization <= high,
                "%.1f%% (cells %.0f + macros %.0f over core %.0f um2, target %.0f to %.0f%%)"
                % (utilization, cell_area, macro_area, core_area, low, high))


# Global placement is not legal, so cells may still overlap the keep-outs
# there. A placement counts as legal when every cell sits on a row origin.
def is_legal(data):
    rows = {r[1] for r in data["rows"]}
    cells = [c for c in data["cells"] if c[3] not in ("NONE", "UNPLACED")]
    return bool(cells) and all(c[4][1] in rows for c in cells)


def check_macros(data, report):
    um = 1.0 / data["dbu"]
    legal = is_legal(data)
    escape = int(round(ESCAPE_CHANNEL_UM * data["dbu"]))
    keep = int(round(EDGE_KEEPOUT_UM * data["dbu"]))
    reach = int(round(ROW_REACH_UM * data["dbu"]))
    core = data["core"]
    cells = [c for c in data["cells"] if not re.match(r"(TAPCELL|FILLER|DECAP)", c[0])]
    sram = [m for m in data["macros"] if m["master"].startswith("fake")]
    for macro in sram:
        name, box, orient = macro["name"], macro["box"], macro["orient"]
        report.item("orientation " + name, orient in FLAT_ORIENTS, orient)
        report.item("fixed " + name, macro["status"] in ("FIRM", "LOCKED", "COVER"), macro["status"])

        side = pin_side(orient)
        left = escape if side == "left" else keep
        right = escape if side == "right" else keep
        wanted = [max(box[0] - left, core[0]), max(box[1] - keep, core[1]),
                  min(box[2] + right, core[2]), min(box[3] + keep, core[3])]
        held = any(covers(b, wanted) for b in data["blockages"])
        crowding = [c for c in cells if overlap(c[4], wanted)]
        report.item("keep-out " + name, held and not (legal and crowding),
                    "%s pin edge, %s, %d cells inside%s" % (side, "blocked" if held else "no blockage", len(crowding),
                                                            "" if legal else " before legalization"))

        # Rows must run beyond the escape channel along the whole pin edge.
        if side == "left":
            strip = [box[0] - escape - reach, box[1], box[0] - escape, box[3]]
        else:
            strip = [box[2] + escape, box[1], box[2] + escape + reach, box[3]]
        rows = [(r[1], r[3]) for r in data["rows"] if overlap(r, strip)]
        cover = covered_length(rows, box[1], box[3]) / float(box[3] - box[1])
        blocked = [m["name"] for m in data["macros"] if m is not macro and overlap(m["box"], strip)]
        report.item("pin edge " + name, cover >= ROW_COVER and not blocked,
                    "rows along %.0f%% of the %.1f um edge%s"
                    % (100 * cover, (box[3] - box[1]) * um, ", faces " + blocked[0] if blocked else ""))


def pin_edges(pin, die):
    edges = set()
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if x1 <= die[0]:
            edges.add("west")
        if x2 >= die[2]:
            edges.add("east")
        if y1 <= die[1]:
            edges.add("south")
        if y2 >= die[3]:
            edges.add("north")
    return edges


def check_pins(data, report):
    design = data["design"]
    die = data["die"]
    signal_pins = [p for p in data["pins"] if p["signal"]]
    misplaced, wrong_layer = [], []
    for pin in signal_pins:
        edges = pin_edges(pin, die)
        layers = {shape[0] for shape in pin["shapes"]}
        if design == "cdec_engine":
            wanted, allowed = "north", {"M3", "M5"}
        elif pin["name"].startswith("coef_"):
            wanted, allowed = "south", {"M5", "M7"}
        elif pin["name"].startswith(WEST_PREFIXES):
            wanted, allowed = "west", {"M4", "M6"}
        else:
            wanted, allowed = None, set()
        if wanted is None or edges != {wanted}:
            misplaced.append("%s on %s" % (pin["name"], ",".join(sorted(edges)) or "no edge"))
        if not layers or not layers <= allowed:
            wrong_layer.append("%s on %s" % (pin["name"], ",".join(sorted(layers)) or "no layer"))
    report.item("pin sides", not misplaced,
                "%d pins, %d off their edge %s" % (len(signal_pins), len(misplaced), misplaced[:3]))
    report.item("pin layers", not wrong_layer,
                "%d off their layers %s" % (len(wrong_layer), wrong_layer[:3]))


def check_top_outline(data, report):
    um = 1.0 / data["dbu"]
    die = data["die"]
    engines = [m for m in data["macros"] if m["master"] == "cdec_engine"]
    if not engines:
        report.item("engines", False, "no cdec_engine instance in the top")
        return
    width, height = (die[2] - die[0]) * um, (die[3] - die[1]) * um
    aspect = width / height
    report.item("aspect ratio", ASPECT_RATIO[0] <= aspect <= ASPECT_RATIO[1],
                "%.2f for %d engines (%.1f x %.1f um)" % (aspect, len(engines), width, height))

    middle = (die[1] + die[3]) / 2.0
    north = sorted((m for m in engines if m["box"][1] >= middle - 1), key=lambda m: m["box"][0])
    south = sorted((m for m in engines if m["box"][1] < middle - 1), key=lambda m: m["box"][0])
    report.item("engine rows", len(north) == len(engines) // 2 and len(south) == len(engines) - len(engines) // 2,
                "%d north, %d south" % (len(north), len(south)))
    report.item("engine orientation",
                all(m["orient"] == "MX" for m in north) and all(m["orient"] == "R0" for m in south),
                "north %s, south %s" % (sorted({m["orient"] for m in north}), sorted({m["orient"] for m in south})))
    channels = []
    for row in (north, south):
        for a, b in zip(row, row[1:]):
            channels.append((b["box"][0] - a["box"][2]) * um)
    report.item("vertical channels", all(0 <= c <= CHANNEL_MAX_UM for c in channels),
                "widths %s um, at most %.0f" % (sorted({round(c, 2) for c in channels}), CHANNEL_MAX_UM))
    if north and south:
        spine = (min(m["box"][1] for m in north) - max(m["box"][3] for m in south)) * um
        wanted = float(flow_setting("TOP_SPINE"))
        report.item("spine", abs(spine - wanted) < 2.16, "%.2f um between the rows, %.2f planned" % (spine, wanted))


def check_engine_outline(data, report, engines):
    um = 1.0 / data["dbu"]
    die = data["die"]
    width, height = (die[2] - die[0]) * um, (die[3] - die[1]) * um
    columns = (engines + 1) // 2
    channel = float(flow_setting("TOP_CHANNEL"))
    top_width = float(flow_setting("TOP_WEST_COLUMN")) + columns * width + (columns - 1) * channel
    top_height = 2 * height + float(flow_setting("TOP_SPINE"))
    aspect = top_width / top_height
    report.item("aspect ratio", ASPECT_RATIO[0] <= aspect <= ASPECT_RATIO[1],
                "%.2f for %d engines of %.1f x %.1f um (top %.1f x %.1f um)"
                % (aspect, engines, width, height, top_width, top_height))


def read_engine_chains(path):
    """Length of each engine chain, from the engine's chain file."""
    if not path or not os.path.isfile(path):
        raise RuntimeError("no engine chain file %s to follow the chains through the engines" % path)
    lengths = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "chain":
                lengths[int(words[1])] = int(words[4])
    if not lengths:
        raise RuntimeError("%s holds no chain" % path)
    return lengths


# A chain runs from a scan input port through scan flops, lockup latches and
# engine chains to a scan output port. Hold repair puts strings of buffers on
# it, so each step looks through any number of repeaters.
def next_steps(net, feeds, outputs):
    steps, seen, frontier = [], {net}, [net]
    while frontier:
        reached = []
        for here in frontier:
            if here in outputs:
                steps.append(("port", outputs[here], "", "", 0))
            for link in feeds.get(here, []):
                if link[0] != "repeater":
                    steps.append(link)
                elif link[3] and link[3] not in seen:
                    seen.add(link[3])
                    reached.append(link[3])
        frontier = reached
    return steps


def check_chains(data, report, engine_chains):
    design = data["design"]
    scan = data["scan"]
    stitched = [s for s in scan if s[1]]
    if not stitched:
        report.note("scan chains", "%d scan flops, chains not stitched yet, so no chain rule is checked" % len(scan))
        return len(scan) > 0

    feeds = {}
    for name, si_net, qn_net in scan:
        feeds.setdefault(si_net, []).append(("flop", name, si_net, qn_net, 0))
    blocks = set()
    for link in data["links"]:
        feeds.setdefault(link[2], []).append(tuple(link))
        if link[0] == "block":
            blocks.add(link[1])
    block_length = read_engine_chains(engine_chains) if blocks else {}
    outputs = {p["net"]: p["name"] for p in data["pins"] if p["name"].startswith("test_scan_out") and p["net"]}
    inputs = {p["name"]: p["net"] for p in data["pins"] if p["name"].startswith("test_scan_in")}

    on_chain = {}
    used_blocks = {}
    lengths, spare, broken = [], [], []
    for port, net in sorted(inputs.items(), key=lambda item: int(re.sub(r"\D", "", item[0]) or 0)):
        length, seen, end = 0, set(), None
        while net:
            steps = next_steps(net, feeds, outputs)
            if len(steps) != 1:
                end = "%d ways on from %s" % (len(steps), net) if steps else None
                break
            kind, name, _, out_net, chain = steps[0]
            if kind == "port":
                end = name
                break
            if (kind, name, chain) in seen:
                end = "a loop at %s" % name
                break
            seen.add((kind, name, chain))
            if kind == "flop":
                length += 1
                on_chain[name] = on_chain.get(name, 0) + 1
            elif kind == "block":
                if chain not in block_length:
                    end = "engine chain %d, which the engine's chain file lacks" % chain
                    break
                length += block_length[chain]
                used_blocks[(name, chain)] = used_blocks.get((name, chain), 0) + 1
            net = out_net
        # A spare scan input holds no flop, whether it is left open or wired
        # through to its output.
        if length == 0:
            spare.append(port)
            continue
        if end != port.replace("test_scan_in", "test_scan_out"):
            broken.append("%s ends at %s" % (port, end or "an open net"))
        lengths.append(length)

    wanted = CHAINS[design]
    if design == "cdec_engine":
        report.item("chain count", len(lengths) == wanted, "%d chains, %d wanted" % (len(lengths), wanted))
    else:
        report.item("chain count", 0 < len(lengths) <= wanted,
                    "%d chains, at most %d, %d spare scan inputs without a flop" % (len(lengths), wanted, len(spare)))
    report.item("chain ends", not broken, "%d chains reach a scan output %s"
                % (len(lengths) - len(broken), broken[:3]))
    twice = [name for name, count in on_chain.items() if count > 1]
    report.item("flops on chains", len(on_chain) == len(scan) and not twice,
                "%d of %d scan flops, %d on more than one chain" % (len(on_chain), len(scan), len(twice)))
    if blocks:
        misses = ["%s chain %d on %d" % (name, chain, used_blocks.get((name, chain), 0))
                  for name in sorted(blocks) for chain in sorted(block_length)
                  if used_blocks.get((name, chain), 0) != 1]
        report.item("engine chains", not misses, "%d engines of %d chains each, from %s, each on one chain %s"
                    % (len(blocks), len(block_length), os.path.relpath(engine_chains, ROOT), misses[:3]))
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / float(max(lengths))
        report.item("chain balance", spread <= CHAIN_BALANCE,
                    "lengths %d to %d (%.1f%%)" % (min(lengths), max(lengths), 100 * spread))
    return True


def check_layers(data, report):
    design = data["design"]
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    top = TOP_LAYER[design]
    setting = flow_setting("ENGINE_MAX_LAYER" if design == "cdec_engine" else "TOP_MAX_LAYER")
    report.item("routing layer setting", setting == top, "flow routes to %s, limit %s" % (setting, top))
    above = [layer for layer in data["wire_layers"] if layer in order and order.index(layer) > order.index(top)]
    if data["wire_layers"]:
        report.item("routed layers", not above, "signal wires on %s" % sorted(data["wire_layers"]))
    else:
        report.note("routed layers", "no signal wires yet")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed database (.odb) of cdec_engine or cdec_top")
    parser.add_argument("--engines", type=int, help="ENGINES of the top, for the engine's outline (default: the RTL's)")
    parser.add_argument("--engine-chains", default=ENGINE_CHAINS,
                        help="engine chain file, followed by the top's chains (default build/engine/scan_chains.txt)")
    args = parser.parse_args()

    report = Report()
    try:
        data = dump(args.database)
        design = data["design"]
        if design not in CHAINS:
            raise RuntimeError("design %s is neither cdec_engine nor cdec_top" % design)
        print("check_floorplan: %s from %s" % (design, args.database))
        check_utilization(data, report)
        check_macros(data, report)
        check_pins(data, report)
        if design == "cdec_top":
            check_top_outline(data, report)
        else:
            check_engine_outline(data, report, args.engines or rtl_engines())
        if not check_chains(data, report, args.engine_chains):
            report.item("scan flops", False, "the database holds no scan flop")
        check_layers(data, report)
    except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print("FAIL  check could not run: %s" % error)
        return 1

    print("check_floorplan: %s, %d failed" % ("FAIL" if report.failures else "PASS", report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
