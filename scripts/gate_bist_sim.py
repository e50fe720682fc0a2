#!/usr/bin/env python3
# ============================================================================
# gate_bist_sim.py : memory BIST run on the netlists of both levels
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

import scan_shift_sim as cells

REPO = Path(__file__).resolve().parent.parent
MACRO_NAMES = ["prob", "scan", "pareto", "count0", "count1", "count2", "count3", "count4",
               "above_nz", "token0", "token1"]
MACRO_MODULES = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]
MAP_BITS = 88
BIST_LIMIT = 40000

# The bist testbench sends BIST_START from reset. The case testbench is the
# top testbench with its bist case, which decodes tiles before and after
# the run, wrapped with a monitor of the BIST record.
TESTBENCHES = {
    "bist": {"top": "gate_bist_tb", "files": ["tb/gate/gate_bist_tb.sv"]},
    "case": {"top": "gate_case_tb",
             "files": ["tb/bench_pkg.sv", "tb/axi_read_slave.sv", "tb/cdec_top_tb.sv", "tb/gate/gate_case_tb.sv"]},
}


def fail(message):
    print(f"GATE BIST FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------
def instances(text, modules):
    return re.findall(rf"^\s+({'|'.join(modules)})\s+(\\?\S+)\s*\(", text, re.M)


def check_netlists(top_text, engine_text):
    top_modules = re.findall(r"^module\s+(\w+)", top_text, re.M)
    engine_modules = re.findall(r"^module\s+(\w+)", engine_text, re.M)
    if "cdec_top" not in top_modules:
        fail("the top netlist has no module cdec_top")
    if "cdec_engine" in top_modules:
        fail("the top netlist defines its own cdec_engine")
    if "cdec_engine" not in engine_modules:
        fail("the engine netlist has no module cdec_engine")

    engines = instances(top_text, ["cdec_engine"])
    macros = instances(engine_text, MACRO_MODULES)
    if not engines:
        fail("the top netlist places no cdec_engine")
    if len(macros) != len(MACRO_NAMES):
        fail(f"the engine netlist holds {len(macros)} macros, not {len(MACRO_NAMES)}")
    return len(engines), len(engines) * len(macros)


# A replacement takes the place of the project's model of the same module,
# e.g. a copy with a stuck data bit.
def replace_models(models, replacements):
    for replacement in replacements:
        path = Path(replacement)
        if not path.is_file():
            fail(f"no model {path}")
        names = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
        matched = [model for model in models if Path(model).stem in names]
        if not matched:
            fail(f"{path} replaces no model of the netlists")
        for model in matched:
            models[models.index(model)] = path.absolute()
            print(f"model {Path(model).stem} taken from {path}")
    return models


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The map is the pass bit and the 88 fail bits, most significant first, as
# the testbench prints them in binary. A bit other than 0 or 1 is unknown.
def map_macros(bits, engines):
    named = {"1": [], "unknown": []}
    for bit, value in enumerate(reversed(bits[1:])):
        if value == "0":
            continue
        engine, macro = divmod(bit, len(MACRO_NAMES))
        where = f"engine {engine} {MACRO_NAMES[macro]}"
        if engine >= engines:
            where += " (engine not built)"
        named["1" if value == "1" else "unknown"].append(where)
    return named


def listed(names):
    return ", ".join(names[:6]) + (", ..." if len(names) > 6 else "")


def judge(testbench, output, engines):
    for line in output.splitlines():
        if re.match(r"(BENCH FAIL|%Error|ERROR|BIST|RECORD|UNKNOWN|TIMEOUT)", line):
            print(f"  {line}")
    for word in ("UNKNOWN", "TIMEOUT", "RECORD"):
        found = re.search(rf"^{word} .*$", output, re.M)
        if found:
            return found.group(0), None

    records = re.findall(r"^BIST RECORD (\S+) cycle (\d+)$", output, re.M)
    if len(records) != 1:
        return f"{len(records)} BIST records seen, expected 1", None
    text = records[0][0]
    if re.fullmatch(r"[0-9a-fA-F]{32}", text) and int(text, 16) >> 124 != 4:
        return f"record {text} is not a BIST record", None

    # The case testbench prints no binary map, so it is made from the hex
    bits = re.search(r"^BIST MAP ([01xXzZ]{89})$", output, re.M)
    if bits:
        bits = bits.group(1).lower()
    elif re.fullmatch(r"[0-9a-fA-F]{32}", text):
        bits = format(int(text, 16) & ((1 << (MAP_BITS + 1)) - 1), f"0{MAP_BITS + 1}b")
    else:
        return f"unknown bits in the BIST record {text}", None
    named = map_macros(bits, engines)
    for name in named["1"]:
        print(f"  failed: {name}")
    for name in named["unknown"]:
        print(f"  unknown: {name}")
    if named["unknown"] or bits[0] not in "01" or not re.fullmatch(r"[0-9a-fA-F]{32}", text):
        return (f"unknown bits in the BIST record {text}, pass bit {bits[0]}, "
                f"macros={len(named['unknown'])} unknown ({listed(named['unknown'])})"), None
    if named["1"] or bits[0] != "1":
        return f"pass bit {bits[0]}, macros={len(named['1'])} failed ({listed(named['1'])})", None

    if testbench == "bist":
        cycles = re.search(r"^BIST CYCLES (\d+)$", output, re.M)
    else:
        if "BENCH FAIL" in output or not re.search(r"^BENCH PASS$", output, re.M):
            return "the testbench did not pass", None
        cycles = re.search(r"^BIST record after (\d+) cycles", output, re.M)
    if re.search(r"^(%Error|ERROR)", output, re.M):
        return "the simulator reported an error", None
    if not cycles:
        return "no BIST time measured", None
    return None, int(cycles.group(1))


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Gate-level memory BIST run of cdec_top")
    parser.add_argument("--top", default="build/top/cdec_top.v", help="netlist of cdec_top")
    parser.add_argument("--engine", default="build/engine/cdec_engine.v", help="netlist of cdec_engine")
    parser.add_argument("--testbench", choices=sorted(TESTBENCHES), default="bist",
                        help="BIST run from reset, or the top testbench with a case")
    parser.add_argument("--case", default="tests/cases/top/bist", help="case folder of the top testbench")
    parser.add_argument("--simulator", choices=("icarus", "verilator"),
                        help="four-state Icarus (default for bist), or Verilator from random power-up "
                             "states (default for case)")
    parser.add_argument("--model", action="append", default=[],
                        help="SRAM model that replaces the one of the same module name")
    parser.add_argument("--seeds", default="1,2,3", help="Verilator seeds of the power-up state, one run each")
    parser.add_argument("--timeout", type=int, default=7200, help="limit of each simulation in seconds")
    parser.add_argument("--work", default="build/verify/gate_bist", help="directory for the build and logs")
    args = parser.parse_args()
    if args.simulator is None:
        args.simulator = "icarus" if args.testbench == "bist" else "verilator"
    if args.simulator == "icarus" and args.testbench == "case":
        fail("the top testbench needs Verilator")

    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.top), Path(args.engine)]
    for netlist in netlists:
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
    case = Path(args.case).absolute()
    if args.testbench == "case" and not (case / "program.hex").is_file():
        fail(f"no test case in {case}")
    texts = [netlist.read_text() for netlist in netlists]
    engines, macros = check_netlists(*texts)
    print(f"netlists: {netlists[0]} with {engines} engines, {netlists[1]}, {macros} macros")

    # Models
    try:
        if args.simulator == "verilator":
            models = cells.verilator_models(work, cells.cell_types(texts))
        else:
            models = cells.icarus_models(work, cells.cell_types(texts))
    except SystemExit:
        fail("the cell models could not be built")
    models = replace_models(models, args.model)

    # Build
    testbench = TESTBENCHES[args.testbench]
    sources = [str(REPO / name) for name in testbench["files"]] + [str(n.absolute()) for n in netlists] + \
        [str(m) for m in models]
    if args.simulator == "verilator":
        build = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                 "--top-module", testbench["top"], "--Mdir", str(work / "obj"), "-o", "gate_bist"] + sources
        command = [str(work / "obj/gate_bist")]
    else:
        build = ["iverilog", "-g2012", "-s", testbench["top"], "-o", str(work / "gate_bist.vvp")] + sources
        command = ["vvp", "-n", str(work / "gate_bist.vvp")]
    started = time.time()
    result = subprocess.run(build, capture_output=True, text=True)
    (work / "compile.log").write_text(" ".join(build) + "\n" + result.stdout + result.stderr)
    print(f"build: {args.simulator}, {time.time() - started:.0f} s")
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail("the netlists did not compile")

    # Runs
    # Verilator has two states, so no unknown can reach the record. Each of
    # its runs starts the flops and memories from other random values
    # instead, and Icarus runs once with every flop unknown.
    runs = {}
    if args.simulator == "verilator":
        for seed in [int(word) for word in args.seeds.split(",")]:
            runs[f"seed{seed}"] = command + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        runs["x"] = command
    if args.testbench == "case":
        runs = {name: run + [f"+case={case.name}", f"+case_path={case}", "+period_ns=1.25"]
                for name, run in runs.items()}

    figures = []
    for name, run in runs.items():
        log = work / f"simulation_{name}.log"
        started = time.time()
        try:
            result = subprocess.run(run, capture_output=True, text=True, cwd=REPO, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"run {name}: the simulation ran past {args.timeout} s")
        output = result.stdout + result.stderr
        log.write_text(" ".join(run) + "\n" + output)
        print(f"run {name}: {time.time() - started:.0f} s, log {log}")
        problem, cycles = judge(args.testbench, output, engines)
        if problem is None and result.returncode != 0:
            problem = f"the simulation exited with {result.returncode}"
        if problem:
            fail(f"run {name}: {problem}")
        figures.append(cycles)

    bist_cycles = max(figures)
    print(f"FIGURE bist_cycles {bist_cycles}")
    if bist_cycles >= BIST_LIMIT:
        fail(f"cycles={bist_cycles}, limit {BIST_LIMIT}")
    print(f"GATE BIST PASS cycles={bist_cycles} macros={macros}")


if __name__ == "__main__":
    main()
