#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_metal import (Design, EcoError, Grid, Library, default_lefs, expected_nets, format_item,  # noqa: E402
                       item_shapes, net_text, read_edits, touch)


# JOINS
# Joins follow the extraction. A wire's end cap or a via's pad joins what it touches on its layer,
# and wires that only run along each other stay apart. The extraction cuts a loop at a place that
# depends on the order of the paths, and such a cut parted net59 in the first metal-only ECO run,
# so every wire on a loop is taken out before the pins are joined.
class Joins:

    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        """Joins two nodes, and tells whether they were apart."""
        first, second = self.find(first), self.find(second)
        if first == second:
            return False
        self.parent[first] = second
        return True


def ends(item, library):
    """The points of a wire or via, each with the shape that joins there: a wire's end cap, a via's pad."""
    if item[0] == "via":
        return [((layer, item[2], item[3]), rect) for layer, rect in item_shapes(item, library)
                if not library.is_cut(layer)]
    if item[0] != "seg":
        return []
    (layer, rect), = item_shapes(item, library)
    _, _, x1, y1, x2, y2, _, _ = item
    half = library.width(layer) // 2
    if (x1, y1) == (x2, y2):
        return [((layer, x1, y1), rect)]
    if y1 == y2:
        return [((layer, x1, y1), (rect[0], rect[1], x1 + half, rect[3])),
                ((layer, x2, y2), (x2 - half, rect[1], rect[2], rect[3]))]
    return [((layer, x1, y1), (rect[0], rect[1], rect[2], y1 + half)),
            ((layer, x2, y2), (rect[0], y2 - half, rect[2], rect[3]))]


def nearest(segment, x, y):
    _, _, x1, y1, x2, y2, _, _ = segment
    return min(max(x, x1), x2), min(max(y, y1), y2)


def bridges(edges):
    """Indices of the edges on no loop, in a graph that may hold the same edge twice."""
    around = defaultdict(list)
    for index, (first, second) in enumerate(edges):
        around[first].append((second, index))
        around[second].append((first, index))
    order, low, found = {}, {}, set()
    for root in around:
        if root in order:
            continue
        order[root] = low[root] = len(order)
        stack = [(root, None, iter(around[root]))]
        while stack:
            node, through, pending = stack[-1]
            step = next(pending, None)
            if step is None:
                stack.pop()
                if stack:
                    parent = stack[-1][0]
                    low[parent] = min(low[parent], low[node])
                    if low[node] > order[parent]:
                        found.add(through)
                continue
            other, index = step
            if index == through:
                continue
            if other in order:
                low[node] = min(low[node], order[other])
            else:
                order[other] = low[other] = len(order)
                stack.append((other, index, iter(around[other])))
    return found


def pin_rects(design, connection):
    library = design.library
    rects = [(layer, rect) for layer, rect in design.pin_shapes(*connection)
             if layer in library.layers and not library.is_cut(layer)]
    if not rects:
        raise EcoError(f"pin {connection[0]}/{connection[1]} has no metal shape")
    return rects


def net_report(design, net):
    """The net's bodies with the pins of each once the wires on loops are out, its loops, the wires
    on them, and the pins that no wire end or via reaches."""
    library = design.library
    items = [item for item in net.items if item[0] in ("seg", "via")]
    grid = Grid()
    for index, item in enumerate(items):
        for layer, rect in item_shapes(item, library):
            if not library.is_cut(layer):
                grid.add(layer, rect, index)

    # Ends touching other wires and vias
    points = defaultdict(list)
    contacts = []
    landings = defaultdict(set)
    for index, item in enumerate(items):
        for point, rect in ends(item, library):
            points[point].append(rect)
            for other in grid.find(point[0], rect) - {index}:
                target = items[other]
                if target[0] == "seg":
                    x, y = nearest(target, point[1], point[2])
                    landings[other].add((x, y))
                    contacts.append((point, (point[0], x, y)))
                else:
                    contacts.append((point, (point[0], target[2], target[3])))

    # Wires split where something joins them
    edges = []
    owners = []
    for index, item in enumerate(items):
        nodes = [point for point, _ in ends(item, library)]
        if item[0] == "seg":
            corners = sorted({(item[2], item[3]), (item[4], item[5])} | landings[index])
            nodes = [(item[1], x, y) for x, y in corners]
        for first, second in zip(nodes, nodes[1:]):
            if first != second:
                edges.append((first, second))
                owners.append(index)
    kept = bridges(edges)
    whole = Joins()
    joins = Joins()
    loops = 0
    for index, (first, second) in enumerate(edges):
        if not whole.join(first, second):
            loops += 1
        if index in kept:
            joins.join(first, second)
    for first, second in contacts:
        whole.join(first, second)
        joins.join(first, second)
    looped = sorted({owners[index] for index in range(len(edges)) if index not in kept})

    # Pins joined at the ends on their shapes
    unreached = []
    for connection in net.connections:
        rects = pin_rects(design, connection)
        touching = [point for point, caps in points.items()
                    if any(layer == point[0] and touch(cap, shape) for layer, shape in rects for cap in caps)]
        if not touching:
            unreached.append(connection)
        for point in touching:
            joins.join(("pin",) + connection, point)
            whole.join(("pin",) + connection, point)

    bodies = defaultdict(list)
    floating = {whole.find(point) for point in points}
    for connection in net.connections:
        if connection not in unreached:
            bodies[joins.find(("pin",) + connection)].append(connection)
            floating.discard(whole.find(("pin",) + connection))
    return {"bodies": list(bodies.values()), "loops": loops, "looped": [items[index] for index in looped],
            "floating": len(floating), "unreached": unreached}


