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


def components(path):
    """Cell name, master and origin in um of every placed component of a DEF."""
    cells = {}
    units = None
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or not cells:
        raise ValueError(f"{path}: no units or no placed components")
    return {name: (master, x / units, y / units) for name, (master, x, y) in cells.items()}


def eco_windows(start, final, die_width, die_height):
    """Windows that hold a cell of the final layout that its start lacks, fill aside."""
    before = components(start)
    windows = {}
    for name, (master, x, y) in components(final).items():
        if name in before or master.startswith("FILLER"):
            continue
        window = (int(x // (die_width / COLUMNS)), int(y // (die_height / ROWS)))
        windows.setdefault(window, []).append(name)
    return windows


def nets(path):
    """Text of each net's entry in the NETS section of a DEF, and the DEF's units."""
    entries = {}
    units = None
    inside = False
    name = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS"):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
                entries[name] = []
            if name:
                entries[name].append(line)
    if units is None or not entries:
        raise ValueError(f"{path}: no units or no nets")
    return {name: "".join(lines) for name, lines in entries.items()}, units


def net_windows(start, final, die_width, die_height):
    """Windows that hold a wiring item (segment, via or patch) that one layout has and the other
    lacks, with the nets of those items."""
    before, units = nets(start)
    after, _ = nets(final)
    windows = {}
    for name in sorted(set(before) | set(after)):
        if before.get(name) == after.get(name):
            continue
        old = {" ".join(item.replace(";", " ").split()) for item in re.split(r"\+ ROUTED|NEW", before.get(name, ""))[1:]}
        new = {" ".join(item.replace(";", " ").split()) for item in re.split(r"\+ ROUTED|NEW", after.get(name, ""))[1:]}
        for item in (old ^ new) or {after.get(name, "")}:
            # A patch's RECT holds offsets from its point, not places.
            for x, y in re.findall(r"\( (-?\d+) (-?\d+)", re.sub(r"RECT \([^)]*\)", "", item)):
                window = (int(int(x) / units // (die_width / COLUMNS)), int(int(y) / units // (die_height / ROWS)))
                windows.setdefault(window, set()).add(name)
    return windows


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
    global COLUMNS, ROWS
    parser = argparse.ArgumentParser(description="DRC windows covered by sampled deck runs.")
    parser.add_argument("--die", nargs=2, type=float, default=[216.0, 110.16], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--eco", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                        help="also require every window that holds a cell added since START_DEF")
    parser.add_argument("--eco-nets", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                        help="also require every window that holds a net changed since START_DEF")
    parser.add_argument("--grid", nargs=2, type=int, default=[COLUMNS, ROWS], metavar=("COLUMNS", "ROWS"),
                        help="windows of the deck across and up the die")
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    args = parser.parse_args()
    die_width, die_height = args.die
    COLUMNS, ROWS = args.grid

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

    # ECO CELLS
    if args.eco:
        try:
            windows = eco_windows(*args.eco, die_width, die_height)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            windows = {}
            failed = True
        if args.eco and not windows and not failed:
            print("FAIL no cell was added since the start layout")
            failed = True
        unchecked = sorted(window for window in windows if window not in covered)
        for window in sorted(windows):
            where = covered.get(window, "no run")
            print(f"ECO window {window[0]},{window[1]}: {len(windows[window])} cells, checked by {where}")
        print(f"ECO WINDOWS: {len(windows) - len(unchecked)} of {len(windows)} checked")
        if unchecked:
            print(f"FAIL windows with ECO cells that no run checked: {' '.join(f'{c},{r}' for c, r in unchecked)}")
            failed = True
    # ECO NETS
    # A metal-only ECO adds no cell, so its windows are those that its changed nets cross.
    if args.eco_nets:
        try:
            windows = net_windows(*args.eco_nets, die_width, die_height)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            windows = {}
            failed = True
        if not windows:
            print("FAIL no net changed since the start layout")
            failed = True
        unchecked = sorted(window for window in windows if window not in covered)
        for window in sorted(windows):
            where = covered.get(window, "no run")
            print(f"ECO window {window[0]},{window[1]}: {len(windows[window])} changed nets, checked by {where}")
        print(f"ECO WINDOWS: {len(windows) - len(unchecked)} of {len(windows)} checked")
        if unchecked:
            print(f"FAIL windows with changed nets that no run checked: {' '.join(f'{c},{r}' for c, r in unchecked)}")
            failed = True
    if failed:
        print("DRC WINDOWS FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
