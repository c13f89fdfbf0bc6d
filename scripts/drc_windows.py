#!/usr/bin/env python3
# Which of the die's DRC windows a set of sampled deck runs checked, and which none did.
#
# Each run of the sign-off command's drc check leaves one clipped GDS a window in its drc folder.
# The die is cut into COLUMNS x ROWS windows, and a window's clip reaches a little past its edges,
# so the centre of the clip names the window.
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

COLUMNS = 22
ROWS = 12
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)     # via layers of the kit's GDS map


def window_of(path, die_width, die_height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    # Wires and cells that reach into the clip are kept whole, so only the vias, which are small,
    # stay inside it. Their spread names the window.
    clip = db.DBox()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in VIA_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(layer))
        if not region.is_empty():
            clip += region.bbox().to_dtype(layout.dbu)
    if clip.empty():
        raise ValueError(f"{path} holds no via")
    column = int(clip.center().x // (die_width / COLUMNS))
    row = int(clip.center().y // (die_height / ROWS))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise ValueError(f"{path} lies outside the die")
    return column, row


def drc_verdict(run):
    try:
        with open(os.path.join(run, "report.json")) as stream:
            report = json.load(stream)
    except (OSError, ValueError):
        return "unread"
    checks = report.get("checks", [])
    if isinstance(checks, dict):
        checks = [dict(check, name=name) for name, check in checks.items()]
    for check in checks:
        if check.get("name") == "drc":
            return check.get("status", "unread")
    return "missing"


def main():
    parser = argparse.ArgumentParser(description="DRC windows covered by sampled deck runs.")
    parser.add_argument("--die", nargs=2, type=float, default=[216.0, 110.16], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    args = parser.parse_args()
    die_width, die_height = args.die

    covered = {}
    failed = False
    for run in args.runs:
        paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                       key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0]))
        if not paths:
            print(f"FAIL {run}: no window of the deck found")
            failed = True
            continue
        windows = set()
        for path in paths:
            try:
                windows.add(window_of(path, die_width, die_height))
            except (ValueError, RuntimeError) as error:
                print(f"FAIL {error}")
                failed = True
        if len(windows) != len(paths):
            print(f"FAIL {run}: {len(paths)} windows name only {len(windows)} places")
            failed = True
        verdict = drc_verdict(run)
        if verdict != "pass":
            print(f"FAIL {run}: the drc check's verdict is {verdict}")
            failed = True
        new = windows - set(covered)
        for window in windows:
            covered.setdefault(window, run)
        print(f"{run}: drc {verdict}, {len(paths)} windows, {len(new)} new, {len(covered)} of {COLUMNS * ROWS} covered")

    # MAP
    # North at the top; each window shows # when some run checked it.
    for row in reversed(range(ROWS)):
        print("".join("#" if (column, row) in covered else "." for column in range(COLUMNS)))
    missing = COLUMNS * ROWS - len(covered)
    print(f"DRC WINDOWS: {len(covered)} of {COLUMNS * ROWS} checked, {missing} not checked")
    if failed:
        print("DRC WINDOWS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
