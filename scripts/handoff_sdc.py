#!/usr/bin/env python3
# ----------------------------------------------------------------
# handoff_sdc.py: integrator's constraints from the block's own
# ----------------------------------------------------------------
import argparse
import os
import re

RULE = "# " + "-" * 64
CORNERS = ("ss", "tt", "ff")
DROPPED_SECTION = "Drivers, loads and derates"


def read_means(paths):
    means = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"missing mean arrival {path}")
        with open(path) as handle:
            fields = handle.read().split()
        if len(fields) != 4:
            raise SystemExit(f"{path}: expected 'mode corner clock ps', read {fields}")
        mode, corner, clock, value = fields
        means.setdefault(clock, {})[corner] = float(value)
    for clock, by_corner in means.items():
        if sorted(by_corner) != sorted(CORNERS):
            raise SystemExit(f"mean arrival of {clock} at corners {sorted(by_corner)}, expected {list(CORNERS)}")
    return means


def sections(lines):
    # Ruled titles split the file; the first part is the banner
    parts = [["", []]]
    index = 0
    while index < len(lines):
        line = lines[index]
        if (line.startswith("# ---") and index + 2 < len(lines)
                and lines[index + 2].startswith("# ---") and not lines[index + 1].startswith("# ---")):
            parts.append([lines[index + 1][2:].strip(), []])
            index += 3
            continue
        parts[-1][1].append(line)
        index += 1
    return parts


def number(text):
    value = float(text)
    return f"{value:g}"


def budget(kind, value, mean_name):
    # An input launched at the mean arrival reaches the pin that much
    # later; an output captured there has that much longer
    value = float(value)
    sign = "+" if kind == "input" else "-"
    if value == 0:
        return f"${mean_name}" if kind == "input" else f"[expr {{-${mean_name}}}]"
    return f"[expr {{{value:g} {sign} ${mean_name}}}]"


def convert(sdc, means, name):
    with open(sdc) as handle:
        lines = handle.read().splitlines()
    parts = sections(lines)
    if len(parts) < 2 or not re.match(r"^\S+\.sdc: ", parts[1][0]):
        raise SystemExit(f"{sdc}: no banner")
    del parts[1]
    titles = [title for title, _ in parts[1:]]
    if DROPPED_SECTION not in titles:
        raise SystemExit(f"{sdc}: no section '{DROPPED_SECTION}'")

    bound = {}
    body = []
    converted = 0
    for title, content in parts[1:]:
        body += [RULE, f"# {title}", RULE]
        if title == DROPPED_SECTION:
            body += [
                "# The integrating level sets its own drivers, loads and derates.",
                "# The block's 5% derates and the 10% on the SRAMs are inside the",
                "# timing models.",
                "",
            ]
            continue
        for line in content:
            match = re.match(r"^set (\w+) \[at_mean_arrival (\w+)\]$", line.strip())
            if match:
                variable, clock = match.groups()
                if clock not in means:
                    raise SystemExit(f"{sdc}: no mean arrival of {clock}")
                bound[variable] = clock
                continue
            match = re.match(r"^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.*)$", line)
            if match:
                indent, kind, variable, side, value, rest = match.groups()
                if variable not in bound:
                    raise SystemExit(f"{sdc}: ${variable} is not a mean arrival: {line}")
                clock = bound[variable]
                line = (f"{indent}set_{kind}_delay -clock {clock} -{side} "
                        f"{budget(kind, value, clock + '_mean')} {rest}")
                converted += 1
            if "at_mean_arrival" in line or "/opt/signoff" in line or "{*}$" in line:
                raise SystemExit(f"{sdc}: line left unconverted: {line}")
            body.append(line)
    if not bound or not converted:
        raise SystemExit(f"{sdc}: no budget at a mean arrival")

    head = [RULE, f"# {name}: integrator's {os.path.splitext(name)[0]} mode constraints of tully_tlp (ps)", RULE, ""]
    head += [RULE, "# Corner", RULE]
    head += [
        "# Port budgets count from the mean arrival of the clock at the block's",
        "# registers. The timing models hold that insertion inside their arcs,",
        "# so each budget at the pins is moved by the mean arrival that the",
        "# model of the corner was written with.",
        "if {![info exists tully_tlp_corner] || $tully_tlp_corner ni {ss tt ff}} {",
        f"  error \"set tully_tlp_corner to ss, tt or ff before reading {name}\"",
        "}",
    ]
    for clock in sorted(set(bound.values())):
        values = " ".join(f"{corner} {means[clock][corner]:.1f}" for corner in CORNERS)
        head.append(f"set {clock}_mean [dict get {{{values}}} $tully_tlp_corner]")
    head.append("")
    while body and body[-1] == "":
        body.pop()
    body = [line for index, line in enumerate(body)
            if not (line == "" and index and body[index - 1] == RULE)]
    return "\n".join(head + body) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Integrator's constraints from a mode's SDC")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--means", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = convert(arguments.sdc, read_means(arguments.means), os.path.basename(arguments.out))
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
