#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : shift simulation through every stitched scan chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_DIR = PLATFORM / "verilog/stdcell"
LIBERTY_DIR = PLATFORM / "lib/NLDM"
MACRO_DIR = REPO / "rtl/macros"
SHIFT_PERIOD_NS = 5.0


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------
def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            in_pin = int(re.search(r"\[(\d+)\]", words[2]).group(1))
            out_pin = int(re.search(r"\[(\d+)\]", words[3]).group(1))
            chains.append({"name": words[1], "in": in_pin, "out": out_pin, "length": int(words[4])})
    if not chains:
        fail(f"no chain in {path}")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def module_ports(text, module):
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {module} not found in the netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def cell_types(texts):
    used = set()
    for text in texts:
        used.update(re.findall(r"^\s+([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M))
    defined = set()
    for text in texts:
        defined.update(re.findall(r"^module\s+(\w+)", text, re.M))
    return used - defined - {"module", "input", "output", "wire", "assign"}


def macro_models(used):
    return {macro.stem: macro for macro in sorted(MACRO_DIR.glob("*.sv")) if macro.stem in used}


# Taps, fill and decap have no function and get an empty module.
def empty_cells(work, stubs):
    portless = [name for name in stubs if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    missing = [name for name in stubs if name not in portless]
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")
    stub_file = work / "empty_cells.v"
    stub_file.write_text("".join(f"module {name} ();\nendmodule\n" for name in portless))
    return stub_file


# Icarus models for every Vt are made from the RVT files by renaming, and
# each flop output gets 10 ps of delay. Without it, a flop behind a clock
# gate sees its clock a few delta cycles late and takes the new value of its
# neighbour.
def icarus_models(work, used):
    models = []
    found = set()
    for source in sorted(CELL_DIR.glob("asap7sc7p5t_*_RVT_*.v")):
        text = source.read_text()
        if "_SEQ_" in source.name:
            text = re.sub(r"\bbuf\s*\((QN?),", r"buf #(0.01) (\1,", text)
        for vt in ("R", "L", "SL"):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            names = set(re.findall(r"^module\s+(\w+)", renamed, re.M))
            if names & used:
                target = work / f"{source.stem}_{vt}.v"
                target.write_text(renamed)
                models.append(target)
                found |= names
    macros = macro_models(used)
    models += macros.values()
    found |= set(macros)
    models.append(empty_cells(work, used - found))
    return models


# Verilator models come from the typical Liberty files through Yosys. Yosys
# leaves out the integrated clock gate, whose model is written here.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def verilator_models(work, used):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
            libraries += sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))[:1]
    cells = work / "liberty_cells.v"
    script = f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(map(str, libraries))}; write_verilog -noattr {cells}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not cells.is_file():
        print(result.stderr[-2000:])
        fail("Yosys could not read the Liberty files")
    found = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))

    gates = work / "clock_gates.v"
    gate_names = sorted(name for name in used - found if re.match(r"ICGx\d+_ASAP7_75t_", name))
    gates.write_text("".join(ICG_MODEL.format(name=name) for name in gate_names))
    found |= set(gate_names)

    macros = macro_models(used)
    found |= set(macros)
    return [cells, gates] + list(macros.values()) + [empty_cells(work, used - found)]


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def testbench(module, ports, chains, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    lines.append("  reg core_clk = 1'b0;")
    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} core_clk = ~core_clk;")
    lines.append("")

    connections = []
    for name, (direction, width) in ports.items():
        size = width or ""
        if direction == "input":
            if name == "core_clk":
                connections.append(f".{name}(core_clk)")
                continue
            lines.append(f"  reg {size} {name} = '0;")
        else:
            lines.append(f"  wire {size} {name};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {module} dut ({', '.join(connections)});")
    lines.append("")

    # Expected chain contents
    for chain in chains:
        lines.append(f"  reg [{chain['length'] - 1}:0] expect_{chain['name']} = '0;")
        lines.append(f"  integer errors_{chain['name']} = 0;")
        lines.append(f"  integer first_{chain['name']} = -1;")
    lines.append("  integer cycle = 0;")
    lines.append("  integer seed = 1;")
    lines.append("")

    lines.append("  always @(posedge core_clk) begin")
    lines.append("    cycle <= cycle + 1;")
    for chain in chains:
        length = chain["length"]
        shifted = f"{{expect_{chain['name']}[{length - 2}:0], test_scan_in[{chain['in']}]}}" if length > 1 \
            else f"test_scan_in[{chain['in']}]"
        lines.append(f"    expect_{chain['name']} <= {shifted};")
    lines.append("  end")
    lines.append("")

    # Every flop inverts (QN to SI), so the pattern comes out inverted after
    # an odd number of flops.
    lines.append("  always @(negedge core_clk) begin")
    for chain in chains:
        name = chain["name"]
        length = chain["length"]
        parity = length % 2
        lines.append(f"    if (cycle >= {length} && test_scan_out[{chain['out']}] !== "
                     f"(expect_{name}[{length - 1}] ^ 1'b{parity})) begin")
        lines.append(f"      errors_{name} = errors_{name} + 1;")
        lines.append(f"      if (first_{name} < 0) first_{name} = cycle;")
        lines.append("    end")
    lines.append(f"    test_scan_in <= {{$random(seed)}};")
    lines.append("  end")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    test_mode = 1'b1;")
    lines.append("    test_scan_en = 1'b1;")
    lines.append(f"    repeat ({cycles}) @(posedge core_clk);")
    lines.append("    @(negedge core_clk);")
    lines.append("    #1;")
    for chain in chains:
        name = chain["name"]
        lines.append(f"    $display(\"CHAIN {name} length {chain['length']} checked %0d errors %0d first %0d\", "
                     f"cycle - {chain['length']}, errors_{name}, first_{name});")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("netlist", help="netlist written from the stitched database")
    parser.add_argument("chains", help="chain file written by the stitch")
    parser.add_argument("--module", required=True, help="top module of the netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block inside it")
    parser.add_argument("--work", required=True, help="directory for the testbench and simulation")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus",
                        help="Icarus with the platform's cell models, or Verilator with Liberty models")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlists = [Path(args.netlist)] + [Path(block) for block in args.block]
    for netlist in netlists:
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
    texts = [netlist.read_text() for netlist in netlists]

    chains = read_chains(args.chains)
    ports = module_ports(texts[0], args.module)
    for port in ("test_scan_in", "test_scan_out", "test_scan_en", "test_mode", "core_clk"):
        if port not in ports:
            fail(f"{args.module} has no port {port}")

    # Shift long enough for every chain to be filled and then flushed once.
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 16
    used = cell_types(texts)
    bench = work / "scan_shift_tb.v"
    bench.write_text(testbench(args.module, ports, chains, cycles))

    sources = [str(bench)] + [str(n) for n in netlists]
    if args.simulator == "icarus":
        sources += [str(m) for m in icarus_models(work, used)]
        compiled = work / "scan_shift.vvp"
        build = ["iverilog", "-g2012", "-o", str(compiled)] + sources
        run = ["vvp", "-n", str(compiled)]
    else:
        sources += [str(m) for m in verilator_models(work, used)]
        build = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj_dir"), "-o", "scan_shift"] + sources
        run = [str(work / "obj_dir/scan_shift")]

    result = subprocess.run(build, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        fail("the netlist did not compile")

    result = subprocess.run(run, capture_output=True, text=True)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    reports = re.findall(r"^CHAIN (\S+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)", result.stdout, re.M)
    if len(reports) != len(chains):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        fail(f"{len(reports)} of {len(chains)} chains reported")

    failed = 0
    print(f"{'chain':>6} {'length':>7} {'checked':>8} {'errors':>7} {'first':>6}")
    for name, length, checked, errors, first in reports:
        print(f"{name:>6} {length:>7} {checked:>8} {errors:>7} {first:>6}")
        if int(errors) or int(checked) <= int(length):
            failed += 1
    if failed:
        fail(f"{failed} of {len(chains)} chains do not shift")
    print(f"SCAN PASS: {len(chains)} chains, {cycles} shift cycles")


if __name__ == "__main__":
    main()
