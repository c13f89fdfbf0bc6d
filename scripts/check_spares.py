#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d+)_low$")
OUT_OF_PLACE = 0.0005               # um, the rounding of the list
SHOWN = 5                           # faults printed of each kind
PHYSICAL = ("BLOCK", "CORE SPACER", "CORE WELLTAP")
TIES = ("CORE TIELOW", "CORE TIEHIGH")


class SpareError(Exception):
    pass


# LEF
def read_lefs(paths):
    """Class, size and signal pins (direction, use) of every macro."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise SpareError(f"missing LEF file {path}")
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = {"class": "", "size": None, "pins": {}}
                macros[fields[1]] = macro
            elif macro is None:
                continue
            elif fields[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][fields[1]] = pin
            elif fields[0] == "END" and len(fields) > 1 and pin is not None and fields[1] in macro["pins"]:
                pin = None
            elif fields[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(fields[1:])
            elif fields[0] == "SIZE" and pin is None:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif fields[0] == "USE" and pin is not None:
                pin["use"] = fields[1]
    if not macros:
        raise SpareError("no macros in the LEF files")
    return macros


# DEF
def def_name(name):
    return name.replace("\\", "")


def read_def(path, nets=True):
    """Components (master, x, y, orientation in um) and, if asked, each net's pins and use."""
    layout = {"components": {}, "nets": {}, "dbu": None}
    section = None
    statement = []
    with open(path, errors="replace") as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["dbu"] = float(fields[3])
                elif fields[0] in ("COMPONENTS", "NETS") and (nets or fields[0] == "COMPONENTS"):
                    section = fields[0]
                continue
            if fields[0] == "END" and fields[1:2] == [section]:
                section = None
                continue
            statement += fields
            if statement[-1] != ";":
                continue
            if statement[0] == "-" and section == "COMPONENTS":
                name = def_name(statement[1])
                placed = [index for index, field in enumerate(statement) if field in ("PLACED", "FIXED")]
                if placed:
                    at = placed[0]
                    x, y = int(statement[at + 2]), int(statement[at + 3])
                    layout["components"][name] = (statement[2], x, y, statement[at + 5])
                else:
                    layout["components"][name] = (statement[2], None, None, None)
            elif statement[0] == "-":
                end = statement.index("+") if "+" in statement else len(statement) - 1
                pins = []
                words = statement[2:end]
                for index in range(0, len(words), 4):
                    if len(words) < index + 4 or words[index] != "(" or words[index + 3] != ")":
                        raise SpareError(f"{path}: net {statement[1]} has an unread connection")
                    pins.append((def_name(words[index + 1]), words[index + 2]))
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                layout["nets"][def_name(statement[1])] = (pins, use)
            statement = []
    if layout["dbu"] is None or not layout["components"]:
        raise SpareError(f"{path}: no units or no components")
    dbu = layout["dbu"]
    layout["components"] = {
        name: (master, None if x is None else x / dbu, None if y is None else y / dbu, orient)
        for name, (master, x, y, orient) in layout["components"].items()}
    return layout


