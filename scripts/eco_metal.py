#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict

# Masks from V5 and M6 up are frozen: no wire, via or patch on them may change.
HELD_METAL = 6
HELD_CUT = 5
WIRING_TYPES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ANCHOR_PREFIX = "eco_anchor_"


class EcoError(Exception):
    pass


# LEF
def lef_tokens(path):
    text = open(path).read()
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda match: '""' if match.group(0)[0] == '"' else " ", text)
    return text.replace(";", " ; ").split()


def to_dbu(value, units):
    return int(round(float(value) * units))


class Library:
    def __init__(self, paths, units=1000):
        self.units = units
        self.layers = {}           # name: kind, level, width, min area (dbu2)
        self.direction = {}        # routing layer: HORIZONTAL or VERTICAL
        self.vias = {}             # name: [(layer, rect)]
        self.macros = {}           # name: {pin: [(layer, rect)]}
        self.size = {}             # macro: (width, height)
        self.obstructions = {}     # macro: [(layer, rect)]
        for path in paths:
            self.read(path)

    def read(self, path):
        tokens = lef_tokens(path)
        position = 0
        while position < len(tokens):
            keyword = tokens[position]
            if keyword == "END" and tokens[position + 1] == "LIBRARY":
                break
            if keyword in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE"):
                name = tokens[position + 1]
                end = self.block_end(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if keyword == "LAYER":
                    self.read_layer(name, body)
                elif keyword == "VIA":
                    self.vias[name] = self.read_shapes(body)
                elif keyword == "MACRO":
                    self.read_macro(name, body)
                position = end + 2
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                position = self.block_end(tokens, position + 1, keyword) + 2
            else:
                position = tokens.index(";", position) + 1

    @staticmethod
    def block_end(tokens, position, name):
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            position += 1
        return position

    def read_layer(self, name, body):
        statements = " ".join(body).split(";")
        kind = width = None
        area = 0
        for statement in statements:
            words = statement.split()
            if len(words) >= 2 and words[0] == "TYPE":
                kind = words[1]
            elif len(words) == 2 and words[0] == "WIDTH":
                width = to_dbu(words[1], self.units)
            elif len(words) == 2 and words[0] == "AREA":
                area = float(words[1]) * self.units * self.units
            elif len(words) == 2 and words[0] == "DIRECTION":
                self.direction[name] = words[1]
        match = re.fullmatch(r"[MV](\d+)", name)
        if kind in ("ROUTING", "CUT") and match:
            self.layers[name] = (kind, int(match.group(1)), width, area)

    def read_shapes(self, body):
        shapes = []
        layer = None
        for statement in " ".join(body).split(";"):
            words = statement.split()
            if not words:
                continue
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif words[0] == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                x1, y1, x2, y2 = (to_dbu(value, self.units) for value in numbers[:4])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        return shapes

    def read_macro(self, name, body):
        pins = {}
        position = 0
        while position < len(body):
            word = body[position]
            if word == "PIN":
                pin = body[position + 1]
                end = self.block_end(body, position + 2, pin)
                pin_body = body[position + 2:end]
                ports = []
                inside = False
                for token_index, token in enumerate(pin_body):
                    if token == "PORT":
                        inside = True
                        start = token_index + 1
                    elif token == "END" and inside:
                        ports.extend(self.read_shapes(pin_body[start:token_index]))
                        inside = False
                pins[pin] = ports
                position = end + 2
            elif word == "OBS":
                end = body.index("END", position)
                self.obstructions[name] = self.read_shapes(body[position + 1:end])
                position = end + 1
            elif word == "SIZE":
                self.size[name] = (to_dbu(body[position + 1], self.units), to_dbu(body[position + 3], self.units))
                position = body.index(";", position) + 1
            else:
                position = body.index(";", position) + 1
        self.macros[name] = pins

    def width(self, layer):
        return self.layers[layer][2]

    def level(self, layer):
        return self.layers[layer][1]

    def is_cut(self, layer):
        return self.layers[layer][0] == "CUT"

    def held_layer(self, layer):
        kind, level, _, _ = self.layers[layer]
        return level >= (HELD_CUT if kind == "CUT" else HELD_METAL)


# GEOMETRY
def touch(first, second):
    """Rectangles that overlap or share an edge of some length; a shared corner does not count."""
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width >= 0 and height >= 0 and (width > 0 or height > 0)


def transform(rect, orient, size, origin):
    width, height = size
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    mapped = []
    for x, y in corners:
        x, y = {
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient]
        mapped.append((x + origin[0], y + origin[1]))
    (ax, ay), (bx, by) = mapped
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Grid:
    TILE = 2000

    def __init__(self):
        self.bins = defaultdict(list)

    def tiles(self, layer, rect):
        for tx in range(rect[0] // self.TILE, rect[2] // self.TILE + 1):
            for ty in range(rect[1] // self.TILE, rect[3] // self.TILE + 1):
                yield (layer, tx, ty)

    def add(self, layer, rect, owner):
        for key in self.tiles(layer, rect):
            self.bins[key].append((rect, owner))

    def find(self, layer, rect):
        found = set()
        for key in self.tiles(layer, rect):
            for other, owner in self.bins.get(key, ()):
                if touch(rect, other):
                    found.add(owner)
        return found


# WIRING ITEMS
# A wiring item is one segment, one via or one patch:
#   ("seg", layer, x1, y1, x2, y2, ext1, ext2)   with (x1, y1) <= (x2, y2), ext None for the default
#   ("via", name, x, y)
#   ("rect", layer, x1, y1, x2, y2, anchor x, anchor y)
def item_key(item):
    return item[:6] if item[0] == "rect" else item


def make_segment(layer, start, end, ext_start, ext_end):
    if (end[0], end[1]) < (start[0], start[1]):
        start, end, ext_start, ext_end = end, start, ext_end, ext_start
    return ("seg", layer, start[0], start[1], end[0], end[1], ext_start, ext_end)


def parse_path(tokens, library):
    items = []
    layer = tokens[0]
    position = 1
    point = None
    extension = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("TAPER",):
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            new_extension = int(values[2]) if len(values) > 2 else None
            if point is not None:
                items.append(make_segment(layer, point, (x, y), extension, new_extension))
            point = (x, y)
            extension = new_extension
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:close])
            items.append(("rect", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2,
                          point[0], point[1]))
            position = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", position)
            values = tokens[position + 2:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            position = close + 1
        elif token in library.vias:
            items.append(("via", token, point[0], point[1]))
            metals = [name for name, _ in library.vias[token] if not library.is_cut(name)]
            others = [name for name in metals if name != layer]
            if others and layer in metals:
                layer = others[0]
            position += 1
        else:
            raise EcoError(f"can't read wiring token {token!r} in {' '.join(tokens)[:120]}")
    return items


def format_item(item, library):
    kind = item[0]
    if kind == "seg":
        _, layer, x1, y1, x2, y2, ext1, ext2 = item
        first = f"( {x1} {y1}{'' if ext1 is None else f' {ext1}'} )"
        second_x = "*" if x2 == x1 else str(x2)
        second_y = "*" if y2 == y1 and x2 != x1 else str(y2)
        second = f"( {second_x} {second_y}{'' if ext2 is None else f' {ext2}'} )"
        return f"{layer} {first} {second}"
    if kind == "via":
        _, name, x, y = item
        bottom = min((library.level(layer), layer) for layer, _ in library.vias[name]
                     if not library.is_cut(layer))[1]
        return f"{bottom} ( {x} {y} ) {name}"
    _, layer, x1, y1, x2, y2, ax, ay = item
    return f"{layer} ( {ax} {ay} ) RECT ( {x1 - ax} {y1 - ay} {x2 - ax} {y2 - ay} ) "


def item_shapes(item, library):
    kind = item[0]
    if kind == "seg":
        _, layer, x1, y1, x2, y2, ext1, ext2 = item
        half = library.width(layer) // 2
        ext1 = half if ext1 is None else ext1
        ext2 = half if ext2 is None else ext2
        if y1 == y2 and x1 != x2:
            return [(layer, (x1 - ext1, y1 - half, x2 + ext2, y2 + half))]
        if x1 == x2 and y1 != y2:
            return [(layer, (x1 - half, y1 - ext1, x2 + half, y2 + ext2))]
        if (x1, y1) == (x2, y2):
            return [(layer, (x1 - half, y1 - half, x1 + half, y1 + half))]
        raise EcoError(f"diagonal wire {item}")
    if kind == "via":
        _, name, x, y = item
        return [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in library.vias[name]]
    return [(item[1], item[2:6])]


def item_layers(item, library):
    return [layer for layer, _ in item_shapes(item, library)]


def is_held(item, library):
    return any(library.held_layer(layer) for layer in item_layers(item, library))


def item_length(item):
    if item[0] != "seg":
        return 0
    return abs(item[4] - item[2]) + abs(item[5] - item[3])


# DEF
class Net:
    def __init__(self, name, connections, properties, items, lines=None):
        self.name = name
        self.connections = connections     # [(component or PIN, pin)]
        self.properties = properties       # text after the connections, such as "+ USE SIGNAL"
        self.items = items
        self.lines = lines                 # original text, None once edited


def parse_net(lines, library):
    words = " ".join(lines).replace(";", " ; ").split()
    name = words[1]
    connections = []
    properties = []
    position = 2
    while position < len(words):
        word = words[position]
        if word == "(":
            connections.append((words[position + 1], words[position + 2]))
            position += 4
        elif word == "+" and words[position + 1] in WIRING_TYPES:
            break
        elif word == ";":
            position += 1
        else:
            properties.append(word)
            position += 1
    items = []
    if position < len(words):
        wiring = words[position + 2:]
        if wiring[-1] == ";":
            wiring = wiring[:-1]
        if "+" in wiring:
            raise EcoError(f"net {name}: properties after the wiring are not handled")
        path = []
        for word in wiring + ["NEW"]:
            if word == "NEW":
                if path:
                    items.extend(parse_path(path, library))
                path = []
            else:
                path.append(word)
    return Net(name, connections, " ".join(properties), items, lines)


def format_net(net, library):
    if net.lines is not None:
        return net.lines
    lines = []
    current = f"    - {net.name}"
    for component, pin in net.connections:
        part = f" ( {component} {pin} )"
        if len(current) + len(part) > 120:
            lines.append(current)
            current = "     "
        current += part
    if net.properties:
        current += " " + net.properties
    lines.append(current)
    for index, item in enumerate(net.items):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + format_item(item, library))
    lines[-1] = lines[-1].rstrip() + " ;"
    return lines


class Design:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.lines = open(path).read().split("\n")
        self.sections = {}
        for number, line in enumerate(self.lines):
            match = re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
            if match:
                self.sections[match.group(1)] = [number, None]
            match = re.match(r"END (VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)$", line)
            if match:
                self.sections[match.group(1)][1] = number
            if line.startswith("UNITS DISTANCE MICRONS"):
                if int(line.split()[3]) != library.units:
                    raise EcoError(f"{path}: DEF units differ from the LEF reading")
        if "NETS" not in self.sections:
            raise EcoError(f"{path}: no NETS section")
        self.read_vias()
        self.known_vias = set(library.vias)
        self.net_ranges = {}
        self.net_order = []
        start, end = self.sections["NETS"]
        number = start + 1
        while number < end:
            match = re.match(r"\s*- (\S+)", self.lines[number])
            if not match:
                raise EcoError(f"{path}:{number + 1}: expected a net")
            last = number
            while not self.lines[last].rstrip().endswith(";"):
                last += 1
            self.net_ranges[match.group(1)] = (number, last + 1)
            self.net_order.append(match.group(1))
            number = last + 1
        self.nets = {}
        self.components = None
        self.pins = None

    def read_vias(self):
        if "VIAS" not in self.sections:
            return
        start, end = self.sections["VIAS"]
        for statement in " ".join(self.lines[start + 1:end]).split(";"):
            words = statement.split()
            if not words:
                continue
            name = words[1]
            shapes = []
            fields = " ".join(words[2:]).split("+")
            values = {}
            for field in fields:
                parts = field.split()
                if not parts:
                    continue
                if parts[0] == "RECT":
                    numbers = [int(value) for value in parts[2:] if value not in "()"]
                    x1, y1, x2, y2 = numbers[:4]
                    shapes.append((parts[1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    values[parts[0]] = parts[1:]
            if "VIARULE" in values:
                shapes = generated_via(values)
            self.library.vias[name] = shapes

    def net(self, name):
        if name not in self.nets:
            if name not in self.net_ranges:
                raise EcoError(f"{self.path}: no net {name}")
            start, end = self.net_ranges[name]
            self.nets[name] = parse_net(self.lines[start:end], self.library)
        return self.nets[name]

    def read_components(self):
        self.components = {}
        start, end = self.sections["COMPONENTS"]
        pattern = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for statement in " ".join(self.lines[start + 1:end]).split(";"):
            match = pattern.match(statement)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient)

    def read_pins(self):
        self.pins = {}
        if "PINS" not in self.sections:
            return
        start, end = self.sections["PINS"]
        for statement in " ".join(self.lines[start + 1:end]).split(";"):
            words = statement.split()
            if not words:
                continue
            name = words[1]
            ports = statement.split("+ PORT")
            shapes = []
            for port in (ports[1:] if len(ports) > 1 else ports):
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                if not place:
                    continue
                x, y, orient = place.groups()
                for layer, *numbers in re.findall(
                        r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    x1, y1, x2, y2 = (int(value) for value in numbers)
                    rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    shapes.append((layer, transform_about_origin(rect, orient, (int(x), int(y)))))
            self.pins[name] = shapes

    def pin_shapes(self, component, pin):
        if component == "PIN":
            if self.pins is None:
                self.read_pins()
            return self.pins.get(pin, [])
        if self.components is None:
            self.read_components()
        if component not in self.components:
            raise EcoError(f"{self.path}: no component {component}")
        master, x, y, orient = self.components[component]
        if master not in self.library.macros:
            raise EcoError(f"no LEF for {master}")
        pins = self.library.macros[master]
        if pin not in pins:
            raise EcoError(f"{master} has no pin {pin}")
        size = self.library.size[master]
        return [(layer, transform(rect, orient, size, (x, y))) for layer, rect in pins[pin]]

    def write(self, path):
        """The DEF with the edited nets in place and the new nets at the end of NETS."""
        start, end = self.sections["NETS"]
        added = [net for name, net in self.nets.items() if name not in self.net_ranges]
        with open(path, "w") as stream:
            stream.write("\n".join(self.lines[:start]) + "\n")
            stream.write(f"NETS {len(self.net_order) + len(added)} ;\n")
            for name in self.net_order:
                if name in self.nets and self.nets[name].lines is None:
                    stream.write("\n".join(format_net(self.nets[name], self.library)) + "\n")
                else:
                    first, last = self.net_ranges[name]
                    stream.write("\n".join(self.lines[first:last]) + "\n")
            for net in added:
                stream.write("\n".join(format_net(net, self.library)) + "\n")
            stream.write("\n".join(self.lines[end:]))


def transform_about_origin(rect, orient, origin):
    x1, y1, x2, y2 = rect
    points = []
    for x, y in ((x1, y1), (x2, y2)):
        x, y = {
            "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
        }[orient]
        points.append((x + origin[0], y + origin[1]))
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def generated_via(values):
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    bottom, cut, top = values["LAYERS"]
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    shapes = [(bottom, (left - bottom_x, low - bottom_y, left + width + bottom_x, low + height + bottom_y)),
              (top, (left - top_x, low - top_y, left + width + top_x, low + height + top_y))]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return shapes


# CONNECTIVITY
class Wiring:

    def __init__(self, design, items, connections):
        library = design.library
        self.library = library
        self.items = items
        self.shapes = [[(layer, rect) for layer, rect in item_shapes(item, library)
                        if not library.is_cut(layer)] for item in items]
        grid = Grid()
        for index, shapes in enumerate(self.shapes):
            for layer, rect in shapes:
                grid.add(layer, rect, index)
        self.neighbours = [set() for _ in items]
        for index, shapes in enumerate(self.shapes):
            for layer, rect in shapes:
                self.neighbours[index] |= grid.find(layer, rect)
            self.neighbours[index].discard(index)
        self.pins = {}
        for connection in connections:
            touching = set()
            for layer, rect in design.pin_shapes(*connection):
                if layer in library.layers and not library.is_cut(layer):
                    touching |= grid.find(layer, rect)
            self.pins[connection] = touching

    def bodies(self):
        seen = set()
        groups = []
        for start in range(len(self.items)):
            if start in seen:
                continue
            group = {start}
            stack = [start]
            while stack:
                for other in self.neighbours[stack.pop()]:
                    if other not in group:
                        group.add(other)
                        stack.append(other)
            seen |= group
            groups.append(group)
        bodies = []
        for group in groups:
            pins = [pin for pin, touching in self.pins.items() if touching & group]
            bodies.append((group, pins))
        return bodies


def connection_report(design, net):
    wiring = Wiring(design, net.items, net.connections)
    bodies = wiring.bodies()
    problems = []
    if not net.items:
        if len(net.connections) > 1:
            problems.append(f"{len(net.connections)} pins and no wiring")
        return problems, bodies
    pinned = [pins for _, pins in bodies if pins]
    reached = {pin for pins in pinned for pin in pins}
    for pin in net.connections:
        if pin not in reached:
            problems.append(f"pin {pin[0]}/{pin[1]} is reached by no wiring")
    if len(pinned) > 1:
        problems.append(f"pins on {len(pinned)} separate bodies: "
                        + "; ".join(" ".join(f"{c}/{p}" for c, p in pins[:4]) for pins in pinned[:4]))
    floating = [group for group, pins in bodies if not pins]
    if floating:
        count = sum(len(group) for group in floating)
        problems.append(f"{len(floating)} bodies of wiring ({count} items) touch no pin")
    return problems, bodies


# STUB CUT
def cut_stub(design, net, component, pin):
    """Removes the wiring that leads only to the pin that leaves the net, stopping at the first
    item that carries other wiring or pins, and below V5."""
    library = design.library
    leaving = (component, pin)
    remaining = [connection for connection in net.connections if connection != leaving]
    items = net.items
    patches = {index for index, item in enumerate(items) if item[0] == "rect"}
    wiring = Wiring(design, items, remaining + [leaving])
    graph = {index: wiring.neighbours[index] - patches for index in range(len(items)) if index not in patches}
    on_leaving = wiring.pins[leaving]
    on_others = set().union(*(wiring.pins[connection] for connection in remaining)) if remaining else set()
    removed = {index for index in on_leaving if index not in patches}
    held = [items[index] for index in removed if is_held(items[index], library)]
    if held:
        raise EcoError(f"net {net.name}: pin {component}/{pin} is reached by frozen wiring {held[0]}")

    def kept_neighbours(index):
        return [other for other in graph[index] if other not in removed]

    def joined_without(index, kept):
        blocked = removed | {index} | patches
        group = {kept[0]}
        stack = [kept[0]]
        while stack:
            for other in graph[stack.pop()]:
                if other not in blocked and other not in group:
                    group.add(other)
                    stack.append(other)
        return all(other in group for other in kept)

    # An item goes when what it touches stays joined without it.
    frontier = [other for index in removed for other in graph[index]]
    while frontier:
        index = frontier.pop()
        if index in removed or index in on_others or is_held(items[index], library):
            continue
        kept = kept_neighbours(index)
        if not kept or joined_without(index, kept):
            removed.add(index)
            frontier.extend(kept)

    # A frozen via whose lower landing was cut keeps a piece of that wire long enough for the
    # layer's minimum area.
    added = []
    for index in list(graph):
        if index in removed or items[index][0] != "via" or not is_held(items[index], library):
            continue
        lower = min((library.level(layer), layer) for layer, _ in wiring.shapes[index])[1]
        cut_lower = [other for other in graph[index] if other in removed
                     and any(layer == lower for layer, _ in wiring.shapes[other])]
        kept_lower = [other for other in graph[index] if other not in removed
                      and any(layer == lower for layer, _ in wiring.shapes[other])]
        if cut_lower and not kept_lower:
            added.append(landing(items[index], lower, [items[other] for other in cut_lower], library))

    kept_items = [item for index, item in enumerate(items) if index not in removed and index not in patches]
    kept_shapes = Grid()
    for item in kept_items + added:
        for layer, rect in item_shapes(item, library):
            kept_shapes.add(layer, rect, 0)
    leaving_shapes = Grid()
    for layer, rect in design.pin_shapes(*leaving):
        leaving_shapes.add(layer, rect, 0)
    for index in patches:
        layer, rect = wiring.shapes[index][0]
        if leaving_shapes.find(layer, rect) or not kept_shapes.find(layer, rect):
            removed.add(index)
    net.items = [item for index, item in enumerate(items) if index not in removed] + added
    net.connections = remaining
    net.lines = None
    return [items[index] for index in sorted(removed)], added


def landing(via, layer, cut_items, library):
    """A piece of the cut wire under a frozen via, as long as the layer's minimum area asks."""
    _, _, x, y = via
    _, _, width, area = library.layers[layer]
    length = max(-(-int(area) // width) - width, 0)
    for item in cut_items:
        if item[0] != "seg" or (x, y) not in ((item[2], item[3]), (item[4], item[5])):
            continue
        far = (item[4], item[5]) if (item[2], item[3]) == (x, y) else (item[2], item[3])
        step = min(length, abs(far[0] - x) + abs(far[1] - y))
        end = (x + step * ((far[0] > x) - (far[0] < x)), y + step * ((far[1] > y) - (far[1] < y)))
        return make_segment(layer, (x, y), end, None, None)
    if library.direction.get(layer) == "HORIZONTAL":
        return make_segment(layer, (x - length // 2, y), (x + length // 2, y), None, None)
    return make_segment(layer, (x, y - length // 2), (x, y + length // 2), None, None)


# EDITS
def read_edits(path):
    edits = json.load(open(path))
    moves = edits.get("moves", [])
    new_nets = edits.get("new_nets", [])
    seen = set()
    for move in moves:
        if set(move) - {"inst", "pin", "to", "from"} or not {"inst", "pin", "to"} <= set(move):
            raise EcoError(f"{path}: a move needs inst, pin and to: {move}")
        key = (move["inst"], move["pin"])
        if key in seen:
            raise EcoError(f"{path}: pin {key[0]}/{key[1]} moves twice")
        seen.add(key)
    return moves, new_nets


def pin_index(design):
    index = {}
    for name in design.net_order:
        start, end = design.net_ranges[name]
        header = []
        for line in design.lines[start:end]:
            if "+" in line:
                header.append(line[:line.index("+")])
                break
            header.append(line)
        for component, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(header)):
            index[(component, pin)] = name
    return index


# SCRATCH DESIGN FOR THE ROUTER
def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def crosses(first, second):
    """Rectangles that share some area, not just an edge."""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(first, second):
    return second[0] <= first[0] and second[1] <= first[1] and first[2] <= second[2] and first[3] <= second[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def clip(rect, region):
    return (max(rect[0], region[0]), max(rect[1], region[1]), min(rect[2], region[2]), min(rect[3], region[3]))


def bounding(rects):
    rects = list(rects)
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


class Clipper:
    """Special wiring cut to the routing region, since the routers fail on shapes outside the
    die. A via that crosses its edge turns into rectangles of its metal inside and blockages of
    its cuts inside, since a DEF reader may refuse wiring on a cut layer."""

    def __init__(self, region, library):
        self.region = region
        self.library = library
        self.cuts = []

    def bottom(self, via):
        return min((self.library.level(layer), layer) for layer, _ in self.library.vias[via]
                   if not self.library.is_cut(layer))[1]

    def via(self, name, x, y):
        shapes = [(layer, (x + r[0], y + r[1], x + r[2], y + r[3])) for layer, r in self.library.vias[name]]
        box = bounding(rect for _, rect in shapes)
        if inside(box, self.region):
            return f"{self.bottom(name)} 0 ( {x} {y} ) {name}", []
        metal = []
        for layer, rect in shapes:
            if self.library.is_cut(layer):
                if inside(rect, self.region):
                    self.cuts.append((layer, rect))
            elif crosses(rect, self.region):
                rect = clip(rect, self.region)
                metal.append(f"{layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )")
        return None, metal

    def path(self, layer, width, points):
        half = width // 2
        horizontal = points[0][1] == points[-1][1]
        box = bounding((x, y - half, x, y + half) if horizontal else (x - half, y, x + half, y) for x, y in points)
        if inside(box, self.region):
            return f"{layer} {width} " + " ".join(f"( {x} {y} )" for x, y in points), []
        return None, [text for text in [self.rect(layer, box)] if text]

    def rect(self, layer, rect):
        if not crosses(rect, self.region):
            return None
        rect = clip(rect, self.region)
        return f"{layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )"


def special_wiring(name, connections, properties, items, clipper):
    """A held net as a special net: its wires with their ends already extended, since special
    paths are not extended, its vias, and its patches as rectangles."""
    library = clipper.library
    paths = []
    rects = []
    for item in items:
        if item[0] == "seg":
            (layer, rect), = item_shapes(item, library)
            width = library.width(layer)
            if item[3] == item[5] and item[2] != item[4]:
                points = [(rect[0], item[3]), (rect[2], item[3])]
            else:
                points = [(item[2], rect[1]), (item[2], rect[3])]
            path, pieces = clipper.path(layer, width, points)
            paths.append(path)
            rects += pieces
        elif item[0] == "via":
            path, pieces = clipper.via(item[1], item[2], item[3])
            paths.append(path)
            rects += pieces
        else:
            rects.append(clipper.rect(item[1], item[2:6]))
    text = [f"    - {name}" + "".join(f" ( {c} {p} )" for c, p in connections) + " " + properties]
    for index, line in enumerate(line for line in paths if line):
        text.append(("      + ROUTED " if index == 0 else "      NEW ") + line)
    text += [f"      + RECT {line}" for line in rects if line]
    text[-1] += " ;"
    return text


def special_lines(lines, clipper):
    kept = []
    rects = []
    for line in lines:
        words = line.rstrip(" ;").split()
        words = words[2:] if words[0] == "+" else words[1:]
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
        if words[-1] in clipper.library.vias:
            text, pieces = clipper.via(words[-1], *points[-1])
            rects += pieces
            if text:
                layer, width, *rest = text.split()
                shape = words[words.index("SHAPE") + 1] if "SHAPE" in words else None
                text = f"{layer} {width}" + (f" + SHAPE {shape}" if shape else "") + " " + " ".join(rest)
        else:
            head = line[:line.index("(")].split()
            head = head[2:] if head[0] == "+" else head[1:]
            text, pieces = clipper.path(head[0], int(head[1]), points)
            rects += pieces
            if text:
                text = " ".join(head) + " " + text.split(None, 2)[2]
        if text:
            kept.append(text)
    return kept, rects


def anchor_shapes(design, net, pins, window, excluded):
    """Wires of the net on M2 to M5 near its new pins, widening the window until some are found."""
    library = design.library
    boxes = [rect for pin in pins for _, rect in design.pin_shapes(*pin)]
    for distance in (window, 2 * window, 4 * window, 1 << 30):
        found = []
        for item in net.items:
            if item[0] != "seg" or item in excluded or is_held(item, library) or library.level(item[1]) < 2:
                continue
            (layer, rect), = item_shapes(item, library)
            if any(overlaps(grow(rect, distance), box) for box in boxes):
                found.append((item, layer, rect))
        if found:
            return found
    return []


def write_scratch(design, path, plan, window, margin):
    """The router's scratch DEF, cut to a region around the edits. Every net but those routed
    here turns special with its wiring, so that the router holds it exactly. A net that gains
    pins is routed as a branch net from the new pins to a pin laid on its own wires near them,
    which leave the held copy. A pin whose old access is kept is reached through that access."""
    library = design.library
    route_nets, branches, access = plan["route_nets"], plan["branches"], plan["access"]
    pins = {}
    held_items = {}
    kept_access = {item for _, items in access.values() for item in items}
    for name, new_pins in branches.items():
        net = design.net(name)
        found = anchor_shapes(design, net, new_pins, window, kept_access)
        if not found:
            raise EcoError(f"net {name} has no wire on M2 to M5 for a branch to land on")
        pins[ANCHOR_PREFIX + name] = (f"eco_branch_{name}", [(layer, rect) for _, layer, rect in found])
        taken = {item for item, _, _ in found} | kept_access
        held_items[name] = [item for item in net.items if item not in taken]
    targets = {}
    for number, ((component, pin), (net_name, items)) in enumerate(sorted(access.items())):
        shapes = [(layer, rect) for item in items for layer, rect in item_shapes(item, library)
                  if layer == "M2"]
        routed_name = f"eco_branch_{net_name}" if net_name in branches else net_name
        pins[f"eco_access_{number}"] = (routed_name, shapes)
        targets[(component, pin)] = ("PIN", f"eco_access_{number}")

    boxes = [rect for name in route_nets for pin in branches.get(name, design.net(name).connections)
             for _, rect in design.pin_shapes(*pin)]
    boxes += [rect for _, shapes in pins.values() for _, rect in shapes]
    die = tuple(int(value) for value in re.findall(r"-?\d+", next(
        line for line in design.lines if line.startswith("DIEAREA"))))
    gcell = 570
    for line in design.lines[:design.sections["COMPONENTS"][0]]:
        if line.startswith("GCELLGRID X"):
            gcell = int(line.split()[6])
    region = grow(bounding(boxes), margin)
    region = (max(die[0], region[0] // gcell * gcell), max(die[1], region[1] // gcell * gcell),
              min(die[2], -(-region[2] // gcell) * gcell), min(die[3], -(-region[3] // gcell) * gcell))
    clipper = Clipper(region, library)

    if design.components is None:
        design.read_components()
    # Cells across the region's edge stay out, and their pins and obstructions inside it turn into
    # blockages, since the router fails on instances outside the die. So do the block's own pins.
    components = set()
    blockages = []
    for name, (master, x, y, orient) in design.components.items():
        width, height = library.size[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        outline = (x, y, x + width, y + height)
        if inside(outline, region):
            components.add(name)
        elif crosses(outline, region):
            shapes = [shape for pin in library.macros[master].values() for shape in pin]
            shapes += library.obstructions.get(master, [])
            for layer, rect in shapes:
                rect = transform(rect, orient, library.size[master], (x, y))
                if layer in library.layers and crosses(rect, region):
                    rect = clip(rect, region)
                    blockages.append(f"    - LAYER {layer} RECT ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) ;")

    # Header: the die becomes the region, its rows go and the gcell grid starts at its corner.
    lines = design.lines
    sections = design.sections
    out = []
    for line in lines[:sections["VIAS"][0]]:
        if line.startswith("DIEAREA"):
            line = f"DIEAREA ( {region[0]} {region[1]} ) ( {region[2]} {region[3]} ) ;"
        elif line.startswith("GCELLGRID X"):
            line = f"GCELLGRID X {region[0]} DO {(region[2] - region[0]) // gcell + 1} STEP {gcell} ;"
        elif line.startswith("GCELLGRID Y"):
            line = f"GCELLGRID Y {region[1]} DO {(region[3] - region[1]) // gcell + 1} STEP {gcell} ;"
        elif line.startswith("ROW "):
            continue
        out.append(line)

    start, end = sections["COMPONENTS"]
    statements = [line for line in lines[start + 1:end] if line.split()[1] in components]
    components_text = [f"COMPONENTS {len(statements)} ;"] + statements + ["END COMPONENTS"]

    if design.pins is None:
        design.read_pins()
    for name, shapes in design.pins.items():
        for layer, rect in shapes:
            if layer in library.layers and crosses(rect, region):
                rect = clip(rect, region)
                blockages.append(f"    - LAYER {layer} RECT ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) ;")
    pin_text = []
    for name, (net_name, shapes) in pins.items():
        shapes = [(layer, clip(rect, region)) for layer, rect in shapes if overlaps(rect, region)]
        pin_text.append(f"    - {name} + NET {net_name} + DIRECTION INPUT + USE SIGNAL")
        pin_text += [f"      + LAYER {layer} ( {r[0]} {r[1]} ) ( {r[2]} {r[3]} )" for layer, r in shapes]
        pin_text.append("      + FIXED ( 0 0 ) N ;")
    pins_text = [f"PINS {len(pins)} ;"] + pin_text + ["END PINS"]

    def local(connections):
        return [(c, p) for c, p in connections if c in components]

    special = []
    count = 0
    start, end = sections["SPECIALNETS"]
    number = start + 1
    while number < end:
        last = number
        while not lines[last].rstrip().endswith(";"):
            last += 1
        header = re.sub(r" \( PIN \S+ \)", "", lines[number])
        kept, rects = special_lines(lines[number + 1:last + 1], clipper)
        special.append(header)
        special += [("      + ROUTED " if index == 0 else "      NEW ") + text for index, text in enumerate(kept)]
        special += [f"      + RECT {text}" for text in rects]
        special[-1] += " ;"
        count += 1
        number = last + 1
    for name in design.net_order:
        if name in route_nets:
            continue
        net = design.net(name)
        items = [item for item in held_items.get(name, net.items)
                 if any(overlaps(rect, region) for _, rect in item_shapes(item, library))]
        connections = local(net.connections)
        if not items and not connections:
            continue
        special += special_wiring(name, connections, net.properties, items, clipper)
        count += 1
    specials_text = [f"SPECIALNETS {count} ;"] + special + ["END SPECIALNETS"]

    routed = []
    for name in route_nets:
        net = design.net(name)
        if name in branches:
            connections = [targets.get(pin, pin) for pin in branches[name]] + [("PIN", ANCHOR_PREFIX + name)]
            routed.append(Net(f"eco_branch_{name}", connections, "+ USE SIGNAL", []))
        else:
            routed.append(Net(name, [targets.get(pin, pin) for pin in net.connections], net.properties, []))
    for net in routed:
        outside = [pin for pin in net.connections if pin[0] != "PIN" and pin[0] not in components]
        if outside:
            raise EcoError(f"net {net.name}: pin {outside[0]} lies outside the routing region")
    nets_text = [f"NETS {len(routed)} ;"]
    for net in routed:
        nets_text += format_net(net, library)

    vias_start, vias_end = sections["VIAS"]
    vias = lines[vias_start + 1:vias_end]
    out += [f"VIAS {len(vias)} ;"] + vias + ["END VIAS"]
    blockages += [f"    - LAYER {layer} RECT ( {r[0]} {r[1]} ) ( {r[2]} {r[3]} ) ;" for layer, r in clipper.cuts]
    blockages_text = [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"] if blockages else []
    out += components_text + pins_text + blockages_text + specials_text + nets_text + ["END NETS", "END DESIGN", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(out))
    return pins, region


# PATCH
REUSE_CLEARANCE = 100      # dbu from the old net's kept wiring to an access that is kept


def old_access(design, net, removed, component, pin):
    """The via onto the pin and the M2 wire on it, from the cut stub, if they stay clear of the
    wiring that the old net keeps. The router then reaches the pin through the access that the
    layout already had, since its own pin access can pick a point that the held wiring blocks."""
    library = design.library
    pin_rects = [rect for layer, rect in design.pin_shapes(component, pin) if layer == "M1"]
    vias = [item for item in removed if item[0] == "via" and
            any(layer == "M1" and touch(rect, pin_rect)
                for layer, rect in item_shapes(item, library) for pin_rect in pin_rects)
            and "V1" in item_layers(item, library)]
    if len(vias) != 1:
        return []
    pad = [rect for layer, rect in item_shapes(vias[0], library) if layer == "M2"]
    wires = [item for item in removed if item[0] in ("seg", "rect") and item_layers(item, library) == ["M2"]
             and any(touch(rect, box) for _, rect in item_shapes(item, library) for box in pad)]
    kept = Grid()
    for item in net.items:
        for layer, rect in item_shapes(item, library):
            kept.add(layer, grow(rect, REUSE_CLEARANCE), 0)
    for choice in (vias + wires, vias):
        if not any(kept.find(layer, rect) for item in choice for layer, rect in item_shapes(item, library)):
            return choice
    return []


def apply_edits(design, moves, new_nets):
    """Moves the pins between nets and cuts the stubs that led to the pins that left. Returns
    the plan of the routing: the nets routed, the new pins of each existing net, the cuts and
    the old accesses kept for the pins that moved."""
    pins = pin_index(design)
    for name in new_nets:
        if name in design.net_ranges:
            raise EcoError(f"new net {name} exists already")
        design.nets[name] = Net(name, [], "+ USE SIGNAL", [], None)
    for move in moves:
        design.pin_shapes(move["inst"], move["pin"])
        if move["to"] not in design.net_ranges and move["to"] not in new_nets:
            raise EcoError(f"net {move['to']} is neither in the DEF nor a new net")
        current = pins.get((move["inst"], move["pin"]))
        if "from" in move and move["from"] != current:
            raise EcoError(f"{move['inst']}/{move['pin']} is on {current}, not on {move['from']}")
        if current == move["to"]:
            raise EcoError(f"{move['inst']}/{move['pin']} is on {current} already")
        move["from"] = current

    cuts = {}
    access = {}
    for move in moves:
        if move["from"] is None:
            continue
        net = design.net(move["from"])
        removed, added = cut_stub(design, net, move["inst"], move["pin"])
        cuts[(move["inst"], move["pin"])] = (move["from"], removed, added)
        kept = old_access(design, net, removed, move["inst"], move["pin"])
        if kept:
            access[(move["inst"], move["pin"])] = (move["to"], kept)

    branches = defaultdict(list)
    for move in moves:
        net = design.net(move["to"])
        net.connections.append((move["inst"], move["pin"]))
        net.items += access.get((move["inst"], move["pin"]), (None, []))[1]
        net.lines = None
        if move["to"] not in new_nets:
            branches[move["to"]].append((move["inst"], move["pin"]))
    # A net whose wiring went with its cut stub (two pins, one of them leaving) is routed whole.
    for name in list(branches):
        net = design.net(name)
        if not any(item[0] == "seg" for item in net.items):
            net.items = []
            net.lines = None
            del branches[name]
            new_nets = list(new_nets) + [name]
    route_nets = list(new_nets) + [name for name in branches if name not in new_nets]
    new_pins = defaultdict(list)
    for move in moves:
        new_pins[move["to"]].append((move["inst"], move["pin"]))
    return {"route_nets": route_nets, "branches": dict(branches), "cuts": cuts, "access": access,
            "new_pins": dict(new_pins)}


def length_by_layer(items):
    lengths = Counter()
    for item in items:
        if item[0] == "seg":
            lengths[item[1]] += item_length(item)
    return lengths


def format_lengths(lengths, units):
    return ", ".join(f"{layer} {lengths[layer] / units:.3f}" for layer in sorted(lengths)) or "none"


# SPLICE
def splice(design, routed, plan):
    """Adds the router's wiring of each routed net to the patched net."""
    library = design.library
    added = {}
    for name in plan["route_nets"]:
        routed_name = f"eco_branch_{name}" if name in plan["branches"] else name
        if routed_name not in routed.net_ranges:
            raise EcoError(f"{routed.path}: no net {routed_name}")
        items = routed.net(routed_name).items
        if not items:
            raise EcoError(f"{routed.path}: net {routed_name} has no wiring")
        unknown = sorted({item[1] for item in items if item[0] == "via"} - design.known_vias)
        if unknown:
            raise EcoError(f"net {routed_name} uses vias that the DEF does not define: {' '.join(unknown)}")
        held = [item for item in items if is_held(item, library)]
        if held:
            raise EcoError(f"net {routed_name} has wiring above M5: {format_item(held[0], library)}")
        net = design.net(name)
        if name in plan["branches"]:
            net.items, items = join_branch(net.items, items, library)
        # The router made all the wiring of a new net, and the branch alone of an existing one.
        pins = plan["new_pins"].get(name, []) if name in plan["branches"] else net.connections
        items = items + pin_vias(design, net, items, pins)
        net.items = net.items + items
        net.lines = None
        added[name] = items
    return added


def via_metals(item, library):
    return sorted({layer for layer, _ in library.vias[item[1]] if layer.startswith("M")})


def on_segment(segment, layer, x, y, strict):
    """Whether a point lies on a segment's centre line, inside it when strict."""
    _, own, x1, y1, x2, y2, _, _ = segment
    if own != layer:
        return False
    if x1 == x2 == x and y1 <= y <= y2:
        return y1 < y < y2 if strict else True
    if y1 == y2 == y and x1 <= x <= x2:
        return x1 < x < x2 if strict else True
    return False


def join_branch(existing, branch, library):
    """Joins a branch to its net's wiring at segment ends, as the extraction reads a DEF: paths
    connect where one ends on another's point, not where they merely overlap. Branch segments that
    run along the net's own wires are dropped, and a net segment on M2 to M5 is split where the
    branch lands inside it. Held wires from V5 up are never split."""
    segments = [item for item in existing if item[0] == "seg"]
    kept = [item for item in branch if not (item[0] == "seg" and any(
        on_segment(segment, item[1], item[2], item[3], False) and on_segment(segment, item[1], item[4], item[5], False)
        for segment in segments))]
    points = set()
    for item in kept:
        if item[0] == "seg":
            points |= {(item[1], item[2], item[3]), (item[1], item[4], item[5])}
        elif item[0] == "via":
            points |= {(layer, item[2], item[3]) for layer in via_metals(item, library)}
    joined = []
    for item in existing:
        if item[0] != "seg" or is_held(item, library):
            joined.append(item)
            continue
        cuts = sorted({(x, y) for layer, x, y in points if on_segment(item, layer, x, y, True)})
        if not cuts:
            joined.append(item)
            continue
        _, layer, x1, y1, x2, y2, ext1, ext2 = item
        corners = [(x1, y1)] + cuts + [(x2, y2)]
        for index in range(len(corners) - 1):
            joined.append(make_segment(layer, corners[index], corners[index + 1],
                                       ext1 if index == 0 else None,
                                       ext2 if index == len(corners) - 2 else None))
    return joined, kept


def pin_vias(design, net, items, pins):
    """VIA12s that the router left out. Where a branch ends on a pin's M2 shape, the router counts it
    connected through the cell's own V1, but the extraction of the spliced DEF then finds the pin
    open. A VIA12 on the pin's V1 shape nearest the branch gives the M1 contact that the router
    makes everywhere else."""
    library = design.library
    wiring = net.items + items
    points = [(item[2], item[3]) for item in wiring if item[0] == "seg" and item[1] == "M2"]
    points += [(item[4], item[5]) for item in wiring if item[0] == "seg" and item[1] == "M2"]
    points += [(item[2], item[3]) for item in wiring if item[0] == "via" and "M2" in via_metals(item, library)]
    added = []
    for component, pin in pins:
        if component == "PIN":
            continue
        shapes = design.pin_shapes(component, pin)
        metal1 = [rect for layer, rect in shapes if layer == "M1"]
        cuts = [rect for layer, rect in shapes if layer == "V1"]
        landed = any(item[0] == "via" and item[1].startswith("VIA12")
                     and any(rect[0] <= item[2] <= rect[2] and rect[1] <= item[3] <= rect[3] for rect in metal1)
                     for item in wiring)
        if landed or not cuts or not points:
            continue
        metal2 = [rect for layer, rect in shapes if layer == "M2"]
        landings = [(px, py) for px, py in points
                    if any(rect[0] <= px <= rect[2] and rect[1] <= py <= rect[3] for rect in metal2)]
        if not landings:
            continue
        centres = [((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) for rect in cuts]
        x, y = min(centres, key=lambda centre: min(abs(centre[0] - px) + abs(centre[1] - py) for px, py in landings))
        print(f"Pin {component}/{pin} of {net.name} reached on M2 only: VIA12 added at ({x}, {y})")
        added.append(("via", "VIA12", x, y))
        # The via and the branch's landing are joined on the pin's own M2 shape.
        landing = min(landings, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        if landing[0] != x:
            added.append(make_segment("M2", (min(x, landing[0]), y), (max(x, landing[0]), y), None, None))
    return added


# CHECKS
def net_text(design, name):
    start, end = design.net_ranges[name]
    return design.lines[start:end]


def read_violations(path):
    violations = Counter()
    text = open(path).read()
    for match in re.finditer(r"violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = (.*) on Layer (\S+)", text):
        kind, sources, box, layer = match.groups()
        violations[(kind.strip(), layer, box.strip())] += 1
    if text.strip() and not violations:
        raise EcoError(f"{path}: can't read the violations")
    return violations, text


def expected_nets(before, moves, new_nets):
    pins = pin_index(before)
    expected = set(new_nets)
    for move in moves:
        expected.add(move["to"])
        if pins.get((move["inst"], move["pin"])):
            expected.add(pins[(move["inst"], move["pin"])])
    return expected


def check(before, after, moves, new_nets, drc=None, drc_baseline=None):
    """Compares the DEF before and after the ECO. Returns the failures and a report."""
    library = before.library
    failures = []
    report = []

    # (a) only the edited nets differ
    outside = [(before.lines[:before.sections["NETS"][0]], after.lines[:after.sections["NETS"][0]]),
               (before.lines[before.sections["NETS"][1]:], after.lines[after.sections["NETS"][1]:])]
    if any(first != second for first, second in outside):
        failures.append("(a) the DEF differs outside the NETS section")
    changed = set()
    for name in set(before.net_order) | set(after.net_order):
        if name not in before.net_ranges or name not in after.net_ranges:
            changed.add(name)
            continue
        if net_text(before, name) == net_text(after, name):
            continue
        first, second = before.net(name), after.net(name)
        if Counter(first.connections) != Counter(second.connections) or \
                Counter(map(item_key, first.items)) != Counter(map(item_key, second.items)):
            changed.add(name)
    expected = expected_nets(before, moves, new_nets)
    report.append("Changed nets: " + " ".join(sorted(changed)))
    report.append("Expected nets: " + " ".join(sorted(expected)))
    if changed != expected:
        failures.append(f"(a) changed nets differ from the edit: extra {sorted(changed - expected)}, "
                        f"unchanged {sorted(expected - changed)}")

    # (b) the frozen masks, net by net
    for name in sorted(changed):
        first = before.net(name).items if name in before.net_ranges else []
        second = after.net(name).items if name in after.net_ranges else []
        held_before = Counter(item_key(item) for item in first if is_held(item, library))
        held_after = Counter(item_key(item) for item in second if is_held(item, library))
        if held_before != held_after:
            lost = list((held_before - held_after).elements())
            gained = list((held_after - held_before).elements())
            failures.append(f"(b) net {name}: V5 to V9 or M6 to M9 changed, {len(lost)} items gone"
                            f" (first {lost[0] if lost else None}), {len(gained)} new")
        added = Counter(map(item_key, second)) - Counter(map(item_key, first))
        removed = Counter(map(item_key, first)) - Counter(map(item_key, second))
        report.append(f"Net {name}: +{sum(added.values())} -{sum(removed.values())} items, wire added (um) "
                      f"{format_lengths(length_by_layer(added.elements()), library.units)}, removed "
                      f"{format_lengths(length_by_layer(removed.elements()), library.units)}")

    # (c) the router's DRC check against the released layout's
    if drc is not None:
        violations, _ = read_violations(drc)
        baseline, _ = read_violations(drc_baseline) if drc_baseline else (Counter(), "")
        new = violations - baseline
        report.append(f"DRC: {sum(violations.values())} violations, {sum(baseline.values())} in the baseline, "
                      f"{sum(new.values())} new")
        for (kind, layer, box), count in sorted(new.items())[:20]:
            report.append(f"  new {kind} on {layer} at {box}")
        if new:
            failures.append(f"(c) {sum(new.values())} DRC violations that the input does not have")

    # (d) every edited net is one body that reaches all its pins
    for name in sorted(changed | expected):
        if name not in after.net_ranges:
            failures.append(f"(d) net {name} is missing")
            continue
        problems, bodies = connection_report(after, after.net(name))
        report.append(f"Net {name}: {len(after.net(name).connections)} pins, {len(bodies)} bodies of wiring")
        failures += [f"(d) net {name}: {problem}" for problem in problems]
    return failures, report


# BLOCKAGES FOR ANOTHER TRY
def add_blockages(path, violations, units, margin=40):
    """Blocks the places of the spliced DEF's new violations in the scratch DEF, so that the
    router routes around them when it runs again."""
    lines = open(path).read().split("\n")
    rects = []
    for kind, layer, box in violations:
        numbers = [round(float(value) * units) for value in re.findall(r"-?\d+\.?\d*", box)]
        x1, y1, x2, y2 = grow(numbers, margin)
        rects.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    count = len(rects)
    if any(line.startswith("BLOCKAGES") for line in lines):
        start = next(number for number, line in enumerate(lines) if line.startswith("BLOCKAGES"))
        end = lines.index("END BLOCKAGES")
        rects = lines[start + 1:end] + rects
        del lines[start:end + 1]
    else:
        start = lines.index("END PINS") + 1
    lines[start:start] = [f"BLOCKAGES {len(rects)} ;"] + rects + ["END BLOCKAGES"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return count


# COMMANDS
def default_lefs():
    """The LEFs that the flow reads (flow/config.tcl)."""
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    tags = [vt[:-2] for vt in os.environ.get("SYNTH_VT", "LVT SLVT").split()]
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in tags]
    names += ["fakeram_256x64.lef", "fakeram7_128x64.lef"]
    return [os.path.join(lef_dir, name) for name in names]


def patch(def_file, edits, library, out, scratch, plan_path, window, margin):
    design = Design(def_file, library)
    moves, new_nets = read_edits(edits)
    plan = apply_edits(design, moves, new_nets)
    for (component, pin), (name, removed, added) in plan["cuts"].items():
        lengths = format_lengths(length_by_layer(removed), library.units)
        print(f"Cut {component}/{pin} from {name}: {len(removed)} items removed (um: {lengths})"
              + (f", {len(added)} landing piece kept under V5" if added else ""))
        if name in plan["route_nets"] and name not in plan["branches"]:
            continue
        problems, _ = connection_report(design, design.net(name))
        # A pin that the net gains here has no branch until the router's run.
        gained = {f"pin {inst}/{pin} is reached by no wiring" for inst, pin in plan["branches"].get(name, [])}
        problems = [problem for problem in problems if problem not in gained]
        if problems:
            raise EcoError(f"net {name} after the cut: " + "; ".join(problems))
    for (component, pin), (name, items) in plan["access"].items():
        print(f"Access of {component}/{pin} kept for {name}: {len(items)} items")
    for name in plan["route_nets"]:
        kind = "branch" if name in plan["branches"] else "new net"
        pins = plan["branches"].get(name, design.net(name).connections)
        print(f"Route {name} ({kind}): " + " ".join(f"{c}/{p}" for c, p in pins))
    design.write(out)
    pins, region = write_scratch(design, scratch, plan, window, margin)
    print("Routing region (um): " + " ".join(f"{value / library.units:.3f}" for value in region))
    for name, (net, shapes) in pins.items():
        print(f"Target {name} of {net}: {len(shapes)} shapes on " + " ".join(sorted({l for l, _ in shapes})))
    with open(plan_path, "w") as stream:
        json.dump({"route_nets": plan["route_nets"], "branches": sorted(plan["branches"]),
                   "new_pins": plan["new_pins"], "region": region}, stream, indent=1)


def command_patch(arguments):
    patch(arguments.def_file, arguments.edits, Library(arguments.lef), arguments.out, arguments.scratch,
          arguments.plan, arguments.anchor_window, arguments.margin)


def command_splice(arguments):
    library = Library(arguments.lef)
    design = Design(arguments.def_file, library)
    routed = Design(arguments.routed, library)
    plan = json.load(open(arguments.plan))
    for name, items in splice(design, routed, plan).items():
        print(f"Spliced {name}: {len(items)} items, um {format_lengths(length_by_layer(items), library.units)}")
    design.write(arguments.out)


def report_check(before_path, after_path, edits, library, drc=None, drc_baseline=None):
    moves, new_nets = read_edits(edits)
    try:
        before = Design(before_path, library)
        after = Design(after_path, library)
        failures, report = check(before, after, moves, new_nets, drc, drc_baseline)
    except (EcoError, OSError) as error:
        failures, report = [f"check can't run: {error}"], []
    for line in report:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print("ECO CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def command_check(arguments):
    return report_check(arguments.before, arguments.after, arguments.edits, Library(arguments.lef),
                        arguments.drc, arguments.drc_baseline)


def session(arguments, script, log, settings):
    """One layout session, at the flow's thread count, with its settings in the environment. The
    checks run in the open router, whose own DRC check is the one that the ECO must pass."""
    environment = dict(os.environ, LAYOUT_THREADS=str(arguments.threads), **settings)
    tool = arguments.check_tool if script.endswith("eco_drc.tcl") else arguments.tool
    command = [tool, "-threads", str(arguments.threads), "-exit", script]
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        raise EcoError(f"{' '.join(command)} failed with {result.returncode}, see {log}")
    return time.time() - start


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def command_run(arguments):
    """The whole ECO: pins moved and stubs cut, branches routed and spliced, then the checks.
    Where the spliced DEF has new DRC violations in the routing region, they are blocked in the
    scratch DEF and the branches are routed again."""
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    library = Library(arguments.lef or default_lefs())
    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    path = {name: os.path.join(work, name) for name in (
        "patched.def", "scratch.def", "plan.json", "spliced.def", "drc_base.rpt", "drc_base.sha256",
        "drc_base_region.rpt", "drc_spliced_region.rpt", "drc_spliced.rpt")}
    times = {}

    start = time.time()
    patch(arguments.base_def, arguments.edits, library, path["patched.def"], path["scratch.def"],
          path["plan.json"], arguments.anchor_window, arguments.margin)
    times["moves and cuts"] = time.time() - start
    region = json.load(open(path["plan.json"]))["region"]
    box = " ".join(str(value) for value in region)
    check_script = os.path.join(flow, "eco_drc.tcl")

    times["DRC of the base in the region"] = session(
        arguments, check_script, os.path.join(work, "drc_base_region.log"), {
            "METAL_ECO_CHECK_DEF": arguments.base_def, "METAL_ECO_CHECK_BOX": box,
            "METAL_ECO_CHECK_REPORT": path["drc_base_region.rpt"]})
    baseline, _ = read_violations(path["drc_base_region.rpt"])
    for attempt in range(1, arguments.tries + 1):
        times[f"routing and splice, try {attempt}"] = session(
            arguments, os.path.join(flow, "eco_branches.tcl"), os.path.join(work, f"route_{attempt}.log"),
            {"METAL_ECO_DIR": work})
        times[f"DRC of the result in the region, try {attempt}"] = session(
            arguments, check_script, os.path.join(work, f"drc_region_{attempt}.log"), {
                "METAL_ECO_CHECK_DEF": path["spliced.def"], "METAL_ECO_CHECK_BOX": box,
                "METAL_ECO_CHECK_REPORT": path["drc_spliced_region.rpt"]})
        violations, _ = read_violations(path["drc_spliced_region.rpt"])
        new = violations - baseline
        print(f"Try {attempt}: {sum(new.values())} new DRC violations in the region")
        if not new or attempt == arguments.tries:
            break
        count = add_blockages(path["scratch.def"], new, library.units)
        print(f"Try {attempt}: {count} places blocked for the next try")

    # The whole die's check of the base is kept while the base DEF stays the same.
    digest = file_digest(arguments.base_def)
    if not (os.path.exists(path["drc_base.rpt"]) and os.path.exists(path["drc_base.sha256"])
            and open(path["drc_base.sha256"]).read().strip() == digest):
        times["DRC of the base"] = session(arguments, check_script, os.path.join(work, "drc_base.log"), {
            "METAL_ECO_CHECK_DEF": arguments.base_def, "METAL_ECO_CHECK_REPORT": path["drc_base.rpt"]})
        with open(path["drc_base.sha256"], "w") as stream:
            stream.write(digest + "\n")
    times["DRC of the result"] = session(arguments, check_script, os.path.join(work, "drc_spliced.log"), {
        "METAL_ECO_CHECK_DEF": path["spliced.def"], "METAL_ECO_CHECK_REPORT": path["drc_spliced.rpt"]})

    start = time.time()
    result = report_check(arguments.base_def, path["spliced.def"], arguments.edits, library,
                          path["drc_spliced.rpt"], path["drc_base.rpt"])
    times["checks"] = time.time() - start
    for step, seconds in times.items():
        print(f"Time of {step}: {seconds:.1f} s")
    if result == 0:
        shutil.copyfile(path["spliced.def"], arguments.out)
    return result


# BAD CASES
def write_case(after, name, items, path):
    net = after.net(name)
    after.nets = {name: Net(name, net.connections, net.properties, items)}
    after.write(path)
    after.nets = {}


def bad_cases(before, after, moves, new_nets, plan):
    """Damaged copies of a good result, one for each check: a net that the edit does not name
    changed, a frozen V5 via cut with the landing under it, a patch that shorts a routed net to
    its neighbour, and a branch dropped."""
    library = before.library
    expected = expected_nets(before, moves, new_nets)
    cases = {}

    for name in before.net_order:
        items = before.net(name).items
        if name not in expected and any(item[0] == "seg" and not is_held(item, library) for item in items):
            last = max(index for index, item in enumerate(items) if item[0] == "seg" and not is_held(item, library))
            cases["(a)"] = (name, items[:last] + items[last + 1:], f"one wire of {name} removed")
            break

    for name in sorted(expected & set(before.net_ranges)):
        first, second = before.net(name).items, after.net(name).items
        pieces = [item for item in (Counter(second) - Counter(first)).elements()
                  if item[0] == "seg" and item[1] == "M5"]
        for piece in pieces:
            vias = [item for item in second if item[0] == "via" and is_held(item, library)
                    and (item[2], item[3]) in ((piece[2], piece[3]), (piece[4], piece[5]))]
            if vias:
                cases["(b)"] = (name, [item for item in second if item not in (piece, vias[0])],
                                f"V5 via {format_item(vias[0], library)} of {name} cut with its landing")
                break
        if "(b)" in cases:
            break
    # Where no cut kept a landing under a V5 via, the first held via of an edited net goes alone.
    for name in sorted(expected & set(before.net_ranges)):
        if "(b)" in cases:
            break
        second = after.net(name).items
        vias = [item for item in second if item[0] == "via" and is_held(item, library)]
        if vias:
            cases["(b)"] = (name, [item for item in second if item != vias[0]],
                            f"V5 or higher via {format_item(vias[0], library)} of {name} cut")

    region = plan["region"]
    for name in plan["route_nets"]:
        net = after.net(name)
        own = [item for item in net.items if item[0] == "seg" and item[1] == "M2"]
        for item in own:
            (_, rect), = item_shapes(item, library)
            for other in after.net_order:
                if other in expected:
                    continue
                for neighbour in after.net(other).items:
                    if neighbour[0] != "seg" or neighbour[1] != "M2":
                        continue
                    (_, box), = item_shapes(neighbour, library)
                    gap = max(box[1] - rect[3], rect[1] - box[3])
                    if 0 < gap <= 60 and min(rect[2], box[2]) - max(rect[0], box[0]) > 30 and inside(box, region):
                        x1 = max(rect[0], box[0])
                        bridge = ("rect", "M2", x1, min(rect[1], box[1]), x1 + 30, max(rect[3], box[3]), x1, rect[1])
                        cases["(c)"] = (name, net.items + [bridge], f"patch from {name} onto {other}")
                        break
                if "(c)" in cases:
                    break
            if "(c)" in cases:
                break
        if "(c)" in cases:
            break

    for name in plan["branches"]:
        cases["(d)"] = (name, before.net(name).items, f"branch of {name} dropped")
        break
    return cases


def command_bad_cases(arguments):
    work = arguments.work
    library = Library(arguments.lef or default_lefs())
    moves, new_nets = read_edits(arguments.edits)
    plan = json.load(open(os.path.join(work, "plan.json")))
    before = Design(arguments.base_def, library)
    after = Design(os.path.join(work, "spliced.def"), library)
    cases = bad_cases(before, after, moves, new_nets, plan)
    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
    box = " ".join(str(value) for value in plan["region"])
    passed = failed = 0
    for check_name in ("(a)", "(b)", "(c)", "(d)"):
        if check_name not in cases:
            print(f"Bad case {check_name}: none could be made")
            failed += 1
            continue
        name, items, description = cases[check_name]
        path = os.path.join(work, f"bad_{check_name[1]}.def")
        write_case(after, name, items, path)
        drc = baseline = None
        if check_name == "(c)":
            drc = os.path.join(work, "bad_c_drc.rpt")
            session(arguments, os.path.join(flow, "eco_drc.tcl"), os.path.join(work, "bad_c_drc.log"), {
                "METAL_ECO_CHECK_DEF": path, "METAL_ECO_CHECK_BOX": box, "METAL_ECO_CHECK_REPORT": drc})
            baseline = os.path.join(work, "drc_base_region.rpt")
        failures, _ = check(before, Design(path, library), moves, new_nets, drc, baseline)
        caught = [failure for failure in failures if failure.startswith(check_name)]
        print(f"Bad case {check_name}, {description}: " + ("; ".join(failures) if failures else "no failure"))
        if caught:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-def", help="released DEF, read only")
    parser.add_argument("--edits", help="pin moves (JSON)")
    parser.add_argument("--work", help="folder of the scratch files and reports")
    parser.add_argument("--out", help="DEF after the ECO, written when every check passes")
    parser.add_argument("--lef", action="append", help="LEFs, by default those of flow/config.tcl")
    parser.add_argument("--tool", default=os.environ.get("METAL_ECO_TOOL", "openroad"), help="router")
    parser.add_argument("--check-tool", default=os.environ.get("METAL_ECO_CHECK_TOOL", "openroad"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("LAYOUT_THREADS", "8")))
    parser.add_argument("--tries", type=int, default=3, help="routing runs with the new violations blocked")
    parser.add_argument("--anchor-window", type=int, default=5000, help="dbu around a new pin")
    parser.add_argument("--margin", type=int, default=10000, help="dbu of routing region around the pins")
    commands = parser.add_subparsers(dest="command")

    patch_command = commands.add_parser("patch", help="move the pins, cut the stubs, write the scratch DEF")
    patch_command.add_argument("--def", dest="def_file", required=True)
    patch_command.add_argument("--edits", required=True)
    patch_command.add_argument("--lef", action="append", required=True)
    patch_command.add_argument("--out", required=True)
    patch_command.add_argument("--scratch", required=True, help="DEF for the router, with the held nets special")
    patch_command.add_argument("--plan", required=True, help="JSON of the nets to route, read by the splice")
    patch_command.add_argument("--anchor-window", type=int, default=5000)
    patch_command.add_argument("--margin", type=int, default=10000)

    splice_command = commands.add_parser("splice", help="add the routed wiring to the patched DEF")
    splice_command.add_argument("--def", dest="def_file", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--plan", required=True)
    splice_command.add_argument("--lef", action="append", required=True)
    splice_command.add_argument("--out", required=True)

    check_command = commands.add_parser("check", help="compare the DEF before and after the ECO")
    check_command.add_argument("--before", required=True)
    check_command.add_argument("--after", required=True)
    check_command.add_argument("--edits", required=True)
    check_command.add_argument("--lef", action="append", required=True)
    check_command.add_argument("--drc", help="the router's DRC report on the DEF after")
    check_command.add_argument("--drc-baseline", help="the same report on the DEF before")

    cases_command = commands.add_parser("bad-cases", help="check that each check fails on its bad case")
    cases_command.add_argument("--base-def", required=True)
    cases_command.add_argument("--edits", required=True)
    cases_command.add_argument("--work", required=True, help="folder of a run that passed")
    cases_command.add_argument("--lef", action="append")
    cases_command.add_argument("--threads", type=int, default=int(os.environ.get("LAYOUT_THREADS", "8")))
    cases_command.add_argument("--check-tool", default=os.environ.get("METAL_ECO_CHECK_TOOL", "openroad"))

    arguments = parser.parse_args()
    if arguments.command is None and not all((arguments.base_def, arguments.edits, arguments.work, arguments.out)):
        parser.error("the whole ECO needs --base-def, --edits, --work and --out")
    try:
        return {None: command_run, "patch": command_patch, "splice": command_splice, "check": command_check,
                "bad-cases": command_bad_cases}[arguments.command](arguments) or 0
    except EcoError as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
