#!/usr/bin/env python3
"""Figures and drop map of the IR report, from a sign-off run and the final database"""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import bumps  # noqa: E402
from power_config import SPECIFIED_MW  # noqa: E402

# The specification's grid limit: 3% per rail at 1.25 times the peak power
RAIL_LIMIT_PCT = 3.0
POWER_FACTOR = 1.25

MACRO_NAMES = {
    "fakeram_256x128": "List banks (256x128)",
    "fakeram7_256x256": "Centroid macros (256x256)",
    "fakeram_256x64": "Directory (256x64)",
}
LAYER_REGIONS = {
    "core": "core grid",
    "fakeram_256x128": "over the list banks",
    "fakeram7_256x256": "over the centroid macros",
    "fakeram_256x64": "over the directory",
}

# Drop map drawing
TILE_UM = 2.0
STEPS = 10
RAMP = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b, 0xd1e834, 0xf3c63a,
        0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0403]


def fail(message):
    sys.exit(f"ir_report: {message}")


def read_report(path):
    """Figures, items and notes of the run's report.json"""
    if not path.exists():
        fail(f"no {path}")
    report = json.loads(path.read_text())
    for check in ("power", "ir"):
        if check not in report["checks"]:
            fail(f"{path} has no {check} check")
        if report["checks"][check]["status"] == "error":
            fail(f"the {check} check of {path} did not run")
    return report


def item_text(report, check, name):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item["text"]
    fail(f"the {check} check has no item {name}")


def figure(report, name):
    if name not in report["figures"]:
        fail(f"report.json has no figure {name}")
    return float(report["figures"][name])


def read_drop_item(report, rail):
    text = item_text(report, "ir", f"drop/{rail}")
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text)
    if not match:
        fail(f"unparsed ir item drop/{rail}: {text}")
    pct, limit, mv, instance, x, y = match.groups()
    return {"pct": float(pct), "limit": float(limit), "mv": float(mv), "instance": instance,
            "x": float(x), "y": float(y)}


def read_supply(log):
    if not log.exists():
        fail(f"no {log}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.M)
    if not match:
        fail(f"no supply voltage in {log}")
    return float(match.group(1))


def read_voltages(path, rail, supply):
    """X, y and drop in mV of every instance supply pin"""
    if not path.exists():
        fail(f"no {path}")
    with open(path) as stream:
        header = stream.readline().strip().split(",")
    if header[3:6] != ["X location", "Y location", "Voltage"]:
        fail(f"unexpected columns in {path}: {header}")
    table = numpy.loadtxt(path, delimiter=",", skiprows=1, usecols=(3, 4, 5), ndmin=2)
    if table.shape[0] == 0:
        fail(f"{path} has no rows")
    drop = (supply - table[:, 2]) if rail == "VDD" else table[:, 2]
    return table[:, 0], table[:, 1], drop * 1000.0


def read_liberty_macros(path):
    """Count and Liberty power in mW of each macro master in power/instances.tsv"""
    if not path.exists():
        fail(f"no {path}")
    found = {master: [] for master in SPECIFIED_MW}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] in found:
                found[row["cell"]].append(float(row["total_w"]) * 1000.0)
    for master, powers in found.items():
        if not powers:
            fail(f"no instance of {master} in {path}")
    return found


def read_grid(path):
    if not path.exists():
        fail(f"no {path}")
    grid = {"straps": [], "vias": [], "macros": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] in ("die", "core"):
            grid[fields[0]] = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            grid["macros"].append((fields[1], fields[2], *[float(value) for value in fields[3:7]]))
        elif fields[0] == "strap":
            net, layer, region, direction = fields[1:5]
            grid["straps"].append({"net": net, "layer": layer, "region": region, "direction": direction,
                                   "count": int(fields[5]), "width": float(fields[6]), "pitch": float(fields[7])})
        elif fields[0] == "landing":
            continue
        elif fields[0] == "via":
            grid["vias"].append({"net": fields[1], "bottom": fields[2], "top": fields[3], "count": int(fields[4]),
                                 "cuts": int(fields[5])})
        else:
            fail(f"unparsed line in {path}: {line}")
    if "die" not in grid or not grid["straps"] or not grid["vias"]:
        fail(f"{path} lacks the die, the straps or the vias")
    return grid


