#!/usr/bin/env python3
# ============================================================================
# four_state_sim.py : unknown control outputs after reset, Icarus
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import scan_shift_sim as cells

REPO = Path(__file__).resolve().parent.parent
PERIOD_NS = 1.25
RESET_CYCLES = 16
ENGINES = 6

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Inputs carry their idle value. Control outputs are the valid, ready,
# request, done and fail flags of the interface datasheet, and every other
# output is data, which may stay unknown until it is used.
ENGINE_PORTS = {
    "inputs": {
        "fetch_data":     (64, "0"),
        "fetch_valid":    (1,  "0"),
        "fetch_last":     (1,  "0"),
        "fetch_error":    (1,  "0"),
        "config_valid":   (1,  "0"),
        "config_address": (12, "0"),
        "config_data":    (32, "0"),
        "count_ready":    (1,  "1"),
        "coef_ready":     (1,  "1"),
        "bist_command":   (16, "0"),
        "test_mode":      (1,  "0"),
        "test_scan_en":   (1,  "0"),
        "test_scan_in":   (4,  "0"),
    },
    "control": {
        "fetch_request": 1,
        "config_done":   1,
        "count_valid":   1,
        "coef_valid":    1,
        "bist_fail":     11,
        "bist_done":     1,
    },
    "data": {
        "count_record":  72,
        "coef_data":     64,
        "test_scan_out": 4,
    },
}

TOP_PORTS = {
    "inputs": {
        "axi_arready":  (1,   "1"),
        "axi_rid":      (3,   "0"),
        "axi_rdata":    (256, "0"),
        "axi_rresp":    (2,   "0"),
        "axi_rlast":    (1,   "0"),
        "axi_rvalid":   (1,   "0"),
        "config_data":  (32,  "0"),
        "config_valid": (1,   "0"),
        "count_ready":  (1,   "1"),
        "coef_ready":   (ENGINES, "'1"),
        "test_mode":    (1,   "0"),
        "test_scan_en": (1,   "0"),
        "test_scan_in": (32,  "0"),
    },
    "control": {
        "axi_arvalid":  1,
        "axi_rready":   1,
        "config_ready": 1,
        "count_valid":  1,
        "coef_valid":   ENGINES,
    },
    "data": {
        "axi_arid":      3,
        "axi_araddr":    40,
        "axi_arlen":     8,
        "axi_arsize":    3,
        "axi_arburst":   2,
        "count_data":    128,
        "coef_data":     64 * ENGINES,
        "test_scan_out": 32,
    },
}

CASES = {
    "engine":     {"module": "cdec_engine", "ports": ENGINE_PORTS, "design": None},
    "top":        {"module": "cdec_top",    "ports": TOP_PORTS,    "design": None},
    "rtl-engine": {"module": "cdec_engine", "ports": ENGINE_PORTS, "design": "designs/cdec_engine.json"},
    "rtl-top":    {"module": "cdec_top",    "ports": TOP_PORTS,    "design": "designs/cdec_top.json"},
}


def fail(case, message):
    print(f"FOUR STATE FAIL {case}: {message}")
    sys.exit(1)


def rtl_ports(text, module):
    match = re.search(rf"^module\s+{module}\b(.*?)\);", text, re.S | re.M)
    if not match:
        return None
    found = re.findall(r"\b(input|output)\s+logic\s+(?:\[[^\]]+\]\s*)?(\w+)", match.group(1))
    return {name: (direction, None) for direction, name in found}


