#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

REGISTER_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
PARITY_PREFIXES = ("XOR", "XNOR")
PARITY_TREE_PREFIXES = PARITY_PREFIXES + ("INV", "BUF")
DATA_PINS = {"D", "ENA", "SE"}
MASK = (1 << 2048) - 1


# LIBERTY PIN DIRECTIONS
# Each cell's output pins, and the Boolean function of each output of a combinational cell.
def read_liberty(liberty_files):
    outputs = {}
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
                match = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if cell and pin and match:
                    functions[(cell, pin)] = python_function(match.group(1))
    if not outputs:
        sys.exit("no cells read from the Liberty files")
    return outputs, functions


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()~&|^]", text):
        sys.exit(f"Liberty function not understood: {text}")
    return compile(text, text, "eval")


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S)
    if not module:
        sys.exit(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {}
    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", body):
        aliases[net_name(left)] = net_name(right)
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", flags=re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, flags=re.S):
            if net:
                pins[pin] = net_name(net)
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"no cells in {path}")
    return ports, aliases, cells


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].split()[0] if " " not in text[1:].strip() else text[1:].strip()
    return text.replace(" ", "")


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


# CONES
class Design:
    def __init__(self, path, liberty, renames=None):
        outputs, self.functions = liberty
        self.ports, self.aliases, cells = read_netlist(path)
        renames = renames or {}
        self.cells = {}
        for name, (master, pins) in cells.items():
            key = register_name(name)
            key = renames.get(key, key) if is_register(master) else name
            self.cells[name] = (master, pins, key)
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins, key) in self.cells.items():
            if master not in outputs:
                sys.exit(f"cell {master} of {name} is not in the Liberty files")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[self.resolve(net)] = (name, pin)
        self.memo = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def leaf(self, net):
        net = self.resolve(net)
        if re.fullmatch(r"\d+'[hbd][0-9a-fA-FxXzZ]+", net):
            return f"constant {net}"
        driver = self.driver.get(net)
        if driver is None:
            if self.ports.get(net) == "input":
                return f"port {net}"
            return f"undriven {net}"
        name, pin = driver
        master, pins, key = self.cells[name]
        if is_register(master):
            return f"register {key} {pin}"
        return None

    # Synthesis sizes and buffers each run differently, so cones are compared by function: every leaf
    # (register output, input port, constant) gets the same random word in both netlists.
    def signature(self, net):
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            if leaf.startswith("constant"):
                result = MASK if leaf.endswith("1") and "'h0" not in leaf and "'b0" not in leaf else 0
            else:
                result = int.from_bytes(hashlib.sha512(leaf.encode()).digest() * 4, "big") & MASK
        else:
            name, pin = self.driver[net]
            master, pins, key = self.cells[name]
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f"no function for {master} pin {pin}")
            values = {p: self.signature(n) for p, n in pins.items() if p not in self.outputs[master]}
            result = eval(function, {}, values) & MASK
        self.memo[net] = result
        return result

    def cone(self, net, found):
        net = self.resolve(net)
        if self.leaf(net) is not None:
            return
        name, pin = self.driver[net]
        if name in found:
            return
        found.add(name)
        master, pins, key = self.cells[name]
        for p, n in pins.items():
            if p not in self.outputs[master]:
                self.cone(n, found)

    def internal_functions(self):
        return {complement_free(self.signature(net)) for net in self.driver if self.leaf(net) is None}

    def registers(self):
        return {key: name for name, (master, pins, key) in self.cells.items() if is_register(master)}

    def endpoints(self):
        found = {}
        for name, (master, pins, key) in self.cells.items():
            if is_register(master):
                for pin, net in pins.items():
                    if pin in DATA_PINS:
                        found[(key, pin)] = net
        for port, kind in self.ports.items():
            if kind == "output":
                found[(f"port {port}", "")] = port
        return found


def complement_free(signature):
    return min(signature, signature ^ MASK)


