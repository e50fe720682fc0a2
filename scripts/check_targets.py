#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets of both levels that sign-off does not measure
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import statistics
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET_SCRIPTS = os.path.join(ROOT, "scripts", "targets")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_ENGINE_PCT = (54.0, 58.0)
INSERTION_ENGINE_PS    = 300.0
PORT_SPREAD_PS         = 30.0
PORT_SPREAD_SHARE      = 0.05
TOP_BALANCE_PS         = 30.0
SLVT_SHARE_PCT         = 25.0
SCAN_CHAINS_MAX        = 32
SCAN_BALANCE           = 0.10
CHANNEL_MAX_UM         = 10.0
ENGINE_PIN_LAYERS      = {"M3", "M5"}
NOT_CELLS              = r"^(TAPCELL|FILLER|DECAP)"
CORNERS                = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))

# Top port edges by prefix, as the plan places them. The prefixes themselves
# come from the locked limits.
PORT_EDGES   = {"axi_": "west", "config_": "west", "count_": "west", "test_": "west", "coef_": "south"}
SINGLE_PORTS = {"core_clk": "west", "core_rst_n": "west"}

# Wrapper inputs that belong to the collar and the clock, not the function.
TEST_INPUTS = {"clk", "rst_n", "test_mode", "bist_command"}

KEYS = ("utilization_engine", "utilization_top", "clock_insertion_engine", "clock_skew_engine",
        "port_register_spread_engine", "clock_insertion_top", "clock_skew_top", "slvt_share_engine",
        "slvt_share_top", "scan_balance", "sram_pin_test_gates", "channel_width", "pin_edges")

LEVELS = {"engine": "cdec_engine", "top": "cdec_top"}


class Unmeasured(Exception):
    pass


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, path, wanted):
        self.failures = 0
        self.lines = []
        self.path = path
        self.wanted = wanted

    def emit(self, text):
        print(text, flush=True)
        self.lines.append(text)

    def result(self, key, value, limit, ok, details=(), problems=()):
        if key not in self.wanted:
            return
        self.emit("%-28s %-16s %-16s %s" % (key, value, limit, "PASS" if ok else "FAIL"))
        for line in list(problems)[:20]:
            self.emit("    " + line)
        if len(problems) > 20:
            self.emit("    and %d more" % (len(problems) - 20))
        for line in details:
            self.emit("    " + line)
        if not ok:
            self.failures += 1

    def unmeasured(self, key, limit, reason):
        self.result(key, "-", limit, False, ["not measured: %s" % reason])

    def save(self):
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def run(command, log, env=None, timeout=3600):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                timeout=timeout, cwd=ROOT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = [line for line in handle.read().splitlines() if "STA-1212" not in line][-8:]
        raise Unmeasured("%s failed (log %s):\n      %s" % (command[0], log, "\n      ".join(tail)))


