#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py: scan shift simulation of the stitched netlist
# ----------------------------------------------------------------
import argparse
import gzip
import itertools
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = os.path.join(REPO, "tb", "macro_models")
CHAIN_COUNT = 16
BURST_BITS = 100

# Logic functions are the same in every threshold flavour, so only the
# LVT views are read and the other suffixes are renamed to them
LIBRARIES = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
]
SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Flops change state 1 ps after the clock edge, because a flop behind a
# clock gate sees the same edge a delta later and must still sample the
# old value of its neighbor
STATE_DELAY = "#1"

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------
# Cell models from the Liberty views
# ----------------------------------------------------------------
def liberty_expression(text, cell):
    if re.search(r"[^A-Za-z0-9_ !*+&|^()]", text):
        raise Failure(f"{cell}: unsupported Liberty function '{text}'")
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return f"({text})"


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    cell = pin = group = None
    pattern = re.compile(
        r"^\s*(?:(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)"
        r"|(direction|function|next_state|clocked_on|clear|preset|clear_preset_var1"
        r"|enable|data_in|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;)")
    with opener(path, "rt") as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            head, argument, key, value = match.groups()
            if head == "cell":
                cell = {"pins": {}, "order": [], "seq": None, "icg": None, "table": False}
                cells[argument.strip().strip('"')] = cell
                pin = group = None
            elif cell is None:
                continue
            elif head == "pin":
                pin = {"direction": None, "function": None}
                name = argument.strip().strip('"')
                cell["pins"][name] = pin
                cell["order"].append(name)
                group = None
            elif head in ("ff", "latch"):
                states = [part.strip().strip('"') for part in argument.split(",")]
                group = {"kind": head, "states": states}
                cell["seq"] = group
                pin = None
            elif head == "statetable":
                cell["table"] = True
            elif key == "clock_gating_integrated_cell":
                cell["icg"] = value.strip()
            elif key in ("direction", "function") and pin is not None:
                pin[key] = value.strip()
            elif key not in ("direction", "function") and group is not None:
                group[key] = value.strip()
    return cells


