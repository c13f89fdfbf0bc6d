#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from pathlib import Path

# UNITS BY REGISTER NAME
# The first pattern that matches an instance name gives its unit and part. Registers, clock gates
# and macros keep their hierarchical names in the flat netlist; "{}" in a unit takes the lane index.
LANE = r"u_engine\.g_lane\[(\d+)\]\."
REGISTER_UNITS = [
    (r"u_capture\.", "capture", ""),
    (r"u_engine\.u_store\.", "chirp store", ""),
    (r"u_engine\.u_window(_gate)?\.", "window crossbar", ""),
    (r"u_engine\.u_sequencer\.(shift_rate|phase_rate)[\[$]", "sequencer", "lane rates"),
    (r"u_engine\.u_sequencer\.", "sequencer", "counters and control"),
    (LANE + r"u_lane\.u_trig\.", "lane {}", "trig table"),
    (LANE + r"u_lane\.(position|phase)[\[$]", "lane {}", "position and phase"),
    (LANE + r"u_lane\.(near_i|near_q|far_i|far_q|pair_weight)[\[$]", "lane {}", "pair select"),
    (LANE + r"u_lane\.sample_[iq][\[$]", "lane {}", "interpolation"),
    (LANE + r"u_lane\.product_", "lane {}", "rotation products"),
    (LANE + r"u_lane\.(res_)?acc_[iq][\[$]", "lane {}", "accumulators"),
    (LANE, "lane {}", "pipeline registers"),
    (r"u_detect\.", "detection", ""),
    (r"u_frame\.", "frame control", ""),
    (r"u_regs\.", "register port", ""),
    (r"u_(cdc|core_reset|fabric_reset)\.", "crossings and resets", ""),
    (r"u_passthru\.stage_", "bus stage 1", ""),
    (r"u_passthru\.out_", "bus stage 2", ""),
]

# UNITS BY PORT NAME
# Ports that no pattern names, such as clocks and scan, belong to no unit.
OUTPUT_PORT_UNITS = [
    (r"spec_", "capture"),
    (r"det_", "detection"),
    (r"ctrl_", "register port"),
    (r"pcw_out_", "bus stage 2"),
]
INPUT_PORT_UNITS = [
    (r"spec_", "capture"),
    (r"det_", "detection"),
    (r"ctrl_", "register port"),
    (r"pcw_in_", "bus stage 1"),
    (r"(core|fabric)_rst_n", "crossings and resets"),
]

UNIT_ORDER = ["capture", "chirp store", "window crossbar", "sequencer"] + \
    [f"lane {index}" for index in range(6)] + \
    ["detection", "frame control", "register port", "crossings and resets", "bus stage 1",
     "bus stage 2"]
PARTS = ["lane rates", "counters and control", "position and phase", "pair select", "interpolation",
         "trig table", "rotation products", "accumulators", "pipeline registers"]
UNATTRIBUTED = "unattributed"
MACROS = "SRAM macros"


class MapError(Exception):
    pass


def unit_of_name(name):
    for pattern, unit, part in REGISTER_UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups()[:1]), part
    return None


def unit_of_port(name, table):
    for pattern, unit in table:
        if re.match(pattern, name):
            return unit
    return None


