#!/usr/bin/env python3

import argparse
import itertools
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_map  # noqa: E402

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.01
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)")
FLAVOURS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]

MACROS = "SRAM macros"
FLOPS = "flip-flops"
MUXES = "enable multiplexers"
GATES = "clock gates"
LOGIC = "other combinational"
SPARES = "tie and spare cells"
SHARED_CLOCK = "clock tree, shared"
COMBINATIONAL, SEQUENTIAL, CLOCK_CELLS = "combinational", "flip-flops", "clock cells"


class BreakdownError(Exception):
    pass


def level_class(level):
    return f"clock tree level {level}"


def class_order(name):
    fixed = [MACROS, FLOPS, MUXES]
    if name in fixed:
        return (fixed.index(name), 0)
    if name.startswith("clock tree level "):
        return (3, int(name.split()[-1]))
    return (4 + [GATES, LOGIC, SPARES].index(name), 0)


# INPUTS
def read_instances(path, problems):
    rows = {}
    text = Path(path).read_text(errors="replace")
    lines = text.split("\n")
    header = lines[0].split("\t")
    missing = [name for name in ("instance", "cell") + COLUMNS if name not in header]
    if missing:
        raise BreakdownError(f"{path}: no column {', '.join(missing)} in the header line")
    position = {name: header.index(name) for name in ("instance", "cell") + COLUMNS}
    if lines[-1] == "":
        lines.pop()
    elif len(lines) > 1:
        problems.append(f"{path}:{len(lines)}: the file ends inside this line")
    unparsed = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError(f"{len(fields)} fields, the header has {len(header)}")
            values = [float(fields[position[name]]) for name in COLUMNS]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError("a power that is negative or not finite")
        except ValueError as error:
            unparsed.append(f"{path}:{number}: {error}: {line[:90]}")
            continue
        name, cell = fields[position["instance"]], fields[position["cell"]]
        internal, switching, leakage, total = values
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * total:
            unparsed.append(f"{path}:{number}: total_w {total:g} is not the sum of its parts")
        if name in rows:
            unparsed.append(f"{path}:{number}: instance {name} is given twice")
        rows[name] = (cell, values)
    problems += unparsed[:10]
    if len(unparsed) > 10:
        problems.append(f"{path}: {len(unparsed) - 10} more lines like these")
    return rows


