#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"

# Cells in the netlist are taken from these views, with the threshold voltages of synthesis.
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
MACROS = ["fakeram_256x64", "fakeram7_128x64"]


def reader_options(vts):
    # The layer map is the platform's, from its KLayout technology.
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # LEF paths are given in full, because the technology file counts them from the DEF's folder
    # and a DEF streamed from elsewhere would lose its vias.
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_1x_220121a.lef" for vt in vts]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in MACROS]
    config.lef_files = [str(path) for path in lefs]
    config.read_all_layers = False

    # Cells come from the kit's GDS as instances. The SRAMs have no GDS and stay empty black boxes.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [str(PLATFORM / "gds" / f"asap7sc7p5t_28_{VT_TAGS[vt]}_220121a.gds") for vt in vts]

    # Pins on datatype 251 and labels on datatype 2, as the platform's layer map has them.
    config.produce_pins = True
    config.pins_datatype = 251
    config.pins_suffix = ".PIN"
    config.produce_labels = True
    config.labels_datatype = 2
    config.labels_suffix = ".LABEL"
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_cell_outlines = False
    return options


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' GDS.")
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/flow/final.def"))
    parser.add_argument("--out", default=str(ROOT / "build/flow/final.gds"))
    parser.add_argument("--top", default="rdi")
    parser.add_argument("--vt", nargs="+", default=os.environ.get("SYNTH_VT", "LVT SLVT").split())
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.vt))
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {args.def_file} has no cell {args.top}")

    # CHECKS
    # Every cell but the SRAMs and the vias must have come with its drawing.
    empty = sorted({cell.name for cell in layout.each_cell()
                    if cell.is_empty() and cell.name not in MACROS and not cell.name.startswith("VIA")})
    if empty:
        sys.exit(f"error: {len(empty)} cells have no layout, such as {empty[0]}")
    orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if orphans:
        layout.delete_cells([layout.cell(name).cell_index() for name in orphans])

    placed = sum(1 for _ in top.each_inst() if not layout.cell(_.cell_index).name.startswith("VIA"))
    layout.write(args.out)
    print(f"{args.out}: {placed} instances, {layout.cells()} cells, dbu {layout.dbu} um")


if __name__ == "__main__":
    main()
