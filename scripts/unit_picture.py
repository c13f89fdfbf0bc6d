#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_map  # noqa: E402

# COLOURS BY UNIT
GROUPS = [
    ("store and capture", 0x8c564b, ["capture", "chirp store"]),
    ("window crossbar", 0xbcbd22, ["window crossbar"]),
    ("sequencer and frame control", 0x17becf, ["sequencer", "frame control"]),
    ("lane 0", 0x1f77b4, ["lane 0"]),
    ("lane 1", 0xff7f0e, ["lane 1"]),
    ("lane 2", 0x2ca02c, ["lane 2"]),
    ("lane 3", 0xd62728, ["lane 3"]),
    ("lane 4", 0x9467bd, ["lane 4"]),
    ("lane 5", 0xe377c2, ["lane 5"]),
    ("detection", 0x393b79, ["detection"]),
    ("register port and crossings", 0xffd400, ["register port", "crossings and resets"]),
    ("bus stage 1", 0x000000, ["bus stage 1"]),
    ("bus stage 2", 0xff00ff, ["bus stage 2"]),
    ("unattributed", 0xa0a0a0, [unit_map.UNATTRIBUTED]),
]
# Spare cells for metal-only fixes, which the unit map leaves unattributed, are drawn apart.
SPARES = "spare cells"
SPARE_NAME = re.compile(r"spare_\d+_\d+$")
SPARE_COLOUR = 0x00e000
STRAP_COLOURS = {"VDD": 0xc00000, "VSS": 0x0000c0}
STRAP_LINE = 0.3                    # um, drawn width of an M9 strap

# PLAN REGIONS
# Regions of the floorplan in the plan, in um from the die origin, for each outline. A region may
# hold several boxes. A cell counts in the first area that holds its centre, so the band keeps its
# part of the channels.
# Release 1.0: the banks and their three channels take the core west of x = 118.3 um, the band
# between the bank rows runs across them, and the lanes fill the core from there to the detection
# buffer's halo at x = 196 um. The bus pins are in the middle third of the die width.
# Compact derivative: a routing gap at the west edge, one channel between the bank pairs, the band
# across the chirp store, and the lane region from the east banks to the east core edge, with the
# detection buffer and the detection unit inside it. Its trial arrangement with two channels has a
# west channel in place of the gap.
PLANS = {
    "rdi": {
        "core": (2.16, 2.16, 213.84, 108.0),
        "areas": [
            ("band", (2.16, 44.16, 118.3, 66.0)),
            ("west channel", (2.16, 2.16, 18.58, 108.0)),
            ("middle channel", (52.02, 2.16, 68.43, 108.0)),
            ("east channel", (101.87, 2.16, 118.3, 108.0)),
            ("lane region", (118.3, 2.16, 196.0, 108.0)),
            ("east strip", (196.0, 2.16, 213.84, 108.0)),
        ],
        "store": ("banks and channels, west of x 118.3", [(2.16, 2.16, 118.3, 108.0)]),
        "middle third": [(72.0, 2.16, 144.0, 108.0)],
        "window": ("band, east of capture", ["band"]),
    },
    "compact": {
        "core": (2.16, 2.16, 179.28, 101.52),
        "areas": [
            ("band", (2.16, 44.16, 89.78, 59.52)),
            ("west gap", (2.16, 2.16, 6.48, 101.52)),
            ("middle channel", (39.92, 2.16, 56.34, 101.52)),
            ("lane region", (89.78, 2.16, 179.28, 101.52)),
        ],
        "store": ("banks, gap and channel, west of x 89.8", [(2.16, 2.16, 89.78, 101.52)]),
        "middle third": [(60.48, 2.16, 120.96, 101.52)],
        "window": ("band and middle channel", ["band", "middle channel"]),
    },
    "compact-two-channels": {
        "core": (2.16, 2.16, 179.28, 101.52),
        "areas": [
            ("band", (2.16, 44.16, 101.87, 59.52)),
            ("west channel", (2.16, 2.16, 18.58, 101.52)),
            ("middle channel", (52.02, 2.16, 68.43, 101.52)),
            ("lane region", (101.87, 2.16, 179.28, 101.52)),
        ],
        "store": ("banks and channels, west of x 101.9", [(2.16, 2.16, 101.87, 101.52)]),
        "middle third": [(60.48, 2.16, 120.96, 101.52)],
        "window": ("band and middle channel", ["band", "middle channel"]),
    },
}


