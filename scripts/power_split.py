#!/usr/bin/env python3
# ----------------------------------------------------------------
# power_split.py: sign-off power by macros, clocks, registers, logic
# ----------------------------------------------------------------
import argparse
import csv
import json
import os
import re

GROUPS = ("macros", "clock trees", "registers", "logic")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fakeram")


def read_clock_cells(path):
    if not os.path.isfile(path):
        raise SystemExit(f"missing clock cell list {path}")
    with open(path) as handle:
        cells = {line.split("\t")[0] for line in handle if line.strip()}
    if not cells:
        raise SystemExit(f"{path}: no clock cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="per-instance power of the sign-off run")
    parser.add_argument("--clock-cells", required=True)
    parser.add_argument("--signoff", required=True, help="report of the same run, whose total the split must equal")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    clock_cells = read_clock_cells(arguments.clock_cells)
    if not os.path.isfile(arguments.signoff):
        raise SystemExit(f"missing sign-off report {arguments.signoff}")
    with open(arguments.signoff) as handle:
        run_total = json.load(handle)["figures"].get("power_mw")
    if run_total is None:
        raise SystemExit(f"{arguments.signoff}: no power figure")
    if not os.path.isfile(arguments.instances):
        raise SystemExit(f"missing instance power {arguments.instances}")
    power = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    found = set()
    with open(arguments.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise SystemExit(f"{arguments.instances}: columns {reader.fieldnames}")
        for row in reader:
            if MACRO.match(row["cell"]):
                group = "macros"
            elif row["instance"] in clock_cells:
                group = "clock trees"
                found.add(row["instance"])
            elif REGISTER.match(row["cell"]):
                group = "registers"
            else:
                group = "logic"
            power[group] += float(row["total_w"]) * 1e3
            count[group] += 1
    missing = clock_cells - found
    if missing:
        raise SystemExit(f"{len(missing)} clock cells have no power row, for example {sorted(missing)[0]}")
    total = sum(power.values())
    if abs(total - run_total) > 0.01 * run_total:
        raise SystemExit(f"split adds up to {total:.1f} mW, the run reports {run_total:.1f} mW")

    with open(arguments.out, "w") as handle:
        handle.write("group\tcells\tpower_mw\n")
        for group in GROUPS:
            handle.write(f"{group}\t{count[group]}\t{power[group]:.2f}\n")
    for group in GROUPS:
        print(f"power_split: {group:12s} {count[group]:7d} cells {power[group]:7.2f} mW")
    print(f"power_split: total {total:.2f} mW")


if __name__ == "__main__":
    main()
