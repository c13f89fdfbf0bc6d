#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_picture  # noqa: E402

COLUMNS = 22                        # DRC windows across the die, as the sign-off deck cuts it
ROWS = 12
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP|ENDCAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lefs", required=True, help="LEF files with the cell and macro sizes")
    parser.add_argument("--patch", required=True, help="the ECO's patch, whose moved pins name the port buffers")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    try:
        start = unit_picture.read_def(args.start)
        final = unit_picture.read_def(args.final)
    except unit_picture.PictureError as error:
        print(f"ECO PICTURE FAIL: {error}")
        return 1
    sizes = unit_picture.read_sizes(args.lefs.split())
    dbu = final["dbu"]
    buffers = set(re.findall(r"\{\{(\S+)\} A \{eco1_det_tdata_\d+\}\}", Path(args.patch).read_text()))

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
    released = layer(0xd8d8d8, 0xd8d8d8)
    macros = layer(0xf0f0f0, 0x000000, line=2)
    buffer_layer = layer(0x1f77b4, 0x1f77b4)
    gate_layer = layer(0xff7f0e, 0xc05000)
    flop_layer = layer(0xd62728, 0x800000)
    eco_windows = layer(0xd62728, 0xd62728, filled=False, line=2)
    outline = layer(0x000000, 0x000000, filled=False, line=2)
    words = layer(0x000000, 0x000000)

    # CELLS
    counts = {"gates": 0, "flops": 0, "buffers": 0}
    touched = set()
    for name, (master, x, y, _) in final["components"].items():
        if x is None or PHYSICAL.match(master) or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if name in buffers:
            box(buffer_layer, *cell)
            counts["buffers"] += 1
            continue
        if name in start["components"]:
            box(macros if width > 10 else released, *cell)
            continue
        elif master.startswith("SDF"):
            box(flop_layer, *cell)
            counts["flops"] += 1
        else:
            box(gate_layer, *cell)
            counts["gates"] += 1
        touched.add((int(cell[0] // (die[2] / COLUMNS)), int(cell[1] // (die[3] / ROWS))))

    # DRC WINDOWS
    for column in range(COLUMNS):
        for row in range(ROWS):
            area = (column * die[2] / COLUMNS, row * die[3] / ROWS,
                    (column + 1) * die[2] / COLUMNS, (row + 1) * die[3] / ROWS)
            box(eco_windows if (column, row) in touched else windows, *area)
    box(outline, *die)

    # LEGEND
    legend_x = die[2] + 5.0
    y = die[3] - 3.4
    entries = [
        (flop_layer, f"NEW SCAN FLIP-FLOPS {counts['flops']}"),
        (gate_layer, f"NEW GATES AND REPAIR BUFFERS {counts['gates']}"),
        (buffer_layer, f"PORT BUFFERS TAKEN OVER {counts['buffers']}"),
        (released, "RELEASED CELLS"),
        (macros, "SRAM MACROS"),
        (eco_windows, f"DRC WINDOWS WITH ECO CELLS {len(touched)}"),
    ]
    label(words, "FRAME-NUMBER ECO", legend_x, y, 3.4)
    y -= 5.7
    for index, caption in entries:
        box(index, legend_x, y, legend_x + 3.6, y + 3.6)
        label(words, caption, legend_x + 5.0, y + 0.1, 3.4)
        y -= 5.7
    label(words, "DRAWN BY SCRIPTS/ECO_PICTURE.PY", legend_x, y + 2.0, 2.4)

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
    print(f"ECO PICTURE: {counts['flops']} flip-flops, {counts['gates']} gates, "
          f"{counts['buffers']} port buffers, {len(touched)} windows, written to {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
