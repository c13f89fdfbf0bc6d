#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import drc_windows  # noqa: E402
import unit_picture  # noqa: E402

PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP|ENDCAP)")
SEGMENT = re.compile(r"(M\d) \( (-?\d+) (-?\d+)[^)]*\) \( (\S+) (\S+)")
COLOURS = {"M1": 0x7f7f7f, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0x9467bd,
           "M6": 0x8c564b, "M7": 0xe377c2}


def segments(text):
    """Wire segments of a net's entry, as (layer, x1, y1, x2, y2) in DEF units."""
    found = []
    for layer, x1, y1, x2, y2 in SEGMENT.findall(text):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the base layout")
    parser.add_argument("--final", required=True, help="DEF after the metal-only ECO")
    parser.add_argument("--edits", required=True, help="edit list of the ECO, naming the spares used")
    parser.add_argument("--lefs", required=True, help="LEF files with the cell and macro sizes")
    parser.add_argument("--grid", nargs=2, type=int, default=[19, 11], metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    try:
        final = unit_picture.read_def(args.final)
        before, _ = drc_windows.nets(args.start)
        after, _ = drc_windows.nets(args.final)
    except (unit_picture.PictureError, ValueError, OSError) as error:
        print(f"ECO PICTURE FAIL: {error}")
        return 1
    sizes = unit_picture.read_sizes(args.lefs.split())
    used = {spare["name"] for spare in json.loads(Path(args.edits).read_text())["spares"]}
    dbu = final["dbu"]
    columns, rows = args.grid

    picture = db.Layout()
    picture.dbu = 1.0 / dbu
    top = picture.create_cell("eco")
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

    # LAYERS
    die = [value / dbu for value in final["die"]]
    windows = layer(0xc8c8c8, 0xc8c8c8, filled=False)
    released = layer(0xe0e0e0, 0xe0e0e0)
    macros = layer(0xf0f0f0, 0x000000, line=2)
    spare_layer = layer(0xd62728, 0x800000)
    removed_layer = layer(0x000000, 0x000000, line=3)
    wire_layers = {name: layer(colour, colour, line=3) for name, colour in COLOURS.items()}
    eco_windows = layer(0xd62728, 0xd62728, filled=False, line=2)
    outline = layer(0x000000, 0x000000, filled=False, line=2)
    words = layer(0x000000, 0x000000)

    # CELLS
    for name, (master, x, y, _) in final["components"].items():
        if x is None or PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        box(spare_layer if name in used else macros if width > 10 else released, *cell)

    # WIRES OF THE CHANGED NETS
    # Wire added by the ECO is drawn in its layer's colour, wire that the cuts removed in black.
    # Each segment is widened to 0.25 um so that it shows at the picture's scale.
    half = 0.125
    lengths = {}
    changed = [name for name in sorted(set(before) | set(after)) if before.get(name) != after.get(name)]
    for name in changed:
        old = set(segments(before.get(name, "")))
        new = set(segments(after.get(name, "")))
        for kind, items in (("added", new - old), ("removed", old - new)):
            for wire, x1, y1, x2, y2 in items:
                index = wire_layers[wire] if kind == "added" else removed_layer
                box(index, min(x1, x2) / dbu - half, min(y1, y2) / dbu - half,
                    max(x1, x2) / dbu + half, max(y1, y2) / dbu + half)
                key = (kind, wire)
                lengths[key] = lengths.get(key, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / dbu

    # DRC WINDOWS
    drc_windows.COLUMNS, drc_windows.ROWS = columns, rows
    touched = drc_windows.net_windows(args.start, args.final, die[2], die[3])
    for column in range(columns):
        for row in range(rows):
            area = (column * die[2] / columns, row * die[3] / rows,
                    (column + 1) * die[2] / columns, (row + 1) * die[3] / rows)
            box(eco_windows if (column, row) in touched else windows, *area)
    box(outline, *die)

    # LEGEND
    legend_x = die[2] + 5.0
    y = die[3] - 3.4
    entries = [(spare_layer, f"SPARE CELLS USED {len(used)}")]
    for wire, index in wire_layers.items():
        if lengths.get(("added", wire)):
            entries.append((index, f"{wire} ADDED {lengths[('added', wire)]:.1f} UM"))
    removed = sum(value for (kind, _), value in lengths.items() if kind == "removed")
    entries += [(removed_layer, f"STUBS CUT {removed:.1f} UM"),
                (released, "RELEASED CELLS"),
                (macros, "SRAM MACROS"),
                (eco_windows, f"DRC WINDOWS WITH CHANGED NETS {len(touched)}")]
    label(words, f"METAL-ONLY ECO, {len(changed)} NETS", legend_x, y, 3.4)
    y -= 5.7
    for index, caption in entries:
        box(index, legend_x, y, legend_x + 3.6, y + 3.6)
        label(words, caption, legend_x + 5.0, y + 0.1, 3.4)
        y -= 5.7
    label(words, "DRAWN BY SCRIPTS/ECO_METAL_PICTURE.PY", legend_x, y + 2.0, 2.4)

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
    area = db.DBox(die[0] - 2.0, die[1] - 2.0, legend_x + 95.0, die[3] + 2.0)
    view.zoom_box(area)
    Path(args.image).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(args.image, args.width, round(args.width * area.height() / area.width()))
    print(f"ECO PICTURE: {len(used)} spares, {len(changed)} nets, {len(touched)} windows, written to {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
