#!/usr/bin/env python3

import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

CHAIN_PORT_IN = "scan_in"
CHAIN_PORT_OUT = "scan_out"


class CheckError(Exception):
    pass


# LIBERTY
def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, macro=False):
    cells = {}
    cell_start = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_start = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    group_start = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pin = None
        with open_text(path) as lines:
            for line in lines:
                if cell is None:
                    match = cell_start.match(line)
                    if match:
                        cell = {"pins": {}, "sequential": False, "gate": None, "macro": macro}
                        cells[match.group(1)] = cell
                        cell_depth = depth
                elif pin is None:
                    match = pin_start.match(line)
                    if match and depth == cell_depth + 1:
                        pin = cell["pins"].setdefault(match.group(1), {})
                        pin_depth = depth
                    elif group_start.match(line) and depth == cell_depth + 1:
                        kind = group_start.match(line).group(1)
                        cell["sequential"] |= kind != "statetable"
                    else:
                        match = attribute.match(line)
                        if match and match.group(1) == "clock_gating_integrated_cell":
                            cell["gate"] = match.group(2).strip()
                else:
                    match = attribute.match(line)
                    if match and depth == pin_depth + 1:
                        pin[match.group(1)] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def pin_roles(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
    return inputs, outputs


# (input, inverted) for a buffer or an inverter, otherwise None
def transparency(cell):
    inputs, outputs = pin_roles(cell)
    if cell["sequential"] or cell["gate"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]].get("function", ""))
    if function == inputs[0]:
        return inputs[0], False
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], True
    return None


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path, top):
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # One connection as a list of bits, where a whole bus stays one name
    def expression():
        if tokens[position] == ")":
            return []
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"netlist: unexpected '{token}' in a concatenation")
        name = token
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            if tokens[position] == ":":
                take()
                index += ":" + take()
            take()
            name = f"{token}[{index}]"
        return [name]

    module = None
    ports = {}
    widths = {}
    instances = {}
    while position < len(tokens):
        token = take()
        if token == "module":
            module = take()
            while take() != ";":
                pass
            continue
        if module != top:
            continue
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = (high, low)
            while True:
                name = take()
                if token != "wire":
                    ports[name] = token
                    widths[name] = width
                if take() == ";":
                    break
            continue
        if token == "assign":
            raise CheckError("netlist: assign statements are not supported by the chain trace")
        cell = token
        name = take()
        if take() != "(":
            raise CheckError(f"netlist: instance {name} of {cell} has parameters or no pin list")
        pins = {}
        while True:
            token = take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise CheckError(f"netlist: instance {name} connects pins by position")
            pin = take()
            take()
            pins[pin] = expression()
            take()
        take()
        instances[name] = (cell, pins)
    if not instances:
        raise CheckError(f"netlist: module {top} not found or empty")
    port_bits = {}
    for name, direction in ports.items():
        if widths[name] is None:
            port_bits[name] = direction
        else:
            high, low = widths[name]
            for bit in range(min(high, low), max(high, low) + 1):
                port_bits[f"{name}[{bit}]"] = direction
    return port_bits, instances


