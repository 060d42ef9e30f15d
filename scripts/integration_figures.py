#!/usr/bin/env python3
"""Figures of the integration notes, from a sign-off run and the scan chain list"""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bumps  # noqa: E402

CLOCKS = ("clk_core", "clk_cfg")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"integration_figures: {message}")


def figure(report, name):
    if name not in report["figures"]:
        fail(f"report.json has no figure {name}")
    return float(report["figures"][name])


def check(report, name):
    if name not in report["checks"]:
        fail(f"report.json has no {name} check")
    return report["checks"][name]


def item_text(report, check_name, item_name):
    for item in check(report, check_name)["items"]:
        if item["name"] == item_name:
            return item["text"]
    fail(f"the {check_name} check has no item {item_name}")


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def read_chains(path):
    """Number of flops in each chain of the stitch's chain list"""
    if not path.exists():
        fail(f"no {path}")
    lengths = Counter()
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"unparsed line in {path}: {line}")
        lengths[int(fields[0])] += 1
    if sorted(lengths) != list(range(16)):
        fail(f"{path} holds chains {sorted(lengths)}, not 0 to 15")
    return lengths


def read_drc(path):
    if not path.exists():
        fail(f"no {path}")
    rules = Counter()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed marker in {path}: {line}")
        rules[fields[0]] += 1
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--chains", required=True, help="chain list written by flow/scan_stitch.tcl")
    parser.add_argument("--run", required=True, help="the run, as the notes name it")
    parser.add_argument("--include", required=True, help="reStructuredText include to write")
    args = parser.parse_args()
    if not args.run.strip():
        fail("--run must name the sign-off run")
    signoff = Path(args.signoff)
    report_path = signoff / "report.json"
    if not report_path.exists():
        fail(f"no {report_path}")
    report = json.loads(report_path.read_text())
    run = args.run.strip()

    # Read the clock insertion and the spread of the port registers
    rows = []
    for clock in CLOCKS:
        period = figure(report, f"period_{clock}_ns")
        arrivals = [figure(report, f"clock_arrival_{clock}_func_{corner}_ns") * 1000 for corner in CORNERS]
        spreads = []
        for corner in ("SS", "FF"):
            text = item_text(report, "clocks", f"port_skew/func/{corner}/{clock}")
            match = re.match(r"([\d.]+) ns \(at most ([\d.]+)\)", text)
            if not match:
                fail(f"unparsed clocks item port_skew/func/{corner}/{clock}: {text}")
            spreads.append(float(match.group(1)) * 1000)
        limit = float(match.group(2)) * 1000
        rows.append([f"``{clock}``", f"{period:g} ns", *[f"{value:.1f}" for value in arrivals],
                     f"{spreads[0]:.1f} / {spreads[1]:.1f} (at most {limit:g})"])
        print(f"integration_figures: {clock} insertion {arrivals[0]:.1f} ps at SS, {arrivals[2]:.1f} ps at FF")
    clock_lines = rst_table(["Clock", "Period in ``func``", "Insertion at SS (ps)", "at TT (ps)", "at FF (ps)",
                             "Port registers from the mean, SS / FF (ps)"], rows, [12, 12, 14, 12, 12, 38])

    # Read the slack of each mode and corner
    rows = []
    for mode in MODES:
        for corner in ("SS", "FF"):
            setup = figure(report, f"setup_slack_{mode}_{corner}_ns") * 1000
            hold = figure(report, f"hold_slack_{mode}_{corner}_ns") * 1000
            rows.append([f"``{mode}``", corner, f"{setup:+.1f}", f"{hold:+.1f}"])
    slack_lines = rst_table(["Mode", "Corner", "Worst setup slack (ps)", "Worst hold slack (ps)"], rows,
                            [20, 20, 30, 30])
    verdict = report.get("verdict", "")
    if not verdict:
        fail("report.json has no verdict")

    # Read the scan chains
    lengths = read_chains(Path(args.chains))
    core_lengths = [lengths[chain] for chain in range(15)]
    scan_lines = rst_table(["Chains", "Clock", "Flops a chain", "Flops in all"], [
        ["0 to 14", "``clk_core``", f"{min(core_lengths):,} to {max(core_lengths):,}", f"{sum(core_lengths):,}"],
        ["15", "``clk_cfg``", f"{lengths[15]:,}", f"{lengths[15]:,}"],
    ], [20, 20, 30, 30])
    print(f"integration_figures: 16 chains, {sum(lengths.values())} flops")

    # Read the DRC classes that a stock block also shows
    drc = check(report, "drc")
    rules = read_drc(signoff / "drc" / "violations.txt")
    judged = figure(report, "drc_violations")
    stock = figure(report, "drc_stock_markers")
    if sum(rules.values()) != judged + stock:
        fail(f"violations.txt holds {sum(rules.values())} markers, the drc check {judged + stock:g}")
    windows = None
    for note in drc["notes"]:
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            windows = found.groups()
    if windows is None:
        fail("the drc check does not say which windows it ran on")
    drc_lines = rst_table(["Rule", "Markers"], [[f"``{rule}``", f"{count:,}"] for rule, count in rules.most_common()],
                          [50, 50])
    print(f"integration_figures: {len(rules)} DRC rules with stock markers, {int(judged)} judged")

    # Count the bumps of the die
    width = figure(report, "die_width_um")
    height = figure(report, "die_height_um")
    lattice = bumps.lattice(width, height)
    counts = Counter(rail for rail, _, _ in lattice)

    lines = [
        f".. Generated by scripts/integration_figures.py from {signoff} and {args.chains} ({run}); "
        "rerun make integration-figures instead of editing.",
        "",
        f".. |run| replace:: {run}",
        f".. |verdict| replace:: ``SIGNOFF {verdict}``",
        f".. |die_size| replace:: {width:.2f} x {height:.2f} um",
        f".. |vdd_bumps| replace:: {counts['VDD']}",
        f".. |vss_bumps| replace:: {counts['VSS']}",
        f".. |throughput| replace:: {figure(report, 'bench_vectors_per_kilocycle'):.1f}",
        f".. |result_latency| replace:: {figure(report, 'bench_max_result_latency_cycles'):g}",
        f".. |drc_judged| replace:: {int(judged):,}",
        f".. |drc_stock| replace:: {int(stock):,}",
        f".. |drc_rules| replace:: {len(rules)}",
        f".. |drc_windows| replace:: {windows[0]} of the die's {windows[1]}",
        f".. |scan_flops| replace:: {sum(lengths.values()):,}",
        "",
        ".. clock-table",
        "",
        *clock_lines,
        ".. slack-table",
        "",
        *slack_lines,
        ".. scan-table",
        "",
        *scan_lines,
        ".. drc-table",
        "",
        *drc_lines,
        ".. end-of-tables",
        "",
    ]
    Path(args.include).write_text("\n".join(lines))
    print(f"integration_figures: wrote {args.include}")


if __name__ == "__main__":
    main()