def openroad(script, env, log, threads=1):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script]
    run(command, log, dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"), **env))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def stage_number(path):
    match = re.match(r"(\d+)_", os.path.basename(path))
    return int(match.group(1)) if match else -1


class Level:
    """One level's database, with the stage read and the files beside it."""

    def __init__(self, name, args):
        self.name = name
        self.design = LEVELS[name]
        self.folder = os.path.join(ROOT, "build", name)
        self.error = None
        self.final = False
        self.dump = None
        explicit = getattr(args, "%s_db" % name)
        final = os.path.join(self.folder, self.design + ".odb")
        if explicit:
            self.db = os.path.abspath(explicit)
            self.final = os.path.abspath(self.db) == final
        elif os.path.isfile(final):
            self.db = final
            self.final = True
        elif args.stage:
            if args.stage == "latest":
                stages = [f for f in os.listdir(self.folder) if stage_number(f) >= 0 and f.endswith(".odb")] \
                    if os.path.isdir(self.folder) else []
                self.db = os.path.join(self.folder, max(stages, key=stage_number)) if stages else None
                if not stages:
                    self.error = "no numbered stage in build/%s" % name
            else:
                self.db = os.path.join(self.folder, args.stage + ".odb")
        else:
            self.db = None
            self.error = "no final database build/%s/%s.odb (--stage latest reads the latest stage)" \
                         % (name, self.design)
        if self.db and not os.path.isfile(self.db):
            self.error = "no database %s" % os.path.relpath(self.db, ROOT)
            self.db = None

        spef = getattr(args, "%s_spef" % name)
        if spef:
            self.spef = os.path.abspath(spef)
        elif self.final:
            self.spef = os.path.join(self.folder, self.design + ".spef")
        else:
            self.spef = ""

    def label(self):
        if not self.db:
            return "none"
        stage = os.path.splitext(os.path.basename(self.db))[0]
        return "%s (%s)" % (os.path.relpath(self.db, ROOT), "final" if self.final else "stage " + stage)

    def need(self):
        if self.error:
            raise Unmeasured(self.error)
        if self.dump is None:
            raise Unmeasured("database %s could not be read" % self.label())
        return self.dump


def read_dump(level, work):
    if not level.db:
        return
    out = os.path.join(work, "%s_layout.json" % level.name)
    try:
        openroad(os.path.join(TARGET_SCRIPTS, "layout_dump.tcl"), {"TARGET_DB": level.db, "TARGET_JSON": out},
                 os.path.join(work, "%s_layout.log" % level.name))
        with open(out) as handle:
            level.dump = json.load(handle)
    except (Unmeasured, OSError, ValueError, subprocess.TimeoutExpired) as error:
        level.error = str(error)
        return
    if level.dump["design"] != level.design:
        level.error = "%s holds %s, not %s" % (level.label(), level.dump["design"], level.design)
        level.dump = None


def um2(level, value):
    return value / float(level.dump["dbu"]) ** 2


def cell_figures(level):
    """Cell count, cell area and SLVT count, taps, fill and decap excluded."""
    count = area = slvt = 0
    for master, (number, width, height) in level.dump["masters"].items():
        if re.match(NOT_CELLS, master):
            continue
        count += number
        area += number * width * height
        if master.endswith("_SL"):
            slvt += number
    return count, um2(level, area), slvt


def box_area(level, box):
    return um2(level, (box[2] - box[0]) * (box[3] - box[1]))


# ----------------------------------------------------------------------------
# Utilization and SLVT share
# ----------------------------------------------------------------------------
def check_utilization(report, level, key, band):
    limit = "%.0f..%.0f%%" % band if band else "report"
    try:
        dump = level.need()
        if dump["unplaced"]:
            raise Unmeasured("%d cells are not placed in %s" % (dump["unplaced"], level.label()))
        count, cells, slvt = cell_figures(level)
        macros = sum(box_area(level, m["box"]) for m in dump["macros"])
        core = box_area(level, dump["core"])
        value = 100.0 * (cells + macros) / core
        ok = band[0] <= value <= band[1] if band else True
        report.result(key, "%.1f%%" % value, limit, ok,
                      ["cells %.0f um2 (%d, taps, fill and decap left out) + macros %.0f um2 (%d) over core %.0f um2"
                       % (cells, count, macros, len(dump["macros"]), core), "read %s" % level.label()])
    except Unmeasured as error:
        report.unmeasured(key, limit, error)


def check_slvt(report, level, key):
    limit = "<=%.0f%%" % SLVT_SHARE_PCT
    try:
        level.need()
        count, _, slvt = cell_figures(level)
        if not count:
            raise Unmeasured("no standard cell in %s" % level.label())
        share = 100.0 * slvt / count
        report.result(key, "%.1f%%" % share, limit, share <= SLVT_SHARE_PCT,
                      ["%d SLVT of %d cells in %s" % (slvt, count, level.label())])
    except Unmeasured as error:
        report.unmeasured(key, limit, error)


# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
def clock_tree_path(lib, corner):
    """The engine model's max_clock_tree_path on core_clk, rising, in ps."""
    if not os.path.isfile(lib):
        raise Unmeasured("no engine model %s" % os.path.relpath(lib, ROOT))
    with open(lib) as handle:
        text = handle.read()
    pin = re.search(r'pin\s*\(\s*"?core_clk"?\s*\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        raise Unmeasured("%s has no core_clk pin" % lib)
    for group in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", pin.group(1), re.S):
        if re.search(r"timing_type\s*:\s*max_clock_tree_path", group):
            rise = re.search(r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-\d.eE+]+)"', group)
            if rise:
                return float(rise.group(1))
    raise Unmeasured("%s has no max_clock_tree_path on core_clk for the %s corner" % (lib, corner))


def measure_arrivals(level, work, args):
    """{corner: rows} with one openroad session a corner."""
    dump = level.need()
    if not dump["clock_buffers"]:
        raise Unmeasured("%s has no clock tree" % level.label())
    if level.final and not os.path.isfile(level.spef):
        raise Unmeasured("no extracted parasitics %s" % os.path.relpath(level.spef, ROOT))
    if level.spef and not os.path.isfile(level.spef):
        raise Unmeasured("no parasitics file %s" % level.spef)

    jobs = {}
    for corner, code in CORNERS:
        env = {"CORNERS": corner, "SIGNOFF_MODE": "func", "TARGET_DB": level.db,
               "TARGET_SDC": os.path.join(ROOT, "constraints", level.design + ".sdc"),
               "TARGET_SPEF": level.spef, "TARGET_OUT": os.path.join(work, "%s_clock_%s.tsv" % (level.name, corner))}
        if level.name == "top":
            env["BLOCK_LEFS"] = os.path.join(args.engine_views, "cdec_engine.lef")
            env["BLOCK_LIBS_" + corner.upper()] = os.path.join(args.engine_views, "cdec_engine_%s.lib" % corner)
        jobs[corner] = env

    def session(corner):
        env = jobs[corner]
        openroad(os.path.join(TARGET_SCRIPTS, "clock_arrival.tcl"), env,
                 os.path.join(work, "%s_clock_%s.log" % (level.name, corner)))
        rows = []
        with open(env["TARGET_OUT"]) as handle:
            for line in handle:
                kind, name, master, time, on_port = line.rstrip("\n").split("\t")
                rows.append((kind, name, master, float(time), on_port == "1"))
        return rows

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {corner: pool.submit(session, corner) for corner, _ in CORNERS}
        return {corner: future.result() for corner, future in futures.items()}


def spread(values):
    return "%.1f..%.1f mean %.1f ps" % (min(values), max(values), statistics.fmean(values))


def check_engine_clock(report, level, work, args):
    keys = ("clock_insertion_engine", "clock_skew_engine", "port_register_spread_engine")
    limits = ("<=%.0fps" % INSERTION_ENGINE_PS, "report", "<=%.0fps" % PORT_SPREAD_PS)
    try:
        arrivals = measure_arrivals(level, work, args)
    except (Unmeasured, OSError, ValueError, subprocess.TimeoutExpired) as error:
        for key, limit in zip(keys, limits):
            report.unmeasured(key, limit, error)
        return

    source = "%s, parasitics %s" % (level.label(), os.path.relpath(level.spef, ROOT) if level.spef
                                    else "estimated from placement, not extracted")
    insertion, skew, port_spread = {}, {}, {}
    details = {key: [] for key in keys}
    for corner, code in CORNERS:
        rows = arrivals[corner]
        registers = [row[3] for row in rows if row[0] == "register"]
        ports = [row[3] for row in rows if row[0] == "register" and row[4]]
        macros = [row[3] for row in rows if row[0] == "macro"]
        missing = [row[3] for row in rows if row[0] == "missing"]
        if not registers or not ports or not missing or missing[0] > 0:
            message = "%s: %d registers, %d on port paths, %d clock pins without arrival" \
                      % (code, len(registers), len(ports), missing[0] if missing else -1)
            for key, limit in zip(keys, limits):
                report.unmeasured(key, limit, message)
            return
        period = [row[3] for row in rows if row[0] == "period"][0]
        port_limit = min(PORT_SPREAD_SHARE * period, PORT_SPREAD_PS)
        mean = statistics.fmean(registers)
        insertion[code] = max(registers)
        skew[code] = max(registers) - min(registers)
        port_spread[code] = max(abs(time - mean) for time in ports)
        details[keys[0]].append("%s: %d registers %s, SRAM clock pins %s"
                                % (code, len(registers), spread(registers), spread(macros) if macros else "none"))
        details[keys[1]].append("%s: %.1f ps between the earliest and the latest register" % (code, skew[code]))
        details[keys[2]].append("%s: %d registers on data port paths %s, at most %.1f ps from the mean"
                                % (code, len(ports), spread(ports), port_spread[code]))

    details[keys[0]].append("insertion is the latest register's arrival, judged at SS; read %s" % source)
    details[keys[2]].append("limit: the tighter of %.0f%% of the %.0f ps period and %.0f ps, from the mean "
                            "register arrival at every corner" % (100 * PORT_SPREAD_SHARE, period, PORT_SPREAD_PS))
    worst_skew = max(skew.values())
    worst_spread = max(port_spread.values())
    report.result(keys[0], "%.1fps" % insertion["SS"], limits[0], insertion["SS"] <= INSERTION_ENGINE_PS,
                  details[keys[0]])
    report.result(keys[1], "%.1fps" % worst_skew, limits[1], True, details[keys[1]])
    report.result(keys[2], "%.1fps" % worst_spread, "<=%.0fps" % port_limit, worst_spread <= port_limit,
                  details[keys[2]])


def check_top_clock(report, level, work, args):
    keys = ("clock_insertion_top", "clock_skew_top")
    limits = ("report", "<=%.0fps" % TOP_BALANCE_PS)
    try:
        trees = {corner: clock_tree_path(os.path.join(args.engine_views, "cdec_engine_%s.lib" % corner), corner)
                 for corner, _ in CORNERS}
        arrivals = measure_arrivals(level, work, args)
    except (Unmeasured, OSError, ValueError, subprocess.TimeoutExpired) as error:
        for key, limit in zip(keys, limits):
            report.unmeasured(key, limit, error)
        return

    insertion, offset = {}, {}
    details = {key: [] for key in keys}
    for corner, code in CORNERS:
        rows = arrivals[corner]
        own = [row[3] for row in rows if row[0] == "register"]
        engines = {row[1]: row[3] + trees[corner] for row in rows if row[0] == "block"}
        missing = [row[3] for row in rows if row[0] == "missing"]
        if not own or not engines or not missing or missing[0] > 0:
            message = "%s: %d own registers, %d engine clock pins, %d clock pins without arrival" \
                      % (code, len(own), len(engines), missing[0] if missing else -1)
            for key, limit in zip(keys, limits):
                report.unmeasured(key, limit, message)
            return
        engine_mean = statistics.fmean(engines.values())
        insertion[code] = max(max(own), max(engines.values()))
        offset[code] = max(abs(time - engine_mean) for time in own)
        details[keys[0]].append("%s: engine registers %s (clock pin plus %.1f ps of the engine's tree), "
                                "own registers %s" % (code, spread(list(engines.values())), trees[corner], spread(own)))
        details[keys[1]].append("%s: %d own registers at most %.1f ps from the engines' mean register arrival "
                                "%.1f ps" % (code, len(own), offset[code], engine_mean))
    source = "%s, parasitics %s" % (level.label(), os.path.relpath(level.spef, ROOT) if level.spef
                                    else "estimated from placement, not extracted")
    details[keys[0]].append("insertion is the latest register's arrival at SS, engines' included; read %s" % source)
    details[keys[1]].append("the own registers are balanced to the engines' registers, which the port budgets "
                            "of both levels count from")
    worst = max(offset.values())
    report.result(keys[0], "%.1fps" % insertion["SS"], limits[0], True, details[keys[0]])
    report.result(keys[1], "%.1fps" % worst, limits[1], worst <= TOP_BALANCE_PS, details[keys[1]])


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "").strip()