def edge_term(expression, cell):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise Failure(f"{cell}: unsupported asynchronous control '{expression}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def truth(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return int(bool(eval(python, {"__builtins__": {}}, values)))


# Icarus runs a flop as a sequential UDP several times faster than as an
# always block, which matters for the shift through 42,000 flops. Only
# flops without asynchronous controls get one.
def state_table(name, group, pins):
    clock = group.get("clocked_on", "")
    next_state = group.get("next_state", "")
    if group["kind"] != "ff" or "clear" in group or "preset" in group or "^" in next_state:
        return None
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", clock)
    if not match:
        return None
    clock_pin = match.group(2)
    rising = "(10)" if match.group(1) else "(01)"
    falling = ["(01)", "(x1)", "(0x)"] if match.group(1) else ["(10)", "(x0)", "(1x)"]
    data = [pin for pin in pins if pin != clock_pin and re.search(rf"\b{pin}\b", next_state)]
    rows = []
    for combination in itertools.product("01?", repeat=len(data)):
        choices = [("0", "1") if value == "?" else (value,) for value in combination]
        results = {truth(next_state, dict(zip(data, map(int, expansion)))) for expansion in itertools.product(*choices)}
        if len(results) == 1:
            rows.append(f"    {rising} {' '.join(combination)} : ? : {results.pop()};")
    wildcard = ["?"] * len(data)
    for edge in falling:
        rows.append(f"    {edge} {' '.join(wildcard)} : ? : -;")
    for index in range(len(data)):
        levels = list(wildcard)
        levels[index] = "*"
        rows.append(f"    ? {' '.join(levels)} : ? : -;")
    state = group["states"][0]
    lines = [f"primitive {name}_state ({state}, {', '.join([clock_pin] + data)});",
             f"  output reg {state};", f"  input {', '.join([clock_pin] + data)};", "  table"]
    lines += rows + ["  endtable", "endprimitive"]
    return "\n".join(lines) + "\n", f"  {name}_state {STATE_DELAY} state ({state}, {', '.join([clock_pin] + data)});"


def behavioural_flop(name, group, state):
    next_value = liberty_expression(group.get("next_state") or group.get("data_in", ""), name)
    controls = []
    if "clear" in group:
        controls.append((group["clear"], "1'b0"))
    if "preset" in group:
        controls.append((group["preset"], "1'b1"))
    body = ""
    for condition, value in controls:
        body += f"if {liberty_expression(condition, name)} {state} <= {STATE_DELAY} {value}; else "
    if group["kind"] == "ff":
        sensitivity = [edge_term(group["clocked_on"], name)] + [edge_term(condition, name) for condition, _ in controls]
        return [f"  always @({' or '.join(sensitivity)})", f"    {body}{state} <= {STATE_DELAY} {next_value};"]
    enable = liberty_expression(group["enable"], name)
    return ["  always @*", f"    {body}if {enable} {state} <= {STATE_DELAY} {next_value};"]


def cell_model(name, cell):
    pins = [pin for pin in cell["order"] if cell["pins"][pin]["direction"] in ("input", "output")]
    outputs = [pin for pin in pins if cell["pins"][pin]["direction"] == "output"]
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin in pins:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    group = cell["seq"]

    if cell["icg"] == "latch_posedge_precontrol":
        enables = [pin for pin in pins if pin != "CLK" and pin not in outputs]
        lines += ["  reg IQ;",
                  f"  always @* if (!CLK) IQ = {' | '.join(enables)};",
                  f"  assign {outputs[0]} = CLK & IQ;"]
    elif cell["table"] or cell["icg"]:
        raise Failure(f"{name}: no model for its state table")
    elif group is not None:
        state, *others = [state for state in group["states"] if state]
        table = state_table(name, group, pins)
        if table:
            lines.insert(0, table[0])
            lines += [f"  wire {state};", table[1]]
        else:
            lines.append(f"  reg {state};")
            lines += behavioural_flop(name, group, state)
        for other in others:
            lines.append(f"  wire {other} = ~{state};")

    if cell["icg"] is None:
        for pin in outputs:
            function = cell["pins"][pin]["function"]
            if not function:
                raise Failure(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {liberty_expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_masters(paths):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters, modules = set(), set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = instance.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters.add(match.group(1))
                elif line.startswith("module "):
                    modules.add(line.split()[1].split("(")[0])
    return masters - modules


# Writes a model of every kit cell that the netlists use, and returns the
# SRAM model files they need
def write_cell_models(netlists, output):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    library = {}
    for file_name in LIBRARIES:
        path = os.path.join(platform, "lib", "NLDM", file_name)
        if not os.path.exists(path):
            raise Failure(f"Liberty view {path} not found, set PLATFORM_DIR or FLOW_HOME")
        library.update(read_liberty(path))

    macros = {os.path.splitext(name)[0]: os.path.join(MACRO_MODELS, name) for name in os.listdir(MACRO_MODELS)}
    used_macros, missing = [], []
    with open(output, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for master in sorted(netlist_masters(netlists)):
            if master in macros:
                used_macros.append(macros[master])
                continue
            if PHYSICAL_ONLY.match(master):
                handle.write(f"module {master} ();\nendmodule\n")
                continue
            base = next((master[: -len(suffix)] for suffix in SUFFIXES if master.endswith(suffix)), None)
            source = library.get(f"{base}_ASAP7_75t_L") if base else None
            if source is None:
                missing.append(master)
                continue
            handle.write(cell_model(master, source))
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")
    return used_macros


# ----------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------
def read_chains(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            match = re.fullmatch(r"chain(\d+)", fields[0])
            if len(fields) != 5 or not match or not fields[2].isdigit():
                raise Failure(f"{path}:{number}: not a chain line: {line.strip()}")
            index = int(match.group(1))
            if index in lengths or index >= CHAIN_COUNT:
                raise Failure(f"{path}:{number}: chain{index} is out of range or repeated")
            if int(fields[2]) == 0:
                raise Failure(f"{path}:{number}: chain{index} is empty")
            lengths[index] = int(fields[2])
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        raise Failure(f"{path}: {len(lengths)} chains, chain0 to chain{CHAIN_COUNT - 1} expected")
    return [lengths[index] for index in range(CHAIN_COUNT)]


# ----------------------------------------------------------------
# Runs
# ----------------------------------------------------------------
def run(command, log, timeout, environment=None):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-3000:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    print(f"{os.path.basename(command[0])}: {time.time() - start:.0f} s")


def write_netlist(odb, netlist, work, timeout):
    environment = dict(os.environ, SCAN_ODB=os.path.abspath(odb), SCAN_NETLIST=netlist)
    script = os.path.join(REPO, "scripts", "scan_shift.tcl")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
        os.path.join(work, "write_verilog.log"), timeout, environment)


def simulate(sources, work, timeout):
    testbench = os.path.join(REPO, "scripts", "scan_shift.sv")
    image = os.path.join(work, "scan_shift.vvp")
    log = os.path.join(work, "simulation.log")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", f"-I{work}", "-o", image, testbench] + sources,
        os.path.join(work, "build.log"), timeout)
    run(["vvp", "-n", image], log, timeout)
    with open(log) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database, written out with OpenROAD")
    source.add_argument("--netlist", help="stitched gate-level netlist")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the stitch")
    parser.add_argument("--work", help="scratch folder, a new temporary one by default")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp(prefix="scan_shift.")
    os.makedirs(work, exist_ok=True)
    try:
        lengths = read_chains(arguments.chains)
        netlist = arguments.netlist
        if arguments.odb:
            netlist = os.path.join(work, "netlist.v")
            write_netlist(arguments.odb, netlist, work, arguments.timeout)
        if not os.path.exists(netlist):
            raise Failure(f"netlist {netlist} not found")

        cells = os.path.join(work, "cells.v")
        macros = write_cell_models([netlist], cells)
        with open(os.path.join(work, "scan_lengths.svh"), "w") as handle:
            handle.write("function automatic int chain_length(int chain);\n  case (chain)\n")
            for index, length in enumerate(lengths):
                handle.write(f"    {index}: return {length};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n")
            handle.write(f"localparam int BURST_BITS = {BURST_BITS};\n")

        output = simulate([cells, netlist] + macros, work, arguments.timeout)
        for line in output.splitlines():
            if line.startswith("scan_shift:") and "bits right" not in line:
                print(line)
        verdicts = re.findall(r"^SCAN SHIFT (PASS|FAIL)$", output, re.MULTILINE)
        if verdicts != ["PASS"]:
            raise Failure("the shift did not pass" if verdicts else "the simulation gave no verdict")
    except Failure as failure:
        print(f"scan_shift: FAIL: {failure}")
        print(f"scan_shift: files kept in {work}")
        return 1

    print(f"scan_shift: PASS, {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops")
    if not arguments.work:
        shutil.rmtree(work)
    return 0


if __name__ == "__main__":
    sys.exit(main())