# CHAIN TRACE
class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.loads = {}
        self.driver = {}
        # Taps and other cells without pins have no Liberty view and are left out.
        unknown = {cell for cell, _ in instances.values() if cell not in cells}
        missing = sorted({cell for cell, pins in instances.values() if cell in unknown and pins})
        self.physical = unknown - set(missing)
        if missing:
            raise CheckError(f"no Liberty cell for {', '.join(missing)}")
        for name, (cell, pins) in instances.items():
            if cell in self.physical or cells[cell]["macro"]:
                continue
            for pin, nets in pins.items():
                direction = cells[cell]["pins"].get(pin, {}).get("direction")
                if direction is None:
                    raise CheckError(f"{name}: cell {cell} has no pin {pin}")
                if len(nets) != 1:
                    continue
                if direction == "input":
                    self.loads.setdefault(nets[0], []).append((name, pin))
                elif direction == "output":
                    self.driver[nets[0]] = (name, pin)

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    # Scan inputs and scan outputs reached through buffers and inverters
    def follow(self, net):
        scan_inputs = []
        port_outputs = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith(CHAIN_PORT_OUT + "["):
                port_outputs.append((net, inverted))
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[self.instances[instance][0]]
                if pin == "SI" and cell["sequential"]:
                    scan_inputs.append((instance, inverted))
                    continue
                passing = transparency(cell)
                if passing and passing[0] == pin:
                    _, outputs = pin_roles(cell)
                    output_net = self.net(instance, outputs[0])
                    if output_net is not None:
                        pending.append((output_net, inverted ^ passing[1]))
        return scan_inputs, port_outputs

    def clock_port(self, instance):
        net = self.net(instance, "CLK")
        for _ in range(256):
            if net is None:
                return None
            if self.ports.get(net) == "input":
                return net
            if net not in self.driver:
                return None
            driver, _ = self.driver[net]
            cell = self.cells[self.instances[driver][0]]
            if cell["gate"]:
                clock_pins = [name for name, pin in cell["pins"].items()
                              if pin.get("clock_gate_clock_pin") == "true"]
                net = self.net(driver, clock_pins[0]) if clock_pins else None
                continue
            passing = transparency(cell)
            net = self.net(driver, passing[0]) if passing else None
        return None

    # A spare flop must hold every input on a constant and drive nothing, so that no chain runs
    # through it.
    def tied_off(self, instance):
        cell = self.cells[self.instances[instance][0]]
        inputs, outputs = pin_roles(cell)
        for pin in inputs:
            net = self.net(instance, pin)
            if net in ("1'b0", "1'b1"):
                continue
            if net is None:
                raise CheckError(f"spare {instance} is not tied off: {pin} is open")
            if net in self.ports:
                raise CheckError(f"spare {instance} is not tied off: {pin} on port {net}")
            driver = self.driver.get(net)
            if driver is None:
                raise CheckError(f"spare {instance} is not tied off: {pin} on {net}, which nothing drives")
            driver_cell = self.cells[self.instances[driver[0]][0]]
            if driver_cell["pins"][driver[1]].get("function") not in ("0", "1"):
                raise CheckError(f"spare {instance} is not tied off: {pin} on {net}, driven by {driver[0]}")
        for pin in outputs:
            net = self.net(instance, pin)
            if net is not None and (self.loads.get(net) or net in self.ports):
                load = self.loads[net][0] if self.loads.get(net) else ("port", net)
                raise CheckError(f"spare {instance} drives {load[0]}/{load[1]} from {pin}")

    def trace(self, index):
        start = f"{CHAIN_PORT_IN}[{index}]"
        end = f"{CHAIN_PORT_OUT}[{index}]"
        if start not in self.ports or end not in self.ports:
            raise CheckError(f"chain {index}: the netlist has no port {start} or {end}")
        flops = []
        members = set()
        inversions = 0
        net = start
        where = start
        while True:
            scan_inputs, port_outputs = self.follow(net)
            if len(scan_inputs) > 1:
                names = ", ".join(name for name, _ in scan_inputs[:4])
                raise CheckError(f"chain {index}: {where} feeds {len(scan_inputs)} scan inputs "
                                 f"({names})")
            if scan_inputs and port_outputs:
                raise CheckError(f"chain {index}: {where} feeds both {scan_inputs[0][0]} "
                                 f"and {port_outputs[0][0]}")
            if scan_inputs:
                flop, inverted = scan_inputs[0]
                if flop in members:
                    raise CheckError(f"chain {index}: loop back to {flop}")
                flops.append(flop)
                members.add(flop)
                inversions += inverted + 1
                net = self.net(flop, "QN")
                where = flop
                if net is None:
                    raise CheckError(f"chain {index}: {flop} has no QN connection")
                continue
            if not flops:
                raise CheckError(f"chain {index}: {start} reaches no scan input")
            if [name for name, _ in port_outputs] == [end]:
                inversions += port_outputs[0][1]
                return flops, inversions
            if port_outputs:
                raise CheckError(f"chain {index}: {where} reaches {port_outputs[0][0]}, not {end}")
            raise CheckError(f"chain {index}: broken after {where} ({len(flops)} flops), "
                             f"reaches no scan input and no {end}")


# SPARES
def read_spares(path):
    """Name and cell of each listed spare, from the committed list."""
    if not Path(path).is_file():
        raise CheckError(f"missing spare list {path}")
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    spares = {row["name"]: row["cell"] for row in csv.DictReader(lines)
              if row.get("name") and row.get("cell")}
    if not spares:
        raise CheckError(f"{path}: no spares listed")
    return spares


