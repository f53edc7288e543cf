"""Virus drop of the eight lane instances and the top's clock cells, both levels summed, with a drop map."""
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from layout_files import CheckError, read_def, read_voltages  # noqa: E402

RAILS = ("VDD", "VSS")
SCALE = 1.25
RAIL_LIMIT_PCT = 3.0
CLOCK_LIMIT_PCT = 2.0
TURBO = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6, 0x61fc6c, 0xa4fc3b,
         0xd1e834, 0xf3c63a, 0xfe9b2d, 0xf36315, 0xd93806, 0xb11901, 0x7a0403]


def analysis_figures(log_path):
    """Supply voltage and total power that the drop analysis printed."""
    if not log_path.is_file():
        raise CheckError(f"missing drop analysis log {log_path}")
    text = log_path.read_text()
    figures = {}
    for key, label in (("volts", "Supply voltage"), ("watts", "Total power"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*([-\d.eE+]+)\s*[VW]\s*$", text, re.MULTILINE)
        if not match:
            raise CheckError(f"{log_path}: no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def drops(rows, rail, volts):
    """Drop of each instance terminal on the rail: name, x, y, volts of drop."""
    found = [(name, x, y, volts - value if rail == "VDD" else value)
             for name, terminal, _, x, y, value in rows if terminal == rail]
    if not found:
        raise CheckError(f"no {rail} rows in the drop report")
    return found


def clock_cells(def_path):
    """Buffers and gates that drive the clock nets of a level, by name, with the gates apart."""
    header, components, nets = read_def(def_path, nets=True)
    masters = {entry["name"]: entry["master"] for entry in components}
    buffers, gates = set(), set()
    for net in nets:
        if net["use"] != "CLOCK":
            continue
        for instance, pin in net["connections"]:
            if instance == "PIN" or pin not in ("Y", "GCLK"):
                continue
            (gates if masters[instance].startswith("ICG") else buffers).add(instance)
    gates.update(name for name, master in masters.items() if master.startswith("ICG"))
    if not buffers:
        raise CheckError(f"{def_path}: no clock net with a driving buffer")
    return buffers, gates, header, components


def worst(points, names=None):
    chosen = [point for point in points if names is None or point[0] in names]
    if not chosen:
        raise CheckError("no drop row for the cells asked for")
    return max(chosen, key=lambda point: point[3])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def percent(volts, supply):
    return 100.0 * volts / supply


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def drop_map(png_path, die, lanes, maps, step_um, bins_pct, supply):
    """Two panels, VDD west and VSS east, coloured by summed drop, drawn by KLayout."""
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop_map")
    width, height = die
    gap = 40.0
    colour_layers = [layout.layer(100 + index, 0) for index in range(len(TURBO))]
    frame_layer = layout.layer(90, 0)
    text_layer = layout.layer(91, 0)

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 * 1000), round(y1 * 1000), round(x2 * 1000), round(y2 * 1000))

    # Text as polygons of KLayout's standard font, so that it scales with the picture
    generator = db.TextGenerator.default_generator()

    def text(string, x, y, size=6.0):
        glyphs = generator.text(string, layout.dbu, size / generator.dheight())
        top.shapes(text_layer).insert(glyphs.moved(round(x * 1000), round(y * 1000)))

    for panel, rail in enumerate(RAILS):
        x0 = panel * (width + gap)
        grid = maps[rail]
        level = numpy.digitize(percent(grid, supply), bins_pct[1:-1])
        for index, layer in enumerate(colour_layers):
            region = db.Region()
            for row, column in zip(*numpy.nonzero((level == index) & (grid >= 0))):
                region.insert(box(x0 + column * step_um, row * step_um,
                                  x0 + (column + 1) * step_um, (row + 1) * step_um))
            top.shapes(layer).insert(region.merged())
        top.shapes(frame_layer).insert(box(x0, 0, x0 + width, height))
        for name, (lane_x, lane_y, lane_width, lane_height) in lanes.items():
            top.shapes(frame_layer).insert(box(x0 + lane_x, lane_y, x0 + lane_x + lane_width, lane_y + lane_height))
            text(name, x0 + lane_x + 2, lane_y + lane_height - 7, 5.0)
        text(rail, x0, height + 6, 10.0)

    # Colour scale
    key_x = 2 * width + gap + 20
    key_step = height / (len(TURBO) + 2)
    for index, layer in enumerate(colour_layers):
        y = index * key_step
        top.shapes(layer).insert(box(key_x, y, key_x + 15, y + key_step * 0.8))
        text(f"{bins_pct[index]:.2f}-{bins_pct[index + 1]:.2f}%", key_x + 18, y + key_step * 0.2, 5.0)
    text("drop, % of supply", key_x, len(TURBO) * key_step + 4, 6.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    cellview = view.cellview(view.create_layout(True))
    cellview.layout().assign(layout)
    cellview.cell = cellview.layout().top_cell()
    for index, layer in enumerate(colour_layers):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{100 + index}/0"
        properties.fill_color = TURBO[index]
        properties.frame_color = TURBO[index]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, pattern in (("90/0", 1), ("91/0", 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.frame_color = 0xffffff
        properties.fill_color = 0xffffff
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    bounds = cellview.cell.dbbox()
    pixels_wide = 1000
    view.save_image(str(png_path), pixels_wide, int(pixels_wide * bounds.height() / bounds.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-ir", default="build/signoff-full/adapt_lane/ir")
    parser.add_argument("--top-ir", default="build/signoff-full/adapt_top/ir")
    parser.add_argument("--final-top-def", default="build/layout/adapt_top/final.def",
                        help="the flow's final top DEF, compared with the one that sign-off analysed")
    parser.add_argument("--out", default="build/handoff/ir_report.rst")
    parser.add_argument("--png", default="build/handoff/ir_drop_map.png")
    parser.add_argument("--step", type=float, default=1.08, help="drop map pixel, um")
    arguments = parser.parse_args()

    # Reports and the DEF that each sign-off run analysed
    level_dirs = {"lane": Path(arguments.lane_ir), "top": Path(arguments.top_ir)}
    defs = {level: folder.parent / "layout" / "final.def" for level, folder in level_dirs.items()}
    figures = {(level, rail): analysis_figures(folder / f"{rail}.log")
               for level, folder in level_dirs.items() for rail in RAILS}
    supplies = {figure["volts"] for figure in figures.values() if figure["volts"] > 0}
    if len(supplies) != 1:
        raise CheckError(f"the drop analyses name supplies {sorted(supplies)}, not one")
    supply = supplies.pop()
    rows = {(level, rail): drops(read_voltages(folder / f"{rail}.voltage.csv"), rail, supply)
            for level, folder in level_dirs.items() for rail in RAILS}

    lane_buffers, lane_gates, lane_header, _ = clock_cells(defs["lane"])
    top_buffers, top_gates, top_header, top_components = clock_cells(defs["top"])
    lane_width = (lane_header["die"][2] - lane_header["die"][0]) / lane_header["units"]
    lane_height = (lane_header["die"][3] - lane_header["die"][1]) / lane_header["units"]
    lanes = {entry["name"]: entry for entry in top_components if entry["master"] == "adapt_lane"}
    if len(lanes) != 8:
        raise CheckError(f"{defs['top']}: {len(lanes)} lane instances, not 8")
    for name, entry in lanes.items():
        if entry["orient"] != "N":
            raise CheckError(f"{name} is placed {entry['orient']}; only R0 (N) is handled")
    lanes = dict(sorted(lanes.items(), key=lambda item: int(item[0].removeprefix("u_lane"))))

    # Lane instances and their clock cells, lane and top summed
    instance_rows, clock_rows, summary = [], [], {}
    for name, lane in lanes.items():
        for rail in RAILS:
            top_points = [point for point in rows[("top", rail)] if point[0] == name]
            if len(top_points) != 1:
                raise CheckError(f"{rail}: {len(top_points)} rows for {name} in the top's report, not 1")
            top_drop = top_points[0][3]
            cell, x, y, lane_drop = worst(rows[("lane", rail)])
            total = lane_drop + top_drop
            summary.setdefault("instance", []).append(
                (total, f"{name} {rail}, ``{cell}`` at ({lane['x'] + x:.1f}, {lane['y'] + y:.1f})"))
            instance_rows.append([f"``{name}``", rail, f"{percent(lane_drop, supply):.2f}",
                                  f"{percent(top_drop, supply):.2f}", f"{percent(total, supply):.2f}",
                                  f"{SCALE * percent(total, supply):.2f}",
                                  f"``{cell}`` at ({lane['x'] + x:.1f}, {lane['y'] + y:.1f})"])
            missing = sorted((lane_buffers | lane_gates) - {point[0] for point in rows[("lane", rail)]})
            if missing:
                raise CheckError(f"{rail}: {len(missing)} lane clock cells have no row, such as {missing[0]}")
            cell, x, y, lane_drop = worst(rows[("lane", rail)], lane_buffers | lane_gates)
            total = lane_drop + top_drop
            summary.setdefault("lane clock", []).append((total, f"{name} {rail}, ``{cell}``"))
            clock_rows.append([f"``{name}``", rail, f"``{cell}``", f"{percent(lane_drop, supply):.2f}",
                               f"{percent(top_drop, supply):.2f}", f"{percent(total, supply):.2f}",
                               f"{SCALE * percent(total, supply):.2f}"])

    # The top's own clock buffers and gates
    top_clock_rows = []
    for rail in RAILS:
        for kind, names in (("clock buffer", top_buffers), ("clock gate", top_gates)):
            present = names & {point[0] for point in rows[("top", rail)]}
            if len(present) != len(names):
                raise CheckError(f"{rail}: {len(names) - len(present)} of the top's {kind}s have no row")
            cell, x, y, top_drop = worst(rows[("top", rail)], names)
            summary.setdefault("top clock", []).append((top_drop, f"{rail}, ``{cell}`` at ({x:.1f}, {y:.1f})"))
            top_clock_rows.append([rail, f"{kind} ({len(names)})", f"``{cell}``", f"({x:.1f}, {y:.1f})",
                                   f"{percent(top_drop, supply):.2f}", f"{SCALE * percent(top_drop, supply):.2f}"])

    # Drop map: the top's own cells, and each lane's cells with the top's drop at that lane added
    die = ((top_header["die"][2] - top_header["die"][0]) / top_header["units"],
           (top_header["die"][3] - top_header["die"][1]) / top_header["units"])
    shape = (int(die[1] / arguments.step) + 1, int(die[0] / arguments.step) + 1)
    maps = {}
    for rail in RAILS:
        grid = numpy.full(shape, -1.0)
        points = [(x, y, value) for cell, x, y, value in rows[("top", rail)] if cell not in lanes]
        lane_points = numpy.array([(x, y, value) for _, x, y, value in rows[("lane", rail)]])
        for name, lane in lanes.items():
            top_drop = next(point[3] for point in rows[("top", rail)] if point[0] == name)
            shifted = lane_points + numpy.array([lane["x"], lane["y"], top_drop])
            points.extend(map(tuple, shifted))
        values = numpy.array(points)
        columns = numpy.clip((values[:, 0] / arguments.step).astype(int), 0, shape[1] - 1)
        rows_index = numpy.clip((values[:, 1] / arguments.step).astype(int), 0, shape[0] - 1)
        numpy.maximum.at(grid, (rows_index, columns), values[:, 2])
        maps[rail] = grid
    highest = max(percent(grid.max(), supply) for grid in maps.values())
    bins_pct = numpy.linspace(0.0, numpy.ceil(highest * 10) / 10, len(TURBO) + 1)
    lane_boxes = {name: (lane["x"], lane["y"], lane_width, lane_height) for name, lane in lanes.items()}
    Path(arguments.png).parent.mkdir(parents=True, exist_ok=True)
    drop_map(arguments.png, die, lane_boxes, maps, arguments.step, bins_pct, supply)
    if not Path(arguments.png).is_file():
        raise CheckError(f"{arguments.png} was not written")

    # Whether sign-off analysed the flow's current final top
    analysed = json.loads((level_dirs["top"].parent / "report.json").read_text())["inputs"]
    final_def = Path(arguments.final_top_def)
    same = final_def.is_file() and analysed.get(str(final_def)) == sha256(final_def)

    worst_instance = max(summary["instance"])
    worst_lane_clock = max(summary["lane clock"])
    worst_top_clock = max(summary["top clock"])
    lane_watts = figures[("lane", "VDD")]["watts"]
    top_watts = figures[("top", "VDD")]["watts"]
    text = [
        "Static drop at virus power",
        "==========================",
        "",
        f"Generated by ``scripts/ir_report.py`` (``make ir-report``) from the drop analyses of the whole "
        f"sign-off runs, ``{level_dirs['lane']}`` and ``{level_dirs['top']}``. Every figure is an estimate, "
        "because the register-file macros have a typical-only view and are taken at the specification's "
        "1.2 mW each at full rate.",
        "",
        f"The lane was analysed alone at {1000 * lane_watts:.1f} mW, with ideal supply at its M6 pins. "
        f"The top was analysed at {1000 * top_watts:.1f} mW with each lane as one instance of its own power, "
        "which sign-off draws from one node a rail, joined to the ends and the middle of the lane's M6 supply pins. The drop at a lane's cell is the lane's own "
        "drop at that cell plus the top's drop at that lane, and static drop scales linearly with the current, "
        f"so the figures at {SCALE} times are the sums times {SCALE}. Drop is given in % of the "
        f"{supply:.2f} V supply. Locations are in um on the top's die.",
        "",
        "The top's analysed DEF is " + ("the flow's current final DEF." if same else
                                        f"not the flow's current final DEF (``{final_def}``), so the top's "
                                        "figures are those of the layout that sign-off last analysed."),
        "",
        "Worst figures against the specification's limits at 1.25 times virus power:",
        "",
    ]
    text += table(["Item", "Worst at 1x (%)", f"At {SCALE}x (%)", f"Limit at {SCALE}x (%)", "Where"], [
        ["rail, each lane instance", f"{percent(worst_instance[0], supply):.2f}",
         f"{SCALE * percent(worst_instance[0], supply):.2f}", f"{RAIL_LIMIT_PCT:.0f}", worst_instance[1]],
        ["lane clock buffers and gates", f"{percent(worst_lane_clock[0], supply):.2f}",
         f"{SCALE * percent(worst_lane_clock[0], supply):.2f}", f"{CLOCK_LIMIT_PCT:.0f}", worst_lane_clock[1]],
        ["top clock buffers and gates", f"{percent(worst_top_clock[0], supply):.2f}",
         f"{SCALE * percent(worst_top_clock[0], supply):.2f}", f"{CLOCK_LIMIT_PCT:.0f}", worst_top_clock[1]],
    ])
    text += ["Lane instances", "--------------", "",
             "The worst drop of each rail in each instance, at the lane's worst cell, which is the same cell in "
             "every instance because the lane was analysed once.", ""]
    text += table(["Instance", "Rail", "Lane (%)", "Top (%)", "Sum at 1x (%)", f"Sum at {SCALE}x (%)", "Worst cell"],
                  instance_rows)
    text += ["Clock buffers in the lanes", "--------------------------", "",
             f"The worst of the {len(lane_buffers)} clock buffers"
             + (f" and {len(lane_gates)} clock gates" if lane_gates else "") + " of each instance.", ""]
    text += table(["Instance", "Rail", "Cell", "Lane (%)", "Top (%)", "Sum at 1x (%)", f"Sum at {SCALE}x (%)"],
                  clock_rows)
    text += ["Clock cells of the top", "----------------------", "",
             "The top's own clock buffers and clock gates see the top's drop alone.", ""]
    text += table(["Rail", "Cells", "Worst cell", "Location", "Drop at 1x (%)", f"At {SCALE}x (%)"], top_clock_rows)
    text += ["Drop map", "--------", "",
             f"Summed drop at 1 times virus power, VDD on the left and VSS on the right, the worst in each "
             f"{arguments.step:.2f} um square. The lanes are framed.", "",
             f".. image:: {Path(arguments.png).name}", "   :width: 600", "   :alt: drop map of the top, VDD and VSS", ""]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(text))
    print(f"wrote {out} and {arguments.png}")
    print(f"worst lane instance {percent(worst_instance[0], supply):.2f}% ({worst_instance[1]}), "
          f"lane clock {percent(worst_lane_clock[0], supply):.2f}% ({worst_lane_clock[1]}), "
          f"top clock {percent(worst_top_clock[0], supply):.2f}% ({worst_top_clock[1]}) at 1x")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ir-report: {error}", file=sys.stderr)
        sys.exit(1)
