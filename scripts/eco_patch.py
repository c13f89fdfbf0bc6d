"""Derives the frame-number ECO from the released layout's netlist and the patched RTL's netlist."""
import argparse
import gzip
import random
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(LO|HI)")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
SCAN_FLOPS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
PREFIX = "eco1_"


class PatchError(Exception):
    pass


# NETLISTS
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = text[text.index("module"):]
    header_end = module.index(");")
    ports = {}
    body = module[header_end + 2:]
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "endmodule", "assign"):
            if statement.startswith("assign"):
                raise PatchError(f"{path}: assign statements are not handled: {statement[:60]}")
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise PatchError(f"{path}: can't read statement: {statement[:80]}")
        master, name, pins = match.groups()
        if re.match(r"\s*[^.\s]", pins):
            raise PatchError(f"{path}: {name} connects pins by position")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", pins):
            value = pin.group(2)
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin.group(1)}[{index}]"] = net
            else:
                connections[pin.group(1)] = value.lstrip("\\")
        cells[name.lstrip("\\")] = (master, connections)
    return ports, cells


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_flop(self, name):
        return bool(FLOP.match(self.cells[name][0]))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def register(self, register):
        """The instance of an RTL register, which synthesis names after it."""
        found = [name for name in self.cells
                 if self.is_flop(name) and (name == register or name.startswith(register + "$"))]
        if len(found) != 1:
            raise PatchError(f"{self.path}: {len(found)} flip-flops for register {register}")
        return found[0]


def base_name(master):
    return master.split("_ASAP7")[0]


def db_name(name):
    """Names as the layout database keeps them: brackets inside a name are escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


# CONE OF THE NEW LOGIC
def new_logic(released, patched):
    released_flops = {name for name in released.cells if released.is_flop(name)}
    patched_flops = {name for name in patched.cells if patched.is_flop(name)}
    new_flops = sorted(patched_flops - released_flops)
    lost_flops = sorted(released_flops - patched_flops
                        - {name for name in released_flops if not name.startswith(("u_", "\\u_"))})
    if not new_flops:
        raise PatchError("the patched netlist has no new register")
    return new_flops, lost_flops


def cone(patched, new_flops):
    """Gates between the new registers and the existing registers and ports, and the outputs
    that the new registers reach."""
    outputs = []
    for port, direction in sorted(patched.ports.items()):
        if direction != "output" or port not in patched.driver:
            continue
        stack = [port]
        seen = set()
        while stack:
            net = stack.pop()
            if net not in patched.driver or net in seen:
                continue
            seen.add(net)
            name, _ = patched.driver[net]
            if name in new_flops:
                outputs.append(port)
                break
            if patched.is_flop(name):
                continue
            stack.extend(n for p, n in patched.cells[name][1].items() if p not in OUTPUT_PINS)
    gates = []
    leaves = set()
    stack = [patched.net(flop, "D") for flop in new_flops] + outputs
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in patched.driver:
            if net in patched.ports:
                leaves.add(("port", net))
                continue
            raise PatchError(f"patched netlist: net {net} has no driver")
        name, pin = patched.driver[net]
        if patched.is_flop(name):
            if name not in new_flops:
                leaves.add(("register", name))
            continue
        if TIE.match(patched.master(name)):
            raise PatchError(f"patched netlist: the new logic reads tie cell {name}")
        if name not in gates:
            gates.append(name)
        stack.extend(n for p, n in patched.cells[name][1].items() if p not in OUTPUT_PINS)
    return sorted(gates), sorted(leaves), outputs


def leaf_nets(released, patched, leaves):
    """Net of each leaf in the released database: the same register's QN, or the net that an
    input port's buffer drives."""
    mapping = {}
    for kind, name in leaves:
        if kind == "register":
            pin = "QN" if patched.net(name, "QN") is not None else "Q"
            if released.net(name, pin) is None:
                raise PatchError(f"released netlist: register {name} has no {pin}")
            mapping[patched.net(name, pin)] = released.net(name, pin)
        else:
            loads = released.loads.get(name, [])
            buffers = [load for load, _ in loads if base_name(released.master(load)).startswith("BUF")]
            if len(loads) != 1 or len(buffers) != 1:
                raise PatchError(f"released netlist: input {name} has no single port buffer")
            mapping[name] = released.net(buffers[0], "Y")
    return mapping