def centre(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# SPARE LIST
def read_list(path):
    """Listed spares in order: name, cell, x and y in um, cluster."""
    if not Path(path).is_file():
        raise SpareError(f"missing spare list {path}")
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    spares = []
    for row in csv.DictReader(lines):
        try:
            spares.append((row["name"], row["cell"], float(row["x_um"]), float(row["y_um"]),
                           int(row["cluster"])))
        except (KeyError, TypeError, ValueError) as error:
            raise SpareError(f"{path}: unreadable row {row} ({error})")
    if not spares:
        raise SpareError(f"{path}: no spares listed")
    return spares


def cluster_centres(spares, macros):
    """Centre of the bounding box of each cluster's cells."""
    boxes = {}
    for name, cell, x, y, cluster in spares:
        if cell not in macros or macros[cell]["size"] is None:
            raise SpareError(f"no LEF size for {cell} of {name}")
        width, height = macros[cell]["size"]
        box = boxes.setdefault(cluster, [x, y, x + width, y + height])
        boxes[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    return {cluster: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for cluster, box in boxes.items()}


def logic_cells(layout, macros):
    """Centres of the placed cells other than taps, fill, macros and spares."""
    cells = {}
    for name, component in layout["components"].items():
        master = component[0]
        if master not in macros:
            raise SpareError(f"no LEF for {master} of {name}")
        kind = macros[master]["class"]
        if SPARE.match(name) or component[1] is None or kind.startswith(PHYSICAL):
            continue
        cells[name] = centre(component, macros)
    return cells


def nearest(point, centres):
    return min((math.hypot(point[0] - x, point[1] - y), cluster) for cluster, (x, y) in centres.items())


# CHECKS
def check_listed(spares, layout, used=()):
    faults = []
    listed = {name for name, *_ in spares}
    for name, cell, x, y, cluster in spares:
        match = SPARE.match(name)
        component = layout["components"].get(name)
        if not match or int(match.group(1)) != cluster:
            faults.append(f"{name} is not named as a spare of cluster {cluster}")
        elif component is None:
            faults.append(f"{name} is not in the DEF")
        elif component[0] != cell:
            faults.append(f"{name} is {component[0]} in the DEF, {cell} in the list")
        elif component[1] is None or max(abs(component[1] - x), abs(component[2] - y)) > OUT_OF_PLACE:
            faults.append(f"{name} stands at {component[1]}, {component[2]} in the DEF, {x}, {y} in the list")
    for name in sorted(layout["components"]):
        if SPARE.match(name) and name not in listed and name not in used:
            faults.append(f"{name} is in the DEF but not in the list")
    return faults


def check_used(used, base, layout):
    """A spare that a metal-only ECO used keeps its cell and place and has left its tie net."""
    faults = []
    for name, cell, x, y, cluster in base:
        if name not in used:
            continue
        component = layout["components"].get(name)
        if component is None or component[0] != cell:
            faults.append(f"used spare {name} is {component[0] if component else 'missing'} in the DEF, {cell} in the base list")
        elif component[1] is None or max(abs(component[1] - x), abs(component[2] - y)) > OUT_OF_PLACE:
            faults.append(f"used spare {name} moved from {x}, {y} to {component[1]}, {component[2]}")
    for net, (pins, use) in sorted(layout["nets"].items()):
        if TIE_NET.match(net):
            for name, pin in pins:
                if name in used:
                    faults.append(f"used spare {name} still has {pin} on its cluster's tie net {net}")
    return faults


def check_connections(spares, layout, macros):
    """Faults by kind: inputs tied within the cluster, outputs open, no clock net or scan chain."""
    faults = {"tied": [], "open": [], "clock and scan": []}
    cluster_of = {name: cluster for name, _, _, _, cluster in spares}
    connected = set()
    for net, (pins, use) in layout["nets"].items():
        touched = [(name, pin) for name, pin in pins if name in cluster_of]
        if not touched:
            continue
        clusters = {cluster_of[name] for name, _ in touched}
        others = [f"port {pin}" if name == "PIN" else f"{name}/{pin}" for name, pin in pins
                  if name not in cluster_of]
        drivers = []
        inputs = []
        for name, pin in touched:
            connected.add((name, pin))
            master = layout["components"][name][0]
            direction = macros[master]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                drivers.append((name, pin, macros[master]["class"]))
            elif direction == "INPUT":
                inputs.append((name, pin))
        first = f"{touched[0][0]}/{touched[0][1]}"
        if use == "CLOCK":
            faults["clock and scan"].append(f"{first} is on clock net {net}")
        elif others:
            faults["clock and scan"].append(f"{first} shares net {net} with {', '.join(others[:3])}")
        if len(clusters) > 1:
            faults["tied"].append(f"net {net} joins clusters {', '.join(map(str, sorted(clusters)))}")
        if inputs and (len(drivers) != 1 or drivers[0][2] not in TIES):
            name, pin = inputs[0]
            faults["tied"].append(f"{name}/{pin} is on {net}, which no tie cell of its cluster drives alone")
        for name, pin, kind in drivers:
            if kind not in TIES and len(pins) > 1:
                faults["open"].append(f"{name}/{pin} drives net {net}")
    for name, cell, *_ in spares:
        for pin, info in macros[cell]["pins"].items():
            signal = info["use"] not in ("POWER", "GROUND")
            if info["direction"] == "INPUT" and signal and (name, pin) not in connected:
                faults["tied"].append(f"{name}/{pin} floats")
    return faults


def report(kind, faults, passed):
    if faults:
        for fault in faults[:SHOWN]:
            print(f"FAIL {kind}: {fault}")
        if len(faults) > SHOWN:
            print(f"FAIL {kind}: {len(faults) - SHOWN} more")
        return False
    print(f"PASS {kind}: {passed}")
    return True


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="the spare list (CSV)")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF")
    parser.add_argument("--lefs", required=True, help="cell and macro LEF files, space separated")
    parser.add_argument("--max-distance", type=float, required=True,
                        help="um from a logic cell to a cluster's centre")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="band of the spares' share of the cells, in percent")
    parser.add_argument("--base-list", help="the spare list of the layout that a metal-only ECO started from")
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lefs.split())
        layout = read_def(args.def_path)
        spares = read_list(args.list)
        base = read_list(args.base_list) if args.base_list else []
        centres = cluster_centres(spares, macros)
        cells = logic_cells(layout, macros)
        if not cells:
            raise SpareError(f"{args.def_path}: no placed logic cells")
    except SpareError as error:
        print(f"FAIL read: {error}")
        print("SPARES FAIL")
        return 1

    listed = f"{len(spares)} spares in {len(centres)} clusters, each in the DEF with its cell and place"
    used = {name for name, *_ in base} - {name for name, *_ in spares}
    results = [report("listed", check_listed(spares, layout, used), listed)]
    if args.base_list:
        results.append(report("used", check_used(used, base, layout),
                              f"{len(used)} spares used by the ECO, each in its place and off its tie net"))
    passed = {
        "tied": "every input of a spare is on a tie cell of its own cluster",
        "open": "every output of a spare but its cluster's tie is open",
        "clock and scan": "no spare shares a net with a clock, a scan chain or any other cell",
    }
    present = [spare for spare in spares if layout["components"].get(spare[0], ("",))[0] == spare[1]]
    for kind, faults in check_connections(present, layout, macros).items():
        results.append(report(kind, faults, passed[kind]))

    distances = {name: nearest(point, centres)[0] for name, point in cells.items()}
    worst_cell = max(distances, key=lambda name: (distances[name], name))
    x, y = cells[worst_cell]
    line = (f"worst {distances[worst_cell]:.2f} um at {worst_cell} ({x:.2f}, {y:.2f}), "
            f"limit {args.max_distance:g} um")
    far = sum(1 for distance in distances.values() if distance > args.max_distance)
    results.append(report("distance", [f"{line}, {far} of {len(cells)} logic cells beyond it"] if far else [],
                          f"{line}, {len(cells)} logic cells"))

    share = 100.0 * len(spares) / (len(spares) + len(cells))
    line = (f"{len(spares)} spares of {len(spares) + len(cells)} cells, {share:.2f} %, "
            f"band {args.share[0]:g} to {args.share[1]:g} %")
    results.append(report("share", [] if args.share[0] <= share <= args.share[1] else [line], line))

    print("SPARES PASS" if all(results) else "SPARES FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
