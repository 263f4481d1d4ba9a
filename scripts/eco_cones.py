#!/usr/bin/env python3
"""Functional patch of a routed level from two synthesized netlists."""

import argparse
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
TOKEN = re.compile(r"\[\d+:\d+\]|\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*|\d+'[bhd][0-9a-fA-F]+|[(){},;.]")


def lef_directions(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Netlist:
    """A flat gate-level netlist: instances, their pins and the ports."""

    def __init__(self, path, directions):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_pins = defaultdict(set)
        self.read(path)
        for name, master in self.cells.items():
            pins = directions.get(master)
            if pins is None:
                raise SystemExit(f"eco_cones: no LEF view of {master} ({name})")
            for pin, net in self.pins[name].items():
                if net is None:
                    continue
                direction = pins.get(pin, pins.get(base_pin(pin)))
                if direction is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.output_pins[name].add(pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)

    def read(self, path):
        with open(path) as netlist:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        widths = {}
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("input", "output", "wire"):
                end = tokens.index(";", position)
                declaration = tokens[position + 1:end]
                bits = None
                names = [word for word in declaration if word != ","]
                if names and re.fullmatch(r"\[\d+:\d+\]", names[0] or ""):
                    bits = names.pop(0)
                for name in names:
                    members = [name]
                    if bits:
                        high, low = map(int, bits[1:-1].split(":"))
                        members = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                        widths[name] = (high, low)
                    if token == "input":
                        self.inputs.update(members)
                    elif token == "output":
                        self.outputs.update(members)
                position = end + 1
            elif token in ("module",):
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                position += 1
            elif token == ";":
                position += 1
            elif token.startswith("[") and re.fullmatch(r"\[\d+:\d+\]", token):
                position += 1
            else:
                master = token
                name = tokens[position + 1]
                position += 3
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    depth = 0
                    while True:
                        word = tokens[position]
                        if word == "(":
                            depth += 1
                        elif word == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        elif word not in ("{", "}", ","):
                            nets.append(self.bit_names(word, widths))
                        position += 1
                    position += 1
                    flat = [bit for group in nets for bit in group]
                    if len(flat) == 1:
                        connections[pin] = flat[0]
                    elif not flat:
                        connections[pin] = None
                    else:
                        for index, bit in enumerate(reversed(flat)):
                            connections[f"{pin}[{index}]"] = bit
                position += 2
                self.cells[self.clean(name)] = master
                self.pins[self.clean(name)] = connections

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def bit_names(self, word, widths):
        word = self.clean(word)
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", word):
            raise SystemExit(f"eco_cones: constant {word} in a connection; expected tie cells")
        if word in widths:
            high, low = widths[word]
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return [word]

    def is_anchor(self, name):
        return name == "" or SEQUENTIAL.match(self.cells[name]) or not self.cells[name][0].isupper() \
            or "ASAP7" not in self.cells[name]

    def inputs_of(self, name):
        outputs = self.output_pins[name]
        return sorted((pin, net) for pin, net in self.pins[name].items() if net is not None and pin not in outputs)

    def endpoints(self):
        """Inputs of registers, clock gates and macros, and the output ports."""
        points = {}
        for name, master in self.cells.items():
            if self.is_anchor(name):
                for pin, net in self.pins[name].items():
                    if net is not None and (name, pin) in self.loads.get(net, []):
                        points[(name, pin)] = net
        for port in self.outputs:
            points[("", port)] = port
        return points


def function_name(master):
    return re.sub(r"x(p\d+|\d+)_ASAP7_75t_[A-Z]+$", "", master)


class Signatures:
    """Value of each net over random values of the anchors (registers, macros, ports)."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}

    def anchor_value(self, key):
        # Eight blocks of values, with ones at 1/2, 1/2, 1/4, 3/4, 1/8, 7/8, 1/32 and 31/32, so that
        # long carry and compare chains are driven to both ends as well
        seed = hashlib.sha256(repr(key).encode()).digest()
        draw = random.Random(seed)
        block = self.width // 8
        value = 0
        for index, (count, both) in enumerate([(1, True), (1, True), (2, True), (2, False), (3, True),
                                               (3, False), (5, True), (5, False)]):
            words = [draw.getrandbits(block) for _ in range(count)]
            part = words[0]
            for word in words[1:]:
                part = part & word if both else part | word
            value |= part << (index * block)
        return value

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        visiting = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = 0
                continue
            name, pin = driver
            if self.netlist.is_anchor(name):
                self.memo[current] = self.anchor_value((name, pin))
                continue
            inputs = self.netlist.inputs_of(name)
            if expanded:
                visiting.discard(current)
                master = self.netlist.cells[name]
                if master not in self.functions or pin not in self.functions[master]:
                    raise SystemExit(f"eco_cones: no function of {master}/{pin}")
                values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs}
                self.memo[current] = self.functions[master][pin](values) & self.mask
                continue
            if current in visiting:
                raise SystemExit(f"eco_cones: combinational loop through {name}")
            visiting.add(current)
            stack.append((current, True))
            for _, input_net in inputs:
                if input_net not in self.memo:
                    if input_net in visiting:
                        raise SystemExit(f"eco_cones: combinational loop through {name}")
                    stack.append((input_net, False))
        return self.memo[net]


def liberty_functions(paths):
    """Output functions of the combinational cells, as Python callables on integer bit vectors."""
    cells = {}
    for path in paths:
        cell_models.read_cells(path, cells)
    functions = {}
    for name, cell in cells.items():
        if cell["ff"] or cell["latch"] or cell["statetable"]:
            continue
        outputs = {}
        for pin_name, pin in cell["pins"].items():
            if pin["direction"] == "output" and pin["function"]:
                expression = cell_models.translate(pin["function"])
                expression = expression.replace("1'b0", "0").replace("1'b1", "(-1)")
                expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
                outputs[pin_name] = eval(f"lambda v: {expression}")
        functions[name] = outputs
    return functions



def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist synthesized from the RTL of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--width", type=int, default=16384, help="random values of each anchor")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    functions = liberty_functions(args.liberty)
    old_signatures = Signatures(old, functions, args.width)
    new_signatures = Signatures(new, functions, args.width)

    old_points = old.endpoints()
    new_points = new.endpoints()
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        for name, pin in only_old:
            print(f"eco_cones: endpoint {name}/{pin} only in the old netlist", file=sys.stderr)
        for name, pin in only_new:
            print(f"eco_cones: endpoint {name}/{pin} only in the new netlist", file=sys.stderr)
        raise SystemExit("eco_cones: the registers, macros or ports differ; this patch keeps them")

    changed = sorted(point for point in new_points
                     if new_signatures.of(new_points[point]) != old_signatures.of(old_points[point]))

    # Nets of the routed layout that stand for an anchor of the new netlist
    def anchor_net(name, pin):
        if name == "":
            return pin
        if name not in routed.pins:
            raise SystemExit(f"eco_cones: anchor {name} is not in the routed layout")
        net = routed.pins[name].get(pin)
        if net is None:
            raise SystemExit(f"eco_cones: anchor pin {name}/{pin} is open in the routed layout")
        return net

    cells = {}
    nets = {}

    def place_net(net):
        """The routed net that carries new net NET, copying its gates as needed."""
        if net in nets:
            return nets[net]
        name, pin = new.driver[net]
        if new.is_anchor(name):
            nets[net] = anchor_net(name, pin)
        else:
            # A cell with two outputs (a full adder) is copied once, with each output that the cones use
            nets[net] = args.prefix + net.replace("[", "_").replace("]", "_").strip("_")
            cell = args.prefix + name.strip("_")
            if cell in cells:
                cells[cell][1][pin] = nets[net]
            else:
                connections = {pin: nets[net]}
                cells[cell] = (new.cells[name], connections)
                for input_pin, input_net in new.inputs_of(name):
                    connections[input_pin] = place_net(input_net)
        return nets[net]

    endpoint_nets = []
    for name, pin in changed:
        endpoint_nets.append((name, pin, place_net(new_points[(name, pin)])))

    with open(args.output, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from\n")
        out.write(f"#   {args.old}\n#   {args.new}\n#   {args.routed}\n")
        out.write(f"# {len(changed)} endpoints changed, {len(cells)} cells new\n")
        out.write("set eco_endpoints {\n")
        for name, pin, net in endpoint_nets:
            out.write(f"  {{{tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell, (master, connections) in sorted(cells.items()):
            pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{tcl_word(cell)} {master} {{{pins}}}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(cells)} cells new")
    by_register = defaultdict(int)
    for name, pin in changed:
        by_register[re.sub(r"\[\d+\].*", "", name)] += 1
    for register, count in sorted(by_register.items()):
        print(f"  {count:5d}  {register or 'output ports'}")


if __name__ == "__main__":
    main()
