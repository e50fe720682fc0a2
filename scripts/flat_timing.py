#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of both levels, every mode and corner
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SESSION = REPO / "scripts/flat_timing.tcl"
TOP_SDC = REPO / "constraints/cdec_top.sdc"
FLAT_SDC = REPO / "constraints/flat/cdec_flat.sdc"

MODES = ("func", "bist", "shift")
CORNERS = ("SS", "TT", "FF")
VT_FLAVOURS = ("LVT", "RVT", "SLVT")
CELL_GROUPS = (("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"), ("SIMPLE", "211120.lib.gz"),
               ("INVBUF", "220122.lib.gz"), ("SEQ", "220123.lib"))
SRAM_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64")

# Netlists and parasitics of each source. {corner} is SS, TT or FF.
SOURCES = {
    "signoff": ("build/signoff/cdec_top/layout/final.v",
                "build/signoff/cdec_engine/layout/final.v",
                "build/signoff/cdec_top/parasitics/{corner}.spef",
                "build/signoff/cdec_engine/parasitics/{corner}.spef"),
    "flow":    ("build/top/cdec_top.v",
                "build/engine/cdec_engine.v",
                "build/top/cdec_top.spef",
                "build/engine/cdec_engine.spef"),
    "synth":   ("build/synth-top/cdec_top.v",
                "build/synth-engine/cdec_engine.v",
                "",
                ""),
}

# core_rst_n has no input delay and no hold check, only the one-period bound
# of the top constraints (section Reset). OpenSTA's check_setup lists such a
# port as missing its input delay, and the synchronizer's first stage as an
# unconstrained endpoint. These two are printed but not counted.
RESET_FINDINGS = (("set_input_delay", "core_rst_n"),
                  ("unconstrained endpoint", "u_reset_sync.sync_first*/D"))

PHYSICAL_ONLY = r"(TAPCELL|FILLER|DECAP)"

SUMMARY_KEYS = ("mode", "corner", "engines", "period_cut_ps", "setup_wns_ps", "setup_tns_ps",
                "setup_violations", "hold_wns_ps", "hold_tns_ps", "hold_violations")


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1,
# because the condition of its falling arc disables the default arc. Every
# register behind a clock gate would then lose its clock in shift mode. The
# sequential files are therefore read from a copy without that condition.
ICG_CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)";')


def corner_libraries(corner, out_dir):
    libraries = []
    patched = 0
    for vt in VT_FLAVOURS:
        for group, release in CELL_GROUPS:
            source = LIBERTY_DIR / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{release}"
            if not source.is_file():
                raise FileNotFoundError(source)
            if group != "SEQ":
                libraries.append(source)
                continue
            text, count = ICG_CONDITION.subn(r"\1", source.read_text())
            copy = out_dir / "liberty" / source.name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text(text)
            libraries.append(copy)
            patched += count
    if not patched:
        raise ValueError(f"no ICG falling-arc condition found in the {corner} sequential files")
    for master in SRAM_MASTERS:
        source = LIBERTY_DIR / f"{master}.lib"
        if not source.is_file():
            raise FileNotFoundError(source)
        libraries.append(source)
    return libraries


# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------
def run_session(mode, corner, inputs, libraries, args):
    folder = Path(args.out) / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.rpt"):
        stale.unlink()
    (folder / "summary.txt").unlink(missing_ok=True)

    top_netlist, engine_netlist, top_spef, engine_spef = inputs
    env = dict(os.environ,
               SIGNOFF_MODE=mode,
               FLAT_CORNER=corner,
               FLAT_OUT=str(folder.resolve()),
               FLAT_LIBS=" ".join(str(path) for path in libraries),
               FLAT_TOP_NETLIST=str(top_netlist),
               FLAT_ENGINE_NETLIST=str(engine_netlist),
               FLAT_TOP_SPEF=str(top_spef.format(corner=corner)) if top_spef else "",
               FLAT_ENGINE_SPEF=str(engine_spef.format(corner=corner)) if engine_spef else "",
               FLAT_TOP_SDC=str(TOP_SDC),
               FLAT_ENGINE_SDC=str(FLAT_SDC),
               FLAT_PERIOD_CUT=str(args.period_cut))
    command = [args.sta, "-no_init", "-exit", "-threads", "1", str(SESSION)]

    start = time.monotonic()
    memory = 0.0
    with open(folder / "session.log", "w") as log:
        try:
            process = subprocess.Popen(command, cwd=REPO, env=env, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            return folder, f"cannot start {args.sta}: {error}", 0.0, memory
        while True:
            pid, code, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                status = process.returncode = os.waitstatus_to_exitcode(code)
                memory = usage.ru_maxrss / 1e6
                break
            if time.monotonic() - start > args.timeout:
                process.kill()
                process.wait()
                status = "time-out"
                break
            time.sleep(1)
    wall = time.monotonic() - start
    return folder, status, wall, memory


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        raise ValueError("no summary.txt")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError("summary.txt is incomplete")
    values = dict(line.split(None, 1) for line in lines[:-1])
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise ValueError(f"summary.txt lacks {', '.join(missing)}")
    return values


# Whole misses count only drivers whose net has a load; the others are
# returned apart.
def read_annotation(folder):
    text = (folder / "annotation.rpt").read_text() if (folder / "annotation.rpt").is_file() else ""
    whole = re.search(r"^Found (\d+) unannotated drivers\.", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.", text, re.M)
    if not whole or not partial:
        raise ValueError("annotation.rpt could not be parsed")
    path = folder / "unannotated_loaded.rpt"
    text = path.read_text() if path.is_file() else ""
    loaded = re.search(r"^Found (\d+) unannotated drivers with loads\.", text, re.M)
    unloaded = re.search(r"^Found (\d+) unannotated drivers without loads\.", text, re.M)
    if not loaded or not unloaded:
        raise ValueError("unannotated_loaded.rpt could not be parsed")
    if int(loaded.group(1)) + int(unloaded.group(1)) != int(whole.group(1)):
        raise ValueError("unannotated_loaded.rpt does not add up to annotation.rpt")
    return int(loaded.group(1)), int(partial.group(1)), int(unloaded.group(1))


# Returns the findings that count and those set aside, as (warning, name).
def read_check_setup(folder):
    path = folder / "check_setup.rpt"
    if not path.is_file():
        raise ValueError("no check_setup.rpt")
    counted, aside = [], []
    warning, expected, listed = None, 0, 0
    for line in path.read_text().splitlines() + ["Warning: end"]:
        if not line.strip():
            continue
        if line.startswith("Warning:"):
            if warning is not None and listed != expected:
                raise ValueError(f"check_setup lists {listed} of {expected} for '{warning}'")
            if line == "Warning: end":
                break
            match = re.match(r"Warning: There (?:is|are) (\d+) (.+?)\.?$", line)
            if not match:
                raise ValueError(f"check_setup line not understood: {line}")
            expected, warning, listed = int(match.group(1)), match.group(2), 0
            continue
        if warning is None or not line.startswith(" "):
            raise ValueError(f"check_setup line not understood: {line}")
        name = line.strip()
        listed += 1
        reset = any(key in warning and fnmatch.fnmatchcase(name, pattern) for key, pattern in RESET_FINDINGS)
        (aside if reset else counted).append((warning, name))
    return counted, aside


def slack(values, key):
    if values[key] == "none":
        return None
    return float(values[key])


def judge(mode, corner, folder, status, wall, development):
    row = {"mode": mode, "corner": corner, "wall": wall}
    misses = []
    if development:
        misses.append("development inputs, not the final layouts with their parasitics")
    if status != 0:
        tail = (folder / "session.log").read_text(errors="replace").splitlines()[-5:]
        misses.append(f"session ended with {status}: " + " | ".join(tail))
        return row, misses

    # The netlists may name taps and fill, which have no Liberty. Any other
    # cell without a model would cut every path through it.
    log = (folder / "session.log").read_text(errors="replace")
    for module in sorted(set(re.findall(r"module (\S+) not found\. Creating black box", log))):
        if not re.match(PHYSICAL_ONLY, module):
            misses.append(f"no timing model for {module}")

    # A SPEF written from another netlist names nets or pins that this one
    # lacks, which the reader only warns about.
    spef_warnings = re.findall(r"^(?:Warning|Error).*\.spef.*$", log, re.M)
    if spef_warnings:
        misses.append(f"{len(spef_warnings)} SPEF warnings, first: {spef_warnings[0]}")

    try:
        values = read_summary(folder)
        row.update(values)
        for key in ("setup_wns_ps", "hold_wns_ps"):
            value = slack(values, key)
            if value is None:
                misses.append(f"{key}: no timed path")
            elif value < 0:
                misses.append(f"{key} {value:.1f}")
        for key in ("setup_tns_ps", "hold_tns_ps", "setup_violations", "hold_violations", "engines"):
            float(values[key])
    except ValueError as error:
        misses.append(f"summary: {error}")

    try:
        whole, partial, unloaded = read_annotation(folder)
        row["unannotated"] = f"{whole}/{partial}"
        row["unloaded"] = f"{unloaded}"
        if whole or partial:
            misses.append(f"{whole} loaded drivers unannotated and {partial} partly (unannotated_loaded.rpt)")
    except ValueError as error:
        misses.append(str(error))

    try:
        counted, aside = read_check_setup(folder)
        row["check_setup"] = f"{len(counted)}+{len(aside)}"
        for warning, name in counted[:5]:
            misses.append(f"check_setup: {warning}: {name}")
        if len(counted) > 5:
            misses.append(f"check_setup: {len(counted) - 5} more findings (check_setup.rpt)")
    except ValueError as error:
        misses.append(str(error))
    return row, misses


COLUMNS = (("mode", "mode", "{}"), ("corner", "corner", "{}"), ("setup WNS", "setup_wns_ps", "{}"),
           ("setup TNS", "setup_tns_ps", "{}"), ("setup viol", "setup_violations", "{}"),
           ("hold WNS", "hold_wns_ps", "{}"), ("hold TNS", "hold_tns_ps", "{}"),
           ("hold viol", "hold_violations", "{}"), ("unannotated", "unannotated", "{}"),
           ("no load", "unloaded", "{}"),
           ("check_setup", "check_setup", "{}"), ("wall s", "wall", "{:.0f}"), ("GB", "memory", "{:.1f}"))


def table(rows):
    cells = [[title for title, _, _ in COLUMNS]]
    for row in rows:
        cells.append([form.format(row[key]) if key in row else "-" for _, key, form in COLUMNS])
    widths = [max(len(line[index]) for line in cells) for index in range(len(COLUMNS))]
    return ["  ".join(cell.rjust(width) for cell, width in zip(line, widths)) for line in cells]


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Flat timing of cdec_top with every cdec_engine copy")
    parser.add_argument("--source", choices=SOURCES, default="signoff",
                        help="signoff: a whole sign-off run; flow: the flow's final files; "
                             "synth: synthesized netlists without parasitics, for development only")
    parser.add_argument("--top-netlist", help="top netlist, in place of the source's")
    parser.add_argument("--engine-netlist", help="engine netlist, in place of the source's")
    parser.add_argument("--top-spef", help="top SPEF, {corner} for SS, TT or FF")
    parser.add_argument("--engine-spef", help="engine SPEF, read once for every engine instance")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, choices=range(1, 5), default=2,
                        help="sessions at once; each holds about 4.5 GB")
    parser.add_argument("--period-cut", type=float, default=0.0, help="ps taken off every clock period")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", default="build/flat")
    args = parser.parse_args()

    os.chdir(REPO)
    defaults = SOURCES[args.source]
    inputs = [args.top_netlist or defaults[0], args.engine_netlist or defaults[1],
              defaults[2] if args.top_spef is None else args.top_spef,
              defaults[3] if args.engine_spef is None else args.engine_spef]
    modes = [mode for mode in args.modes.split(",") if mode]
    corners = [corner for corner in args.corners.split(",") if corner]
    development = args.source == "synth" or not inputs[2] or not inputs[3]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    misses = []
    unknown = [name for name in modes if name not in MODES] + [name for name in corners if name not in CORNERS]
    if unknown:
        misses.append(f"unknown mode or corner {', '.join(unknown)}")

    # Files and libraries
    runnable = []
    libraries = {}
    for corner in [name for name in corners if name in CORNERS]:
        needed = [inputs[0], inputs[1]] + [path.format(corner=corner) for path in inputs[2:] if path]
        absent = [path for path in needed if not Path(path).is_file()]
        for path in absent:
            misses.append(f"{corner}: no file {path}")
        try:
            libraries[corner] = corner_libraries(corner, out)
        except (OSError, ValueError) as error:
            misses.append(f"{corner}: Liberty: {error}")
            continue
        if not absent:
            runnable += [(mode, corner) for mode in modes if mode in MODES]

    # Sessions
    rows = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(mode, corner, pool.submit(run_session, mode, corner, inputs, libraries[corner], args))
                   for mode, corner in runnable]
        for mode, corner, future in futures:
            try:
                folder, status, wall, memory = future.result()
                row, found = judge(mode, corner, folder, status, wall, development)
                row["memory"] = memory
            except Exception as error:
                row, found = {"mode": mode, "corner": corner}, [f"runner: {error!r}"]
            rows.append(row)
            misses += [f"{mode} {corner}: {miss}" for miss in found]
            print(f"flat: {mode} {corner} done in {row.get('wall', 0):.0f} s, {len(found)} misses", flush=True)
    if not rows:
        misses.append("no session ran")

    # Summary
    lines = ["# generated by scripts/flat_timing.py", "#",
             f"# top netlist     {inputs[0]}",
             f"# engine netlist  {inputs[1]}",
             f"# top SPEF        {inputs[2] or 'none'}",
             f"# engine SPEF     {inputs[3] or 'none'}",
             f"# period cut      {args.period_cut:g} ps",
             "# slack in ps; unannotated is whole/partial drivers with loads, no load counts drivers without; check_setup is counted+reset findings", ""]
    lines += table(rows) + [""]
    lines += [f"miss: {miss}" for miss in misses]
    verdict = f"FLAT TIMING FAIL ({len(misses)} misses)" if misses else "FLAT TIMING PASS"
    lines.append(verdict)
    (out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[8:]))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
