#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

from eco_cones import Design, read_liberty, is_register


# AFFINE FUNCTIONS
# A cell output that is affine over GF(2) is c ^ (xor of some inputs). Each is found from the cell's truth
# table, so a cell of any other kind stops the proof.
def affine_form(function, inputs):
    values = {}
    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values[bits] = eval(function, {}, dict(zip(inputs, bits))) & 1
    constant = values[tuple(0 for _ in inputs)]
    used = []
    for index, name in enumerate(inputs):
        unit = tuple(1 if position == index else 0 for position in range(len(inputs)))
        if values[unit] ^ constant:
            used.append(name)
    for bits, value in values.items():
        expected = constant
        for index, name in enumerate(inputs):
            if bits[index] and name in used:
                expected ^= 1
        if expected != value:
            return None
    return constant, used


class Netlist(Design):
    def __init__(self, path, liberty):
        super().__init__(path, liberty)
        self.forms = {}

    # The affine form of a net over register outputs and input ports: (constant, frozenset of leaves), or
    # None where the cone holds a cell that is not affine.
    def form(self, net):
        net = self.resolve(net)
        if net in self.forms:
            return self.forms[net]
        if re.fullmatch(r"\d+'[hb][01]", net):
            result = (int(net[-1]), frozenset())
        elif net not in self.driver:
            result = (0, frozenset([f"port {net}"])) if self.ports.get(net) == "input" else None
        else:
            name, pin = self.driver[net]
            master, pins, key = self.cells[name]
            if is_register(master):
                result = (0, frozenset([f"register {key} {pin}"]))
            else:
                inputs = sorted(p for p in pins if p not in self.outputs[master])
                function = self.functions.get((master, pin))
                cell_form = affine_form(function, inputs) if function is not None else None
                result = None
                if cell_form is not None:
                    constant, used = cell_form
                    leaves = frozenset()
                    for input_pin in used:
                        sub = self.form(pins[input_pin])
                        if sub is None:
                            break
                        constant ^= sub[0]
                        leaves = leaves ^ sub[1]
                    else:
                        result = (constant, leaves)
        self.forms[net] = result
        return result

    def data_net(self, register):
        name = self.registers().get(register)
        if name is None:
            sys.exit(f"register {register} is not in the netlist")
        master, pins, key = self.cells[name]
        if "D" not in pins:
            sys.exit(f"register {register} ({master}) has no D pin")
        return pins["D"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="sign-off's points.txt of its equiv check")
    parser.add_argument("--final", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    undecided = []
    for line in Path(args.points).read_text().splitlines():
        match = re.fullmatch(r"undecided registers (\S+)", line.strip())
        if match:
            undecided.append(match.group(1))
        elif line.strip():
            sys.exit(f"EQUIV PARITY FAIL: a line of {args.points} that is not an undecided register: {line}")
    if not undecided:
        sys.exit(f"EQUIV PARITY FAIL: no undecided register in {args.points}")

    liberty = read_liberty(args.liberty)
    final = Netlist(args.final, liberty)
    synth = Netlist(args.synth, liberty)
    failures = []
    for register in undecided:
        final_form = final.form(final.data_net(register))
        synth_form = synth.form(synth.data_net(register))
        if final_form is None or synth_form is None:
            failures.append(f"{register}: a cell of its cone is not affine, so parity cannot decide it")
        elif final_form != synth_form:
            failures.append(f"{register}: the final netlist's parity of {len(final_form[1])} leaves differs from the "
                            f"synthesized one's of {len(synth_form[1])}")
        else:
            print(f"{register}: equal, the xor of {len(final_form[1])} register outputs and ports, constant {final_form[0]}")
    if failures:
        print("\n".join(failures))
        sys.exit(f"EQUIV PARITY FAIL: {len(failures)} of {len(undecided)} undecided registers not proved")
    print(f"EQUIV PARITY PASS: {len(undecided)} of {len(undecided)} undecided registers proved equal by their affine forms")


if __name__ == "__main__":
    main()