# LIBERTY
def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, macro=False):
    cells = {}
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_start = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
    sequential_start = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$')
    for path in paths:
        if not Path(path).is_file():
            raise MapError(f"missing Liberty file {path}")
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = 0
        with open_text(path) as lines:
            for line in lines:
                if cell is None:
                    match = cell_start.match(line)
                    if match:
                        cell = {"area": None, "pins": {}, "sequential": False, "clock_gate": False,
                                "macro": macro}
                        cells[match.group(1)] = cell
                        cell_depth = depth
                elif pin is None and depth == cell_depth + 1:
                    match = pin_start.match(line)
                    if match:
                        pin = cell["pins"].setdefault(match.group(2), {})
                        pin_depth = depth
                    elif sequential_start.match(line):
                        cell["sequential"] = True
                    else:
                        match = attribute.match(line)
                        if match and match.group(1) == "area":
                            cell["area"] = float(match.group(2))
                        elif match and match.group(1) == "clock_gating_integrated_cell":
                            cell["sequential"] = cell["clock_gate"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = attribute.match(line)
                    if match:
                        pin[match.group(1)] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"\d*'")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.ports = {}              # port bit -> direction
        self.widths = {}             # vector -> (high, low)
        self.instances = []          # (name, cell, {pin: [net bits]})
        self.aliases = {}
        self.tokens = TOKEN.findall(strip_comments(Path(path).read_text(errors="replace")))
        self.position = 0
        self.parse(top)

    def fail(self, message):
        near = " ".join(self.tokens[max(0, self.position - 6):self.position + 4])
        raise MapError(f"{self.path}: {message} (near '{near}')")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    # One connection as a list of net bits, most significant first, with None for a constant bit
    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.fail(f"unexpected '{token}' in a concatenation")
        if CONSTANT.match(token):
            width = token.split("'")[0]
            return [None] * (int(width) if width else 1)
        if not re.match(r"\\|[A-Za-z_]", token):
            self.fail(f"unexpected '{token}' in a connection")
        name = plain(token)
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            width = (high, low)
        while True:
            name = plain(self.take())
            if width is not None:
                self.widths[name] = width
            if kind != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.fail(f"unexpected '{token}' in a declaration")

    def assignment(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)} bits")
        for target, source in zip(left, right):
            if target is None:
                self.fail("assign to a constant")
            self.aliases[target] = source

    def parse(self, top):
        found = False
        while self.position < len(self.tokens):
            token = self.take()
            if token != "module":
                continue
            name = plain(self.take())
            while self.take() != ";":
                pass
            if name != top:
                continue
            found = True
            while True:
                token = self.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    self.declaration(token)
                elif token == "assign":
                    self.assignment()
                elif re.match(r"\\|[A-Za-z_]", token):
                    self.instance(token)
                else:
                    self.fail(f"unexpected '{token}'")
            break
        if not found:
            raise MapError(f"{self.path}: module {top} not found")
        if not self.instances:
            raise MapError(f"{self.path}: module {top} holds no instances")

    def instance(self, cell):
        name = plain(self.take())
        if name == "#" or self.peek() != "(":
            self.fail(f"instance {name} of {cell} has parameters or no pin list")
        self.take("(")
        pins = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                self.fail(f"instance {name} connects pins by position")
            pin = plain(self.take())
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(";")
        self.instances.append((name, cell, pins))

    # Net bits reached through assign statements end on one name
    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


