#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

# The open router's checker works in tiles of 7 x 7 GCells from the grid's origin, and each tile
# reads the layout 2.0 um beyond its edges. A marker within 0.05 um of where that reach ends is a
# tile-edge marker.
TILE_GCELLS = 7
REACH = 2.0
TOLERANCE = 0.05
# The deck cuts a die into windows of about 10 um: 19 x 11 on the compact die, 22 x 12 on release
# 1.0's, as scripts/drc_windows.py has them.
WINDOW = 10.0

TYPE = re.compile(r"violation type: (\S.*)$")
SOURCES = re.compile(r"\s+srcs:(?: \S+)*$")
BOX = re.compile(r"\s+bbox = \((-?\d+\.\d+), (-?\d+\.\d+)\) - \((-?\d+\.\d+), (-?\d+\.\d+)\) on Layer (\S+)$")


class MarkerError(Exception):
    pass


def read_def(path):
    """Units, die box in um and GCell grid (origin, count, step in um per axis) of a DEF."""
    units = die = None
    grid = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("GCELLGRID"):
                match = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", line)
                if not match:
                    raise MarkerError(f"{path}: unread line {line.strip()}")
                grid[match.group(1)] = tuple(int(value) for value in match.group(2, 3, 4))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or len(die) != 4 or set(grid) != {"X", "Y"}:
        raise MarkerError(f"{path}: no units, four-point die area or GCell grid in X and Y")
    die = [value / units for value in die]
    grid = {axis: (origin / units, count, step / units) for axis, (origin, count, step) in grid.items()}
    return die, grid


def reach_lines(low, high, origin, count, step):
    """Where the tiles' reach ends along one axis: every inner tile edge, plus and minus REACH. The
    first GCell reaches down to the die's edge and the last one up to it."""
    lines = []
    for first in range(TILE_GCELLS, count, TILE_GCELLS):
        edge = origin + first * step
        if low < edge < high:
            lines += [edge - REACH, edge + REACH]
    return lines


def read_markers(path):
    """Markers of a drt::check_drc report as (rule, layer, box in um), and the lines not read."""
    markers = []
    errors = []
    rule = sources = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match and rule is None:
                rule = match.group(1).strip()
                continue
            if rule is not None and not sources and SOURCES.match(line):
                sources = True
                continue
            match = BOX.match(line)
            if rule is not None and sources and match:
                box = tuple(float(value) for value in match.group(1, 2, 3, 4))
                markers.append((rule, match.group(5), box, number))
                rule = sources = None
                continue
            errors.append(f"{path}:{number}: not a marker line: {line.strip()}")
            rule = sources = None
    if rule is not None:
        errors.append(f"{path}: the last marker has no box")
    return markers, errors


def near(low, high, lines):
    return any(low - TOLERANCE <= line <= high + TOLERANCE for line in lines)


def checked_windows(runs, die, columns, rows):
    """Windows that the sampled deck runs checked, each with a run that checked it and that run's
    verdict, a passing run first."""
    drc_windows.COLUMNS, drc_windows.ROWS = columns, rows
    width, height = die[2] - die[0], die[3] - die[1]
    checked = {}
    for run in runs:
        verdict = drc_windows.drc_verdict(run)
        paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if not paths:
            raise MarkerError(f"{run}: no window of the deck found")
        for path in paths:
            try:
                window = drc_windows.window_of(path, width, height)
            except (ValueError, RuntimeError) as error:
                raise MarkerError(str(error)) from None
            if window not in checked or checked[window][1] != "pass":
                checked[window] = (os.path.basename(os.path.normpath(run)), verdict)
    return checked


def main():
    parser = argparse.ArgumentParser(description="Class table of the open router's DRC markers.")
    parser.add_argument("--report", required=True, help="marker report of drt::check_drc")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that was checked")
    parser.add_argument("--grid", nargs=2, type=int, metavar=("COLUMNS", "ROWS"),
                        help="DRC windows across and up the die; default: the die in windows of 10 um, rounded up")
    parser.add_argument("--runs", nargs="*", default=[], help="output folders of signoff run --only drc")
    parser.add_argument("--out", required=True, help="class table to write")
    args = parser.parse_args()
    try:
        die, grid = read_def(args.def_path)
        columns, rows = args.grid or (math.ceil((die[2] - die[0]) / WINDOW), math.ceil((die[3] - die[1]) / WINDOW))
        markers, errors = read_markers(args.report)
        checked = checked_windows(args.runs, die, columns, rows) if args.runs else None
    except (OSError, MarkerError) as error:
        print(f"FAIL {error}")
        print("DRC MARKERS FAIL")
        return 1

    # TILE EDGES
    lines_x = reach_lines(die[0], die[2], *grid["X"])
    lines_y = reach_lines(die[1], die[3], *grid["Y"])
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    classes = collections.Counter()
    for rule, layer, (x1, y1, x2, y2), number in markers:
        if x1 < die[0] or y1 < die[1] or x2 > die[2] or y2 > die[3]:
            errors.append(f"{args.report}:{number}: {rule} on {layer} at ({x1}, {y1}) lies outside the die")
            continue
        edge = "yes" if near(x1, x2, lines_x) or near(y1, y2, lines_y) else "no"
        window = (int(((x1 + x2) / 2 - die[0]) // width), int(((y1 + y2) / 2 - die[1]) // height))
        classes[(rule, layer, edge, window)] += 1
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print("DRC MARKERS FAIL")
        return 1
    if not markers:
        print(f"note: {args.report} holds no marker")

    # TABLE
    header = ["rule", "layer", "tile_edge", "column", "row", "markers"]
    if checked is not None:
        header.append("deck")
    lines = [f"# Generated by scripts/drc_marker_classes.py from {args.report} and {args.def_path}", ",".join(header)]
    for key in sorted(classes):
        rule, layer, edge, (column, row) = key
        fields = [rule, layer, edge, str(column), str(row), str(classes[key])]
        if checked is not None:
            run, verdict = checked.get((column, row), ("", "not checked"))
            fields.append(f"{verdict} {run}".strip())
        lines.append(",".join(fields))
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # SUMMARY
    summary = collections.defaultdict(lambda: [0, set()])
    for (rule, layer, edge, window), count in classes.items():
        summary[(rule, layer, edge)][0] += count
        summary[(rule, layer, edge)][1].add(window)
    for (rule, layer, edge), (count, windows) in sorted(summary.items()):
        text = f"{rule:24} {layer:3} tile edge {edge:3} {count:4} markers in {len(windows):3} windows"
        if checked is not None:
            unchecked = sorted(window for window in windows if checked.get(window, ("", ""))[1] != "pass")
            text += f", {len(unchecked)} windows unchecked or failed" + (
                f" ({' '.join(f'{c},{r}' for c, r in unchecked)})" if unchecked else "")
        print(text)
    total = sum(classes.values())
    edges = sum(count for key, count in classes.items() if key[2] == "yes")
    tiles = f"tiles of {TILE_GCELLS} x {TILE_GCELLS} GCells of {grid['X'][2]:g} x {grid['Y'][2]:g} um from ({grid['X'][0]:g}, {grid['Y'][0]:g})"
    print(f"{tiles}, reach {REACH:g} um, windows {columns} x {rows}")
    print(f"DRC MARKERS: {total} markers, {edges} at tile edges, {total - edges} elsewhere, table {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