# MODELS
def write_models(cells_used, macros, physical, cell_libraries, macro_libraries, cells, folder):
    gates = sorted(name for name in cells_used if cells[name]["gate"])
    logic = sorted(name for name in cells_used if name not in gates and name not in macros)
    for name in gates:
        if cells[name]["gate"] != "latch_posedge_precontrol":
            raise CheckError(f"clock gate {name} is of type {cells[name]['gate']}, "
                             "which has no model here")
    cell_script = [f"read_liberty -ignore_miss_func {path}" for path in cell_libraries]
    cell_script.append("select -none")
    cell_script += [f"select -add {name}" for name in logic]
    cell_script.append(f"write_verilog -noattr -selected {folder / 'cells.v'}")
    macro_script = [f"read_liberty -lib {path}" for path in macro_libraries]
    macro_script.append(f"write_verilog -noattr -blackboxes {folder / 'macros.v'}")
    for name, lines in (("cells", cell_script), ("macros", macro_script)):
        script = folder / f"{name}.ys"
        script.write_text("\n".join(lines) + "\n")
        result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
        if result.returncode != 0:
            log = result.stdout[-2000:] + result.stderr[-2000:]
            raise CheckError(f"{name} models: yosys failed\n{log}")

    # Macros are empty shells, so their outputs float and stay unknown.
    text = (folder / "cells.v").read_text() + (folder / "macros.v").read_text()
    written = set(re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M))
    missing = sorted((set(logic) | set(macros)) - written)
    if missing:
        raise CheckError(f"cell models: none written for {', '.join(missing)}")

    # The reader skips the statetable of a clock gate, so its model is written from the pin roles.
    for name in gates:
        roles = {}
        for pin_name, pin in cells[name]["pins"].items():
            for role in ("clock", "enable", "test", "out"):
                if pin.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin_name
        if set(roles) != {"clock", "enable", "test", "out"}:
            raise CheckError(f"clock gate {name}: pin roles {roles} are incomplete")
        text += (
            f"\nmodule {name}({roles['clock']}, {roles['enable']}, {roles['test']}, {roles['out']});\n"
            f"  input {roles['clock']}, {roles['enable']}, {roles['test']};\n"
            f"  output {roles['out']};\n"
            f"  reg enable_latched;\n"
            f"  always @*\n"
            f"    if (!{roles['clock']}) enable_latched = {roles['enable']} | {roles['test']};\n"
            f"  assign {roles['out']} = {roles['clock']} & enable_latched;\n"
            f"endmodule\n")
    text += "".join(f"\nmodule {name}();\nendmodule\n" for name in sorted(physical))
    (folder / "cells.v").write_text(text)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rdi")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--cell-libs", required=True, help="Liberty files of the cells, space separated")
    parser.add_argument("--macro-libs", default="", help="macro Liberty files, space separated")
    parser.add_argument("--bench", required=True, help="the shift testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="the committed spare list, whose flops stand outside the chains")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    cell_libraries = args.cell_libs.split()
    macro_libraries = args.macro_libs.split()

    try:
        for path in cell_libraries + macro_libraries:
            if not Path(path).is_file():
                raise CheckError(f"missing Liberty file {path}")
        cells = read_liberty(cell_libraries)
        cells.update(read_liberty(macro_libraries, macro=True))
        ports, instances = read_netlist(args.netlist, args.top)
        design = Design(ports, instances, cells)
        used = {cell for cell, _ in instances.values()} - design.physical
        macros = {name for name in used if cells[name]["macro"]}

        # Spare flops
        # The list gives names as the layout does, without the netlist's escapes.
        spare_flops = set()
        plain = {name.removeprefix("\\"): name for name in instances}
        for name, cell in (read_spares(args.spares) if args.spares else {}).items():
            if name not in plain:
                raise CheckError(f"listed spare {name} is not in the netlist")
            instance = plain[name]
            if instances[instance][0] != cell:
                raise CheckError(f"listed spare {name} is {instances[instance][0]} in the netlist, "
                                 f"{cell} in the list")
            if cell in cells and cells[cell]["sequential"]:
                design.tied_off(instance)
                spare_flops.add(instance)

        # Chains
        chains = []
        placed = {}
        for index in range(args.chains):
            flops, inversions = design.trace(index)
            clocks = sorted({design.clock_port(flop) or "unknown" for flop in flops})
            if len(clocks) != 1 or clocks[0] == "unknown":
                raise CheckError(f"chain {index}: flops clocked from {', '.join(clocks)}")
            for flop in flops:
                if flop in spare_flops:
                    raise CheckError(f"spare {flop} is on chain {index}")
                if flop in placed:
                    raise CheckError(f"{flop} is on chains {placed[flop]} and {index}")
                placed[flop] = index
            chains.append({"index": index, "clock": clocks[0], "length": len(flops),
                           "inverted": inversions % 2, "first": flops[0], "last": flops[-1]})

        # Every register on a chain
        registers = sorted(name for name, (cell, _) in instances.items()
                           if cell in cells and cells[cell]["sequential"])
        orphans = [name for name in registers if name not in placed and name not in spare_flops]
        if orphans:
            raise CheckError(f"{len(orphans)} flops are on no chain, such as "
                             + ", ".join(f"{name} ({instances[name][0]})" for name in orphans[:5]))

        write_models(used, macros, design.physical, cell_libraries, macro_libraries, cells, folder)
    except CheckError as error:
        print(f"SCAN FAIL: {error}")
        return 1

    # Chain table
    table = ["chain  clock       length  polarity   first flop / last flop"]
    for chain in chains:
        polarity = "inverted" if chain["inverted"] else "true"
        table.append(f"{chain['index']:>5}  {chain['clock']:<10}  {chain['length']:>6}  {polarity:<9}  "
                     f"{chain['first']} / {chain['last']}")
    table.append(f"{len(registers) - len(spare_flops)} flops, all on chains"
                 + (f", and {len(spare_flops)} spare flops tied off" if spare_flops else ""))
    (folder / "chains.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    (folder / "scan_chains_pkg.sv").write_text(
        f"// Generated by tests/scan/scan_chains.py from {args.netlist}\n"
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(chains)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
        "endpackage\n")

    (folder / "files.f").write_text("\n".join(os.path.abspath(path) for path in [
        folder / "cells.v", args.netlist, folder / "scan_chains_pkg.sv", args.bench]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