# ATTRIBUTION
# Registers, clock gates and macros take their unit from their names. A combinational cell goes to
# the unit that holds more than half of the endpoints of its fan-out cone. Failing that, it goes to
# the unit that holds most of the start points of its fan-in cone, or, where only clock and scan
# ports start it, to the unit that holds most of the fan-out cone. A tie goes to the unit first in
# table order.
class UnitMap:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        missing = sorted({cell for _, cell, _ in netlist.instances
                          if cell not in cells or cells[cell]["area"] is None})
        if missing:
            raise MapError(f"no Liberty area for cell {', '.join(missing)}")

        # A name given twice keeps its last definition here, which the totals then catch.
        self.records = {}
        for name, cell, pins in netlist.instances:
            self.records[name] = {"cell": cell, "pins": pins, "area": cells[cell]["area"],
                                  "unit": None, "part": "", "reach": {}, "by": ""}
        self.endpoint_units = []
        self.start_units = []
        self.build_graph()
        self.attribute()

    @staticmethod
    def add_bit(table, key, units, unit, part):
        units.append((unit, part))
        bit = 1 << (len(units) - 1)
        table[key] = table.get(key, 0) | bit
        return bit

    def build_graph(self):
        resolve = self.netlist.resolve
        self.net_endpoints = {}
        self.net_starts = {}
        self.net_loads = {}
        self.net_drivers = {}
        self.outputs = {}
        self.inputs = {}
        for name, record in self.records.items():
            cell = self.cells[record["cell"]]
            stops = cell["sequential"] or cell["macro"]
            named = unit_of_name(name) if stops else None
            if stops:
                record["unit"], record["part"] = named if named else (UNATTRIBUTED, "")
                if cell["macro"]:
                    record["macro_of"] = record["unit"]
                    record["unit"], record["part"] = MACROS, record["cell"]
            self.outputs[name] = []
            self.inputs[name] = []
            register_end = register_start = None
            for pin, nets in record["pins"].items():
                direction = cell["pins"].get(pin, {}).get("direction")
                if direction is None:
                    raise MapError(f"{name}: cell {record['cell']} has no pin {pin}")
                for net in nets:
                    if net is None:
                        continue
                    net = resolve(net)
                    if not stops:
                        if direction == "output":
                            self.outputs[name].append(net)
                            self.net_drivers.setdefault(net, []).append(name)
                        else:
                            self.inputs[name].append(net)
                            self.net_loads.setdefault(net, []).append(name)
                    elif not named:
                        continue
                    elif cell["macro"]:
                        table, units = ((self.net_starts, self.start_units) if direction == "output"
                                        else (self.net_endpoints, self.endpoint_units))
                        self.add_bit(table, net, units, *named)
                    elif direction == "output":
                        if register_start is None:
                            register_start = self.add_bit(self.net_starts, net, self.start_units, *named)
                        self.net_starts[net] = self.net_starts.get(net, 0) | register_start
                    else:
                        if register_end is None:
                            register_end = self.add_bit(self.net_endpoints, net, self.endpoint_units,
                                                        *named)
                        self.net_endpoints[net] = self.net_endpoints.get(net, 0) | register_end
        for port, direction in self.netlist.ports.items():
            net = resolve(port)
            if direction == "output" and unit_of_port(port, OUTPUT_PORT_UNITS):
                self.add_bit(self.net_endpoints, net, self.endpoint_units,
                             unit_of_port(port, OUTPUT_PORT_UNITS), "")
            elif direction == "input" and unit_of_port(port, INPUT_PORT_UNITS):
                self.add_bit(self.net_starts, net, self.start_units,
                             unit_of_port(port, INPUT_PORT_UNITS), "")

    # Fan-out cones are formed from the endpoints backwards, then fan-in cones in the reverse order.
    def cones(self, combinational):
        waiting = {name: 0 for name in combinational}
        for name in combinational:
            for net in self.outputs[name]:
                waiting[name] += len(self.net_loads.get(net, ()))
        ready = [name for name in combinational if waiting[name] == 0]
        order = []
        fanout = {}
        while ready:
            name = ready.pop()
            cone = 0
            for net in self.outputs[name]:
                cone |= self.net_endpoints.get(net, 0)
                for load in self.net_loads.get(net, ()):
                    cone |= fanout[load]
            fanout[name] = cone
            order.append(name)
            for net in self.inputs[name]:
                for driver in self.net_drivers.get(net, ()):
                    waiting[driver] -= 1
                    if waiting[driver] == 0:
                        ready.append(driver)
        if len(order) != len(combinational):
            looped = sorted(name for name in combinational if name not in fanout)
            raise MapError(f"{len(looped)} cells lie on or before a combinational loop, "
                           f"such as {', '.join(looped[:4])}")
        fanin = {}
        for name in reversed(order):
            cone = 0
            for net in self.inputs[name]:
                cone |= self.net_starts.get(net, 0)
                for driver in self.net_drivers.get(net, ()):
                    cone |= fanin[driver]
            fanin[name] = cone
        return fanout, fanin

    @staticmethod
    def masks(bit_units):
        unit_masks = {}
        part_masks = {}
        for index, (unit, part) in enumerate(bit_units):
            unit_masks[unit] = unit_masks.get(unit, 0) | (1 << index)
            part_masks[unit, part] = part_masks.get((unit, part), 0) | (1 << index)
        return unit_masks, part_masks

    def attribute(self):
        combinational = [name for name, record in self.records.items() if record["unit"] is None]
        fanout, fanin = self.cones(combinational)
        end_units, end_parts = self.masks(self.endpoint_units)
        start_units, start_parts = self.masks(self.start_units)
        rank = {unit: index for index, unit in enumerate(UNIT_ORDER)}
        part_rank = {part: index for index, part in enumerate(PARTS + [""])}

        def count(cone, masks):
            found = {}
            for key, mask in masks.items():
                hits = (cone & mask).bit_count()
                if hits:
                    found[key] = hits
            return found

        def best(found, order):
            return max(found, key=lambda key: (found[key], -order.get(key, len(order))))

        for name in combinational:
            record = self.records[name]
            reach = count(fanout[name], end_units)
            record["reach"] = reach
            if not reach:
                record["unit"] = UNATTRIBUTED
                continue
            unit = best(reach, rank)
            cone, parts = fanout[name], end_parts
            if 2 * reach[unit] <= sum(reach.values()):
                record["by"] = "fan-in"
                sources = count(fanin[name], start_units)
                if sources:
                    unit = best(sources, rank)
                    cone, parts = fanin[name], start_parts
                else:
                    record["by"] = "plurality"
            record["unit"] = unit
            found = count(cone, {part: mask for (owner, part), mask in parts.items() if owner == unit})
            record["part"] = best(found, part_rank) if found else ""

    # TABLE
    def rows(self):
        table = {}
        for record in self.records.values():
            key = (record["unit"], record["part"])
            row = table.setdefault(key, {"cells": 0, "registers": 0, "area": 0.0, "shared": 0})
            row["cells"] += 1
            row["area"] += record["area"]
            row["registers"] += self.cells[record["cell"]]["sequential"]
            row["shared"] += len(record["reach"]) > 1
        order = {unit: index for index, unit in enumerate(UNIT_ORDER + [UNATTRIBUTED, MACROS])}
        part_order = {part: index for index, part in enumerate([""] + PARTS)}
        return sorted(table.items(), key=lambda item: (order.get(item[0][0], len(order)),
                                                       part_order.get(item[0][1], 99), item[0][1]))

    def statistics(self):
        shared = [record for record in self.records.values() if len(record["reach"]) > 1]
        by_fanin = [record for record in shared if record["by"] == "fan-in"]
        by_plurality = [record for record in shared if record["by"] == "plurality"]
        unnamed = [name for name, record in self.records.items()
                   if record["unit"] == UNATTRIBUTED and self.cells[record["cell"]]["sequential"]]
        return {
            "shared": len(shared),
            "shared_area": sum(record["area"] for record in shared),
            "fanin": len(by_fanin),
            "plurality": len(by_plurality),
            "unnamed_registers": unnamed,
        }