def pin_names(pins, count=3):
    names = " ".join(f"{component}/{pin}" for component, pin in pins[:count])
    return names + (f" and {len(pins) - count} more" if len(pins) > count else "")


def judge(design, name):
    net = design.net(name)
    report = net_report(design, net)
    problems = []
    if not net.items and len(net.connections) > 1:
        problems.append(f"{len(net.connections)} pins and no wiring")
    elif net.items:
        problems += [f"pin {component}/{pin} is reached by no wire end or via"
                     for component, pin in report["unreached"]]
    looped = report["looped"]
    if len(report["bodies"]) > 1:
        problems.append(f"pins on {len(report['bodies'])} separate bodies"
                        + (" once the wires on loops are out" if looped else "") + ": "
                        + "; ".join(f"{len(pins)} ({pin_names(pins)})" for pins in report["bodies"]))
        problems += [f"on a loop {format_item(item, design.library).strip()}" for item in looped[:4]]
    if report["floating"]:
        problems.append(f"{report['floating']} bodies of wiring reach no pin")
    summary = (f"{len(net.connections)} pins, {len(report['bodies'])} bodies, {report['loops']} loops"
               f" ({len(looped)} wires)")
    return summary, problems


# NETS
def check_counts(design):
    """Every statement of COMPONENTS, PINS and NETS read, and every component placed."""
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design.sections:
            raise EcoError(f"{design.path}: no {section} section")
        start, end = design.sections[section]
        declared = int(design.lines[start].split()[1])
        found = sum(1 for line in design.lines[start + 1:end] if re.match(r"\s*- ", line))
        if declared != found:
            raise EcoError(f"{design.path}: {section} declares {declared} statements and holds {found}")
    design.read_components()
    declared = int(design.lines[design.sections["COMPONENTS"][0]].split()[1])
    if len(design.components) != declared:
        raise EcoError(f"{design.path}: {declared - len(design.components)} components without a placement")


def touched_nets(before, after, edits):
    """The nets that the edits name and those whose text differs from the base."""
    moves, new_nets = read_edits(edits)
    names = expected_nets(before, moves, new_nets)
    for name in after.net_order:
        if name not in before.net_ranges or net_text(before, name) != net_text(after, name):
            names.add(name)
    return sorted(names | (set(before.net_order) - set(after.net_order)))


def pending_row(path, key):
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1] if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--base-def", help="DEF before the ECO")
    parser.add_argument("--edits", help="pin moves of the ECO (JSON)")
    parser.add_argument("--net", action="append", help="check these nets instead of those the ECO touched")
    parser.add_argument("--lef", action="append", help="LEFs, by default those of flow/config.tcl")
    parser.add_argument("--pending", help="the list of open items")
    parser.add_argument("--key", help="this check's key in that list")
    arguments = parser.parse_args()
    if not arguments.net and not (arguments.base_def and arguments.edits):
        parser.error("the nets come from --net, or from --base-def with --edits")

    failed = []
    try:
        library = Library(arguments.lef or default_lefs())
        after = Design(arguments.def_file, library)
        check_counts(after)
        names = arguments.net or touched_nets(Design(arguments.base_def, library), after, arguments.edits)
        for name in names:
            if name not in after.net_ranges:
                print(f"FAIL net {name}: not in {after.path}")
                failed.append(name)
                continue
            summary, problems = judge(after, name)
            if problems:
                print(f"FAIL net {name}: {summary}; " + "; ".join(problems))
                failed.append(name)
            else:
                print(f"Net {name}: {summary}")
    except (EcoError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"METAL CONNECTIVITY FAIL: can't check, {type(error).__name__}: {error}")
        return 1
    if failed:
        # A listed miss stays open only while its row names every net that fails.
        row = pending_row(arguments.pending, arguments.key) if arguments.pending and arguments.key else None
        if row is not None and all(name in row.split() for name in failed):
            print(f"METAL CONNECTIVITY OPEN: {len(failed)} of {len(names)} nets, " + " ".join(failed)
                  + f", listed under {arguments.key} in {arguments.pending}")
            return 0
        print(f"METAL CONNECTIVITY FAIL: {len(failed)} of {len(names)} nets, " + " ".join(failed))
        return 1
    print(f"METAL CONNECTIVITY PASS: {len(names)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
