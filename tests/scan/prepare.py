#!/usr/bin/env python3
"""Scan shift models and harness"""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

LEVELS = {
    "cluster": {"top": "nc_cluster", "chains": 4},
    "core": {"top": "nc_core", "chains": 18},
}

# Ports the bench drives under the same name
BENCH_PORTS = {"clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode", "scan_en"}

# Liberty functions that the hand models in scan_cells.v were written from
SCAN_FLOP_PINS = {"CLK": "input", "D": "input", "SE": "input", "SI": "input", "QN": "output"}
SCAN_FLOP_STATE = "(!D * !SE) + (!D * !SI) + (SE * !SI)"
CLOCK_GATE_PINS = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
CLOCK_GATE_TABLE = ["L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"]

THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class PrepareError(Exception):
    pass


def say(text):
    print(text, flush=True)


# Verilog netlist reading

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped:
            yield escaped[1:]
        elif name:
            yield name
        elif number:
            yield number
        elif other:
            yield other


def read_netlist(path, modules):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PrepareError(f"cannot read {path}: {error.strerror}")
    stream = tokens(text)
    for token in stream:
        if token != "module":
            raise PrepareError(f"{path}: expected a module, found '{token}'")
        name = next(stream)
        if name in modules:
            raise PrepareError(f"module {name} is defined twice ({modules[name]['file']} and {path})")
        module = {"file": path, "ports": [], "cells": {}, "instances": 0}
        for token in stream:
            if token == ";":
                break
        statement = []
        for token in stream:
            if token == "endmodule":
                break
            statement.append(token)
            if token != ";":
                continue
            read_statement(path, name, module, statement)
            statement = []
        else:
            raise PrepareError(f"{path}: module {name} has no endmodule")
        modules[name] = module


def read_statement(path, module_name, module, statement):
    head = statement[0]
    if head in ("input", "output", "inout"):
        width = 1
        rest = statement[1:-1]
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = abs(msb - lsb) + 1
            rest = rest[close + 1:]
        for port in rest:
            if port != ",":
                module["ports"].append((head, port, width))
        return
    if head in KEYWORDS:
        return
    if len(statement) < 4 or statement[2] != "(" or not re.match(r"[A-Za-z_]", head) or statement[1] in "()[]{};,=@#.:":
        raise PrepareError(f"{path}: cannot read a statement in {module_name} that starts with '{' '.join(statement[:6])}'")
    module["cells"][head] = module["cells"].get(head, 0) + 1
    module["instances"] += 1


def flatten(modules, name, counts, factor):
    for cell, number in modules[name]["cells"].items():
        if cell in modules:
            flatten(modules, cell, counts, factor * number)
        else:
            counts[cell] = counts.get(cell, 0) + factor * number


# Kit lookups

