#!/usr/bin/env python3
# ----------------------------------------------------------------
# lane_report.py: lane report from the figures of each corner
# ----------------------------------------------------------------
import argparse
import os
import sys

from generated_docs import banner, commit, file_digest, heading, relative, table, title

CORNERS = ("ss", "ff")
LANES = (0, 1)
BITS = 264

# Targets (ps)
TX_SPREAD_LIMIT = 100
RX_INSERTION_LIMIT = 200
RX_SKEW_LIMIT = 50


def read_part(path):
    if not os.path.isfile(path):
        raise SystemExit(f"missing lane figures {path}")
    part = {"tx": {lane: {"bits": []} for lane in LANES}, "rx": {lane: {"bits": []} for lane in LANES}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] in ("corner", "database", "spef", "sdc") and len(fields) == 2:
                    part[fields[0]] = fields[1]
                elif fields[0] == "tx" and fields[2] == "clock" and len(fields) == 6:
                    part["tx"][int(fields[1])]["clock"] = (fields[3], float(fields[4]), float(fields[5]))
                elif fields[0] == "tx" and fields[2] == "bit" and len(fields) == 8:
                    part["tx"][int(fields[1])]["bits"].append((fields[3], *map(float, fields[4:8])))
                elif fields[0] == "rx" and fields[2] == "clock" and len(fields) == 4:
                    part["rx"][int(fields[1])]["clock"] = fields[3]
                elif fields[0] == "rx" and fields[2] == "bit" and len(fields) == 8:
                    part["rx"][int(fields[1])]["bits"].append((fields[3], fields[4], *map(float, fields[5:8])))
                else:
                    raise ValueError
            except (ValueError, KeyError, IndexError):
                raise SystemExit(f"{path}:{number}: unreadable line '{line.rstrip()}'")
    for key in ("corner", "database", "spef", "sdc"):
        if key not in part:
            raise SystemExit(f"{path}: no {key} line")
    for side in ("tx", "rx"):
        for lane in LANES:
            count = len(part[side][lane]["bits"])
            if count != BITS or "clock" not in part[side][lane]:
                raise SystemExit(f"{path}: {side.upper()} lane {lane} has {count} bits, expected {BITS} and its clock")
    return part


def tx_figures(lane_part):
    clock, clock_early, clock_late = lane_part["clock"]
    bits = lane_part["bits"]
    early = [bit[1] for bit in bits] + [clock_early]
    late = [bit[2] for bit in bits] + [clock_late]
    return {
        "spread": max(max(early) - min(early), max(late) - min(late)),
        "setup": min(bits, key=lambda bit: bit[3]),
        "hold": min(bits, key=lambda bit: bit[4]),
        "data": (min(early[:-1]), max(late[:-1])),
        "clock": (clock_early, clock_late),
    }


def rx_figures(lane_part):
    bits = lane_part["bits"]
    least = min(bits, key=lambda bit: bit[2])
    greatest = max(bits, key=lambda bit: bit[2])
    return {
        "least": least,
        "greatest": greatest,
        "skew": greatest[2] - least[2],
        "setup": min(bits, key=lambda bit: bit[3]),
        "hold": min(bits, key=lambda bit: bit[4]),
    }


def verdict(passed):
    return "pass" if passed else "MISS"