def use_plan(name):
    global CORE, AREAS, REGIONS
    plan = PLANS[name]
    CORE = plan["core"]
    AREAS = plan["areas"]
    boxes = dict(AREAS)
    band = [boxes["band"]]
    lanes = [boxes["lane region"]]
    window_text, window_areas = plan["window"]
    REGIONS = {
        "capture": ("band, west part", band),
        "chirp store": plan["store"],
        "window crossbar": (window_text, [boxes[area] for area in window_areas]),
        "bus stage 1": ("middle third of the width", plan["middle third"]),
        "bus stage 2": ("middle third of the width", plan["middle third"]),
    }
    for lane in range(6):
        REGIONS[f"lane {lane}"] = ("lane region", lanes)


use_plan("rdi")
LANDED_SHARE = 0.9                  # share of a unit's cells inside its region


class PictureError(Exception):
    pass


# LEF AND DEF
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("MACRO", "SITE"):
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[name] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


def def_name(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"components": {}, "straps": [], "rows": []}
    section = None
    statement = []
    net = None
    with open(path, errors="replace") as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                layout["dbu"] = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif fields[0] == "ROW":
                layout["rows"].append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
            elif fields[0] in ("COMPONENTS", "SPECIALNETS"):
                section = fields[0]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += fields
                if statement[-1] != ";":
                    continue
                if statement[0] == "-":
                    placed = [index for index, field in enumerate(statement)
                              if field in ("PLACED", "FIXED")]
                    name = def_name(statement[1])
                    if placed:
                        at = placed[0]
                        layout["components"][name] = (statement[2], int(statement[at + 2]),
                                                      int(statement[at + 3]), statement[at + 5])
                    else:
                        layout["components"][name] = (statement[2], None, None, None)
                statement = []
            elif section == "SPECIALNETS":
                if fields[0] == "-":
                    net = fields[1]
                match = re.search(r"(?:ROUTED|NEW) M9 (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if match:
                    width = int(match.group(1))
                    x0, y0 = int(match.group(2)), int(match.group(3))
                    x1 = x0 if match.group(4) == "*" else int(match.group(4))
                    y1 = y0 if match.group(5) == "*" else int(match.group(5))
                    layout["straps"].append((net, width, x0, y0, x1, y1))
    for key in ("dbu", "die"):
        if key not in layout:
            raise PictureError(f"{path}: no {key.upper()} statement")
    if not layout["components"]:
        raise PictureError(f"{path}: no components")
    return layout


# PLACEMENT BY UNIT
def placed_cells(layout, records, sizes):
    dbu = layout["dbu"]
    cells = []
    missing = [name for name in records if name not in layout["components"]]
    if missing:
        raise PictureError(f"{len(missing)} netlist instances are not in the DEF, such as "
                           f"{', '.join(sorted(missing)[:4])}")
    for name, record in records.items():
        master, x, y, _ = layout["components"][name]
        if x is None:
            raise PictureError(f"{name} is not placed")
        if master not in sizes:
            raise PictureError(f"no LEF size for {master}")
        width, height = sizes[master]
        unit = SPARES if SPARE_NAME.match(name) else record["unit"]
        cells.append({"name": name, "unit": unit, "master": master,
                      "macro_of": record.get("macro_of"),
                      "box": (x / dbu, y / dbu, x / dbu + width, y / dbu + height)})
    extra = set(layout["components"]) - set(records)
    logic = [name for name in extra
             if not re.match(r"(FILLER|TAPCELL|DECAP|ENDCAP)", layout["components"][name][0])]
    if logic:
        raise PictureError(f"{len(logic)} DEF components are not in the netlist, such as "
                           f"{', '.join(sorted(logic)[:4])}")
    return cells


def landing(cells):
    rows = []
    for unit in unit_map.UNIT_ORDER + [unit_map.UNATTRIBUTED]:
        members = [cell for cell in cells if cell["unit"] == unit]
        if not members:
            continue
        centres = [((cell["box"][0] + cell["box"][2]) / 2, (cell["box"][1] + cell["box"][3]) / 2)
                   for cell in members]
        xs = [x for x, _ in centres]
        ys = [y for _, y in centres]
        row = {
            "unit": unit,
            "cells": len(members),
            "box": (min(cell["box"][0] for cell in members), min(cell["box"][1] for cell in members),
                    max(cell["box"][2] for cell in members), max(cell["box"][3] for cell in members)),
            "centroid": (sum(xs) / len(xs), sum(ys) / len(ys)),
            "middle": percentile_box(xs, ys, 0.05),
            "plan": "not set by the plan",
            "share": None,
            "landed": "",
            "areas": area_shares(centres),
        }
        if unit in REGIONS:
            text, boxes = REGIONS[unit]
            row["plan"] = text
            row["share"] = sum(1 for x, y in centres if any(inside(box, x, y) for box in boxes)) / len(members)
            row["landed"] = "yes" if row["share"] >= LANDED_SHARE else "no"
        rows.append(row)
    return rows


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def area_shares(centres):
    counts = {}
    for x, y in centres:
        name = next((name for name, box in AREAS if inside(box, x, y)), "elsewhere")
        counts[name] = counts.get(name, 0) + 1
    return sorted(((count / len(centres), name) for name, count in counts.items()), reverse=True)


# The box that leaves out the given share of cell centres on each side, in x and in y
def percentile_box(xs, ys, cut):
    xs = sorted(xs)
    ys = sorted(ys)
    low = int(cut * (len(xs) - 1))
    high = int((1 - cut) * (len(xs) - 1))
    return (xs[low], ys[low], xs[high], ys[high])


def format_landing(rows, source):
    lines = [f"source {source}",
             f"{'unit':<22} {'cells':>6}  {'bounding box (um)':<30} {'central 90% (um)':<30} "
             f"{'centroid':<16} {'in region':>9}  landed  plan"]
    for row in rows:
        box = "({:.1f}, {:.1f}) to ({:.1f}, {:.1f})".format(*row["box"])
        middle = "({:.1f}, {:.1f}) to ({:.1f}, {:.1f})".format(*row["middle"])
        centroid = "({:.1f}, {:.1f})".format(*row["centroid"])
        share = "" if row["share"] is None else f"{100 * row['share']:.1f}%"
        lines.append(f"{row['unit']:<22} {row['cells']:>6}  {box:<30} {middle:<30} {centroid:<16} "
                     f"{share:>9}  {row['landed']:<6}  {row['plan']}")
    lines += ["", "cells by area of the floorplan"]
    for row in rows:
        shares = ", ".join(f"{name} {100 * share:.1f}%" for share, name in row["areas"] if share >= 0.005)
        lines.append(f"{row['unit']:<22} {shares}")
    return "\n".join(lines) + "\n"


# GLOBAL-ROUTE OVERFLOW
# The boxes of the router's congestion report, one for each global-routing cell short of tracks.
def read_overflow(path):
    boxes = []
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    for line in Path(path).read_text(errors="replace").splitlines():
        if "bbox" in line:
            match = pattern.search(line)
            if match is None:
                raise PictureError(f"{path}: unread line {line.strip()}")
            boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


# PICTURE
def draw(layout, cells, path, width_px, overflow=None):
    dbu = layout["dbu"]
    picture = db.Layout()
    picture.dbu = 1.0 / dbu
    top = picture.create_cell("units")
    text = db.TextGenerator.default_generator()
    layers = []

    def layer(fill, frame, filled=True, line=1):
        index = picture.layer(len(layers) + 1, 0)
        layers.append((index, fill, frame, filled, line))
        return index

    def box(index, x0, y0, x1, y1):
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))

    def label(index, words, x, y, size):
        region = text.text(words, picture.dbu, size)
        top.shapes(index).insert(region.moved(round(x / picture.dbu), round(y / picture.dbu)))

    # Outline
    die = [value / dbu for value in layout["die"]]
    rows = layout["rows"]
    core = CORE
    if rows:
        row_height = min(b - a for a, b in zip(sorted({y for _, y, _, _ in rows}),
                                               sorted({y for _, y, _, _ in rows})[1:]))
        core = (min(x for x, _, _, _ in rows) / dbu, min(y for _, y, _, _ in rows) / dbu,
                max(x + count * step for x, _, count, step in rows) / dbu,
                (max(y for _, y, _, _ in rows) + row_height) / dbu)
    outline = layer(0x000000, 0x000000, filled=False, line=2)
    box(outline, *die)
    core_layer = layer(0x808080, 0x808080, filled=False)
    box(core_layer, *core)

    # Cells by unit
    groups = list(GROUPS)
    if any(cell["unit"] == SPARES for cell in cells):
        groups.append((SPARES, SPARE_COLOUR, [SPARES]))
    group_of = {unit: index for index, (_, _, units) in enumerate(groups) for unit in units}
    group_layers = [layer(colour, colour) for _, colour, _ in groups]
    counts = [0] * len(groups)
    for cell in cells:
        if cell["unit"] == unit_map.MACROS:
            continue
        group = group_of[cell["unit"]]
        counts[group] += 1
        box(group_layers[group], *cell["box"])

    # Macros
    macros = [cell for cell in cells if cell["unit"] == unit_map.MACROS]
    macro_layer = layer(0xe8e8e8, 0x000000, line=2)
    for cell in macros:
        box(macro_layer, *cell["box"])

    # M9 straps
    strap_layers = {net: layer(colour, colour) for net, colour in STRAP_COLOURS.items()}
    for net, width, x0, y0, x1, y1 in layout["straps"]:
        if net not in strap_layers:
            continue
        half = STRAP_LINE / 2
        if x0 == x1:
            box(strap_layers[net], x0 / dbu - half, y0 / dbu, x0 / dbu + half, y1 / dbu)
        else:
            box(strap_layers[net], x0 / dbu, y0 / dbu - half, x1 / dbu, y0 / dbu + half)

    # Overflow
    if overflow is not None:
        overflow_layer = layer(0xff0000, 0xff0000)
        for x0, y0, x1, y1 in overflow:
            box(overflow_layer, x0, y0, x1, y1)

    # Macro names, clear of the VDD straps across the banks
    macro_text = layer(0x000000, 0x000000)
    for cell in macros:
        x0, y0, x1, y1 = cell["box"]
        bank = re.search(r"g_bank\[(\d+)\]", cell["name"])
        words = ["BANK", bank.group(1)] if bank else ["DETECTION", "BUFFER"]
        size = 3.2 if bank else 2.4
        for line_index, word in enumerate(words):
            label(macro_text, word, x0 + 1.0, (y0 + y1) / 2 + size * (0.2 - 1.4 * line_index), size)

    # Legend
    legend_x = die[2] + 5.0
    legend_width = 80.0
    text_size = 3.4
    entries = len(groups) + 4 + (overflow is not None)
    step = min(5.7, (die[3] - die[1] - 2 * text_size) / entries)
    y = die[3] - text_size

    def entry(index, words, line=False):
        nonlocal y
        if line:
            box(index, legend_x + 1.65, y, legend_x + 1.95, y + 3.6)
        else:
            box(index, legend_x, y, legend_x + 3.6, y + 3.6)
        label(macro_text, words, legend_x + 5.0, y + 0.1, text_size)
        y -= step

    label(macro_text, "PLACED CELLS BY UNIT", legend_x, y, text_size)
    y -= step
    for index, (name, _, _) in enumerate(groups):
        entry(group_layers[index], f"{name.upper()} {counts[index]}")
    entry(macro_layer, "SRAM MACROS 9")
    for net, strap_layer in strap_layers.items():
        entry(strap_layer, f"M9 {net} STRAP", line=True)
    if overflow is not None:
        entry(overflow_layer, f"ROUTE OVERFLOW {len(overflow)} GCELLS")
    label(macro_text, "DRAWN BY SCRIPTS/UNIT_PICTURE.PY", legend_x, y + 2.0, 2.4)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for index, fill, frame, filled, line in layers:
        node = lay.LayerPropertiesNode()
        info = picture.get_info(index)
        node.source_layer = info.layer
        node.source_datatype = info.datatype
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if filled else 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
    margin = 2.0
    area = db.DBox(die[0] - margin, min(die[1], y + step) - margin, legend_x + legend_width, die[3] + margin)
    view.zoom_box(area)
    height_px = round(width_px * area.height() / area.width())
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(path), width_px, height_px)
    return {name: counts[index] for index, (name, _, _) in enumerate(groups)}


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rdi")
    parser.add_argument("--cell-libs", required=True, help="Liberty files of the cells, space separated")
    parser.add_argument("--macro-libs", default="", help="macro Liberty files, space separated")
    parser.add_argument("--lefs", required=True, help="LEF files with the cell and macro sizes")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="file for the landing table")
    parser.add_argument("--plan", default="rdi", choices=sorted(PLANS), help="floorplan whose regions are judged")
    parser.add_argument("--overflow", help="congestion report of the global router, drawn over the cells")
    args = parser.parse_args()
    use_plan(args.plan)

    try:
        mapped, rows, totals = unit_map.build(args.netlist, args.cell_libs.split(),
                                              args.macro_libs.split(), args.top)
        sizes = read_sizes(args.lefs.split())
        layout = read_def(args.def_file)
        cells = placed_cells(layout, mapped.records, sizes)
        overflow = read_overflow(args.overflow) if args.overflow else None
        counts = draw(layout, cells, args.image, args.width, overflow)
    except (unit_map.MapError, PictureError, OSError) as error:
        print(f"UNIT PICTURE FAIL: {error}", file=sys.stderr)
        return 1

    text = unit_map.format_table(rows, mapped.statistics(), totals)
    text += "\n" + format_landing(landing(cells), f"{args.def_file}, {args.netlist}")
    colours = dict((name, colour) for name, colour, _ in GROUPS)
    colours[SPARES] = SPARE_COLOUR
    text += "\ncolours\n" + "".join(f"  #{colours[name]:06x}  {name} ({count} cells)\n"
                                    for name, count in counts.items())
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    print(f"wrote {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
