#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a level's gate netlist
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Every flop gets this clock-to-output delay (in ns) and every other cell
# none. A clock gate or clock buffer adds delta cycles but no time, and
# without the delay a flop behind one could take its neighbour's new value.
CLOCK_TO_OUTPUT = "0.02"


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    if not path.is_file():
        raise Failure(f"no chain file {path}")
    chains = {}
    current = None
    header = re.compile(r"chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = header.fullmatch(line)
        flop = re.fullmatch(r"  (\S+)", line)
        if match:
            bit, clock, scan_in, scan_out, length = match.groups()
            if not bit == scan_in == scan_out:
                raise Failure(f"{path}:{number}: chain {bit} on scan_in[{scan_in}] and scan_out[{scan_out}]")
            if int(bit) in chains:
                raise Failure(f"{path}:{number}: chain {bit} listed twice")
            current = {"bit": int(bit), "clock": clock, "length": int(length), "flops": []}
            chains[int(bit)] = current
        elif flop and current is not None:
            current["flops"].append(flop.group(1))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")

    if not chains:
        raise Failure(f"{path}: no chain")
    seen = set()
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"{path}: chain {chain['bit']} gives length {chain['length']} "
                          f"but lists {len(chain['flops'])} flops")
        repeated = seen.intersection(chain["flops"])
        if repeated:
            raise Failure(f"{path}: {sorted(repeated)[0]} is in two chains")
        seen.update(chain["flops"])
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    modules = {}
    module = None
    text = path.read_text()
    statements = re.sub(r"//[^\n]*", "", text).split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            module = None
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            name = re.match(r"\s*module\s+(\S+?)\s*[(#]", statement)
            if not name:
                raise Failure(f"{path}: unparsed module header")
            module = {"ports": [], "instances": {}}
            modules[name.group(1)] = module
            continue
        if module is None:
            raise Failure(f"{path}: statement outside a module: {' '.join(words)[:80]}")
        if words[0] in ("input", "output", "inout"):
            port = re.fullmatch(r"\s*(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.+?)\s*",
                                statement, re.S)
            if not port:
                raise Failure(f"{path}: unparsed port declaration: {statement.strip()[:80]}")
            direction, high, low, names = port.groups()
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                module["ports"].append((name.strip(), direction, width))
        elif words[0] in KEYWORDS:
            continue
        else:
            instance = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                statement, re.S)
            if not instance:
                raise Failure(f"{path}: unparsed statement: {statement.strip()[:80]}")
            module["instances"][instance.group(2).replace("\\", "")] = instance.group(1)
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