def read_chain_file(path):
    if not os.path.isfile(path):
        raise Unmeasured("no chain file %s" % os.path.relpath(path, ROOT))
    chains, chain = [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5 and chain is None:
                chain = {"number": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                         "length": int(words[4]), "flops": [], "block": None}
            elif words[0] == "flop" and len(words) == 2 and chain is not None:
                chain["flops"].append(plain(words[1]))
            elif words[0] == "block" and len(words) == 4 and chain is not None:
                chain["block"] = (plain(words[1]), int(words[2]), int(words[3]))
            elif words[0] == "end" and chain is not None:
                chains.append(chain)
                chain = None
            else:
                raise Unmeasured("%s line %d is not understood: %s" % (path, number, line.strip()))
    if chain is not None or not chains:
        raise Unmeasured("%s ends inside a chain or holds none" % path)
    return chains


def read_netlist(path):
    """Flops and engine instances of a flat netlist."""
    if not os.path.isfile(path):
        raise Unmeasured("no netlist %s" % os.path.relpath(path, ROOT))
    flops, engines = [], []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            master, name = match.groups()
            if re.match(r"(DFF|SDF)", master):
                flops.append(plain(name))
            elif master == "cdec_engine":
                engines.append(plain(name))
    return flops, engines


def netlist_path(level, explicit):
    if explicit:
        return os.path.abspath(explicit)
    final = os.path.join(level.folder, level.design + ".v")
    if os.path.isfile(final) or not level.db or level.final:
        return final
    # A stage netlist is read only when that stage was asked for.
    return os.path.join(level.folder, "7_scan.v")


def membership(chains, flops, where, problems):
    count = {}
    for chain in chains:
        if chain["block"] is None and len(chain["flops"]) != chain["length"]:
            problems.append("%s chain %d lists %d flops but gives length %d"
                            % (where, chain["number"], len(chain["flops"]), chain["length"]))
        for flop in chain["flops"]:
            count[flop] = count.get(flop, 0) + 1
    netlist = set(flops)
    off = [f for f in flops if f not in count]
    twice = [f for f, n in count.items() if n > 1]
    unknown = [f for f in count if f not in netlist]
    if off:
        problems.append("%s: %d flops on no chain, such as %s" % (where, len(off), off[0]))
    if twice:
        problems.append("%s: %d flops on more than one chain, such as %s" % (where, len(twice), twice[0]))
    if unknown:
        problems.append("%s: %d chain flops not in the netlist, such as %s" % (where, len(unknown), unknown[0]))


def check_scan(report, engine, top, args):
    key, limit = "scan_balance", "<=%dch,<=%.0f%%" % (SCAN_CHAINS_MAX, 100 * SCAN_BALANCE)
    try:
        engine_chains = read_chain_file(args.engine_chains or os.path.join(engine.folder, "scan_chains.txt"))
        top_chains = read_chain_file(args.top_chains or os.path.join(top.folder, "scan_chains_final.txt"))
        engine_netlist = netlist_path(engine, args.engine_netlist)
        top_netlist = netlist_path(top, args.top_netlist)
        engine_flops, _ = read_netlist(engine_netlist)
        top_flops, engine_instances = read_netlist(top_netlist)
        if not engine_flops or not top_flops or not engine_instances:
            raise Unmeasured("the netlists hold %d engine flops, %d top flops and %d engines"
                             % (len(engine_flops), len(top_flops), len(engine_instances)))
    except (Unmeasured, OSError, ValueError) as error:
        report.unmeasured(key, limit, error)
        return

    problems = []
    membership(engine_chains, engine_flops, "engine", problems)
    membership(top_chains, top_flops, "top", problems)

    engine_length = {chain["number"]: len(chain["flops"]) for chain in engine_chains}
    used = {}
    lengths = []
    for chain in top_chains:
        length = len(chain["flops"])
        if chain["block"]:
            instance, number, stated = chain["block"]
            if instance not in engine_instances:
                problems.append("top chain %d enters %s, which the netlist lacks" % (chain["number"], instance))
            if number not in engine_length:
                problems.append("top chain %d enters engine chain %d, which the engine lacks"
                                % (chain["number"], number))
            else:
                if stated != engine_length[number]:
                    problems.append("top chain %d takes engine chain %d as %d flops, the engine's file has %d"
                                    % (chain["number"], number, stated, engine_length[number]))
                length += engine_length[number]
            used[(instance, number)] = used.get((instance, number), 0) + 1
        if length != chain["length"]:
            problems.append("top chain %d gives length %d, counted %d" % (chain["number"], chain["length"], length))
        lengths.append(length)
    for instance in engine_instances:
        for number in engine_length:
            if used.get((instance, number), 0) != 1:
                problems.append("engine chain %d of %s is on %d top chains"
                                % (number, instance, used.get((instance, number), 0)))

    total = len(top_flops) + len(engine_instances) * len(engine_flops)
    if sum(lengths) != total:
        problems.append("chains hold %d flops, the netlists %d" % (sum(lengths), total))
    balance = (max(lengths) - min(lengths)) / float(max(lengths))
    if len(lengths) > SCAN_CHAINS_MAX:
        problems.append("%d top-level chains" % len(lengths))
    if balance > SCAN_BALANCE:
        problems.append("chain lengths spread %.1f%%" % (100 * balance))
    details = ["%d top-level chains of %d to %d flops; %d flops (%d own, %d engines of %d)"
               % (len(lengths), min(lengths), max(lengths), total, len(top_flops), len(engine_instances),
                  len(engine_flops)),
               "netlists %s and %s" % (os.path.relpath(top_netlist, ROOT), os.path.relpath(engine_netlist, ROOT))]
    report.result(key, "%dch,%.1f%%" % (len(lengths), 100 * balance), limit, not problems, details, problems)


# ----------------------------------------------------------------------------
# Test logic on SRAM pins
# ----------------------------------------------------------------------------
def collar_wrappers(collar):
    """(wrapper, its file, the macro it holds) for every collar wrapper of the engine."""
    with open(os.path.join(ROOT, "designs", "cdec_engine.json")) as handle:
        files = json.load(handle)["files"]
    wrappers = []
    for path in files:
        if os.path.abspath(os.path.join(ROOT, path)) == os.path.abspath(collar) or "bist_collar" in path:
            continue
        with open(os.path.join(ROOT, path)) as handle:
            text = handle.read()
        macro = re.search(r"^\s*(fake\w+)\s+\w+\s*\(", text, re.M)
        module = re.search(r"^module\s+(\w+)", text, re.M)
        if re.search(r"^\s*engine_bist_collar\b", text, re.M) and macro and module:
            wrappers.append((module.group(1), os.path.join(ROOT, path), macro.group(1)))
    if not wrappers:
        raise Unmeasured("no collar wrapper among the engine's files")
    return wrappers


def liberty_files():
    names = ["asap7sc7p5t_%s_RVT_TT_nldm_%s" % pair for pair in
             (("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"), ("SIMPLE", "211120.lib.gz"),
              ("INVBUF", "220122.lib.gz"))]
    files = [os.path.join(LIB_DIR, name) for name in names]
    sequential = os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
    for path in files + [sequential]:
        if not os.path.isfile(path):
            raise Unmeasured("no Liberty file %s" % path)
    return files, sequential


def wrapper_paths(wrapper, path, macro, collar, work):
    """(macro input bit, {functional input bit: cell counts of its paths}) for one wrapper."""
    combinational, sequential = liberty_files()
    model = os.path.join(ROOT, "rtl", "macros", macro + ".sv")
    netlist = os.path.join(work, wrapper + ".json")
    script = os.path.join(work, wrapper + ".ys")
    with open(script, "w") as handle:
        handle.write("read_slang %s %s %s --top %s --blackboxed-module %s\n" % (collar, path, model, wrapper, macro))
        handle.write("read_liberty -lib %s %s\n" % (" ".join(combinational), sequential))
        handle.write("synth -flatten -top %s\n" % wrapper)
        handle.write("dfflibmap -liberty %s\n" % sequential)
        handle.write("abc %s\n" % " ".join("-liberty " + lib for lib in combinational))
        handle.write("opt_clean\nwrite_json %s\n" % netlist)
    run(["yosys", "-q", "-s", script], os.path.join(work, wrapper + ".log"))
    with open(netlist) as handle:
        module = json.load(handle)["modules"][wrapper]

    sources = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                sources[bit] = ("test" if name in TEST_INPUTS else "function", "%s[%d]" % (name, index))
    drivers = {}
    macro_pins = []
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        if cell["type"] == macro:
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input" and pin not in ("clk", "rclk", "wclk"):
                    macro_pins += [("%s[%d]" % (pin, index), bit) for index, bit in enumerate(bits)]
            continue
        if not directions:
            raise Unmeasured("%s: cell %s has no pin directions" % (wrapper, cell["type"]))
        inputs = [bit for pin, bits in cell["connections"].items() if directions[pin] == "input" for bit in bits]
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    drivers[bit] = (cell["type"], inputs)

    # Every functional input bit with the numbers of cells on its ways to
    # the pin; a register stops the walk, as it ends the path.
    def walk(bit, depth, found):
        if isinstance(bit, str):
            return
        if bit in sources:
            if sources[bit][0] == "function":
                found.setdefault(sources[bit][1], set()).add(depth)
            return
        if bit not in drivers:
            return
        master, inputs = drivers[bit]
        if re.match(r"(DFF|SDF)", master):
            return
        for source in inputs:
            walk(source, depth + 1, found)

    result = []
    for pin, bit in macro_pins:
        found = {}
        walk(bit, 0, found)
        result.append((pin, found))
    return result


def check_sram_pins(report, engine, args, work):
    key, limit = "sram_pin_test_gates", "1"
    collar = os.path.abspath(args.collar or os.path.join(ROOT, "rtl", "engine", "engine_bist_collar.sv"))
    details = ["RTL: each collar wrapper with its macro as a black box, synthesized alone onto ASAP7 cells; "
               "counts the cells on every path from a functional input to a macro input pin"]
    try:
        problems = []
        depths = set()
        pins = 0
        for wrapper, path, macro in collar_wrappers(collar):
            paths = wrapper_paths(wrapper, path, macro, collar, work)
            reached = set()
            for pin, found in paths:
                pins += 1
                if not found:
                    problems.append("%s %s: no functional input reaches it" % (wrapper, pin))
                for source, counts in found.items():
                    reached.add(source)
                    depths |= counts
                    if counts != {1}:
                        problems.append("%s %s: %s passes %s cells" % (wrapper, pin, source,
                                                                       " or ".join(map(str, sorted(counts)))))
            details.append("%s (%s): %d macro input bits from %d functional input bits"
                           % (wrapper, macro, len(paths), len(reached)))
        if not pins:
            raise Unmeasured("no macro input pin found in the wrappers")
    except (Unmeasured, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        report.unmeasured(key, limit, error)
        return
    if args.collar:
        details.append("collar read from %s" % os.path.relpath(collar, ROOT))

    # The layout half is reported, not judged: the collar gate merges with
    # the logic ahead of it once the engine is synthesized whole.
    try:
        dump = engine.need()
        layout_pins = dump["sram_pins"]
        if not layout_pins:
            raise Unmeasured("no SRAM input pin in %s" % engine.label())
        unconnected = [p for p in layout_pins if p[3] < 0]
        shortest = [p[2] for p in layout_pins if p[3] >= 0]
        longest = [p[3] for p in layout_pins if p[3] >= 0]
        histogram = ", ".join("%d: %d" % (depth, longest.count(depth)) for depth in sorted(set(longest)))
        details.append("layout, reported only: cells from each of %d SRAM input pins back to a register or port "
                       "in %s, shortest %d to %d, longest %d to %d; pins by longest %s"
                       % (len(layout_pins), engine.label(), min(shortest), max(shortest), min(longest),
                          max(longest), histogram))
        if unconnected:
            problems.append("layout: %d SRAM input pins unconnected" % len(unconnected))
    except Unmeasured as error:
        problems.append("layout half not measured: %s" % error)

    value = "-" if not depths else "%d" % max(depths) if len(depths) == 1 else "%d..%d" % (min(depths), max(depths))
    report.result(key, value, limit, not problems, details, problems)


# ----------------------------------------------------------------------------
# Channels and pin edges
# ----------------------------------------------------------------------------
def engine_rows(top):
    dump = top.need()
    engines = [m for m in dump["macros"] if m["master"] == "cdec_engine"]
    if not engines:
        raise Unmeasured("no cdec_engine instance in %s" % top.label())
    middle = (dump["die"][1] + dump["die"][3]) / 2.0
    south = sorted((m for m in engines if (m["box"][1] + m["box"][3]) / 2.0 < middle), key=lambda m: m["box"][0])
    north = sorted((m for m in engines if (m["box"][1] + m["box"][3]) / 2.0 >= middle), key=lambda m: m["box"][0])
    return north, south


def check_channels(report, top):
    key, limit = "channel_width", "<=%.0fum" % CHANNEL_MAX_UM
    try:
        north, south = engine_rows(top)
        um = 1.0 / top.dump["dbu"]
        widths = []
        for row in (north, south):
            for west, east in zip(row, row[1:]):
                widths.append(((east["box"][0] - west["box"][2]) * um, plain(west["name"]), plain(east["name"])))
        if not widths:
            raise Unmeasured("no two engines side by side in %s" % top.label())
    except Unmeasured as error:
        report.unmeasured(key, limit, error)
        return
    widest = max(widths)
    overlaps = [w for w in widths if w[0] < 0]
    details = ["%d channels of %s um between engines in a row; the spine is a logic channel and is not counted"
               % (len(widths), ", ".join(sorted({"%.2f" % w[0] for w in widths}))),
               "widest between %s and %s; read %s" % (widest[1], widest[2], top.label())]
    details += ["%s overlaps %s" % (w[1], w[2]) for w in overlaps]
    report.result(key, "%.2fum" % widest[0], limit, widest[0] <= CHANNEL_MAX_UM and not overlaps, details)


def port_prefixes():
    with open(os.path.join(ROOT, "signoff", "cdec_top.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    prefixes = set()
    for entry in limits.get("timing", {}).get("port", []):
        for name in entry.get("name", []):
            if name != "*":
                prefixes.add(name.rstrip("*"))
    if not prefixes:
        raise Unmeasured("the locked limits name no port prefix")
    return prefixes


def touches(box, edge, outline):
    x1, y1, x2, y2 = box
    return {"west": x1 <= outline[0], "east": x2 >= outline[2],
            "south": y1 <= outline[1], "north": y2 >= outline[3]}[edge]


def check_pin_edges(report, engine, top):
    key, limit = "pin_edges", "0"
    problems, details = [], []
    try:
        prefixes = port_prefixes()
        unplanned = sorted(prefixes - set(PORT_EDGES))
        if unplanned:
            raise Unmeasured("the limits name ports %s, which the plan places on no edge" % unplanned)
        dump = top.need()
        die = dump["die"]
        counted = {}
        for port in dump["ports"]:
            if not port["signal"]:
                continue
            name = port["name"]
            edge = SINGLE_PORTS.get(name)
            for prefix in prefixes:
                if name.startswith(prefix):
                    edge = PORT_EDGES[prefix]
            if edge is None:
                problems.append("top port %s has no planned edge" % name)
                continue
            boxes = [shape[1:] for shape in port["shapes"]]
            sides = {side for side in ("west", "east", "south", "north") for b in boxes if touches(b, side, die)}
            if sides != {edge}:
                problems.append("top port %s on %s, not %s" % (name, ",".join(sorted(sides)) or "no edge", edge))
            counted[edge] = counted.get(edge, 0) + 1
        details.append("top ports: %s; prefixes %s from the locked limits"
                       % (", ".join("%d on the %s edge" % (n, e) for e, n in sorted(counted.items())),
                          " ".join(sorted(prefixes))))

        # Engine pins face the spine in both rows, whatever the orientation.
        north, south = engine_rows(top)
        engine_pins = 0
        for row, spine_side in ((north, 1), (south, 3)):
            for inst in row:
                edge = inst["box"][spine_side]
                for pin, layers, box in inst["pins"]:
                    engine_pins += 1
                    layer_set = set(layers.split(",")) if layers else set()
                    on_edge = box[spine_side] == edge
                    if not on_edge or not layer_set or not layer_set <= ENGINE_PIN_LAYERS:
                        problems.append("%s/%s on %s %s the spine edge"
                                        % (plain(inst["name"]), pin, layers or "no layer", "at" if on_edge else "off"))
        details.append("%d engine pins in %d instances on their spine edge, on M3 or M5; read %s"
                       % (engine_pins, len(north) + len(south), top.label()))
    except (Unmeasured, OSError, ValueError) as error:
        report.unmeasured(key, limit, error)
        return

    # The engine's own database has every pin on its north edge.
    try:
        dump = engine.need()
        pins = [p for p in dump["ports"] if p["signal"]]
        for port in pins:
            boxes = [shape[1:] for shape in port["shapes"]]
            layers = {shape[0] for shape in port["shapes"]}
            sides = {side for side in ("west", "east", "south", "north") for b in boxes if touches(b, side, dump["die"])}
            if sides != {"north"} or not layers or not layers <= ENGINE_PIN_LAYERS:
                problems.append("engine port %s on %s %s" % (port["name"], ",".join(sorted(sides)) or "no edge",
                                                              ",".join(sorted(layers)) or "no layer"))
        details.append("%d engine ports on the north edge in %s" % (len(pins), engine.label()))
    except Unmeasured as error:
        problems.append("engine database not read: %s" % error)

    report.result(key, "%d" % len(problems), limit, not problems, details, problems)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Targets of cdec_engine and cdec_top that signoff does not measure.")
    parser.add_argument("--engine-db", help="engine database (default build/engine/cdec_engine.odb)")
    parser.add_argument("--top-db", help="top database (default build/top/cdec_top.odb)")
    parser.add_argument("--stage", help="stage read where a final database is absent: latest, or a name such as 8_cts")
    parser.add_argument("--engine-spef", help="engine parasitics (default: the final one; estimated for a stage)")
    parser.add_argument("--top-spef", help="top parasitics (default: the final one; estimated for a stage)")
    parser.add_argument("--engine-views", default=os.path.join(ROOT, "build", "engine"),
                        help="folder of the engine LEF and Liberty models read by the top")
    parser.add_argument("--engine-chains", help="engine chain file (default build/engine/scan_chains.txt)")
    parser.add_argument("--top-chains", help="top chain file (default build/top/scan_chains_final.txt, the order of the final layout)")
    parser.add_argument("--engine-netlist", help="engine netlist (default build/engine/cdec_engine.v)")
    parser.add_argument("--top-netlist", help="top netlist (default build/top/cdec_top.v)")
    parser.add_argument("--collar", help="collar source read in place of rtl/engine/engine_bist_collar.sv")
    parser.add_argument("--only", help="comma-separated keys to check")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "targets"), help="folder for logs and dumps")
    parser.add_argument("--threads", type=int, default=4, help="openroad sessions at a time, one thread each")
    parser.add_argument("--report", help="file that receives the printed lines")
    args = parser.parse_args()

    keys = args.only.split(",") if args.only else list(KEYS)
    unknown = [k for k in keys if k not in KEYS]
    if unknown:
        parser.error("unknown keys %s" % unknown)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    args.engine_views = os.path.abspath(args.engine_views)
    wanted = set(keys)
    report = Report(args.report, wanted)

    engine, top = Level("engine", args), Level("top", args)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        list(pool.map(lambda level: read_dump(level, work), (engine, top)))
    report.emit("check_targets: engine %s, top %s" % (engine.label(), top.label()))

    if "utilization_engine" in wanted:
        check_utilization(report, engine, "utilization_engine", UTILIZATION_ENGINE_PCT)
    if "utilization_top" in wanted:
        check_utilization(report, top, "utilization_top", None)
    if wanted & {"clock_insertion_engine", "clock_skew_engine", "port_register_spread_engine"}:
        check_engine_clock(report, engine, work, args)
    if wanted & {"clock_insertion_top", "clock_skew_top"}:
        check_top_clock(report, top, work, args)
    if "slvt_share_engine" in wanted:
        check_slvt(report, engine, "slvt_share_engine")
    if "slvt_share_top" in wanted:
        check_slvt(report, top, "slvt_share_top")
    if "scan_balance" in wanted:
        check_scan(report, engine, top, args)
    if "sram_pin_test_gates" in wanted:
        check_sram_pins(report, engine, args, work)
    if "channel_width" in wanted:
        check_channels(report, top)
    if "pin_edges" in wanted:
        check_pin_edges(report, engine, top)

    report.emit("check_targets: %s, %d of %d keys failed"
                % ("FAIL" if report.failures else "PASS", report.failures, len(keys)))
    report.save()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