def liberty_files(flow_home, threshold):
    pattern = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM", f"asap7sc7p5t_*_{threshold}_TT_nldm_*.lib*")
    return sorted(glob.glob(pattern))


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(text):
    cells = {}
    starts = [(match.group(1), match.start()) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)]
    for index, (name, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        cells[name] = text[start:end]
    return cells


def liberty_pins(body):
    pins = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        window = body[match.end():match.end() + 600]
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", window)
        if not direction:
            raise PrepareError(f"no direction on pin {match.group(1)}")
        if direction.group(1) != "internal":
            pins[match.group(1)] = direction.group(1)
    return pins


def check_scan_flop(name, body):
    pins = liberty_pins(body)
    if pins != SCAN_FLOP_PINS:
        raise PrepareError(f"{name}: pins {pins} differ from the scan flop model")
    clocked = re.findall(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
    state = re.findall(r"next_state\s*:\s*\"([^\"]*)\"", body)
    output = re.search(r"pin\s*\(\s*QN\s*\)\s*\{[^}]*?function\s*:\s*\"([^\"]*)\"", body, re.S)
    edge = "!CLK" if name.startswith("SDFL") else "CLK"
    if clocked != [edge] or state != [SCAN_FLOP_STATE] or not output or output.group(1) != "IQN":
        raise PrepareError(f"{name}: ff group ({clocked}, {state}) differs from the scan flop model")


def check_clock_gate(name, body):
    pins = liberty_pins(body)
    if pins != CLOCK_GATE_PINS:
        raise PrepareError(f"{name}: pins {pins} differ from the clock gate model")
    table = re.search(r"statetable\s*\(\s*\"CLK ENA SE\"\s*,\s*\"IQ\"\s*\)\s*\{(.*?)\}", body, re.S)
    state = re.findall(r"state_function\s*:\s*\"([^\"]*)\"", body)
    if not table or state != ["CLK & IQ"]:
        raise PrepareError(f"{name}: no statetable on CLK ENA SE, or GCLK is not CLK & IQ")
    rows = re.search(r"table\s*:\s*\"(.*)\"", table.group(1).replace("\\\n", " "), re.S)
    rows = [" ".join(row.split()) for row in rows.group(1).split(",")] if rows else []
    if rows != CLOCK_GATE_TABLE:
        raise PrepareError(f"{name}: statetable {rows} differs from the clock gate model")


def lef_signal_pins(flow_home, name, threshold):
    files = glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", f"asap7sc7p5t_28_{threshold}_1x_*.lef"))
    for path in files:
        with open(path) as handle:
            text = handle.read()
        macro = re.search(rf"\nMACRO {re.escape(name)}\s*\n(.*?)\nEND {re.escape(name)}\b", text, re.S)
        if not macro:
            continue
        signals = []
        for pin in re.finditer(r"\n\s*PIN (\S+)\s*\n(.*?)\n\s*END \1\b", macro.group(1), re.S):
            use = re.search(r"USE (\w+)", pin.group(2))
            if not use or use.group(1) not in ("POWER", "GROUND"):
                signals.append(pin.group(1))
        return signals
    return None


# Model files

def find_liberty_cells(flow_home, cells):
    by_threshold = {}
    for cell in cells:
        by_threshold.setdefault(cell_threshold(cell), []).append(cell)
    found = {}
    for threshold, names in sorted(by_threshold.items()):
        files = liberty_files(flow_home, THRESHOLDS[threshold])
        if not files:
            raise PrepareError(f"no TT Liberty files for {THRESHOLDS[threshold]}")
        for path in files:
            bodies = liberty_cells(liberty_text(path))
            for name in names:
                if name in bodies:
                    found[name] = (path, bodies[name])
    missing = sorted(set(cells) - set(found))
    return found, missing


def cell_threshold(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell)
    if not match:
        raise PrepareError(f"cell {cell} has no ASAP7 threshold suffix")
    return match.group(1)


def run_yosys(out, found):
    names = sorted(found)
    files = sorted({path for path, _ in found.values()})
    target = os.path.join(out, "cells_liberty.v")
    script = os.path.join(out, "cells_liberty.ys")
    with open(script, "w") as handle:
        for path in files:
            # The sequential file holds the clock gates, whose statetable has no function
            flag = " -ignore_miss_func" if "_SEQ_" in path else ""
            handle.write(f"read_liberty{flag} {path}\n")
        handle.write("select " + " ".join(names) + "\n")
        handle.write(f"write_verilog -noattr -selected {target}\n")
    log = os.path.join(out, "cells_liberty.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise PrepareError(f"yosys stopped with status {status}, see {log}")
    with open(target) as handle:
        text = handle.read()

    # Check that every model drives each of its Liberty outputs
    for name in names:
        body = re.search(rf"\nmodule {re.escape(name)}\(.*?\nendmodule", text, re.S)
        if not body:
            raise PrepareError(f"yosys wrote no model of {name}")
        for pin, direction in liberty_pins(found[name][1]).items():
            if direction == "output" and not re.search(rf"\n\s*assign {pin} = ", body.group(0)):
                raise PrepareError(f"the model of {name} does not drive {pin}")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    return target


def write_scan_models(out, found_scan):
    target = os.path.join(out, "cells_scan.v")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(found_scan):
            if name.startswith("ICG"):
                handle.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  scan_model_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
            else:
                model = "scan_model_flop_fall" if name.startswith("SDFL") else "scan_model_flop_rise"
                handle.write(f"module {name} (input CLK, input D, input SE, input SI, output QN);\n"
                             f"  {model} flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));\nendmodule\n")
    return target


def write_physical_models(out, names):
    target = os.path.join(out, "cells_physical.v")
    with open(target, "w") as handle:
        for name in sorted(names):
            handle.write(f"module {name};\nendmodule\n")
    return target


def write_dut(out, level, top):
    chains = LEVELS[level]["chains"]
    target = os.path.join(out, "scan_dut.sv")
    lines = []
    driven = set()
    for direction, port, width in top["ports"]:
        if port in ("scan_in", "scan_out"):
            if width != chains:
                raise PrepareError(f"{port} is {width} bits wide, {level} has {chains} chains")
            lines.append(f"    .{port}({port})")
            driven.add(port)
        elif direction == "input" and port in BENCH_PORTS:
            if width != 1:
                raise PrepareError(f"port {port} is {width} bits wide")
            lines.append(f"    .{port}({port})")
            driven.add(port)
        elif direction == "input":
            lines.append(f"    .{port}({width}'d0)")
        elif direction == "output":
            lines.append(f"    .{port}()")
        else:
            raise PrepareError(f"port {port} is {direction}")
    for port in ("clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in driven:
            raise PrepareError(f"{LEVELS[level]['top']} has no port {port}")
    if level == "core" and not {"reg_clk", "reg_rst_n"} <= driven:
        raise PrepareError("nc_core has no reg_clk or reg_rst_n port")
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(f"module scan_dut (\n  input clk, input reg_clk, input rst_n, input reg_rst_n,\n"
                     f"  input test_mode, input scan_en,\n  input [{chains - 1}:0] scan_in,\n"
                     f"  output [{chains - 1}:0] scan_out\n);\n")
        handle.write(f"  {LEVELS[level]['top']} dut (\n" + ",\n".join(lines) + "\n  );\nendmodule\n")
    return target


def main():
    parser = argparse.ArgumentParser(description="Build the cell models and the harness of the scan shift test")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    top_name = LEVELS[args.level]["top"]

    # Read the netlists
    modules = {}
    for path in args.netlists:
        read_netlist(path, modules)
        say(f"read {path}")
    if top_name not in modules:
        raise PrepareError(f"no module {top_name} in {' '.join(args.netlists)}")
    instanced = {cell for module in modules.values() for cell in module["cells"]}
    for name in modules:
        if name != top_name and name not in instanced:
            raise PrepareError(f"module {name} is not used below {top_name}")
    if args.level == "core" and modules[top_name]["cells"].get("nc_cluster") != 4:
        raise PrepareError(f"nc_core holds {modules[top_name]['cells'].get('nc_cluster', 0)} nc_cluster instances, not 4")
    counts = {}
    flatten(modules, top_name, counts, 1)
    flops = sum(number for cell, number in counts.items() if cell.startswith("SDF"))
    say(f"{sum(counts.values())} leaf cells of {len(counts)} kinds, {flops} scan flops")
    for name, module in sorted(modules.items()):
        local = sum(number for cell, number in module["cells"].items() if cell.startswith("SDF"))
        say(f"  {name}: {module['instances']} instances, {local} scan flops")
    if flops == 0:
        raise PrepareError("the netlist has no scan flop")

    # Sort the leaf cells by where their model comes from
    memories = sorted(cell for cell in counts if cell.startswith(("fakeram", "fakeregfile")))
    memory_files = []
    for name in memories:
        path = os.path.join(args.root, "rtl", "macro_models", f"{name}.v")
        if not os.path.isfile(path):
            raise PrepareError(f"no memory model {path}")
        memory_files.append(path)
    standard = sorted(set(counts) - set(memories))
    found, missing = find_liberty_cells(flow_home, standard)
    scan_cells = {name: found.pop(name) for name in list(found) if name.startswith(("SDF", "ICG"))}
    for name, (_, body) in sorted(scan_cells.items()):
        if name.startswith("ICG"):
            check_clock_gate(name, body)
        else:
            check_scan_flop(name, body)
    physical = []
    for name in missing:
        signals = lef_signal_pins(flow_home, name, cell_threshold(name))
        if signals is None:
            raise PrepareError(f"{name} is in neither the Liberty nor the LEF files of the kit")
        if signals:
            raise PrepareError(f"{name} has no Liberty function but signal pins {signals}")
        physical.append(name)
    say(f"models: {len(found)} from Liberty, {len(scan_cells)} scan flops and clock gates, "
        f"{len(physical)} physical only, {len(memories)} memories")

    # Write the models, the harness and the source list
    sources = [os.path.join(args.root, "tests", "scan", "scan_cells.v")]
    if found:
        sources.append(run_yosys(args.out, found))
    sources.append(write_scan_models(args.out, scan_cells))
    sources.append(write_physical_models(args.out, physical))
    sources += memory_files
    sources += [os.path.abspath(path) for path in args.netlists]
    sources.append(write_dut(args.out, args.level, modules[top_name]))
    sources.append(os.path.join(args.root, "tests", "scan", "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(args.out, "config.sh"), "w") as handle:
        handle.write(f"chains={LEVELS[args.level]['chains']}\nflops={flops}\n")
    say(f"sources listed in {os.path.join(args.out, 'sources.f')}")


if __name__ == "__main__":
    try:
        main()
    except PrepareError as error:
        print(f"error: {error}", flush=True)
        sys.exit(1)