def number(value, digits=1):
    return f"{value:,.{digits}f}"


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


def draw_map(png, grid, maps, worst, lattice, width_px):
    """Drop of both rails on a common scale, with the macros, the rail's bumps and its worst point"""
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_drop")
    x0, y0, x1, y1 = grid["die"]
    die_width = x1 - x0
    die_height = y1 - y0
    gap = 0.12 * die_width
    text = db.TextGenerator.default_generator()
    label_mag = die_height / 18 / 0.7

    # Round the scale up to whole millivolts
    scale = max(1.0, math.ceil(max(drop.max() for _, _, drop in maps.values())))
    step = scale / STEPS
    colours = [RAMP[round(index * (len(RAMP) - 1) / (STEPS - 1))] for index in range(STEPS)]
    tile_layers = [layout.layer(100 + index, 0) for index in range(STEPS)]
    outline_layer = layout.layer(200, 0)
    macro_layer = layout.layer(201, 0)
    bump_layer = layout.layer(202, 0)
    worst_layer = layout.layer(203, 0)
    text_layer = layout.layer(204, 0)

    columns = int(math.ceil(die_width / TILE_UM))
    rows = int(math.ceil(die_height / TILE_UM))
    for panel, rail in enumerate(("VDD", "VSS")):
        shift = panel * (die_width + gap)
        xs, ys, drop = maps[rail]

        # Bin the worst drop of each tile
        column = numpy.clip(((xs - x0) / TILE_UM).astype(int), 0, columns - 1)
        row = numpy.clip(((ys - y0) / TILE_UM).astype(int), 0, rows - 1)
        tiles = numpy.full(columns * rows, -1.0)
        numpy.maximum.at(tiles, row * columns + column, drop)
        regions = [db.Region() for _ in range(STEPS)]
        for index in numpy.nonzero(tiles >= 0)[0]:
            level = min(STEPS - 1, int(tiles[index] / step))
            left = shift + (index % columns) * TILE_UM
            bottom = (index // columns) * TILE_UM
            regions[level].insert(db.DBox(left, bottom, left + TILE_UM, bottom + TILE_UM).to_itype(layout.dbu))
        for level, region in enumerate(regions):
            top.shapes(tile_layers[level]).insert(region.merged())

        # Draw the outline, the macros and the bumps of the rail
        top.shapes(outline_layer).insert(db.DBox(shift, 0, shift + die_width, die_height))
        for _, _, mx0, my0, mx1, my1 in grid["macros"]:
            top.shapes(macro_layer).insert(db.DBox(shift + mx0 - x0, my0 - y0, shift + mx1 - x0, my1 - y0))
        for name, bx, by in lattice:
            if name == rail:
                top.shapes(bump_layer).insert(db.DBox(shift + bx - 2.5, by - 2.5, shift + bx + 2.5, by + 2.5))

        # Ring the worst point
        wx, wy = worst[rail]["x"] - x0, worst[rail]["y"] - y0
        ring = db.DPolygon.ellipse(db.DBox(shift + wx - 6, wy - 6, shift + wx + 6, wy + 6), 32)
        inner = db.DPolygon.ellipse(db.DBox(shift + wx - 4.5, wy - 4.5, shift + wx + 4.5, wy + 4.5), 32)
        top.shapes(worst_layer).insert(db.Region(ring.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu)))

        # Label the panel
        # KLayout's stroke font has capitals only, so the unit is given in the caption.
        label = text.text(rail, layout.dbu, label_mag)
        top.shapes(text_layer).insert(label.moved(db.DVector(shift, die_height + 4).to_itype(layout.dbu)))

    # Draw the colour scale below the panels
    bar_width = (2 * die_width + gap) / STEPS
    bar_top = -0.08 * die_height
    bar_bottom = bar_top - 0.07 * die_height
    for level in range(STEPS):
        left = level * bar_width
        top.shapes(tile_layers[level]).insert(db.DBox(left, bar_bottom, left + bar_width, bar_top))
    small_mag = label_mag * 0.8
    for level in range(STEPS + 1):
        label = text.text(f"{level * step:.1f}", layout.dbu, small_mag)
        x = level * bar_width - label.bbox().width() * layout.dbu / 2
        top.shapes(text_layer).insert(label.moved(db.DVector(x, bar_bottom - 0.7 * small_mag - 3).to_itype(layout.dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(layer, colour, colour, 0, 0) for layer, colour in zip(tile_layers, colours)]
    styles += [
        (macro_layer, 0x404040, 0xffffff, 1, 1),
        (outline_layer, 0x000000, 0xffffff, 1, 1),
        (bump_layer, 0x000000, 0xffffff, 0, 1),
        (worst_layer, 0xff00ff, 0xff00ff, 0, 0),
        (text_layer, 0x000000, 0x000000, 0, 0),
    ]
    for layer, frame, fill, dither, line_width in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier_levels = 1
    view.zoom_box(top.dbbox().enlarged(db.DVector(6, 6)))
    box = top.dbbox().enlarged(db.DVector(6, 6))
    height_px = max(1, round(width_px * box.height() / box.width()))
    view.save_image(str(png), width_px, height_px)
    return scale, step, width_px, height_px


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of a whole sign-off run")
    parser.add_argument("--grid", required=True, help="table written by scripts/grid_layers.tcl")
    parser.add_argument("--power-config", required=True, help="signoff/ivf_slice.power.toml of the run")
    parser.add_argument("--run", required=True, help="the run, as the report names it")
    parser.add_argument("--include", required=True, help="reStructuredText include to write")
    parser.add_argument("--png", required=True, help="drop map to write")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    if not args.run.strip():
        fail("--run must name the sign-off run")
    signoff = Path(args.signoff)

    # Read the run's verdicts and figures
    report = read_report(signoff / "report.json")
    total_mw = figure(report, "power_mw")
    macro_mw = figure(report, "macro_power_mw")
    groups = [
        ("Clock network (buffers, gates, register clock pins)", figure(report, "clock_power_mw")),
        ("Registers", figure(report, "sequential_power_mw")),
        ("Combinational logic", figure(report, "combinational_power_mw")),
    ]
    leakage_mw = figure(report, "leakage_power_mw")
    core_area = figure(report, "core_area_um2")
    total_text = item_text(report, "power", "total")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total_text)
    if not match:
        fail(f"unparsed power item total: {total_text}")
    workload, mode, corner = match.groups()
    window = None
    for note in report["checks"]["power"]["notes"]:
        found = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if found:
            window = [float(value) for value in found.groups()]
    if window is None:
        fail("the power check names no window of the workload run")
    print(f"ir_report: {total_mw:.1f} mW on {workload} from {window[0]:g} to {window[1]:g} ns, corner {corner}")

    # Split the macro power into its Liberty part and the part added by the settings
    config_text = Path(args.power_config).read_text()
    settings = tomllib.loads(config_text)["power"]
    source = re.search(r"^# Macro power added from (.*):$", config_text, re.M)
    if not source:
        fail(f"{args.power_config} does not say where its macro power comes from")
    liberty = read_liberty_macros(signoff / "power" / "instances.tsv")
    macro_rows = []
    macro_sum = 0.0
    for master in ("fakeram_256x128", "fakeram7_256x256", "fakeram_256x64"):
        added = float(settings["macro_mw"][master])
        powers = liberty[master]
        total = sum(powers) + added * len(powers)
        macro_sum += total
        macro_rows.append([MACRO_NAMES[master], str(len(powers)), number(SPECIFIED_MW[master], 1),
                           f"{min(powers):.2f} to {max(powers):.2f}" if len(powers) > 1 else f"{powers[0]:.2f}",
                           f"{added:.3f}", number(total, 1)])
    if abs(macro_sum - macro_mw) > 0.05:
        fail(f"the macros sum to {macro_sum:.2f} mW with {args.power_config}, but the run gives {macro_mw:.2f} mW; "
             "the power settings are not the run's")
    if abs(sum(value for _, value in groups) + macro_mw - total_mw) > 0.05:
        fail("the power groups of report.json do not add up to its total")
    print(f"ir_report: macros {macro_mw:.1f} mW, of which {macro_mw - sum(sum(p) for p in liberty.values()):.1f} mW added")

    # Read the drop of each rail
    supply = read_supply(signoff / "ir" / "VDD.log")
    limit_pct = None
    worst = {}
    maps = {}
    for rail in ("VDD", "VSS"):
        item = read_drop_item(report, rail)
        xs, ys, drop = read_voltages(signoff / "ir" / f"{rail}.voltage.csv", rail, supply)
        # Pins within 0.01 mV of each other tie, so the check's pin need only be one of the worst
        index = int(numpy.argmax(drop))
        at_item = (numpy.abs(xs - item["x"]) <= 0.01) & (numpy.abs(ys - item["y"]) <= 0.01)
        tied = bool(numpy.any(at_item & (drop >= drop[index] - 0.01)))
        if abs(drop[index] - item["mv"]) > 0.01 or not tied:
            fail(f"{rail}.voltage.csv gives {drop[index]:.3f} mV at ({xs[index]}, {ys[index]}), "
                 f"the ir check {item['mv']} mV at ({item['x']}, {item['y']})")
        item["mean_mv"] = float(drop.mean())
        item["pins"] = len(drop)
        worst[rail] = item
        maps[rail] = (xs, ys, drop)
        limit_pct = item["limit"]
        print(f"ir_report: {rail} worst {item['mv']:.2f} mV ({item['pct']:.3f}%) at {item['instance']} over {len(drop)} pins")
    if abs(limit_pct * POWER_FACTOR - RAIL_LIMIT_PCT) > 1e-6:
        fail(f"the run's limit of {limit_pct}% is not {RAIL_LIMIT_PCT}% / {POWER_FACTOR}")

    # Place the bumps and check them against the run's feed points
    grid = read_grid(Path(args.grid))
    die_width = grid["die"][2] - grid["die"][0]
    die_height = grid["die"][3] - grid["die"][1]
    lattice = bumps.lattice(die_width, die_height)
    counts = {rail: sum(1 for name, _, _ in lattice if name == rail) for rail in ("VDD", "VSS")}
    note = " ".join(report["checks"]["ir"]["notes"])
    for rail in ("VDD", "VSS"):
        if f"{rail} at the {counts[rail]} points" not in note:
            fail(f"the ir check was not fed at the {counts[rail]} {rail} bumps of a {die_width:g} x {die_height:g} um die: {note}")
    for rail in ("VDD", "VSS"):
        nearest = min((math.hypot(bx - worst[rail]["x"], by - worst[rail]["y"]), bx, by)
                      for name, bx, by in lattice if name == rail)
        worst[rail]["bump"] = nearest

    # Draw the map
    scale, step, width_px, height_px = draw_map(args.png, grid, maps, worst, lattice, args.width)
    print(f"ir_report: wrote {args.png} ({width_px} x {height_px}), scale 0 to {scale:g} mV")

    # Write the include
    run = args.run.strip()
    lines = [
        f".. Generated by scripts/ir_report.py from {signoff} and {args.grid} ({run}); rerun make ir-report instead of editing.",
        "",
        f".. |ir_run| replace:: {run}",
        f".. |window_from| replace:: {window[0]:,.0f}",
        f".. |window_to| replace:: {window[1]:,.0f}",
        f".. |window_ns| replace:: {window[1] - window[0]:,.0f}",
        f".. |workload| replace:: ``+{workload}``",
        f".. |power_mode| replace:: ``{mode}``",
        f".. |power_corner| replace:: {corner}",
        f".. |supply_v| replace:: {supply:.2f} V",
        f".. |power_mw| replace:: {total_mw:.1f} mW",
        f".. |power_peak_mw| replace:: {POWER_FACTOR * total_mw:.1f} mW",
        f".. |macro_mw| replace:: {macro_mw:.1f} mW",
        f".. |logic_mw| replace:: {total_mw - macro_mw:.1f} mW",
        f".. |leakage_mw| replace:: {leakage_mw:.1f} mW",
        f".. |workload_end| replace:: {window[2]:,.1f}",
        f".. |macro_source| replace:: {source.group(1)}",
        f".. |vdd_bump_ma| replace:: {POWER_FACTOR * total_mw / supply / counts['VDD']:.1f} mA",
        f".. |vss_bump_ma| replace:: {POWER_FACTOR * total_mw / supply / counts['VSS']:.1f} mA",
        f".. |density| replace:: {POWER_FACTOR * total_mw / 1000 / (core_area / 1e6):.2f} W/mm2",
        f".. |limit_pct| replace:: {limit_pct:g}%",
        f".. |vdd_bumps| replace:: {counts['VDD']}",
        f".. |vss_bumps| replace:: {counts['VSS']}",
        f".. |die_size| replace:: {die_width:.2f} x {die_height:.2f} um",
        f".. |map_scale| replace:: {scale:g} mV",
        f".. |map_step| replace:: {step:g} mV",
        "",
        ".. power-table",
        "",
    ]
    rows = [[name, "", "", "", "", number(value, 1)] for name, value in groups]
    rows = macro_rows + rows
    rows.append(["Total at the window", "", "", "", "", f"**{number(total_mw, 1)}**"])
    rows.append([f"{POWER_FACTOR} times the total", "", "", "", "", f"**{number(POWER_FACTOR * total_mw, 1)}**"])
    lines += rst_table(["Group", "Instances", "Specified (mW each)", "Liberty (mW each)", "Added (mW each)",
                        "Power (mW)"], rows, [34, 10, 14, 14, 14, 14])

    lines += [".. drop-table", ""]
    rows = []
    for rail in ("VDD", "VSS"):
        item = worst[rail]
        distance, bx, by = item["bump"]
        rows.append([rail, f"{item['mv']:.2f} mV, {item['pct']:.2f}%", f"{item['mean_mv']:.2f} mV",
                     f"{POWER_FACTOR * item['pct']:.2f}%",
                     f"``{item['instance']}`` at ({item['x']:.1f}, {item['y']:.1f}) um",
                     f"{distance:.1f} um, bump at ({bx:g}, {by:g})",
                     f"{100 * POWER_FACTOR * item['pct'] / RAIL_LIMIT_PCT:.0f}%"])
    lines += rst_table(["Rail", "Worst drop", "Mean drop", "Worst at 1.25 times", "Worst point",
                        "Nearest bump of the rail", "Share of the 3%"], rows, [7, 15, 10, 11, 27, 18, 12])

    lines += [".. grid-table", ""]
    rows = []
    layer_order = [f"M{index}" for index in range(1, 10)]
    straps = {(strap["layer"], strap["region"], strap["net"]): strap for strap in grid["straps"]}
    for layer in layer_order:
        for region in LAYER_REGIONS:
            vdd = straps.get((layer, region, "VDD"))
            vss = straps.get((layer, region, "VSS"))
            if not vdd and not vss:
                continue
            sample = vdd or vss
            kind = "followpins" if layer in ("M1", "M2") else "straps"
            rows.append([layer, f"{kind}, {LAYER_REGIONS[region]}", sample["direction"],
                         f"{sample['width']:.3f}", f"{sample['pitch']:.3f}",
                         f"{vdd['count'] if vdd else 0} / {vss['count'] if vss else 0}"])
    lines += rst_table(["Layer", "Shapes", "Direction", "Width (um)", "Pitch of a rail (um)", "VDD / VSS"], rows,
                       [8, 32, 12, 12, 16, 14])

    lines += [".. via-table", ""]
    rows = []
    vias = {(via["bottom"], via["top"], via["net"]): via for via in grid["vias"]}
    for bottom, top in sorted({(via["bottom"], via["top"]) for via in grid["vias"]},
                              key=lambda pair: layer_order.index(pair[0])):
        vdd = vias.get((bottom, top, "VDD"), {"count": 0, "cuts": 0})
        vss = vias.get((bottom, top, "VSS"), {"count": 0, "cuts": 0})
        rows.append([f"{bottom} to {top}", f"{vdd['count']:,} / {vss['count']:,}", f"{vdd['cuts']:,} / {vss['cuts']:,}"])
    lines += rst_table(["Layers", "Vias, VDD / VSS", "Cuts, VDD / VSS"], rows, [20, 40, 40])
    lines += [".. end-of-tables", ""]

    Path(args.include).write_text("\n".join(lines))
    print(f"ir_report: wrote {args.include}")


if __name__ == "__main__":
    main()