# The RTL gives widths as expressions of ENGINES, so only a netlist's widths
# are compared.
def check_ports(case, ports, found):
    expected = {"core_clk": ("input", 1), "core_rst_n": ("input", 1)}
    expected.update({name: ("input", width) for name, (width, _) in ports["inputs"].items()})
    expected.update({name: ("output", width) for name, width in {**ports["control"], **ports["data"]}.items()})
    if found is None:
        fail(case, "the design's port list could not be read")
    if set(found) != set(expected):
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        fail(case, f"ports differ from the list, missing {missing}, not listed {extra}")
    for name, (direction, width) in found.items():
        if direction != expected[name][0] or (width is not None and width != expected[name][1]):
            fail(case, f"port {name} is {direction} of {width} bits, listed as {expected[name][0]} "
                       f"of {expected[name][1]}")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def testbench(module, ports, cycles):
    lines = ["`timescale 1ns/1ps", "module four_state_tb;", ""]
    lines.append("  reg core_clk = 1'b0;")
    lines.append("  reg core_rst_n = 1'b0;")
    lines.append(f"  always #{PERIOD_NS / 2} core_clk = ~core_clk;")
    lines.append("")

    for name, (width, value) in ports["inputs"].items():
        lines.append(f"  reg [{width - 1}:0] {name} = {value};")
    outputs = {**ports["control"], **ports["data"]}
    for name, width in outputs.items():
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("")

    connections = [".core_clk(core_clk)", ".core_rst_n(core_rst_n)"] + \
        [f".{name}({name})" for name in list(ports["inputs"]) + list(outputs)]
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # One counter per control bit
    bits = [(name, bit) for name, width in ports["control"].items() for bit in range(width)]
    lines.append("  integer cycle = 0;")
    lines.append("  reg released = 1'b0;")
    lines.append(f"  integer unknown [0:{len(bits) - 1}];")
    lines.append(f"  integer first [0:{len(bits) - 1}];")
    lines.append(f"  integer high [0:{len(bits) - 1}];")
    lines.append("  integer index;")
    lines.append("  initial begin")
    lines.append(f"    for (index = 0; index < {len(bits)}; index = index + 1) begin")
    lines.append("      unknown[index] = 0;")
    lines.append("      first[index] = -1;")
    lines.append("      high[index] = 0;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # Outputs are sampled in the middle of every cycle after the release
    lines.append("  always @(negedge core_clk) if (released) begin")
    lines.append("    cycle = cycle + 1;")
    for index, (name, bit) in enumerate(bits):
        width = ports["control"][name]
        label = f"{name}[{bit}]" if width > 1 else name
        lines.append(f"    if ({name}[{bit}] === 1'b1) high[{index}] = high[{index}] + 1;")
        lines.append(f"    if ({name}[{bit}] !== 1'b0 && {name}[{bit}] !== 1'b1) begin")
        lines.append(f"      if (unknown[{index}] < 5) $display(\"UNKNOWN {label} cycle %0d value %b\", "
                     f"cycle, {name}[{bit}]);")
        lines.append(f"      unknown[{index}] = unknown[{index}] + 1;")
        lines.append(f"      if (first[{index}] < 0) first[{index}] = cycle;")
        lines.append("    end")
    lines.append("  end")
    lines.append("")

    lines.append("  initial begin")
    lines.append(f"    repeat ({RESET_CYCLES}) @(posedge core_clk);")
    lines.append("    #0.01 core_rst_n = 1'b1;")
    lines.append("    released = 1'b1;")
    lines.append(f"    wait (cycle == {cycles});")
    lines.append("    #0.01;")
    for index, (name, bit) in enumerate(bits):
        width = ports["control"][name]
        label = f"{name}[{bit}]" if width > 1 else name
        lines.append(f"    $display(\"OUTPUT {label} high %0d unknown %0d first %0d\", high[{index}], "
                     f"unknown[{index}], first[{index}]);")
    lines.append(f"    $display(\"CYCLES %0d\", cycle);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(bits)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def netlist_sources(case, args, work):
    netlists = [Path(args.engine)] if case == "engine" else [Path(args.top), Path(args.engine)]
    for netlist in netlists:
        if not netlist.is_file():
            fail(case, f"no netlist {netlist}")
    texts = [netlist.read_text() for netlist in netlists]
    module = CASES[case]["module"]
    if not re.search(rf"^module\s+{module}\b", texts[0], re.M):
        fail(case, f"{netlists[0]} has no module {module}")
    if case == "top" and not re.search(r"^module\s+cdec_engine\b", texts[1], re.M):
        fail(case, f"{netlists[1]} has no module cdec_engine")
    try:
        declared = cells.module_ports(texts[0], module)
        models = cells.icarus_models(work, cells.cell_types(texts))
    except SystemExit:
        fail(case, "the netlist could not be read or a cell has no model")
    found = {}
    for name, (direction, width) in declared.items():
        bounds = re.match(r"\[(\d+):(\d+)\]", width or "[0:0]")
        found[name] = (direction, abs(int(bounds.group(1)) - int(bounds.group(2))) + 1)
    return [str(n) for n in netlists] + [str(m) for m in models], found


# Icarus cannot elaborate the RTL's functions on packed arrays of structs, so
# Yosys elaborates the RTL through its slang reader and writes it out with
# processes only, no optimization. Its multiplexers propagate an unknown
# select as real gates do, where an Icarus if would take the else branch.
def rtl_sources(case, work):
    design = json.loads((REPO / CASES[case]["design"]).read_text())
    files = [REPO / name for name in design["files"]]
    for path in files:
        if not path.is_file():
            fail(case, f"no RTL file {path}")
    text = "\n".join(path.read_text() for path in files)
    module = CASES[case]["module"]

    macros = [name for name in design["macros"] if name != "cdec_engine"]
    libraries = sorted(cells.LIBERTY_DIR.glob("asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*"))[:1] + \
        [cells.LIBERTY_DIR / f"{name}.lib" for name in macros]
    elaborated = work / f"{module}_rtl.v"
    script = (f"read_liberty -lib {' '.join(map(str, libraries))}; read_slang {' '.join(map(str, files))}; "
              f"hierarchy -top {module}; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not elaborated.is_file():
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(case, "Yosys could not elaborate the RTL")

    elaborated_text = elaborated.read_text()
    try:
        used = {name for name in cells.cell_types([elaborated_text])
                if name in macros or re.match(r"\w+_ASAP7_75t_\w+$", name)}
        models = cells.icarus_models(work, used)
    except SystemExit:
        fail(case, "a cell or macro has no model")
    return [str(elaborated)] + [str(m) for m in models], rtl_ports(text, module)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the control outputs after reset")
    parser.add_argument("case", choices=sorted(CASES), help="netlist of one level, or the RTL")
    parser.add_argument("--engine", default="build/engine/cdec_engine.v", help="netlist of cdec_engine")
    parser.add_argument("--top", default="build/top/cdec_top.v", help="netlist of cdec_top")
    parser.add_argument("--cycles", type=int, default=300, help="cycles checked after the reset")
    parser.add_argument("--timeout", type=int, default=7200, help="limit of the simulation in seconds")
    parser.add_argument("--work", required=True, help="directory for the testbench and logs")
    args = parser.parse_args()

    case = args.case
    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    ports = CASES[case]["ports"]
    if CASES[case]["design"]:
        sources, found = rtl_sources(case, work)
    else:
        sources, found = netlist_sources(case, args, work)
    check_ports(case, ports, found)

    bench = work / "four_state_tb.v"
    text, bit_count = testbench(CASES[case]["module"], ports, args.cycles)
    bench.write_text(text)

    # Build and run
    compiled = work / "four_state.vvp"
    build = ["iverilog", "-g2012", "-o", str(compiled), "-s", "four_state_tb", str(bench)] + sources
    started = time.time()
    result = subprocess.run(build, capture_output=True, text=True)
    (work / "compile.log").write_text(" ".join(build) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail(case, "the design did not compile")
    compile_seconds = time.time() - started

    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(case, f"the simulation ran past {args.timeout} s")
    run_seconds = time.time() - started
    output = result.stdout + result.stderr
    (work / "simulation.log").write_text(output)
    print(f"{case}: wall time compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")

    # Verdict
    reports = re.findall(r"^OUTPUT (\S+) high (\d+) unknown (\d+) first (-?\d+)$", output, re.M)
    done = re.search(r"^CYCLES (\d+)$", output, re.M)
    if result.returncode != 0 or not done or len(reports) != bit_count:
        print(output[-3000:])
        fail(case, f"the simulation did not finish ({len(reports)} of {bit_count} outputs reported)")
    for line in re.findall(r"^UNKNOWN .*$", output, re.M):
        print(line)
    stray = [line for line in output.splitlines()
             if line.strip() and not re.match(r"(OUTPUT|UNKNOWN|CYCLES) |\S+: \$finish called at", line)]
    if stray:
        print("\n".join(stray[:20]))
        fail(case, f"{len(stray)} unexpected lines from the simulation, e.g. {stray[0][:120]}")

    print(f"{'output':<16} {'high':>6} {'unknown':>8} {'first':>6}")
    offending = []
    for name, high, unknown, first in reports:
        print(f"{name:<16} {high:>6} {unknown:>8} {first:>6}")
        if int(unknown):
            offending.append(f"{name} from cycle {first}")
    if offending:
        fail(case, f"{len(offending)} control outputs unknown after reset: {', '.join(offending)}")
    print(f"FOUR STATE PASS {case}: {bit_count} control outputs known for {done.group(1)} cycles after reset")


if __name__ == "__main__":
    main()