def read_figures(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BreakdownError(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    found = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        value = figures.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError(f"{path}: figure {name} is {value!r}, not a number")
        found[name] = float(value)
    return found


# CELL KINDS
def cell_kind(cell):
    if cell["macro"]:
        return "macro"
    if cell["clock_gate"]:
        return "clock gate"
    if cell["sequential"]:
        return "flip-flop"
    inputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in cell["pins"].items() if attributes.get("direction") == "output"]
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


# Liberty's "^" binds tighter than "*", Python's the other way round, so the two are not taken together.
def compile_function(name, pin, function, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+&|^()]", function)
    if "".join(tokens) != re.sub(r"\s", "", function) or ("^" in tokens and {"*", "&"} & set(tokens)):
        raise BreakdownError(f"cell {name} pin {pin}: cannot read function '{function}'")
    for token in tokens:
        if re.match(r"[A-Za-z_]", token) and token not in inputs:
            raise BreakdownError(f"cell {name} pin {pin}: function '{function}' names no input {token}")
    python = "".join({"!": "~", "*": "&", "+": "|"}.get(token, token) for token in tokens)
    return compile(python, f"{name}.{pin}", "eval")


# NETLIST GRAPH
class Design:
    def __init__(self, mapped, clocks):
        self.records = mapped.records
        self.cells = mapped.cells
        netlist = mapped.netlist
        self.kinds = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        kind_of_cell = {}
        for name, cell, pins in netlist.instances:
            if cell not in kind_of_cell:
                kind_of_cell[cell] = cell_kind(self.cells[cell])
            self.kinds[name] = kind_of_cell[cell]
            self.outputs[name] = []
            self.inputs[name] = {}
            for pin, nets in pins.items():
                direction = self.cells[cell]["pins"][pin].get("direction")
                for net in nets:
                    if net is None:
                        continue
                    net = netlist.resolve(net)
                    if direction == "output":
                        self.outputs[name].append((pin, net))
                        self.drivers.setdefault(net, []).append(name)
                    else:
                        self.inputs[name][pin] = net
                        self.loads.setdefault(net, []).append((name, pin))
        self.output_ports = {netlist.resolve(port) for port, direction in netlist.ports.items()
                             if direction == "output"}
        self.functions = {}
        self.trace_clocks(netlist, clocks)
        self.find_spares()
        self.find_muxes()

    def pin(self, name, pin):
        return self.cells[self.records[name]["cell"]]["pins"][pin]

    # Levels count from the port: the cells that the port drives are level 1.
    def trace_clocks(self, netlist, clocks):
        self.levels = {}
        self.clock_of = {}
        self.sinks = {}
        self.stray = []
        for clock in clocks:
            if netlist.ports.get(clock) != "input":
                raise BreakdownError(f"{netlist.path}: no input port {clock}")
            nets = [netlist.resolve(clock)]
            level = 0
            while nets:
                level += 1
                following = []
                for net in nets:
                    for name, pin in self.loads.get(net, ()):
                        kind = self.kinds[name]
                        clocked = self.pin(name, pin).get("clock") == "true"
                        if kind in ("flip-flop", "macro") and clocked:
                            self.sinks[clock, level - 1] = self.sinks.get((clock, level - 1), 0) + 1
                            continue
                        if not (kind in ("buffer", "inverter") or (kind == "clock gate" and clocked)):
                            self.stray.append((name, pin, clock))
                            continue
                        if name in self.levels:
                            continue
                        self.levels[name] = level
                        self.clock_of[name] = clock
                        following += [output for _, output in self.outputs[name]]
                nets = following

    def loaded(self, net):
        return net in self.output_ports or bool(self.loads.get(net))

    def find_spares(self):
        self.ties = set()
        self.unloaded = set()
        for name, kind in self.kinds.items():
            if kind == "macro" or name in self.levels:
                continue
            if kind == "tie":
                self.ties.add(name)
            elif not any(self.loaded(net) for _, net in self.outputs[name]):
                self.unloaded.add(name)

    # ENABLE MULTIPLEXERS
    # Hold buffers and a polarity inverter often sit between the multiplexer and D, so the walk from
    # D goes back through buffers and at most one inverter. The walk from Q and QN goes forward the same way.
    def walk_back(self, net):
        inverted = False
        for _ in range(64):
            drivers = self.drivers.get(net, ())
            if len(drivers) != 1:
                return None
            name = drivers[0]
            kind = self.kinds[name]
            if kind == "buffer" or (kind == "inverter" and not inverted):
                inverted = inverted or kind == "inverter"
                net = next(iter(self.inputs[name].values()))
                continue
            pins = [pin for pin, output in self.outputs[name] if output == net]
            return name, pins[0]
        return None

    def walk_forward(self, nets):
        reached = set()
        waiting = [(net, False) for net in nets]
        while waiting:
            net, inverted = waiting.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, _ in self.loads.get(net, ()):
                kind = self.kinds[name]
                if kind == "buffer" or (kind == "inverter" and not inverted):
                    waiting += [(output, inverted or kind == "inverter") for _, output in self.outputs[name]]
        return reached

    # A cell whose output follows every change of the fed-back input (the XOR or sum of a counter or
    # accumulator) never holds the register's value, so it stays with the other combinational cells.
    def always_follows(self, name, output, feedback):
        cell = self.records[name]["cell"]
        key = (cell, output, feedback)
        if key not in self.functions:
            pins = self.cells[cell]["pins"]
            inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
            function = pins[output].get("function")
            if function is None:
                raise BreakdownError(f"cell {cell} pin {output} has no function")
            code = compile_function(cell, output, function, inputs)
            others = [pin for pin in inputs if pin != feedback]
            follows = True
            for values in itertools.product((0, 1), repeat=len(others)):
                assignment = dict(zip(others, values))
                low = eval(code, {"__builtins__": {}}, {**assignment, feedback: 0}) & 1
                high = eval(code, {"__builtins__": {}}, {**assignment, feedback: 1}) & 1
                if low == high:
                    follows = False
                    break
            self.functions[key] = follows
        return self.functions[key]

    def find_muxes(self):
        self.muxes = set()
        self.arithmetic = set()
        for name, kind in self.kinds.items():
            if kind != "flip-flop" or name in self.unloaded or "D" not in self.inputs[name]:
                continue
            source = self.walk_back(self.inputs[name]["D"])
            if source is None or self.kinds[source[0]] != "logic" or source[0] in self.levels:
                continue
            feedback = self.walk_forward([net for _, net in self.outputs[name]])
            pins = [pin for pin, net in self.inputs[source[0]].items() if net in feedback]
            if not pins:
                continue
            if all(self.always_follows(source[0], source[1], pin) for pin in pins):
                self.arithmetic.add(source[0])
            else:
                self.muxes.add(source[0])
        self.arithmetic -= self.muxes

    # CLASSES
    def classify(self, name):
        kind = self.kinds[name]
        if kind == "macro":
            return MACROS
        if name in self.levels:
            return GATES if kind == "clock gate" else level_class(self.levels[name])
        if name in self.ties or name in self.unloaded:
            return SPARES
        if kind in ("flip-flop", "clock gate"):
            return FLOPS
        return MUXES if name in self.muxes else LOGIC

    def unit(self, name, kind_class):
        record = self.records[name]
        if kind_class == MACROS:
            return MACROS
        if kind_class == SPARES:
            return SPARES
        if kind_class.startswith("clock tree level "):
            return record["unit"] if len(record["reach"]) == 1 else SHARED_CLOCK
        return record["unit"]

    def group(self, name):
        if name in self.levels:
            return CLOCK_CELLS
        return SEQUENTIAL if self.kinds[name] in ("flip-flop", "clock gate") else COMBINATIONAL


def flavour(cell):
    for suffix, label in FLAVOURS:
        if cell.endswith("_" + suffix):
            return label
    return "other"


# BREAKDOWN
def add(table, key, power):
    entry = table.setdefault(key, {"cells": 0, "power": [0.0] * 4})
    entry["cells"] += 1
    for index in range(4):
        entry["power"][index] += power[index]


def breakdown(run, netlist_path, instances_path, report_path, cell_libs, macro_libs, top, clocks):
    instances_path = instances_path or str(Path(run) / "power" / "instances.tsv")
    report_path = report_path or str(Path(run) / "report.json")
    for path in (instances_path, report_path, netlist_path):
        if not Path(path).is_file():
            raise BreakdownError(f"missing file {path}")
    problems = []
    rows = read_instances(instances_path, problems)
    figures = read_figures(report_path)
    mapped, _, _ = unit_map.build(netlist_path, cell_libs, macro_libs, top)
    design = Design(mapped, clocks)

    # Rows against cells
    skipped = 0
    strangers = []
    for name, (cell, values) in rows.items():
        if name in design.kinds:
            if cell != design.records[name]["cell"]:
                strangers.append(f"{name} is {cell} in the report, {design.records[name]['cell']} in the netlist")
        elif PHYSICAL_ONLY.match(cell) and values[3] == 0:
            skipped += 1
        else:
            strangers.append(f"{name} ({cell}) is not in the netlist")
    absent = [name for name in design.kinds if name not in rows]
    if strangers:
        problems.append(f"{len(strangers)} rows of {instances_path} do not match {netlist_path}, "
                        f"such as {'; '.join(strangers[:3])}")
    if absent:
        problems.append(f"{len(absent)} instances of {netlist_path} have no row in {instances_path}, "
                        f"such as {', '.join(absent[:3])}")

    result = {"label": Path(run).name if run else Path(instances_path).parent.name, "classes": {},
              "units": {}, "flavours": {}, "clock_levels": {}, "combinational": [], "figures": figures,
              "design": design, "skipped": skipped, "unattributed": {}, "unattributed_names": []}
    report_groups = {}
    for name, (cell, values) in rows.items():
        if name not in design.kinds:
            continue
        power = [value * 1e3 for value in values]
        kind_class = design.classify(name)
        unit = design.unit(name, kind_class)
        group = design.group(name)
        add(result["classes"], kind_class, power)
        unit_class = "clock buffers" if kind_class.startswith("clock tree level ") else kind_class
        add(result["units"], (unit, unit_class), power)
        add(result["flavours"], (MACROS, "") if kind_class == MACROS else (group, flavour(cell)), power)
        if unit == unit_map.UNATTRIBUTED:
            add(result["unattributed"], kind_class, power)
            result["unattributed_names"].append(name)
        if name in design.levels:
            key = (design.clock_of[name], design.levels[name], kind_class == GATES)
            add(result["clock_levels"], key, power)
        if kind_class in (MUXES, LOGIC):
            result["combinational"].append((power[1], name, cell, unit, kind_class, power))
        figure = ("macro_power_mw" if kind_class == MACROS else "clock_power_mw" if group == CLOCK_CELLS
                  else "sequential_power_mw" if group == SEQUENTIAL else "combinational_power_mw")
        add(report_groups, figure, power)

    # Totals against the report
    totals = [sum(entry["power"][index] for entry in result["classes"].values()) for index in range(4)]
    summed = dict(zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"), totals))
    for figure in ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        summed[figure] = report_groups[figure]["power"][3] if figure in report_groups else 0.0
    checks = []
    for figure in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                   "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        difference = summed[figure] - figures[figure]
        checks.append((figure, figures[figure], summed[figure], difference))
        if abs(difference) > TOLERANCE_MW:
            problems.append(f"{figure}: {summed[figure]:.3f} mW in {instances_path}, {figures[figure]:.3f} mW "
                            f"in {report_path}, {difference:+.3f} mW apart (at most {TOLERANCE_MW} mW)")
    result["checks"] = checks
    result["totals"] = totals
    if problems:
        raise BreakdownError("\n".join(problems) if len(problems) > 1 else problems[0])
    return result


# TABLES
class Table:
    def __init__(self, title, headers, note=""):
        self.title = title
        self.headers = headers
        self.note = note
        self.rows = []

    def add(self, *cells):
        self.rows.append([str(cell) for cell in cells])

    def text(self):
        columns = range(len(self.headers))
        widths = [max(len(row[index]) for row in [self.headers] + self.rows) for index in columns]
        numeric = [all(re.fullmatch(r"[-+]?[\d.]+", row[index]) for row in self.rows) for index in columns]

        def line(row):
            return "  ".join(cell.rjust(widths[index]) if numeric[index] else cell.ljust(widths[index])
                             for index, cell in enumerate(row)).rstrip()
        lines = [self.title, "-" * len(self.title)]
        if self.note:
            lines += [self.note, ""]
        lines += [line(self.headers), line(["-" * width for width in widths])]
        lines += [line(row) for row in self.rows]
        return "\n".join(lines) + "\n"

    def rst(self):
        lines = [self.title, "-" * len(self.title), ""]
        if self.note:
            lines += [self.note, ""]
        lines += [".. list-table::", "   :header-rows: 1", ""]
        for row in [self.headers] + [[rst_literal(cell) for cell in row] for row in self.rows]:
            lines += [f"   * - {row[0]}".rstrip()] + [f"     - {cell}".rstrip() for cell in row[1:]]
        return "\n".join(lines) + "\n"


# Instance names end in "_" and would read as references, and a lone "-" as a list.
def rst_literal(cell):
    if cell == "-":
        return ""
    return f"``{cell}``" if re.search(r"[_*`|\\\[\]$]", cell) else cell


def mw(value, places=3):
    return f"{value:.{places}f}"


def change(value, places=3):
    return f"{0.0 if abs(value) < 0.5 * 10 ** -places else value:+.{places}f}"


def class_table(result):
    table = Table("Power by class (mW)", ["class", "cells", "internal", "switching", "leakage", "total"])
    clock = [0, [0.0] * 4]
    for name in sorted(result["classes"], key=class_order):
        entry = result["classes"][name]
        table.add(name, entry["cells"], *(mw(value) for value in entry["power"]))
        if name == GATES or name.startswith("clock tree level "):
            clock[0] += entry["cells"]
            clock[1] = [total + value for total, value in zip(clock[1], entry["power"])]
    table.add("total", sum(entry["cells"] for entry in result["classes"].values()),
              *(mw(value) for value in result["totals"]))
    table.add("clock network (tree and gates)", clock[0], *(mw(value) for value in clock[1]))
    return table


def check_table(result, label=""):
    table = Table(f"Sums against the report{label} (mW)", ["figure", "report", "instances", "difference"])
    for figure, reported, summed, difference in result["checks"]:
        table.add(figure, mw(reported), mw(summed), change(difference, 4))
    return table


def clock_table(result):
    table = Table("Clock tree by clock and level (mW)",
                  ["clock", "level", "buffers", "buffer power", "gates", "gate power", "sinks"],
                  "Sinks are the register and macro clock pins that the level drives, level 0 being the port.")
    levels = sorted({(clock, level) for clock, level, _ in result["clock_levels"]} |
                    set(result["design"].sinks))
    for clock, level in levels:
        buffers = result["clock_levels"].get((clock, level, False), {"cells": 0, "power": [0.0] * 4})
        gates = result["clock_levels"].get((clock, level, True), {"cells": 0, "power": [0.0] * 4})
        table.add(clock, level, buffers["cells"], mw(buffers["power"][3]), gates["cells"],
                  mw(gates["power"][3]), result["design"].sinks.get((clock, level), 0))
    return table


UNIT_CLASSES = [FLOPS, MUXES, LOGIC, GATES, "clock buffers"]


def unit_rows(result):
    names = {unit for unit, _ in result["units"]}
    order = unit_map.UNIT_ORDER + [unit_map.UNATTRIBUTED, SHARED_CLOCK, MACROS, SPARES]
    return sorted(names, key=lambda unit: (order.index(unit) if unit in order else len(order), unit))


def unit_table(result):
    table = Table("Power by unit and class (mW)",
                  ["unit", "flip-flops", "flip-flop power", "enable multiplexers", "other combinational",
                   "clock gates", "clock buffers", "macros and spares", "total"],
                  "Clock buffers go to the unit of all their sinks, or else to the shared clock tree.")
    totals = [0.0] * 7
    for unit in unit_rows(result):
        entries = {kind: entry for (owner, kind), entry in result["units"].items() if owner == unit}
        flops = entries.get(FLOPS, {"cells": 0})["cells"]
        values = [entries[kind]["power"][3] if kind in entries else 0.0 for kind in UNIT_CLASSES]
        values.append(sum(entry["power"][3] for kind, entry in entries.items() if kind not in UNIT_CLASSES))
        values.append(sum(values))
        totals = [total + value for total, value in zip(totals, values)]
        table.add(unit, flops, *(mw(value) for value in values))
    table.add("total", sum(entry["cells"] for (_, kind), entry in result["units"].items() if kind == FLOPS),
              *(mw(value) for value in totals))
    return table


def flavour_table(result):
    table = Table("Power by threshold flavour (mW)",
                  ["group", "flavour", "cells", "internal", "switching", "leakage", "total"])
    groups = [COMBINATIONAL, SEQUENTIAL, CLOCK_CELLS, MACROS]
    flavours = [label for _, label in FLAVOURS] + ["other", ""]
    for key in sorted(result["flavours"], key=lambda key: (groups.index(key[0]), flavours.index(key[1]))):
        entry = result["flavours"][key]
        table.add(key[0], key[1] or "-", entry["cells"], *(mw(value) for value in entry["power"]))
    return table


def top_table(result, count=20):
    table = Table(f"Combinational cells with the most switching power (mW), top {count}",
                  ["instance", "cell", "unit", "class", "switching", "internal", "total"],
                  "Switching power is charged to the cell that drives a net, and is half the net's load "
                  "times V squared times its toggle rate. The per-instance report gives only the product, "
                  "so a high figure can come from a busy net or from a heavy load.")
    for _, name, cell, unit, kind_class, power in sorted(result["combinational"], reverse=True)[:count]:
        table.add(name, cell, unit, kind_class, mw(power[1], 4), mw(power[0], 4), mw(power[3], 4))
    return table


def histogram_table(result):
    table = Table("Combinational switching power per cell, in decades",
                  ["switching power per cell (mW)", "cells", "switching", "share %"],
                  "Enable multiplexers and other combinational cells, clock and tie or spare cells aside.")
    bins = {}
    for switching, *_ in result["combinational"]:
        decade = math.floor(math.log10(switching)) if switching > 0 else None
        entry = bins.setdefault(decade, [0, 0.0])
        entry[0] += 1
        entry[1] += switching
    total = sum(entry[1] for entry in bins.values()) or 1.0
    for decade in sorted(bins, key=lambda decade: -99 if decade is None else decade):
        label = "0" if decade is None else f"1e{decade:+03d} to 1e{decade + 1:+03d}"
        table.add(label, bins[decade][0], mw(bins[decade][1]), f"{100 * bins[decade][1] / total:.1f}")
    return table


def notes(result, title, literal):
    design = result["design"]
    lines = [title, "-" * len(title), ""]
    arithmetic = sum(entry[5][3] for entry in result["combinational"] if entry[1] in design.arithmetic)
    lines.append(f"- Cells that feed a register's output back to its D but always follow it (counters, "
                 f"accumulators) stay in other combinational: {len(design.arithmetic)} cells, {arithmetic:.3f} mW.")
    lines.append(f"- Tie and spare cells: {len(design.ties)} tie cells and {len(design.unloaded)} cells "
                 f"whose outputs drive nothing.")
    if result["unattributed"]:
        parts = ", ".join(f"{entry['cells']} {name} ({entry['power'][3]:.3f} mW)"
                          for name, entry in sorted(result["unattributed"].items(),
                                                    key=lambda item: class_order(item[0])))
        examples = ", ".join(literal(name) for name in sorted(result["unattributed_names"])[:6])
        lines.append(f"- Cells without a unit: {parts}, such as {examples}.")
    else:
        lines.append("- Every cell outside the macros, tie and spare cells has a unit.")
    if design.stray:
        examples = ", ".join(literal(f"{name}/{pin}") for name, pin, _ in design.stray[:4])
        lines.append(f"- The clock reaches {len(design.stray)} pins that are neither clock pins nor "
                     f"buffers, such as {examples}.")
    lines.append(f"- {result['skipped']} fill, tap and decap rows without power are not in the netlist.")
    return "\n".join(lines) + "\n"


# COMPARISON
def compare_table(title, rows, headers):
    table = Table(title, headers)
    for label, values in rows:
        table.add(label, *values)
    return table


def comparison(first, second):
    names = (first["label"], second["label"])
    if names[0] == names[1]:
        names = (names[0] + " (1)", names[1] + " (2)")
    tables = []
    empty = {"cells": 0, "power": [0.0] * 4}

    classes = sorted(set(first["classes"]) | set(second["classes"]), key=class_order)
    rows = []
    for name in classes:
        one, two = first["classes"].get(name, empty), second["classes"].get(name, empty)
        rows.append((name, [one["cells"], two["cells"], mw(one["power"][3]), mw(two["power"][3]),
                            change(two["power"][3] - one["power"][3])]))
    rows.append(("total", [sum(entry["cells"] for entry in first["classes"].values()),
                           sum(entry["cells"] for entry in second["classes"].values()),
                           mw(first["totals"][3]), mw(second["totals"][3]),
                           change(second["totals"][3] - first["totals"][3])]))
    tables.append(compare_table("Power by class, both runs (mW)", rows,
                                ["class", f"cells {names[0]}", f"cells {names[1]}", names[0], names[1],
                                 "difference"]))

    rows = []
    for unit in unit_rows({"units": {**first["units"], **second["units"]}}):
        values = []
        for result in (first, second):
            entries = [entry for (owner, _), entry in result["units"].items() if owner == unit]
            values.append((result["units"].get((unit, FLOPS), empty)["cells"],
                           sum(entry["power"][3] for entry in entries)))
        rows.append((unit, [values[0][0], values[1][0], mw(values[0][1]), mw(values[1][1]),
                            change(values[1][1] - values[0][1])]))
    rows.append(("total", [first["classes"].get(FLOPS, empty)["cells"], second["classes"].get(FLOPS, empty)["cells"],
                           mw(first["totals"][3]), mw(second["totals"][3]),
                           change(second["totals"][3] - first["totals"][3])]))
    tables.append(compare_table("Power by unit, both runs (mW)", rows,
                                ["unit", f"flip-flops {names[0]}", f"flip-flops {names[1]}", names[0],
                                 names[1], "difference"]))

    groups = [COMBINATIONAL, SEQUENTIAL, CLOCK_CELLS, MACROS]
    flavours = [label for _, label in FLAVOURS] + ["other", ""]
    keys = sorted(set(first["flavours"]) | set(second["flavours"]),
                  key=lambda key: (groups.index(key[0]), flavours.index(key[1])))
    rows = []
    for key in keys:
        one, two = first["flavours"].get(key, empty), second["flavours"].get(key, empty)
        rows.append((f"{key[0]} {key[1]}".strip(), [one["cells"], two["cells"], mw(one["power"][3]),
                                                    mw(two["power"][3]),
                                                    change(two["power"][3] - one["power"][3])]))
    rows.append(("total", [sum(entry["cells"] for entry in first["flavours"].values()),
                           sum(entry["cells"] for entry in second["flavours"].values()),
                           mw(first["totals"][3]), mw(second["totals"][3]),
                           change(second["totals"][3] - first["totals"][3])]))
    tables.append(compare_table("Power by threshold flavour, both runs (mW)", rows,
                                ["group and flavour", f"cells {names[0]}", f"cells {names[1]}", names[0],
                                 names[1], "difference"]))
    return tables


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", help="sign-off folder with power/instances.tsv and report.json")
    parser.add_argument("--instances", help="per-instance power report, instead of the run's")
    parser.add_argument("--report", help="report.json, instead of the run's")
    parser.add_argument("--netlist", required=True, help="final netlist of the run's layout")
    parser.add_argument("--top", default="rdi")
    parser.add_argument("--cell-libs", required=True, help="Liberty files of the cells, space separated")
    parser.add_argument("--macro-libs", default="", help="macro Liberty files, space separated")
    parser.add_argument("--clocks", default="core_clk fabric_clk", help="clock ports, space separated")
    parser.add_argument("--compare", nargs=2, metavar=("RUN", "NETLIST"), help="second run to set beside the first")
    parser.add_argument("--rst", action="store_true", help="write list-tables instead of aligned text")
    parser.add_argument("--out", help="file for the tables")
    args = parser.parse_args()
    if not args.run and not (args.instances and args.report):
        parser.error("give --run, or --instances and --report")

    libraries = (args.cell_libs.split(), args.macro_libs.split(), args.top, args.clocks.split())
    try:
        first = breakdown(args.run, args.netlist, args.instances, args.report, *libraries)
        second = breakdown(args.compare[0], args.compare[1], None, None, *libraries) if args.compare else None
    except (BreakdownError, unit_map.MapError, OSError) as error:
        for line in str(error).split("\n"):
            print(f"FAIL {line}")
        print("POWER BREAKDOWN FAIL")
        return 1

    tables = [check_table(first), class_table(first), clock_table(first), unit_table(first),
              flavour_table(first), top_table(first), histogram_table(first)]
    if second:
        tables += [check_table(second, f" of {second['label']}")] + comparison(first, second)
    literal = rst_literal if args.rst else str
    text = "\n".join(table.rst() if args.rst else table.text() for table in tables)
    text += "\n" + notes(first, "Notes", literal)
    if second:
        text += "\n" + notes(second, f"Notes on {second['label']}", literal)
    if args.out:
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
