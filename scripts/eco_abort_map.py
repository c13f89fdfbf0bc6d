#!/usr/bin/env python3
"""Maps the abort-reporting change onto the spare cells of the compact layout.

Reads the released final netlist and DEF, finds the cells and nets of the change by their register
names and by the logic between them, picks spare cells by distance, and writes the pin moves as an
edit list for the metal-only ECO, with a record and an estimate of every new route.
"""
import argparse
import csv
import gzip
import itertools
import json
import re
import sys
from pathlib import Path

WIRE_CAP_FF_PER_UM = 0.173       # the platform's signal wire estimate
REPEATER_SPACING_UM = 45.0       # a new route longer than this gets a spare buffer
INPUT_SLEW_PS = 30.0             # assumed at the driver's input for the slew estimate


def fail(message):
    print(f"ECO MAP FAIL: {message}")
    sys.exit(1)


# LIBERTY
def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells or name not in wanted:
                continue
            body = block(text, match.end() - 1)
            cells[name] = read_cell(body)
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def read_cell(body):
    pins = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = block(body, match.end() - 1)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", pin_body)
        transition = None
        for kind in ("rise_transition", "fall_transition"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{(.*?)\}", pin_body, re.S)
            if table:
                grid = read_table(table.group(1))
                transition = grid if transition is None else max_table(transition, grid)
        pins[match.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "function": function.group(1) if function else None,
            "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
            "transition": transition,
        }
    return pins


def read_table(text):
    def numbers(key):
        found = re.search(key + r"\s*\(\s*\"([^\"]*)\"", text)
        return [float(value) for value in found.group(1).split(",")]
    rows = re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1)
    values = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", rows)]
    return numbers("index_1"), numbers("index_2"), values


def max_table(first, second):
    return first[0], first[1], [[max(a, b) for a, b in zip(row1, row2)] for row1, row2 in zip(first[2], second[2])]


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 1, 0.0
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])
    return len(axis) - 2, len(axis) - 1, 1.0


def look_up(table, slew, load):
    slews, loads, values = table
    i0, i1, fi = interpolate(slews, slew)
    j0, j1, fj = interpolate(loads, load)
    low = values[i0][j0] * (1 - fj) + values[i0][j1] * fj
    high = values[i1][j0] * (1 - fj) + values[i1][j1] * fj
    return low * (1 - fi) + high * fi


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: f"values['{m.group(1)}']", expression)
    return bool(eval(expression))


# NETLIST
class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "inout") or cell not in cells:
                continue
            pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            self.instances[name.lstrip("\\")] = (cell, pins)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, cell, pin):
        return self.cells[cell][pin]["direction"] == "output"

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1][pin]

    def register(self, prefix):
        found = [name for name in self.instances if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"{len(found)} registers named {prefix}*")
        return found[0]

    def output_pin(self, name):
        cell, pins = self.instances[name]
        return [pin for pin in pins if self.is_output(cell, pin)][0]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(cell, pin)}

    def through_buffers(self, net):
        """The net behind a chain of buffers and inverter pairs, with the count of inversions."""
        inversions = 0
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.cell(name)
            if not re.match(r"(BUF|INV|HB)", cell):
                break
            if cell.startswith("INV"):
                inversions += 1
            net = self.net(name, "A")
        return net, inversions

    def function_of(self, net, leaves, values, depth=12):
        """Value of a net when the leaf nets take the given values, evaluated through its cone."""
        if net in leaves:
            return values[leaves.index(net)]
        if depth == 0 or net not in self.driver:
            raise LookupError(net)
        name, pin = self.driver[net]
        cell = self.cell(name)
        function = self.cells[cell][pin]["function"]
        if function is None or cell.startswith(("SDF", "DFF", "TIE")):
            raise LookupError(net)
        inputs = {p: self.function_of(n, leaves, values, depth - 1) for p, n in self.inputs(name).items()}
        return evaluate(function, inputs)


