#!/usr/bin/env python3
# ----------------------------------------------------------------
# integration_figures.py: figures of the integration notes
# ----------------------------------------------------------------
import argparse
import csv
import json
import os
import re

from generated_docs import RULE, commit
from lane_report import CORNERS, LANES, read_part, rx_figures, tx_figures


def read_means(paths):
    means = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"missing mean arrival {path}")
        with open(path) as handle:
            mode, corner, clock, value = handle.read().split()
        means[clock, corner] = float(value)
    return means


def read_chains(path):
    chains = []
    if not os.path.isfile(path):
        raise SystemExit(f"missing chain list {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, domain, length = line.split()[:3]
            chains.append((int(name.removeprefix("chain")), domain, int(length)))
    if sorted(chain[0] for chain in chains) != list(range(16)):
        raise SystemExit(f"{path}: chains {[chain[0] for chain in chains]}, expected 0 to 15")
    return sorted(chains)


def read_signoff(path):
    if not os.path.isfile(path):
        raise SystemExit(f"missing sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        figures = re.match(r"([\d.]+) % .*?, ([\d.]+) mV at (\S+)", item["text"])
        if not figures:
            raise SystemExit(f"{path}: unreadable IR item '{item['text']}'")
        drops[match.group(1)] = (float(figures.group(1)), float(figures.group(2)), figures.group(3))
    if sorted(drops) != ["VDD", "VSS"]:
        raise SystemExit(f"{path}: IR drop of {sorted(drops)}, expected VDD and VSS")
    power = report["figures"].get("power_mw")
    macro_power = report["figures"].get("macro_power_mw")
    if power is None or macro_power is None:
        raise SystemExit(f"{path}: no power figures")
    split = {}
    for group in ("clock", "sequential", "combinational"):
        value = report["figures"].get(f"{group}_power_mw")
        if value is None:
            raise SystemExit(f"{path}: no {group} power figure")
        split[group] = value
    return report["verdict"], drops, power, macro_power, split


def lef_size(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"{path}: no SIZE")


def main():
    parser = argparse.ArgumentParser(description="Figures of the integration notes")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--means", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("parts", nargs="+")
    arguments = parser.parse_args()

    figures = {}
    head = commit()
    figures["run"] = f"{arguments.run} (commit {head})"
    figures["layout_run"] = arguments.layout
    figures["signoff_run"] = arguments.signoff_run

    # Lanes
    parts = {}
    for path in arguments.parts:
        part = read_part(path)
        parts[part["corner"]] = part
    if sorted(parts) != sorted(CORNERS):
        raise SystemExit(f"lane figures for {sorted(parts)}, expected {list(CORNERS)}")
    for corner in CORNERS:
        for lane in LANES:
            tx = tx_figures(parts[corner]["tx"][lane])
            rx = rx_figures(parts[corner]["rx"][lane])
            figures[f"tx{lane}_spread_{corner}"] = f"{tx['spread']:.1f} ps"
            figures[f"tx{lane}_setup_{corner}"] = f"{tx['setup'][3]:.1f} ps"
            figures[f"tx{lane}_hold_{corner}"] = f"{tx['hold'][4]:.1f} ps"
            figures[f"rx{lane}_insertion_{corner}"] = f"{rx['least'][2]:.1f} to {rx['greatest'][2]:.1f} ps"
            figures[f"rx{lane}_skew_{corner}"] = f"{rx['skew']:.1f} ps"
            figures[f"rx{lane}_setup_{corner}"] = f"{rx['setup'][3]:.1f} ps"
            figures[f"rx{lane}_hold_{corner}"] = f"{rx['hold'][4]:.1f} ps"

    # Mean clock arrivals of the timing models
    means = read_means(arguments.means)
    for clock in ("lclk", "scan_ck"):
        for corner in ("ss", "tt", "ff"):
            if (clock, corner) not in means:
                raise SystemExit(f"no mean arrival of {clock} at {corner}")
            figures[f"{clock}_mean_{corner}"] = f"{means[clock, corner]:.1f} ps"

    # Scan chains
    chains = read_chains(arguments.chains)
    for index, domain, length in chains:
        figures[f"chain{index}_length"] = f"{length:,}"
    figures["chain_lengths"] = f"{min(c[2] for c in chains):,} to {max(c[2] for c in chains):,}"

    # Pins and outline
    with open(arguments.pins) as handle:
        pins = list(csv.DictReader(handle, delimiter="\t"))
    for edge in ("north", "east", "south", "west"):
        figures[f"{edge}_pins"] = f"{sum(1 for pin in pins if pin['edge'] == edge):,}"
    for net in ("VDD", "VSS"):
        shapes = [pin for pin in pins if pin["edge"] == "supply" and pin["name"] == net]
        layers = sorted({pin["layer"] for pin in shapes})
        if not shapes:
            raise SystemExit(f"{arguments.pins}: no {net} pins")
        figures[f"{net.lower()}_pins"] = f"{len(shapes)} on {' and '.join(layers)}"
    width, height = lef_size(arguments.lef)
    figures["outline"] = f"{width:.2f} x {height:.2f} um"

    # Sign-off run
    verdict, drops, power, macro_power, split = read_signoff(arguments.signoff)
    figures["signoff_verdict"] = f"SIGNOFF {verdict}"
    for net, (percent, millivolts, place) in drops.items():
        figures[f"ir_{net.lower()}"] = f"{percent:.2f}% ({millivolts:.1f} mV)"
        figures[f"ir_{net.lower()}_place"] = f"``{place}``"
    figures["power"] = f"{power:.1f} mW"
    figures["macro_power"] = f"{macro_power:.1f} mW"
    for group, value in split.items():
        figures[f"power_{group}"] = f"{value:.1f} mW"

    lines = ["..", f"   {RULE}", "   integration_figures.rst: generated figures of the integration notes",
             f"   {RULE}", "", f"   Written by make integration-figures in run {arguments.run}, commit {head}.", ""]
    for name, value in figures.items():
        lines.append(f".. |{name}| replace:: {value}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"integration_figures: {len(figures)} figures in {arguments.out}")


if __name__ == "__main__":
    main()
