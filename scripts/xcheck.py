#!/usr/bin/env python3
# ----------------------------------------------------------------
# xcheck.py: four-state reset check of a gate-level netlist
# ----------------------------------------------------------------
import argparse
import os
import re
import shutil
import sys
import tempfile

# The import must not leave a __pycache__ folder in the repository
sys.dont_write_bytecode = True
from scan_shift import REPO, Failure, run, write_cell_models


def main():
    build = os.environ.get("FLOW_BUILD", os.path.join(REPO, "build", "tully_tlp"))
    parser = argparse.ArgumentParser(description="Control outputs known after reset, in Icarus")
    parser.add_argument("--netlist", default=os.path.join(build, "1_synth.v"), help="gate-level netlist")
    parser.add_argument("--work", help="scratch folder, a new temporary one by default")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp(prefix="xcheck.")
    os.makedirs(work, exist_ok=True)
    try:
        if not os.path.exists(arguments.netlist):
            raise Failure(f"netlist {arguments.netlist} not found")
        cells = os.path.join(work, "cells.v")
        macros = write_cell_models([arguments.netlist], cells)

        image = os.path.join(work, "xcheck.vvp")
        testbench = os.path.join(REPO, "scripts", "xcheck.sv")
        run(["iverilog", "-g2012", "-s", "xcheck_tb", "-o", image, testbench, cells, arguments.netlist] + macros,
            os.path.join(work, "build.log"), arguments.timeout)
        log = os.path.join(work, "simulation.log")
        run(["vvp", "-n", image], log, arguments.timeout)
        with open(log) as handle:
            output = handle.read()

        for line in output.splitlines():
            if line.startswith("xcheck:"):
                print(line)
        verdicts = re.findall(r"^XCHECK (PASS|FAIL)$", output, re.MULTILINE)
        if verdicts != ["PASS"]:
            raise Failure("outputs unknown after reset" if verdicts else "the simulation gave no verdict")
    except Failure as failure:
        print(f"xcheck: FAIL: {failure}")
        print(f"xcheck: files kept in {work}")
        return 1

    print("xcheck: PASS")
    if not arguments.work:
        shutil.rmtree(work)
    return 0


if __name__ == "__main__":
    sys.exit(main())