def main():
    parser = argparse.ArgumentParser(description="Lane report from the figures of each corner")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("parts", nargs="+")
    arguments = parser.parse_args()

    parts = {}
    for path in arguments.parts:
        part = read_part(path)
        parts[part["corner"]] = part
    if sorted(parts) != sorted(CORNERS):
        raise SystemExit(f"lane figures for corners {sorted(parts)}, expected {list(CORNERS)}")
    for part in parts.values():
        if part["sdc"] != parts["ss"]["sdc"] or part["database"] != parts["ss"]["database"]:
            raise SystemExit("the corners read different databases or constraints")

    tx = {(corner, lane): tx_figures(parts[corner]["tx"][lane]) for corner in CORNERS for lane in LANES}
    rx = {(corner, lane): rx_figures(parts[corner]["rx"][lane]) for corner in CORNERS for lane in LANES}

    # ----------------------------------------------------------------
    # Summary
    # ----------------------------------------------------------------
    misses = []
    summary = []

    def judge(name, target, figures, passed):
        row = [name, target]
        for corner in CORNERS:
            figure, bit = figures[corner]
            ok = passed(figure)
            row += [f"{figure:.1f}", verdict(ok)]
            if not ok:
                misses.append(f"{name} at {corner.upper()}: {figure:.1f} ps{f' ({bit})' if bit else ''}, target {target}")
        summary.append(row)

    for lane in LANES:
        name = f"TX{lane}"
        judge(f"{name} arrival spread", f"at most {TX_SPREAD_LIMIT} ps",
              {c: (tx[c, lane]["spread"], "") for c in CORNERS}, lambda value: value <= TX_SPREAD_LIMIT)
        judge(f"{name} setup slack, window", "at least 0 ps",
              {c: (tx[c, lane]["setup"][3], tx[c, lane]["setup"][0]) for c in CORNERS}, lambda value: value >= 0)
        judge(f"{name} hold slack, window", "at least 0 ps",
              {c: (tx[c, lane]["hold"][4], tx[c, lane]["hold"][0]) for c in CORNERS}, lambda value: value >= 0)
    for lane in LANES:
        name = f"RX{lane}"
        judge(f"{name} insertion, least", f"at most {RX_INSERTION_LIMIT} ps",
              {c: (rx[c, lane]["least"][2], rx[c, lane]["least"][1]) for c in CORNERS},
              lambda value: value <= RX_INSERTION_LIMIT)
        judge(f"{name} insertion, greatest", f"at most {RX_INSERTION_LIMIT} ps",
              {c: (rx[c, lane]["greatest"][2], rx[c, lane]["greatest"][1]) for c in CORNERS},
              lambda value: value <= RX_INSERTION_LIMIT)
        judge(f"{name} skew", f"at most {RX_SKEW_LIMIT} ps",
              {c: (rx[c, lane]["skew"], "") for c in CORNERS}, lambda value: value <= RX_SKEW_LIMIT)
        judge(f"{name} setup slack, window", "at least 0 ps",
              {c: (rx[c, lane]["setup"][3], rx[c, lane]["setup"][0]) for c in CORNERS}, lambda value: value >= 0)
        judge(f"{name} hold slack, window", "at least 0 ps",
              {c: (rx[c, lane]["hold"][4], rx[c, lane]["hold"][0]) for c in CORNERS}, lambda value: value >= 0)

    # ----------------------------------------------------------------
    # Document
    # ----------------------------------------------------------------
    database = relative(parts["ss"]["database"])
    head = commit()
    out = banner("lane_report.rst", "TX and RX lane timing of the routed layout")
    out += title("Tully-TLP Lane Report")
    out += [
        "The two TX and two RX lanes of ``tully_tlp`` are timed below on the",
        "extracted parasitics of the routed layout at SS and FF, one timing",
        "session for each corner, in mode ``func``. This file is written by",
        "``make lane-report`` and is not edited by hand.",
        "",
        "The inputs of the run are listed below.",
        "",
    ]
    sources = [["Run", arguments.run], ["Commit", head], ["Layout", f"run {arguments.layout}"],
               ["Database", f"``{database}`` (SHA-256 {file_digest(database)})"],
               ["Constraints", f"``{parts['ss']['sdc']}``"]]
    for corner in CORNERS:
        spef = relative(parts[corner]["spef"])
        sources.append([f"SPEF, {corner.upper()}",
                        f"``{spef}`` (SHA-256 {file_digest(spef, b'*DATE ')} without its date)"])
    out += table(["Item", "Source"], sources)
    out += [
        "The kit has one set of extraction rules, so both corners may read one",
        "SPEF. Figures through the SRAM macros rest on their typical-only views,",
        "but no lane path passes a macro.",
        "",
    ]

    out += heading("1. Summary")
    out += [
        f"Each lane's targets are given below with the figures of run {arguments.run}",
        f"(commit {head}) in ps.",
        "",
    ]
    out += table(["Lane and figure", "Target", "SS", "Result", "FF", "Result"], summary)
    if misses:
        out += [f"{len(misses)} figures miss their targets:", ""]
        out += [f"* {miss}" for miss in misses] + [""]
    else:
        out += ["Every figure meets its target at both corners.", ""]

    out += heading("2. TX Lanes")
    out += [
        "Each TX lane's 256 data and 8 control bits leave their output flops on the",
        "rising edge of ``lclk``, and ``tx_ckN`` rises on the falling edge, half a",
        "period later. Bit arrivals are given after the rising edge at the ``lclk``",
        "pin and clock arrivals after the falling edge, so that all of them are",
        "after the edge that made them. Early is the earlier of the rising and",
        "falling arrival at the fast derate, late the later at the slow derate.",
        "The spread is the larger of the spreads of the early and of the late",
        "arrivals, over the lane's bits and its clock. Every bit must be stable",
        "400 ps either side of the rising edge of its ``tx_ckN`` at the pins, and",
        "the slacks are those of the output delays of ``constraints/func.sdc``",
        "against that edge, reconvergence credit included.",
        "",
    ]
    rows = []
    for lane in LANES:
        for corner in CORNERS:
            figures = tx[corner, lane]
            rows.append([f"TX{lane}", corner.upper(), f"{figures['data'][0]:.1f}", f"{figures['data'][1]:.1f}",
                         f"{figures['clock'][0]:.1f}", f"{figures['clock'][1]:.1f}", f"{figures['spread']:.1f}"])
    out += ["The arrivals of each lane are summarized below in ps.", ""]
    out += table(["Lane", "Corner", "Bits, earliest", "Bits, latest", "Clock, early", "Clock, late", "Spread"], rows)

    for lane in LANES:
        out += heading(f"2.{lane + 1} TX lane {lane}", "-")
        out += [f"The arrivals and window slacks of each pin of TX lane {lane} are given below in ps.", ""]
        rows = []
        clocks = [parts[corner]["tx"][lane]["clock"] for corner in CORNERS]
        rows.append([f"``{clocks[0][0]}``"] + sum(([f"{c[1]:.1f}", f"{c[2]:.1f}", "", ""] for c in clocks), []))
        by_corner = [{bit[0]: bit for bit in parts[corner]["tx"][lane]["bits"]} for corner in CORNERS]
        for name in [bit[0] for bit in parts["ss"]["tx"][lane]["bits"]]:
            row = [f"``{name}``"]
            for bits in by_corner:
                if name not in bits:
                    raise SystemExit(f"{name} is missing at one corner")
                row += [f"{value:.1f}" for value in bits[name][1:5]]
            rows.append(row)
        out += table(["Pin", "SS early", "SS late", "SS setup", "SS hold",
                      "FF early", "FF late", "FF setup", "FF hold"], rows)

    out += heading("3. RX Lanes")
    out += [
        "Each RX lane's 264 bits are captured by one register each, clocked by the",
        "lane's own ``rx_ckN`` alone. Insertion is the late arrival at the capture",
        "register's clock pin after the edge at the ``rx_ckN`` pin, and skew is the",
        "greatest insertion less the least. Every bit is stable 300 ps either side",
        "of the rising edge of ``rx_ckN`` at the pins, and the slacks are those of",
        "the capture paths against the input delays of ``constraints/func.sdc``.",
        "",
    ]
    rows = []
    for lane in LANES:
        for corner in CORNERS:
            figures = rx[corner, lane]
            rows.append([f"RX{lane}", corner.upper(), f"{figures['least'][2]:.1f}", f"{figures['greatest'][2]:.1f}",
                         f"{figures['skew']:.1f}", f"{figures['setup'][3]:.1f}", f"{figures['hold'][4]:.1f}"])
    out += ["The capture clocks and worst slacks of each lane are summarized below in ps.", ""]
    out += table(["Lane", "Corner", "Insertion, least", "Insertion, greatest", "Skew",
                  "Setup slack", "Hold slack"], rows)

    for lane in LANES:
        out += heading(f"3.{lane + 1} RX lane {lane}", "-")
        out += [f"The capture register, insertion and window slacks of each pin of RX lane {lane}",
                "are given below in ps.", ""]
        by_corner = [{bit[0]: bit for bit in parts[corner]["rx"][lane]["bits"]} for corner in CORNERS]
        rows = []
        for name in [bit[0] for bit in parts["ss"]["rx"][lane]["bits"]]:
            sinks = {bits[name][1] for bits in by_corner if name in bits}
            if len(sinks) != 1 or any(name not in bits for bits in by_corner):
                raise SystemExit(f"{name} has the capture clock pins {sorted(sinks)} over the corners")
            row = [f"``{name}``", f"``{sinks.pop()}``"]
            for bits in by_corner:
                row += [f"{value:.1f}" for value in bits[name][2:5]]
            rows.append(row)
        out += table(["Pin", "Capture clock pin", "SS insertion", "SS setup", "SS hold",
                      "FF insertion", "FF setup", "FF hold"], rows)

    while out[-1] == "":
        out.pop()
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    for row in summary:
        print("  ".join(row))
    if misses:
        print(f"lane_report: {len(misses)} figures miss their targets", file=sys.stderr)
        for miss in misses:
            print(f"  {miss}", file=sys.stderr)
        sys.exit(1)
    print(f"lane_report: pass, {len(summary) * len(CORNERS)} figures at SS and FF")


if __name__ == "__main__":
    main()