# PORT BUFFERS
def port_buffers(released, outputs):
    """The released layout buffers every output, the constant ones from a shared tie cell. The
    new outputs take over their buffers."""
    buffers = {}
    for port in outputs:
        if port not in released.driver:
            raise PatchError(f"released netlist: output {port} has no driver")
        name, _ = released.driver[port]
        if not base_name(released.master(name)).startswith("BUF"):
            raise PatchError(f"released netlist: output {port} is driven by {name}, not a buffer")
        source = released.net(name, "A")
        tie, _ = released.driver.get(source, (None, None))
        if tie is None or not TIE.match(released.master(tie)):
            raise PatchError(f"released netlist: the buffer of {port} is not driven by a tie cell")
        buffers[port] = (name, source)
    return buffers


# CELL FUNCTIONS
def read_functions(paths):
    """Boolean function of each output pin of every cell in the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                body = pin.group(2)
                if not re.search(r"direction\s*:\s*\"?output", body):
                    continue
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", body)
                if function:
                    expression = function.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"pins['\1']", expression)
                    functions.setdefault(name, {})[pin.group(1)] = compile(expression.strip(), name, "eval")
    return functions


class Evaluator:
    """Values of nets in the fan-in of registers, from values of the registers and inputs that it
    reaches, so that two netlists that share register and port names can be compared."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.overrides = {}
        self.cache = {}

    def value(self, net):
        if net in self.cache:
            return self.cache[net]
        if net in ("1'b0", "1'h0"):
            return False
        if net in ("1'b1", "1'h1"):
            return True
        if net not in self.netlist.driver:
            result = self.leaves(("port", net))
        else:
            name, pin = self.netlist.driver[net]
            master = self.netlist.master(name)
            if FLOP.match(master):
                result = self.leaves(("register", name))
            else:
                if master not in self.functions or pin not in self.functions[master]:
                    raise PatchError(f"no Liberty function for {master} pin {pin}")
                connections = dict(self.netlist.cells[name][1])
                connections.update(self.overrides.get(name, {}))
                pins = {input_pin: self.value(input_net) for input_pin, input_net in connections.items()
                        if input_pin not in OUTPUT_PINS}
                result = bool(eval(self.functions[master][pin], {}, {"pins": pins}))
        self.cache[net] = result
        return result


def same_function(released, patched, functions, registers, overrides, extra, vectors=4000):
    """Random states of the leaves, half of them with every address bit low: the released
    netlist with the edits must give each register the patched netlist's next state."""
    generator = random.Random(1)
    ends = [(released.net(released.register(register), "D"), patched.net(patched.register(register), "D"))
            for register in registers]
    for vector in range(vectors):
        states = {}
        low_address = vector % 2 == 0

        def leaf(key):
            if key not in states:
                states[key] = False if (low_address and key[1].startswith("ctrl_addr")) else generator.random() < 0.5
            return states[key]

        before = Evaluator(released, functions, leaf)
        before.overrides = overrides
        for net, (master, connections) in extra.items():
            before.cache[net] = bool(eval(functions[master]["Y"], {}, {"pins": {pin: before.value(value) for pin, value in connections.items()}}))
        after = Evaluator(patched, functions, leaf)
        for released_end, patched_end in ends:
            if before.value(released_end) != after.value(patched_end):
                return False
    return True


# ID VERSION
def id_version(released, patched, functions):
    """The version field of ID goes from 0x01 to 0x02, so bit 0 of the read data loses the ID term
    and bit 1 gains it. Synthesis built bit 0 as the inverse of an AO32 and bit 1 as an AOI21 in
    both released netlists, with the ID term on one of the AO32's A inputs, low only while ID is
    read. Bit 0 drops that term when its pin takes the net of another A input, and bit 1 gains it
    when one of the AOI21's A inputs passes through a new AND2 with the term. The edit is chosen
    by trying each such pin and keeping the one whose result gives both registers the patched
    netlist's next state in every random state; the equivalence checks prove it."""
    bit0 = released.register("u_regs.ctrl_rdata[0]")
    bit1 = released.register("u_regs.ctrl_rdata[1]")
    inverter, _ = released.driver[released.net(bit0, "D")]
    if not base_name(released.master(inverter)).startswith("INV"):
        raise PatchError(f"ID bit 0: {inverter} is {released.master(inverter)}, not an inverter")
    sum_gate, _ = released.driver[released.net(inverter, "A")]
    if not base_name(released.master(sum_gate)).startswith("AO32"):
        raise PatchError(f"ID bit 0: {sum_gate} is {released.master(sum_gate)}, not AO32")
    gate1, _ = released.driver[released.net(bit1, "D")]
    if not base_name(released.master(gate1)).startswith("AOI21"):
        raise PatchError(f"ID bit 1: {gate1} is {released.master(gate1)}, not AOI21")
    gated = PREFIX + "id_version_bit1"
    registers = ["u_regs.ctrl_rdata[0]", "u_regs.ctrl_rdata[1]"]
    terms = ["A1", "A2", "A3"]
    for term in terms:
        id_term = released.net(sum_gate, term)
        for other in terms:
            if other == term or released.net(sum_gate, other) == id_term:
                continue
            for target in ("A2", "A1"):
                overrides = {sum_gate: {term: released.net(sum_gate, other)}, gate1: {target: gated}}
                extra = {gated: ("AND2x2_ASAP7_75t_L", {"A": released.net(gate1, target), "B": id_term})}
                if same_function(released, patched, functions, registers, overrides, extra):
                    reconnect = [(sum_gate, term, released.net(sum_gate, other)), (gate1, target, gated)]
                    cells = [(PREFIX + "id_version_bit1_gate", "AND2x2_ASAP7_75t_L", "gate",
                              {"A": released.net(gate1, target), "B": id_term, "Y": gated})]
                    return cells, [gated], reconnect
    raise PatchError("no edit of the ID read data gives the patched netlist's function")


