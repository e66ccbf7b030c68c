#!/usr/bin/env python3
# ----------------------------------------------------------------
# pin_order.py: east edge pin order, checked against the interface
# ----------------------------------------------------------------
import argparse
import csv
import re
import sys

from generated_docs import banner, commit, file_digest, heading, relative, table, title

SECTION = "East edge pin order"
LANE_GROUPS = ("TX0", "TX1", "RX0", "RX1")


def read_pins(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except FileNotFoundError:
        raise SystemExit(f"missing pin list {path}")
    if not rows or set(rows[0]) != {"name", "direction", "type", "layer", "x_um", "y_um", "edge"}:
        raise SystemExit(f"{path}: not a pin list")
    for row in rows:
        row["x"] = float(row["x_um"])
        row["y"] = float(row["y_um"])
    return rows


def expand(entry):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", entry)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if re.fullmatch(r"\w+", entry):
        return [entry]
    raise SystemExit(f"interface: cannot read the pin range '{entry}'")


def stated_order(path):
    # The first table after the section heading, one group a row
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.strip().endswith(SECTION))
    except StopIteration:
        raise SystemExit(f"{path}: no section '{SECTION}'")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index].strip())]
    if len(rules) < 3:
        raise SystemExit(f"{path}: no table under '{SECTION}'")
    groups = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        group, _, pins = line.strip().partition(" ")
        entries = re.findall(r"``([^`]+)``", pins)
        if not entries:
            raise SystemExit(f"{path}: no pins in the row '{line.strip()}'")
        groups.append((group, [name for entry in entries for name in expand(entry)]))
    return groups


def main():
    parser = argparse.ArgumentParser(description="East edge pin order from the layout")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("pins")
    arguments = parser.parse_args()

    pins = read_pins(arguments.pins)
    east = sorted((pin for pin in pins if pin["edge"] == "east"), key=lambda pin: -pin["y"])
    groups = stated_order(arguments.interface)
    stated = [name for _, names in groups for name in names]
    group_of = {name: group for group, names in groups for name in names}

    # ----------------------------------------------------------------
    # Check
    # ----------------------------------------------------------------
    faults = []
    laid = [pin["name"] for pin in east]
    if len(set(laid)) != len(laid):
        faults.append("a port has more than one pin on the east edge")
    missing = [name for name in stated if name not in set(laid)]
    extra = [name for name in laid if name not in group_of]
    if missing:
        faults.append(f"{len(missing)} pins of the interface are not on the east edge, first {missing[:4]}")
    if extra:
        faults.append(f"{len(extra)} east pins are not in the interface's order, first {extra[:4]}")
    if not missing and not extra:
        for index, (found, expected) in enumerate(zip(laid, stated)):
            if found != expected:
                faults.append(f"position {index + 1} from the north holds {found}, the interface states {expected}")
                if len(faults) >= 8:
                    break
    for previous, pin in zip(east, east[1:]):
        if previous["y"] == pin["y"]:
            faults.append(f"{previous['name']} and {pin['name']} share y {pin['y']:.3f} um")

    # Each lane's clock at the middle of its data and control pins
    middles = {}
    for group, names in groups:
        if group not in LANE_GROUPS:
            continue
        clock = next((name for name in names if re.fullmatch(r"(tx|rx)_ck\d", name)), None)
        bits = [name for name in laid if group_of.get(name) == group and re.search(r"_(data|ctrl)\[", name)]
        members = [name for name in laid if group_of.get(name) == group]
        if clock is None or clock not in members:
            faults.append(f"{group} has no clock pin on the east edge")
            continue
        position = members.index(clock)
        before = len([name for name in members[:position] if name in bits])
        after = len(bits) - before
        middles[group] = (clock, before, after)
        if abs(before - after) > 1:
            faults.append(f"{clock} has {before} lane pins north of it and {after} south")

    # ----------------------------------------------------------------
    # CSV
    # ----------------------------------------------------------------
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["order", "name", "direction", "layer", "x_um", "y_um", "group"])
        for index, pin in enumerate(east, 1):
            writer.writerow([index, pin["name"], pin["direction"].lower(), pin["layer"],
                             pin["x_um"], pin["y_um"], group_of.get(pin["name"], "")])

    # ----------------------------------------------------------------
    # Document
    # ----------------------------------------------------------------
    head = commit()
    database = relative(arguments.database)
    out = banner("east_pin_order.rst", "east edge pins of the layout, north to south")
    out += title("Tully-TLP East Edge Pin Order")
    out += [
        f"The east edge of ``tully_tlp`` carries {len(east):,} pins, which face the",
        "link controller. They are listed below from north to south as the",
        "layout places them, and checked against the order of the Tully-TLP",
        "Interface Specification, section 1.7. This file and",
        "``doc/east_pin_order.csv`` are written by ``make pin-order`` and are not",
        "edited by hand.",
        "",
        "The inputs of the run are listed below.",
        "",
    ]
    out += table(["Item", "Source"], [
        ["Run", arguments.run], ["Commit", head], ["Layout", f"run {arguments.layout}"],
        ["Database", f"``{database}`` (SHA-256 {file_digest(database)})"],
        ["Order", "Tully-TLP Interface Specification, section 1.7"],
    ])

    out += heading("1. Groups")
    out += ["Each group's span and the place of its clock are given below. Positions",
            "are pin centers in um from the south edge of the die.", ""]
    rows = []
    for group, names in groups:
        members = [pin for pin in east if group_of.get(pin["name"]) == group]
        if not members:
            rows.append([group, "0", "", "", "", ""])
            continue
        clock = ""
        if group in middles:
            name, before, after = middles[group]
            clock = f"``{name}``, {before} north and {after} south"
        rows.append([group, str(len(members)), f"``{members[0]['name']}``", f"``{members[-1]['name']}``",
                     f"{members[0]['y']:.3f} to {members[-1]['y']:.3f}", clock])
    out += table(["Group", "Pins", "Northmost", "Southmost", "y (um)", "Clock"], rows)
    layers = sorted({pin["layer"] for pin in east})
    out += [f"The pins lie on {' and '.join(layers)} at x {east[0]['x']:.3f} um, and the",
            f"pitch from pin to pin is {(east[0]['y'] - east[-1]['y']) / (len(east) - 1):.3f} um on average.", ""]

    out += heading("2. Check")
    if faults:
        out += [f"The layout departs from the interface's order in {len(faults)} places:", ""]
        out += [f"* {fault}" for fault in faults] + [""]
    else:
        out += ["Every east pin stands where the interface's order puts it, and each",
                "lane's clock has as many lane pins north of it as south.", ""]

    out += heading("3. Pins")
    out += ["Every east pin is listed below from north to south.", ""]
    rows = [[str(index), f"``{pin['name']}``", pin["direction"].lower(), pin["layer"],
             f"{pin['x']:.3f}", f"{pin['y']:.3f}", group_of.get(pin["name"], "")]
            for index, pin in enumerate(east, 1)]
    out += table(["Order", "Pin", "Direction", "Layer", "x (um)", "y (um)", "Group"], rows)

    while out[-1] == "":
        out.pop()
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    if faults:
        print(f"pin_order: {len(faults)} faults", file=sys.stderr)
        for fault in faults:
            print(f"  {fault}", file=sys.stderr)
        sys.exit(1)
    print(f"pin_order: pass, {len(east)} east pins in the interface's order")


if __name__ == "__main__":
    main()