def write_netlist(odb, netlist, edit, log):
    if not odb.is_file():
        raise Failure(f"no database {odb}")
    environment = dict(os.environ, SCAN_SHIFT_ODB=str(odb), SCAN_SHIFT_NETLIST=str(netlist),
                       SCAN_SHIFT_EDIT=str(edit) if edit else "")
    netlist.unlink(missing_ok=True)
    with open(log, "w") as output:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-threads", "1", "-exit",
                                 str(REPO / "scripts/scan_shift_netlist.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file() or "[ERROR" in log.read_text():
        raise Failure(f"netlist from {odb} failed, see {log}")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def kit_models():
    modules = {}
    primitives = {}
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        raise Failure(f"no cell models in {KIT_MODELS}")
    for path in files:
        block = None
        for line in path.read_text().splitlines():
            start = re.match(r"(module|primitive)\s+(\w+)", line)
            if start and block is None:
                block = [start.group(1), start.group(2), []]
            if block is not None:
                block[2].append(line)
                if line.strip() == "end" + block[0]:
                    target = modules if block[0] == "module" else primitives
                    target.setdefault(block[1], "\n".join(block[2]))
                    block = None
    return modules, primitives


def write_cell_models(masters, path):
    modules, primitives = kit_models()
    text = ["`timescale 1ns/10ps", ""]
    text += list(primitives.values())
    for master in sorted(masters):
        name = CELL_NAME.match(master)
        if not name or f"{name.group(1)}_ASAP7_75t_R" not in modules:
            raise Failure(f"no model for cell {master}")
        model = modules[f"{name.group(1)}_ASAP7_75t_R"].replace(f"{name.group(1)}_ASAP7_75t_R", master, 1)
        if re.match(r"(DFF|SDF)", master):
            model, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                   rf"buf #({CLOCK_TO_OUTPUT}) (\1, \2);", model)
            if count != 1:
                raise Failure(f"flop model {master} has no single output buffer")
        text.append(model)
    path.write_text("\n\n".join(text) + "\n")


# ----------------------------------------------------------------------------
# Testbench wrapper
# ----------------------------------------------------------------------------

def write_wrapper(level, ports, width, path):
    connections = []
    for name, direction, port_width in ports:
        if name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            signal = name
        elif direction == "input" and re.fullmatch(r"clk_\w+", name):
            signal = "clk"
        elif direction == "input" and re.fullmatch(r"rst_\w+_n", name):
            signal = "rst_n"
        elif direction == "input":
            signal = f"{port_width}'d0"
        else:
            signal = ""
        connections.append(f"    .{name} ({signal})")
    path.write_text(
        f"// generated by scripts/scan_shift.py for {level}\n"
        f"module scan_shift_dut #(parameter int WIDTH = {width}) (\n"
        "  input  logic             clk,\n"
        "  input  logic             rst_n,\n"
        "  input  logic             scan_en,\n"
        "  input  logic             test_mode,\n"
        "  input  logic [WIDTH-1:0] scan_in,\n"
        "  output wire  [WIDTH-1:0] scan_out\n"
        ");\n\n"
        f"  {level} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def netlist_of(source, name, out, edit=None):
    if source.suffix == ".odb":
        netlist = out / f"{name}.v"
        write_netlist(source, netlist, edit, out / f"{name}_netlist.log")
        return netlist
    if edit:
        raise Failure("an edit needs a database, not a netlist")
    return source


def check_flops(chains, instances, where):
    for chain in chains.values():
        for flop in chain["flops"]:
            master = instances.get(flop.replace("\\", ""))
            if master is None:
                raise Failure(f"{where}: chain {chain['bit']} flop {flop} is not in the netlist")
            if not master.startswith("SDF"):
                raise Failure(f"{where}: chain {chain['bit']} flop {flop} is a {master}")


def run(arguments):
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("scan_shift.vvp", "scan_shift.log", "chains.txt", "cells.v", "scan_shift_dut.sv"):
        (out / stale).unlink(missing_ok=True)

    # netlists and chains
    netlist = netlist_of(arguments.netlist, arguments.level, out, arguments.edit)
    modules = read_netlist(netlist)
    if arguments.level not in modules:
        raise Failure(f"{netlist} has no module {arguments.level}")
    level = modules[arguments.level]
    chains = read_chains(arguments.chains)
    check_flops(chains, level["instances"], arguments.level)

    sources = [netlist]
    table = [(bit, chain["length"], chain["clock"], arguments.level) for bit, chain in chains.items()]
    if arguments.block:
        block_name, block_source, block_chain_file = arguments.block
        block_netlist = netlist_of(Path(block_source), block_name, out)
        block_modules = read_netlist(block_netlist)
        if block_name not in block_modules:
            raise Failure(f"{block_netlist} has no module {block_name}")
        block_chains = read_chains(Path(block_chain_file))
        check_flops(block_chains, block_modules[block_name]["instances"], block_name)
        modules.update(block_modules)
        sources.append(block_netlist)

        # copy P's chain c sits on bit P * chains + c of the level
        copies = sorted(name for name, master in level["instances"].items() if master == block_name)
        if not copies:
            raise Failure(f"{arguments.level} has no instance of {block_name}")
        for copy in copies:
            index = re.search(r"(\d+)$", copy)
            if not index:
                raise Failure(f"instance {copy} of {block_name} has no number")
            for bit, chain in block_chains.items():
                table.append((int(index.group(1)) * len(block_chains) + bit, chain["length"], chain["clock"],
                              f"{copy}[{bit}]"))

    ports = {name: (direction, width) for name, direction, width in level["ports"]}
    if "scan_in" not in ports or "scan_out" not in ports or ports["scan_in"][1] != ports["scan_out"][1]:
        raise Failure(f"{arguments.level} has no scan_in and scan_out of one width")
    width = ports["scan_in"][1]
    bits = sorted(entry[0] for entry in table)
    if bits != list(range(width)):
        raise Failure(f"chains on bits {bits} do not cover scan_out[{width - 1}:0] once each")

    # models, wrapper and table
    masters = set()
    for module in modules.values():
        masters.update(module["instances"].values())
    models = [Path(path) for path in arguments.models]
    for path in models:
        if not path.is_file():
            raise Failure(f"no model {path}")
        masters -= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    masters -= set(modules)
    write_cell_models(masters, out / "cells.v")
    write_wrapper(arguments.level, level["ports"], width, out / "scan_shift_dut.sv")
    (out / "chains.txt").write_text("".join(f"{bit} {length} {clock} {source}\n"
                                            for bit, length, clock, source in sorted(table)))

    # compile
    longest = max(entry[1] for entry in table)
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.WIDTH={width}", f"-Pscan_shift_tb.MAX_CYCLES={2 * longest + 64}",
               str(out / "cells.v"), *map(str, models), *map(str, sources),
               str(out / "scan_shift_dut.sv"), str(REPO / "tb/scan_shift_tb.sv")]
    with open(compile_log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or compile_log.read_text().strip():
        print(compile_log.read_text()[-3000:])
        raise Failure(f"compile failed or warned, see {compile_log}")

    # shift
    log = out / "scan_shift.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp"), f"+chains={out / 'chains.txt'}"],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation ran past {arguments.timeout} s")
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("scan_shift:", "SCAN SHIFT")):
            print(line)
    passed = [line for line in lines if re.match(r"scan_shift: chain +\d+ .* pass$", line)]
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT")]
    if result.returncode != 0 or any(re.search(r"(?i)\berror\b", line) for line in lines):
        raise Failure(f"simulator exit {result.returncode} or error, see {log}")
    if verdicts != ["SCAN SHIFT PASS"] or len(passed) != width:
        raise Failure(f"{len(passed)} of {width} chains pass, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist.")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, type=Path, help="gate netlist (.v) or database (.odb)")
    parser.add_argument("--chains", required=True, type=Path, help="chain file of the level")
    parser.add_argument("--block", nargs=3, metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="hardened block inside the level, with its netlist or database and chain file")
    parser.add_argument("--models", nargs="*", default=sorted(map(str, (REPO / "rtl/macros").glob("*.v"))),
                        help="models of the macros")
    parser.add_argument("--edit", type=Path, help="OpenROAD script applied to the database first")
    parser.add_argument("--out", required=True, type=Path, help="work folder")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except Failure as failure:
        print(f"scan_shift: {arguments.level}: {failure}")
        print(f"scan_shift: {arguments.level} FAIL")
        sys.exit(1)
    print(f"scan_shift: {arguments.level} PASS")


if __name__ == "__main__":
    main()