# RESTRUCTURED PARITY TREES
# An unchanged register input whose patched cone holds only XOR, XNOR, inverter and buffer cells, and has
# an XOR or XNOR output whose function (or its complement) no net of the released netlist carries. The
# equivalence check finds no internal point to match in such a tree, so its cone is taken from the patched
# netlist like a changed one.
def restructured_parity(design, net, released_functions):
    gates = set()
    design.cone(net, gates)
    masters = [design.cells[name][0] for name in gates]
    if not any(master.startswith(PARITY_PREFIXES) for master in masters):
        return None
    if not all(master.startswith(PARITY_TREE_PREFIXES) for master in masters):
        return None
    unmatched = 0
    for name in gates:
        master, pins, _ = design.cells[name]
        if not master.startswith(PARITY_PREFIXES):
            continue
        for pin, output in pins.items():
            if pin in design.outputs[master] and complement_free(design.signature(output)) not in released_functions:
                unmatched += 1
    return (len(gates), unmatched) if unmatched else None


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--renames", required=True, help="JSON object: released register name to patched name")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    outputs = liberty[0]
    renames = json.loads(Path(args.renames).read_text())
    released = Design(args.released, liberty, renames)
    patched = Design(args.patched, liberty)

    released_registers = released.registers()
    patched_registers = patched.registers()
    missing = [old for old in renames.values() if old not in released_registers]
    if missing:
        sys.exit(f"renamed registers not in the released netlist: {missing}")
    added = sorted(set(patched_registers) - set(released_registers))
    removed = sorted(set(released_registers) - set(patched_registers))
    released_ends = released.endpoints()
    changed = []
    for end, net in sorted(patched.endpoints().items()):
        before = released_ends.get(end)
        if before is None or released.signature(before) != patched.signature(net):
            changed.append((end, net))
    if removed:
        sys.exit(f"registers removed by the patch, which this stage does not handle: {removed}")
    released_functions = released.internal_functions()
    restructured = []
    for end, net in sorted(patched.endpoints().items()):
        if end in released_ends and end[0] in patched_registers and (end, net) not in changed:
            found = restructured_parity(patched, net, released_functions)
            if found:
                restructured.append((end, net, *found))

    gates = set()
    for end, net in changed:
        patched.cone(net, gates)
    for end, net, size, unmatched in restructured:
        patched.cone(net, gates)

    # EDIT SCRIPT
    lines = [f"set eco_prefix {args.prefix}"]
    # every kept register takes its name in the patched netlist, which can differ in the flop's kind
    for key in sorted(renames):
        lines.append(f"eco_rename_register {tcl_name(key)} {tcl_name(patched_registers[renames[key]])}")
    for key, name in sorted(released_registers.items()):
        if key in patched_registers and key not in renames.values() and patched_registers[key] != name:
            lines.append(f"eco_rename_register {tcl_name(name)} {tcl_name(patched_registers[key])}")
    for key in added:
        name = patched_registers[key]
        master, pins, _ = patched.cells[name]
        twin = re.sub(r"\[(\d+)\]$", "[0]", key)
        if twin not in patched_registers or twin == key:
            sys.exit(f"new register {key} has no twin at bit 0")
        lines.append(f"eco_add_register {tcl_name(name)} {master} {tcl_name(patched_registers[twin])}")
    nets = {}
    for name in sorted(gates):
        master, pins, _ = patched.cells[name]
        lines.append(f"eco_add_gate {tcl_name(name)} {master}")
    # connections: gate inputs to leaves or new nets, gate outputs to new nets, endpoints to cone outputs
    def endpoint_net(net):
        net = patched.resolve(net)
        leaf = patched.leaf(net)
        if leaf is None:
            return ("new", net)
        kind, *rest = leaf.split(" ")
        if kind == "register":
            return ("register", patched_registers[rest[0]], rest[1])
        if kind == "port":
            return ("port", rest[0])
        if kind == "constant":
            return ("constant", rest[0])
        sys.exit(f"cone leaf {leaf} cannot be connected")
    def connect(instance, pin, net):
        target = endpoint_net(net)
        if target[0] == "new":
            lines.append(f"eco_connect_new {tcl_name(instance)} {pin} {tcl_name(target[1])}")
        elif target[0] == "register":
            lines.append(f"eco_connect_register {tcl_name(instance)} {pin} {tcl_name(target[1])} {target[2]}")
        elif target[0] == "port":
            lines.append(f"eco_connect_port {tcl_name(instance)} {pin} {tcl_name(target[1])}")
        else:
            lines.append(f"eco_connect_constant {tcl_name(instance)} {pin} {target[1]}")
    # new registers drive new nets, which the cones then read
    for key in added:
        name = patched_registers[key]
        master, pins, _ = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                lines.append(f"eco_connect_new {tcl_name(name)} {pin} {tcl_name(patched.resolve(net))}")
    for name in sorted(gates):
        master, pins, _ = patched.cells[name]
        for pin, net in sorted(pins.items()):
            connect(name, pin, net)
    for key in added:
        name = patched_registers[key]
        master, pins, _ = patched.cells[name]
        for pin, net in sorted(pins.items()):
            if pin in DATA_PINS:
                connect(name, pin, net)
    for (key, pin), net in changed:
        if key.startswith("port "):
            lines.append(f"eco_drive_port {tcl_name(key[5:])} {tcl_name(patched.resolve(net))}")
        elif key not in added:
            connect(patched_registers[key], pin, net)
    for (key, pin), net, size, unmatched in restructured:
        connect(patched_registers[key], pin, net)
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    report = {
        "changed_endpoints": [f"{key} {pin}".strip() for (key, pin), net in changed],
        "restructured_parity_endpoints": {f"{key} {pin}": {"gates": size, "unmatched_xor_outputs": unmatched}
                                          for (key, pin), net, size, unmatched in restructured},
        "added_registers": added,
        "renamed_registers": renames,
        "gates": len(gates),
        "gate_masters": sorted(patched.cells[name][0] for name in gates),
    }
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"{len(changed)} changed endpoints, {len(restructured)} restructured parity trees, {len(added)} new registers, "
          f"{len(gates)} gates in their cones")


if __name__ == "__main__":
    main()