# LAYOUT
class Layout:
    def __init__(self, path, wanted_nets):
        self.places = {}
        self.wiring = {}
        self.units = 1000
        section = None
        current = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS"):
                    self.units = int(line.split()[3])
                elif line.startswith(("COMPONENTS", "NETS")):
                    section = line.split()[0]
                    continue
                elif line.startswith("END "):
                    section = None
                if section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        self.places[match.group(1).replace("\\", "")] = (
                            int(match.group(3)) / self.units, int(match.group(4)) / self.units)
                elif section == "NETS":
                    match = re.match(r"\s*-\s+(\S+)", line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        current = name if name in wanted_nets else None
                        if current:
                            self.wiring[current] = []
                    if current:
                        for layer, x, y in re.findall(r"(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)", line):
                            self.wiring[current].append((layer, int(x) / self.units, int(y) / self.units))

    def place(self, name):
        return self.places[name]

    def nearest_point(self, net, point, layers=("M2", "M3", "M4", "M5", "M6", "M7")):
        """The nearest point of a net's wiring, or of its pins when it has none on those layers."""
        points = [(x, y) for layer, x, y in self.wiring.get(net, []) if layer in layers]
        if not points:
            fail(f"net {net} has no wiring in the DEF")
        return min(points, key=lambda other: distance(other, point))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# SPARES
def read_spares(path):
    spares = []
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            spares.append({"name": row["name"], "cell": row["cell"], "place": (float(row["x_um"]), float(row["y_um"])),
                           "cluster": int(row["cluster"])})
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    used_cells = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(args.netlist).read_text(), re.M))
    cells = read_liberty(args.libs.split(), used_cells)
    netlist = Netlist(args.netlist, cells)
    spares = read_spares(args.spares)
    moves = []
    new_nets = []
    used = []
    routes = []

    def move(inst, pin, net):
        moves.append({"inst": inst, "pin": pin, "from": netlist.instances[inst][1].get(pin), "to": net})

    def use(spare, function):
        if spare["name"] in [entry["name"] for entry in used]:
            fail(f"spare {spare['name']} taken twice")
        used.append({"name": spare["name"], "cell": spare["cell"], "cluster": spare["cluster"], "function": function})

    # FRAME FAULT
    # The format-error register of capture drives, by its QN, the gate that forms the frame fault with
    # the abort. That gate's output reaches the event register's gate through a repeater.
    format_register = netlist.register("u_capture.format_error")
    format_error_n = netlist.net(format_register, "QN")
    event_register = netlist.register("u_frame.events[3]")
    event_gate = netlist.driver[netlist.net(event_register, "D")][0]
    fault_pin = None
    for pin, net in netlist.inputs(event_gate).items():
        source, inversions = netlist.through_buffers(net)
        gate = netlist.driver.get(source, (None,))[0]
        if gate and inversions % 2 == 0 and format_error_n in netlist.inputs(gate).values():
            fault_pin, fault_net, fault_gate = pin, net, gate
    if fault_pin is None:
        fail(f"no input of {event_gate} carries the frame fault formed from {format_error_n}")
    fault_inputs = netlist.inputs(fault_gate)
    if sorted(fault_inputs) != ["A", "B"] or not netlist.cell(fault_gate).startswith("AND2"):
        fail(f"frame-fault gate {fault_gate} is {netlist.cell(fault_gate)}, not a two-input AND")
    abort_n = [net for net in fault_inputs.values() if net != format_error_n][0]

    # The error flag's gate clears it on the reset or an accepted start: the input that is neither
    # the flag itself nor the frame fault.
    error_register = netlist.register("u_frame.frame_error")
    error_gate = netlist.driver[netlist.net(error_register, "D")][0]
    clear_nets = [net for net in netlist.inputs(error_gate).values()
                  if net not in (netlist.net(error_register, "QN"), fault_net)]
    if len(clear_nets) != 1:
        fail(f"error flag gate {error_gate} has {len(clear_nets)} clear inputs")
    clear_net = clear_nets[0]

    # ID BIT 0
    # The read data register of bit 0 takes an AOI21: D = !((A1 & A2) | B), with B low on a read.
    # The version 0x03 needs one more term in the AND: the decode of a word address other than 0.
    rdata_register = netlist.register("u_regs.ctrl_rdata[0]")
    rdata_gate = netlist.driver[netlist.net(rdata_register, "D")][0]
    if not netlist.cell(rdata_gate).startswith("AOI21"):
        fail(f"read data gate {rdata_gate} is {netlist.cell(rdata_gate)}")
    address_nets = []
    for bit in range(2, 8):
        port = f"ctrl_addr[{bit}]"
        buffers = [name for name, pin in netlist.loads.get(port, []) if netlist.cell(name).startswith("BUF")]
        if len(buffers) != 1:
            fail(f"{port} has {len(buffers)} input buffers")
        address_nets.append(netlist.net(buffers[0], "Y"))
    not_id = []
    for net in netlist.driver:
        try:
            table = [netlist.function_of(net, address_nets, values)
                     for values in itertools.product([False, True], repeat=len(address_nets))]
        except (LookupError, KeyError):
            continue
        if table == [any(values) for values in itertools.product([False, True], repeat=len(address_nets))]:
            not_id.append(net)
    if not not_id:
        fail("no net decodes a word address other than 0")

    # PORT BUFFER OF BIT 49
    port_buffer = netlist.driver["det_tdata[49]"][0]
    port_tie = netlist.net(port_buffer, "A")
    if not netlist.cell(netlist.driver[port_tie][0]).startswith("TIELO"):
        fail(f"det_tdata[49]'s buffer {port_buffer} is not tied low")

    # LAYOUT
    wanted = {format_error_n, abort_n, clear_net, fault_net, port_tie} | set(not_id)
    wanted |= {pins["CLK"] for name, (cell, pins) in netlist.instances.items() if cell.startswith("SDF")}
    layout = Layout(args.def_path, wanted)
    spare_names = {spare["name"] for spare in spares}

    def pin_place(inst):
        return layout.place(inst)

    def spare_of(cell_prefix, near, exclude=()):
        choices = [spare for spare in spares if spare["cell"].startswith(cell_prefix)
                   and spare["name"] not in exclude and spare["name"] not in [u["name"] for u in used]]
        return min(choices, key=lambda spare: distance(spare["place"], near))

    # EVENT
    # A spare buffer beside the frame-fault gate takes the format error alone from its QN net, and
    # its new route replaces the frame fault at the event gate.
    fault_tap = layout.nearest_point(format_error_n, pin_place(fault_gate))
    event_buffer = spare_of("BUFx2", fault_tap)
    use(event_buffer, "format error alone to the FORMAT_ERROR event")
    move(event_buffer["name"], "A", format_error_n)
    move(event_buffer["name"], "Y", "eco_format_error")
    move(event_gate, fault_pin, "eco_format_error")
    new_nets.append("eco_format_error")
    routes.append(("eco_format_error", event_buffer["name"], "BUFx2_ASAP7_75t_L", "Y",
                   [pin_place(event_gate)], [(event_gate, fault_pin)]))

    # ABORT FLAG
    # The flag's cluster is the one with the least wiring to the abort and clear nets and to the
    # port buffer of bit 49.
    port_place = pin_place(port_buffer)

    def flag_cost(spare):
        place = spare["place"]
        return (distance(place, layout.nearest_point(abort_n, place))
                + distance(place, layout.nearest_point(clear_net, place))
                + distance(place, port_place))
    flops = [spare for spare in spares if spare["cell"].startswith("SDFH")]
    flag = min(flops, key=flag_cost)
    cluster = flag["cluster"]
    in_cluster = [spare for spare in spares if spare["cluster"] == cluster]
    inverter = [spare for spare in in_cluster if spare["cell"].startswith("INVx1")][0]
    # The next state (state & !abort) | clear takes an AND2 and an OR2 of the cluster, not its AO21:
    # the AO21's adjacent A2 and B pins, each reached by a branch from afar, left end-of-line
    # spacing faults on M2 in every routing try (runs/r22_eco2_signoff.rst).
    gate = [spare for spare in in_cluster if spare["cell"].startswith("AND2")][0]
    merge = [spare for spare in in_cluster if spare["cell"].startswith("OR2")][0]
    use(flag, "ABORTED register, QN is the flag")
    use(inverter, "ABORTED register's state for its next-state logic")
    use(gate, "ABORTED next state: state & !abort")
    use(merge, "ABORTED next state: (state & !abort) | reset or start")

    # A new route longer than REPEATER_SPACING_UM goes through spare buffers, each the one nearest
    # its end among those within that spacing of the last.
    def repeat(net, start, end, end_load, prefix, purpose):
        repeaters = []
        point = start
        while distance(point, end) > REPEATER_SPACING_UM:
            remaining = distance(point, end)
            candidates = [spare for spare in spares if spare["cell"].startswith("BUFx2")
                          and spare["name"] not in [u["name"] for u in used]
                          and distance(point, spare["place"]) <= REPEATER_SPACING_UM
                          and distance(spare["place"], end) < remaining - 5.0]
            if not candidates:
                fail(f"no spare buffer on the way from {point} to {end}")
            repeater = min(candidates, key=lambda spare: distance(spare["place"], end))
            use(repeater, purpose)
            repeaters.append(repeater)
            point = repeater["place"]
        for index, repeater in enumerate(repeaters):
            move(repeater["name"], "A", net)
            net = f"{prefix}_{index + 1}"
            move(repeater["name"], "Y", net)
            new_nets.append(net)
            load_place = repeaters[index + 1]["place"] if index + 1 < len(repeaters) else end
            load = (repeaters[index + 1]["name"], "A") if index + 1 < len(repeaters) else end_load
            routes.append((net, repeater["name"], "BUFx2_ASAP7_75t_L", "Y", [load_place], [load]))
        return net, repeaters

    abort_tap = layout.nearest_point(abort_n, gate["place"])
    net, abort_repeaters = repeat(abort_n, abort_tap, gate["place"], (gate["name"], "B"), "eco_abort",
                                  "repeater of the abort")
    move(gate["name"], "A", "eco_aborted_state")
    move(gate["name"], "B", net)
    move(gate["name"], "Y", "eco_aborted_hold")
    move(merge["name"], "A", "eco_aborted_hold")
    move(merge["name"], "B", clear_net)
    move(merge["name"], "Y", "eco_aborted_next")
    move(inverter["name"], "A", "eco_aborted")
    move(inverter["name"], "Y", "eco_aborted_state")
    move(flag["name"], "D", "eco_aborted_next")
    move(flag["name"], "QN", "eco_aborted")
    new_nets += ["eco_aborted_state", "eco_aborted_hold", "eco_aborted_next", "eco_aborted"]
    port_net, port_repeaters = repeat("eco_aborted", flag["place"], port_place, (port_buffer, "A"), "eco_aborted",
                                      "repeater of ABORTED to the port buffer of det_tdata[49]")
    move(port_buffer, "A", port_net)
    first_port_load = (port_repeaters[0]["name"], "A") if port_repeaters else (port_buffer, "A")
    first_port_place = port_repeaters[0]["place"] if port_repeaters else port_place
    routes.append(("eco_aborted_next", merge["name"], "OR2x2_ASAP7_75t_L", "Y", [flag["place"]], [(flag["name"], "D")]))
    routes.append(("eco_aborted_hold", gate["name"], "AND2x2_ASAP7_75t_L", "Y", [merge["place"]], [(merge["name"], "A")]))
    routes.append(("eco_aborted_state", inverter["name"], "INVx1_ASAP7_75t_L", "Y", [gate["place"]], [(gate["name"], "A")]))

    # Clock: the ungated core-clock leaf of the nearest core register. Scan: the nearest link of a
    # core chain whose two registers share that leaf, cut and closed through the flag.
    def ungated(leaf):
        net = leaf
        while net in netlist.driver:
            name, pin = netlist.driver[net]
            if netlist.cell(name).startswith("ICG"):
                return False
            if "A" not in netlist.inputs(name):
                return False
            net = netlist.net(name, "A")
        return net == "core_clk"
    registers = [name for name, (cell, pins) in netlist.instances.items()
                 if cell.startswith("SDFH") and name not in spare_names]
    links = []
    for name in registers:
        leaf = netlist.net(name, "CLK")
        scan_out = netlist.net(name, "QN")
        for load, pin in netlist.loads.get(scan_out, []):
            if pin == "SI" and load in registers and netlist.net(load, "CLK") == leaf:
                links.append((distance(pin_place(name), flag["place"]) + distance(pin_place(load), flag["place"]),
                              name, load, leaf))
    links = [link for link in sorted(links) if link[3].endswith("_core_clk") and ungated(link[3])]
    if not links:
        fail("no core scan link on an ungated leaf")
    _, scan_from, scan_to, leaf = links[0]
    scan_enable = netlist.net(scan_to, "SE")
    chain_net = netlist.net(scan_from, "QN")
    move(flag["name"], "CLK", leaf)
    move(flag["name"], "SE", scan_enable)
    move(flag["name"], "SI", chain_net)
    move(scan_to, "SI", "eco_aborted")
    routes.append(("eco_aborted", flag["name"], "SDFHx1_ASAP7_75t_L", "QN", [first_port_place, gate["place"], pin_place(scan_to)],
                   [first_port_load, (inverter["name"], "A"), (scan_to, "SI")]))

    # ID
    id_gate = spare_of("AND2", pin_place(rdata_gate))
    decode = min(not_id, key=lambda net: distance(layout.nearest_point(net, id_gate["place"]), id_gate["place"]))
    use(id_gate, "ID version 0x03: bit 0 read data AND word address other than 0")
    and_net = netlist.net(rdata_gate, "A1")
    move(id_gate["name"], "A", and_net)
    move(id_gate["name"], "B", decode)
    move(id_gate["name"], "Y", "eco_id_bit0")
    move(rdata_gate, "A1", "eco_id_bit0")
    new_nets.append("eco_id_bit0")
    routes.append(("eco_id_bit0", id_gate["name"], "AND2x2_ASAP7_75t_L", "Y", [pin_place(rdata_gate)], [(rdata_gate, "A1")]))

    # RECORD
    for entry in moves:
        if entry["from"] is None and entry["inst"] in spare_names and not netlist.is_output(
                netlist.cell(entry["inst"]), entry["pin"]):
            fail(f"spare input {entry['inst']}/{entry['pin']} is on no net")
    touched = sorted({entry["from"] for entry in moves if entry["from"]} | {entry["to"] for entry in moves} - set(new_nets))
    taps = {
        format_error_n: fault_tap,
        abort_n: abort_tap,
        clear_net: layout.nearest_point(clear_net, merge["place"]),
        leaf: layout.nearest_point(leaf, flag["place"]),
    }
    lines = ["# Generated by scripts/eco_abort_map.py from the released final netlist and DEF", ""]
    lines.append("found")
    for label, value in [("format error register", format_register), ("format error, low active", format_error_n),
                         ("event register", event_register), ("event gate and pin", f"{event_gate}/{fault_pin}"),
                         ("frame fault gate", fault_gate), ("frame fault net at the event gate", fault_net),
                         ("abort taken, low active", abort_n), ("error flag clear (reset or start)", clear_net),
                         ("read data gate of bit 0", rdata_gate), ("word address other than 0", decode),
                         ("port buffer of det_tdata[49]", port_buffer), ("clock leaf of the flag", leaf),
                         ("scan link cut", f"{scan_from} -> {scan_to}"), ("scan enable", scan_enable)]:
        lines.append(f"  {label:36s} {value}")
    lines += ["", "spares"]
    for entry in used:
        lines.append(f"  {entry['name']:12s} {entry['cell']:22s} cluster {entry['cluster']:2d}  {entry['function']}")
    lines += ["", "pin moves"]
    for entry in moves:
        lines.append(f"  {entry['inst'] + '/' + entry['pin']:44s} {entry['from'] or '(open)':28s} -> {entry['to']}")
    lines += ["", "new routes: length from driver to each load (Manhattan), load and slew at SS"]
    for net, driver, cell, pin, places, loads in routes:
        start = netlist_place = layout.place(driver)
        length = 0.0
        for place in places:
            length += distance(start, place)
        pin_cap = sum(cells[netlist.cell(inst)][p]["capacitance"] for inst, p in loads)
        load = pin_cap + WIRE_CAP_FF_PER_UM * length
        slew = look_up(cells[cell][pin]["transition"], INPUT_SLEW_PS, load)
        lines.append(f"  {net:20s} {driver:12s} {cell:20s} {length:6.1f} um  {load:5.1f} fF  {slew:5.1f} ps")
    lines += ["", "branches on existing nets: tap point nearest the new pin"]
    for net, tap in taps.items():
        lines.append(f"  {net:28s} at ({tap[0]:.3f}, {tap[1]:.3f})")
    lines += ["", "nets touched: existing nets that gain or lose a pin, then new nets"]
    lines.append("  " + " ".join(touched))
    lines.append("  " + " ".join(new_nets))
    lines.append(f"  {len(touched)} existing, {len(new_nets)} new, {len(touched) + len(new_nets)} in all")
    Path(args.record).write_text("\n".join(lines) + "\n")
    # The edit list names instances as the DEF does, with the brackets of bus indices escaped.
    def def_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")
    edit_moves = [{"inst": def_name(m["inst"]), "pin": m["pin"], "to": m["to"]} for m in moves]
    Path(args.out).write_text(json.dumps({"moves": edit_moves,
                                          "new_nets": new_nets,
                                          "spares": used,
                                          "touched": touched}, indent=1) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