# PATCH
def derive(released, patched, functions):
    new_flops, lost_flops = new_logic(released, patched)
    if lost_flops:
        raise PatchError(f"registers of the released netlist missing from the patched one: {lost_flops[:4]}")
    gates, leaves, outputs = cone(patched, new_flops)
    mapping = leaf_nets(released, patched, leaves)
    buffers = port_buffers(released, outputs)

    def mapped(net):
        if net in mapping:
            return mapping[net]
        return PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")

    cells = []
    new_nets = set()
    for flop in new_flops:
        master = patched.master(flop)
        scan_master = SCAN_FLOPS.get(base_name(master))
        if scan_master is None:
            raise PatchError(f"{flop}: {master} has no scan flip-flop")
        connections = {pin: mapped(net) for pin, net in patched.cells[flop][1].items() if pin != "CLK"}
        cells.append((flop, master.replace(base_name(master), scan_master), "flop", connections))
    for gate in gates:
        connections = {pin: mapped(net) for pin, net in patched.cells[gate][1].items()}
        cells.append((PREFIX + gate.strip("_"), patched.master(gate), "gate", connections))
    for _, _, _, connections in cells:
        new_nets.update(net for net in connections.values() if net not in mapping.values())
    reconnect = [(buffer, "A", mapped(port)) for port, (buffer, _) in buffers.items()]
    id_cells, id_nets, id_reconnect = id_version(released, patched, functions)
    return {
        "flops": new_flops,
        "cells": cells + id_cells,
        "nets": sorted(new_nets) + id_nets,
        "reconnect": reconnect + id_reconnect,
        "leaves": leaves,
        "outputs": outputs,
        "buffers": buffers,
    }


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise PatchError(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def write_patch(patch, path):
    with open(path, "w") as stream:
        stream.write("set eco_nets {\n")
        for net in patch["nets"]:
            stream.write(f"  {tcl_word(db_name(net))}\n")
        stream.write("}\n\nset eco_cells {\n")
        for name, master, kind, connections in patch["cells"]:
            pins = " ".join(f"{pin} {tcl_word(db_name(net))}" for pin, net in sorted(connections.items()))
            stream.write(f"  {{{tcl_word(db_name(name))} {master} {kind} {{{pins}}}}}\n")
        stream.write("}\n\nset eco_reconnect {\n")
        for instance, pin, net in patch["reconnect"]:
            stream.write(f"  {{{tcl_word(db_name(instance))} {pin} {tcl_word(db_name(net))}}}\n")
        stream.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="netlist of the released final layout")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--out", required=True, help="the patch, as Tcl lists")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files of the cells, space separated")
    args = parser.parse_args()
    try:
        released = Netlist(args.released)
        patched = Netlist(args.patched)
        patch = derive(released, patched, read_functions(args.libs.split()))
    except PatchError as error:
        print(f"ECO PATCH FAIL: {error}")
        return 1
    write_patch(patch, args.out)
    flops = sum(1 for cell in patch["cells"] if cell[2] == "flop")
    gates = len(patch["cells"]) - flops
    lines = [
        f"new registers {flops}: {', '.join(patch['flops'])}",
        f"new gates {gates}",
        f"new nets {len(patch['nets'])}",
        f"reconnected pins {len(patch['reconnect'])}: "
        + ", ".join(f"{instance}/{pin} to {net}" for instance, pin, net in patch["reconnect"]),
        f"outputs {', '.join(patch['outputs'])}",
        f"port buffers taken over {len(patch['buffers'])}",
        "existing registers read: " + ", ".join(name for kind, name in patch["leaves"] if kind == "register"),
        "ports read: " + (", ".join(name for kind, name in patch["leaves"] if kind == "port") or "none"),
    ]
    open(args.summary, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("ECO PATCH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