def check_totals(netlist, cells, rows):
    expected_cells = len(netlist.instances)
    expected_area = sum(cells[cell]["area"] for _, cell, _ in netlist.instances)
    counted_cells = sum(row["cells"] for _, row in rows)
    counted_area = sum(row["area"] for _, row in rows)
    if counted_cells != expected_cells or abs(counted_area - expected_area) > 1e-6:
        raise MapError(f"the table holds {counted_cells} cells and {counted_area:.4f} um2, the netlist "
                       f"{expected_cells} cells and {expected_area:.4f} um2")
    return expected_cells, expected_area


# The synthesis summary counts macros among its cells and rounds areas to 0.1 um2.
def check_summary(path, rows):
    figures = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    for key in ("cells", "cell_area_um2", "macro_area_um2"):
        if key not in figures:
            raise MapError(f"{path}: no {key} line")
    cells = sum(row["cells"] for _, row in rows)
    macro_area = sum(row["area"] for (unit, _), row in rows if unit == MACROS)
    cell_area = sum(row["area"] for (unit, _), row in rows if unit != MACROS)
    if cells != int(figures["cells"]):
        raise MapError(f"{cells} cells in the table, {figures['cells']} in {path}")
    for key, area in (("cell_area_um2", cell_area), ("macro_area_um2", macro_area)):
        if abs(area - float(figures[key])) > 0.05 + 1e-9:
            raise MapError(f"{key}: {area:.3f} in the table, {figures[key]} in {path}")


def format_table(rows, statistics, totals):
    lines = [f"{'unit':<24} {'part':<20} {'cells':>7} {'registers':>9} {'area um2':>10} {'shared':>6}"]
    lane_total = {}
    for (unit, part), row in rows:
        lines.append(f"{unit:<24} {part:<20} {row['cells']:>7} {row['registers']:>9} "
                     f"{row['area']:>10.3f} {row['shared']:>6}")
        if unit.startswith("lane "):
            total = lane_total.setdefault(unit, [0, 0.0])
            total[0] += row["cells"]
            total[1] += row["area"]
    if lane_total:
        lines.append("")
    for unit, (count, area) in lane_total.items():
        lines.append(f"{unit:<24} {'whole lane':<20} {count:>7} {'':>9} {area:>10.3f}")
    standard = [row for (unit, _), row in rows if unit != MACROS]
    lines += [
        "",
        f"total {totals[0]} cells, {totals[1]:.3f} um2, of which standard cells "
        f"{sum(row['cells'] for row in standard)} ({sum(row['area'] for row in standard):.3f} um2)",
        f"shared {statistics['shared']} cells ({statistics['shared_area']:.3f} um2) reach more than "
        f"one unit. Of these, {statistics['fanin']} with no unit over half went by their fan-in, and "
        f"{statistics['plurality']} whose fan-in holds only clock and scan ports went to the unit "
        f"with most of the cone",
        f"unattributed {sum(row['cells'] for (unit, _), row in rows if unit == UNATTRIBUTED)} cells, "
        f"{len(statistics['unnamed_registers'])} of them registers that no pattern names",
    ]
    lines += [f"  unnamed register {name}" for name in statistics["unnamed_registers"][:20]]
    return "\n".join(lines) + "\n"


def build(netlist_path, cell_libraries, macro_libraries, top="rdi"):
    cells = read_liberty(cell_libraries)
    cells.update(read_liberty(macro_libraries, macro=True))
    netlist = Netlist(netlist_path, top)
    unit_map = UnitMap(netlist, cells)
    rows = unit_map.rows()
    totals = check_totals(netlist, cells, rows)
    return unit_map, rows, totals


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rdi")
    parser.add_argument("--cell-libs", required=True, help="Liberty files of the cells, space separated")
    parser.add_argument("--macro-libs", default="", help="macro Liberty files, space separated")
    parser.add_argument("--summary", help="synthesis summary to hold the totals against")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    try:
        unit_map, rows, totals = build(args.netlist, args.cell_libs.split(), args.macro_libs.split(),
                                       args.top)
        if args.summary:
            check_summary(args.summary, rows)
    except (MapError, OSError) as error:
        print(f"UNIT MAP FAIL: {error}", file=sys.stderr)
        return 1

    text = format_table(rows, unit_map.statistics(), totals)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
