#!/usr/bin/env python3
# Access shares of the SRAM wrappers and load shares of the register banks, from a VCD of a testbench run

import argparse
import collections
import os
import re
import sys
import time

DEFAULT_SCOPES = {
    "hqs_slice": ["hqs_tb.dut.u_slice0", "hqs_tb.dut.u_slice1", "hqs_tb.dut.u_slice2", "hqs_tb.dut.u_slice3"],
    "hqs_mcast": ["hqs_tb.dut.u_mcast"],
    "hqs_top": ["hqs_tb.dut"],
}
SHARE_LIMITS = (0.10, 0.25, 0.50)
ONES = str.maketrans("01xXzZ", "010011")
UNKNOWN = str.maketrans("01xXzZ", "001111")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# Command line

def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock-cycle shares of SRAM accesses and register loads in a VCD.")
    parser.add_argument("vcd")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH", required=True,
                        help="synthesized netlist of one level")
    parser.add_argument("--scope", action="append", default=[], metavar="LEVEL=SCOPE[,SCOPE...]",
                        help="VCD scopes of the instances of a level")
    parser.add_argument("--sources", metavar="FILELIST", help="RTL file list, to name the module of each scope")
    parser.add_argument("--clock", default="hqs_tb.dut.clk")
    parser.add_argument("--ring-clock", default="hqs_tb.dut.ring_clk")
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--sram", required=True, metavar="TSV")
    parser.add_argument("--banks", required=True, metavar="TSV")
    parser.add_argument("--unmapped-limit", type=float, default=2.0, metavar="PERCENT")
    parser.add_argument("--largest", type=int, default=20)
    return parser.parse_args()


def split_assignment(text, option):
    if "=" not in text:
        fail(f"{option} {text}: expected LEVEL=VALUE")
    level, value = text.split("=", 1)
    if not level or not value:
        fail(f"{option} {text}: expected LEVEL=VALUE")
    return level, value


# Netlist

def classify_flop(kind):
    if kind == "DFF_P":
        return "plain"
    if re.fullmatch(r"DFFE_P[PN]", kind):
        return "enable"
    if re.fullmatch(r"SDFF_P[PN][01]", kind):
        return "sync_reset"
    if re.fullmatch(r"SDFFC?E_P[PN][01][PN]", kind):
        return "sync_reset_enable"
    return None


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.M)
    if len(modules) != 1:
        fail(f"netlist {path}: expected one flat module, found {len(modules)}")

    # Cell instances and their pins
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
    pin_pattern = re.compile(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)")
    cells = []
    drivers = {}
    for match in instance_pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "assign"):
            continue
        pins = dict(pin_pattern.findall(body))
        name = name[1:] if name.startswith("\\") else name
        cells.append((cell, name, pins))
        for pin in ("GCLK", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins)

    # Clock root of a net, through clock gates and buffers
    def clock_root(net):
        gated = False
        for _ in range(32):
            if net not in drivers:
                return net, gated
            cell, name, pins = drivers[net]
            if "ICG" in cell and "GCLK" in pins:
                gated = True
                net = pins.get("CLK")
            elif "BUF" in cell:
                net = pins.get("A")
            else:
                fail(f"netlist {path}: clock net {net} is driven by {cell} {name}, which is not a gate or buffer")
        fail(f"netlist {path}: clock net {net} loops")

    flops = []
    for cell, name, pins in cells:
        sequential = re.match(r"(ASYNC_)?(S?DFF|SDF|DHL|DLL)", cell) is not None
        marker = name.rfind("$_")
        if not sequential:
            if marker >= 0 and name.endswith("_"):
                fail(f"netlist {path}: {name} names a flop but is a {cell}")
            continue
        if "CLK" not in pins:
            fail(f"netlist {path}: flop {name} ({cell}) has no CLK pin")
        root, gated = clock_root(pins["CLK"])
        if marker < 0 or not name.endswith("_"):
            flops.append({"name": name, "register": None, "kind": None, "clock": root, "gated": gated})
            continue
        register = name[:marker]
        kind = classify_flop(name[marker + 2:-1])
        if kind is None:
            fail(f"netlist {path}: flop {name} has type {name[marker:]}, which this script does not handle")
        flops.append({"name": name, "register": register, "kind": kind, "clock": root, "gated": gated})
    if not flops:
        fail(f"netlist {path}: no flops found")
    return modules[0], flops


def split_register(register):
    # Scope part, signal name and the trailing indices
    match = re.fullmatch(r"(?:(.*)\.)?([A-Za-z_][\w$]*)((?:\[\d+\])*)", register)
    if not match:
        return None
    scope, base, indices = match.groups()
    return scope or "", base, tuple(int(index) for index in re.findall(r"\d+", indices))


# RTL hierarchy

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_hierarchy(file_list):
    if not os.path.isfile(file_list):
        fail(f"file list {file_list} not found")
    base = os.path.dirname(os.path.abspath(file_list))
    texts = []
    for line in open(file_list):
        entry = line.split("//")[0].strip()
        if not entry or entry.startswith(("+", "-")):
            continue
        path = entry if os.path.isabs(entry) else os.path.join(base, entry)
        if not os.path.isfile(path):
            fail(f"file list {file_list}: {entry} not found")
        texts.append(strip_comments(open(path, errors="replace").read()))
    bodies = []
    for text in texts:
        bodies += re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S)
    defined = {name for name, _ in bodies}
    parameters = r"(?:#\s*\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\))?"
    instance_pattern = re.compile(r"\b(\w+)\s*" + parameters + r"\s*(\w+)\s*(?:\[[^\]]*\])?\s*\(")
    children = {}
    for name, body in bodies:
        table = children.setdefault(name, {})
        for kind, instance in instance_pattern.findall(body):
            if kind in defined:
                table[instance] = kind
    return children


def module_of(children, root_module, relative_scope):
    if children is None:
        return relative_scope or "."
    # Scopes that are not instances are generate blocks of the same module
    module = root_module
    for part in relative_scope.split(".") if relative_scope else []:
        table = children.get(module, {})
        name = re.sub(r"\[\d+\]$", "", part)
        if name in table:
            module = table[name]
    return module


# VCD header

def normalize_scope(name):
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\((\d+)\)", r"[\1]", name)


def read_header(handle, path):
    tokens = []
    lines = 0
    for line in handle:
        lines += 1
        tokens += line.split()
        if "$enddefinitions" in line:
            break
    else:
        fail(f"VCD {path}: no $enddefinitions, the header is incomplete")
    scopes = collections.defaultdict(dict)
    widths = {}
    stack = []
    timescale_ps = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "$enddefinitions":
            break
        try:
            end = tokens.index("$end", position)
        except ValueError:
            fail(f"VCD {path}: header item {token} has no $end")
        body = tokens[position + 1:end]
        if token == "$scope":
            stack.append(normalize_scope(body[-1]))
            scopes[".".join(stack)]
        elif token == "$upscope":
            if not stack:
                fail(f"VCD {path}: $upscope without a scope")
            stack.pop()
        elif token == "$var":
            kind, width, ident = body[0], int(body[1]), body[2]
            # A range stands apart from the name or ends it with a colon, and an index
            # joined to the name is an array element or a bit split from its bus
            reference = body[3:]
            if len(reference) == 1:
                match = re.fullmatch(r"\\?(\S+?)(?:\[(-?\d+):(-?\d+)\])?", reference[0])
            elif len(reference) == 2:
                match = re.fullmatch(r"\\?(\S+) \[(-?\d+)(?::(-?\d+))?\]", " ".join(reference))
            else:
                match = None
            if not match:
                fail(f"VCD {path}: cannot read $var {' '.join(body)}")
            name, msb, lsb = match.groups()
            if msb is None:
                msb, lsb = width - 1, 0
            elif lsb is None:
                lsb = msb
            msb, lsb = int(msb), int(lsb)
            if abs(msb - lsb) + 1 != width and kind not in ("real", "parameter", "event"):
                fail(f"VCD {path}: $var {' '.join(body)} has a range that does not match its width")
            scopes[".".join(stack)][name] = (ident, width, msb, lsb)
            widths[ident] = width
        elif token == "$timescale":
            match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(body))
            if not match:
                fail(f"VCD {path}: cannot read $timescale {' '.join(body)}")
            factor = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            timescale_ps = int(match.group(1)) * factor
        position = end + 1
    if timescale_ps is None:
        fail(f"VCD {path}: no $timescale")
    return scopes, widths, timescale_ps, lines


def find_var(scopes, path):
    scope, _, name = path.rpartition(".")
    entry = scopes.get(scope, {}).get(name)
    if entry is None:
        fail(f"VCD has no signal {path}")
    return entry


# Mapping of netlist registers to VCD signals

def map_bit(variables, base, indices):
    # Leading indices may be unpacked array elements, dumped as signals of their own
    for count in range(len(indices) + 1):
        name = base + "".join(f"[{index}]" for index in indices[:count])
        entry = variables.get(name)
        if entry is None:
            continue
        ident, width, msb, lsb = entry
        rest = indices[count:]
        if not rest and width == 1:
            return ident, 0
        if len(rest) == 1 and min(msb, lsb) <= rest[0] <= max(msb, lsb):
            return ident, abs(rest[0] - lsb)
    return None


class Bank:
    def __init__(self, level, instance, relative_scope, name, module, clock):
        self.level = level
        self.instance = instance
        self.relative_scope = relative_scope
        self.name = name
        self.module = module
        self.clock = clock
        self.kinds = collections.Counter()
        self.width = 0
        self.gated = 0
        self.masks = {}
        self.mapped = 0
        self.loads = 0
        self.toggles = 0
        self.edges = 0

    @property
    def register(self):
        return f"{self.relative_scope}.{self.name}" if self.relative_scope else self.name

    def load_share(self):
        return self.loads / self.edges if self.edges else None

    def toggle_share(self):
        return self.toggles / (self.edges * self.mapped) if self.edges and self.mapped else None


def build_banks(levels, scopes, children, clock_names):
    banks = []
    unmapped = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
    for level, (netlist, root_module, flops, instances) in levels.items():
        for instance in instances:
            if instance not in scopes:
                fail(f"VCD has no scope {instance} for level {level}")
            by_register = {}
            for flop in flops:
                clock = clock_names.get(flop["clock"])
                if clock is None:
                    fail(f"netlist {netlist}: flop {flop['name']} is clocked by {flop['clock']}, "
                         f"which is neither {' nor '.join(clock_names)}")
                parts = split_register(flop["register"]) if flop["register"] else None
                if parts is None:
                    # A flop without a register name still gets a row of its own
                    bank = Bank(level, instance, "", flop["name"], module_of(children, root_module, ""), clock)
                    bank.width = 1
                    bank.kinds[flop["kind"]] += 1
                    bank.gated = int(flop["gated"])
                    banks.append(bank)
                    unmapped[level][flop["name"]][instance] += 1
                    continue
                relative_scope, base, indices = parts
                key = (relative_scope, base)
                bank = by_register.get(key)
                if bank is None:
                    module = module_of(children, root_module, relative_scope)
                    bank = Bank(level, instance, relative_scope, base, module, clock)
                    by_register[key] = bank
                    banks.append(bank)
                if bank.clock != clock:
                    fail(f"netlist {netlist}: register {bank.register} has flops on both {bank.clock} and {clock}")
                bank.width += 1
                bank.kinds[flop["kind"]] += 1
                bank.gated += flop["gated"]
                scope = instance + ("." + relative_scope if relative_scope else "")
                target = map_bit(scopes.get(scope, {}), base, indices)
                if target is None:
                    unmapped[level][bank.register][instance] += 1
                    continue
                ident, position = target
                bank.masks[ident] = bank.masks.get(ident, 0) | (1 << position)
                bank.mapped += 1
    return banks, unmapped


# SRAM wrappers

def find_wrappers(scopes):
    wrappers = []
    for path, variables in scopes.items():
        if path + ".u_macro" not in scopes or "clk" not in variables:
            continue
        names = set(variables)
        if {"read_enable", "write_enable", "read_addr", "write_data"} <= names:
            module = f"hqs_sram_{1 << variables['read_addr'][1]}x{variables['write_data'][1]}_2p"
            ports = [("read", variables["read_enable"][0], None), ("write", variables["write_enable"][0], None)]
        elif {"enable", "write", "addr", "write_data"} <= names:
            module = f"hqs_sram_{1 << variables['addr'][1]}x{variables['write_data'][1]}"
            ports = [("rw", variables["enable"][0], variables["write"][0])]
        else:
            continue
        for port, enable, write in ports:
            wrappers.append({"instance": path, "module": module, "port": port, "clock": variables["clk"][0],
                             "enable": enable, "write": write, "edges": 0, "accessed": 0, "writes": 0})
    if not wrappers:
        fail("VCD has no SRAM wrapper scope (a scope with u_macro and clk, enable or read_enable)")
    return sorted(wrappers, key=lambda wrapper: (wrapper["instance"], wrapper["port"]))


# VCD values

def to_pair(raw, width):
    try:
        return int(raw, 2), 0
    except ValueError:
        pass
    if len(raw) < width and raw[0] in "xXzZ":
        raw = raw[0] * (width - len(raw)) + raw
    try:
        return int(raw.translate(ONES), 2), int(raw.translate(UNKNOWN), 2)
    except ValueError:
        fail(f"VCD value {raw} is not a binary value")


def scan_values(handle, path, header_lines, widths, tracked, clocks, watchers, wrappers, window):
    start_ps, stop_ps = window
    values = {ident: "x" for ident in tracked}
    step_before = {}
    dirty = {clock: set() for clock in clocks}
    domains_of = collections.defaultdict(list)
    for clock, table in watchers.items():
        for ident in table:
            domains_of[ident].append(clock)
    reference = {clock: {} for clock in clocks}
    edges = collections.Counter()
    wrappers_by_clock = collections.defaultdict(list)
    for wrapper in wrappers:
        wrappers_by_clock[wrapper["clock"]].append(wrapper)
    edge_clocks = set(clocks.values()) | set(wrappers_by_clock)
    now = None
    first_step = True
    last_line = ""
    line_number = header_lines

    def finish_step():
        nonlocal first_step
        if first_step:
            for clock, table in watchers.items():
                for ident in table:
                    reference[clock][ident] = to_pair(values[ident], widths[ident])
                dirty[clock].clear()
            first_step = False
        rose = {ident for ident in edge_clocks
                if ident in step_before and step_before[ident] != "1" and values[ident] == "1"}
        inside = start_ps <= now and (stop_ps is None or now < stop_ps)

        # Register loads
        for clock, clock_ident in clocks.items():
            if clock_ident not in rose:
                continue
            if inside:
                edges[clock] += 1
            loaded = set()
            table = watchers[clock]
            for ident in dirty[clock]:
                new = to_pair(values[ident], widths[ident])
                old = reference[clock][ident]
                reference[clock][ident] = new
                if new == old or not inside:
                    continue
                difference = (new[0] ^ old[0]) | (new[1] ^ old[1])
                for bank, mask in table[ident]:
                    changed = difference & mask
                    if changed:
                        loaded.add(bank)
                        bank.toggles += changed.bit_count()
            for bank in loaded:
                bank.loads += 1
            dirty[clock].clear()

        # SRAM accesses, sampled before the edge
        if inside:
            for clock_ident in rose:
                for wrapper in wrappers_by_clock.get(clock_ident, ()):
                    wrapper["edges"] += 1
                    if step_before.get(wrapper["enable"], values[wrapper["enable"]]) == "1":
                        wrapper["accessed"] += 1
                        write = wrapper["write"]
                        if write and step_before.get(write, values[write]) == "1":
                            wrapper["writes"] += 1
        step_before.clear()

    skipping = False
    for line in handle:
        line_number += 1
        last_line = line
        if not line.endswith("\n"):
            fail(f"VCD {path}: the last line (line {line_number}) is cut off, the file is truncated")
        first = line[:1]
        if skipping:
            if "$end" in line:
                skipping = False
            continue
        if first == "#":
            if now is not None:
                finish_step()
            try:
                now = int(line[1:])
            except ValueError:
                fail(f"VCD {path}: line {line_number} is not a time: {line.strip()}")
            continue
        if first in "01xXzZ" and first:
            ident = line[1:].strip()
            value = first
        elif first in "bB":
            fields = line[1:].split()
            if len(fields) != 2:
                fail(f"VCD {path}: line {line_number} is not a vector change: {line.strip()}")
            value, ident = fields
        elif first in "rR":
            fields = line[1:].split()
            if len(fields) != 2:
                fail(f"VCD {path}: line {line_number} is not a real change: {line.strip()}")
            ident = fields[1]
            value = None
        elif first == "$":
            keyword = line.split()[0]
            if keyword in ("$dumpoff", "$dumpon"):
                fail(f"VCD {path}: line {line_number}: {keyword} is not handled")
            if keyword == "$comment" and "$end" not in line:
                skipping = True
            continue
        elif not line.strip():
            continue
        else:
            fail(f"VCD {path}: cannot read line {line_number}: {line.strip()}")
        if ident not in widths:
            fail(f"VCD {path}: line {line_number} names an unknown signal {ident}")
        if ident in tracked and value is not None:
            if ident not in step_before:
                step_before[ident] = values[ident]
            values[ident] = value
            for clock in domains_of.get(ident, ()):
                dirty[clock].add(ident)

    # A run that stopped early ends without its final time
    if not last_line.startswith("#"):
        fail(f"VCD {path}: the file does not end with a time line, it looks truncated (last line {line_number})")
    if now is None:
        fail(f"VCD {path}: no value changes")
    finish_step()
    return edges, now


# Reports

def share_text(value):
    return "" if value is None else f"{value:.4f}"


def mean(items):
    return sum(items) / len(items) if items else None


def write_sram(path, wrappers):
    with open(path, "w") as handle:
        handle.write("instance\tmodule\tport\tedges\taccessed\tshare\twrites\twrite_share\n")
        for wrapper in wrappers:
            edges = wrapper["edges"]
            share = wrapper["accessed"] / edges if edges else None
            writes = wrapper["writes"] if wrapper["write"] else ""
            write_share = share_text(wrapper["writes"] / edges) if wrapper["write"] and edges else ""
            handle.write(f"{wrapper['instance']}\t{wrapper['module']}\t{wrapper['port']}\t{edges}\t"
                         f"{wrapper['accessed']}\t{share_text(share)}\t{writes}\t{write_share}\n")


def level_rows(banks, levels):
    # Instance rows, and a mean row per register where a level has several instances
    rows = []
    for level, (_, _, _, instances) in levels.items():
        level_banks = [bank for bank in banks if bank.level == level]
        for bank in level_banks:
            rows.append(("instance", bank, [bank]))
        if len(instances) > 1:
            groups = collections.defaultdict(list)
            for bank in level_banks:
                groups[bank.register].append(bank)
            for register, group in groups.items():
                rows.append(("mean", group[0], group))
    return rows


def row_shares(group):
    loads = [bank.load_share() for bank in group if bank.load_share() is not None and bank.mapped]
    toggles = [bank.toggle_share() for bank in group if bank.toggle_share() is not None]
    return mean(loads), mean(toggles), (min(loads) if loads else None), (max(loads) if loads else None)


def write_banks(path, rows, levels):
    with open(path, "w") as handle:
        handle.write("level\trow\tinstance\tmodule\tregister\tclock\twidth\tmapped_bits\tplain\tenable\t"
                     "sync_reset\tsync_reset_enable\tgated_bits\tedges\tloads\tload_share\ttoggle_share\t"
                     "load_share_min\tload_share_max\n")
        for kind, bank, group in rows:
            load, toggle, low, high = row_shares(group)
            if kind == "mean":
                instance = ",".join(levels[bank.level][3])
                edges = loads = ""
                low_text, high_text = share_text(low), share_text(high)
            else:
                instance = bank.instance
                edges, loads = bank.edges, bank.loads
                low_text = high_text = ""
            fields = [bank.level, kind, instance, bank.module, bank.register, bank.clock, bank.width, bank.mapped,
                      bank.kinds["plain"], bank.kinds["enable"], bank.kinds["sync_reset"],
                      bank.kinds["sync_reset_enable"], bank.gated, edges, loads,
                      share_text(load if bank.mapped else None), share_text(toggle), low_text, high_text]
            handle.write("\t".join(str(field) for field in fields) + "\n")


def unmapped_bits(registers, instances):
    # Mean over the instances of a level
    return sum(sum(counts.values()) for counts in registers.values()) / instances


def print_summary(rows, levels, wrappers, edges, unmapped, clock_names, window_ps, timescale_ps, largest):
    core = clock_names["clk"]
    start, stop = window_ps
    print(f"window {start * timescale_ps / 1000:.3f} to {stop * timescale_ps / 1000:.3f} ns: "
          + ", ".join(f"{edges[name]} {name} edges" for name in clock_names.values()))

    # SRAM wrappers, slices merged
    print()
    print(f"SRAM wrappers: {len({wrapper['instance'] for wrapper in wrappers})}, clk edges "
          f"{min(wrapper['edges'] for wrapper in wrappers)} to {max(wrapper['edges'] for wrapper in wrappers)}")
    merged = collections.defaultdict(list)
    for wrapper in wrappers:
        name = wrapper["instance"]
        for level, (_, _, _, instances) in levels.items():
            if len(instances) > 1:
                for instance in instances:
                    if name.startswith(instance + "."):
                        name = f"{level}*" + name[len(instance):]
        merged[(name, wrapper["module"], wrapper["port"])].append(wrapper)
    print(f"  {'instance':52} {'module':22} {'port':5} {'share':>7}  {'range':>15}")
    for (name, module, port), group in merged.items():
        shares = [wrapper["accessed"] / wrapper["edges"] for wrapper in group if wrapper["edges"]]
        spread = f"{min(shares):.3f}..{max(shares):.3f}" if len(shares) > 1 else ""
        print(f"  {name:52} {module:22} {port:5} {mean(shares):7.3f}  {spread:>15}")

    # Register banks by level
    for level, (_, _, flops, instances) in levels.items():
        level_kind = "mean" if len(instances) > 1 else "instance"
        level_rows_here = [(bank, group) for kind, bank, group in rows if bank.level == level and kind == level_kind]
        print()
        where = f"mean of {len(instances)} instances" if len(instances) > 1 else instances[0]
        print(f"{level} ({where}): {len(flops)} flops")
        by_clock = collections.Counter()
        for bank, group in level_rows_here:
            by_clock[bank.clock] += bank.width
        lost = unmapped_bits(unmapped[level], len(instances))
        print("  " + ", ".join(f"{by_clock[name]} on {name}" for name in clock_names.values())
              + f", {lost:g} unmapped ({100 * lost / len(flops):.2f}%)")
        measured = [(bank, group, row_shares(group)[0]) for bank, group in level_rows_here
                    if bank.clock == core and bank.mapped]
        for limit in SHARE_LIMITS:
            count = sum(bank.width for bank, group, load in measured if load is not None and load < limit)
            print(f"  {core} flops in banks loading in under {limit:.0%} of cycles: {count} "
                  f"({100 * count / len(flops):.1f}% of all)")
        quiet = sorted((entry for entry in measured if entry[2] < 0.25), key=lambda entry: (-entry[0].width, entry[2]))
        print("  largest banks loading in under 25% of cycles:")
        print(f"    {'bits':>5} {'load':>7} {'toggle':>7}  register (module)")
        for bank, group, load in quiet[:largest]:
            toggle = row_shares(group)[1]
            print(f"    {bank.width:5} {load:7.4f} {toggle:7.4f}  {bank.register} ({bank.module})")

        # Copies of a register in generate blocks, each a small bank of its own
        families = collections.defaultdict(list)
        for bank, group, load in measured:
            family = re.sub(r"\[\d+\]", "[*]", bank.relative_scope)
            if family != bank.relative_scope:
                families[f"{family}.{bank.name}"].append((bank, load))
        sizes = []
        for family, members in families.items():
            bits = sum(bank.width for bank, load in members)
            weighted = sum(bank.width * load for bank, load in members) / bits
            if len(members) > 1 and weighted < 0.25:
                sizes.append((bits, weighted, len(members), family))
        if sizes:
            print("  largest generate groups loading in under 25% of cycles (bit-weighted mean of their banks):")
            print(f"    {'bits':>5} {'load':>7} {'banks':>6}  registers")
            for bits, weighted, count, family in sorted(sizes, key=lambda entry: -entry[0])[:largest // 2]:
                print(f"    {bits:5} {weighted:7.4f} {count:6}  {family}")


def main():
    arguments = parse_arguments()
    started = time.time()

    # Levels and their netlists
    scopes_by_level = dict(DEFAULT_SCOPES)
    for text in arguments.scope:
        level, value = split_assignment(text, "--scope")
        scopes_by_level[level] = [scope for scope in value.split(",") if scope]
    levels = {}
    for text in arguments.netlist:
        level, path = split_assignment(text, "--netlist")
        if level not in scopes_by_level:
            fail(f"--netlist {text}: no VCD scope known for level {level}, give --scope {level}=SCOPE")
        root_module, flops = read_netlist(path)
        levels[level] = (path, root_module, flops, scopes_by_level[level])
    children = read_hierarchy(arguments.sources) if arguments.sources else None

    # VCD header, clocks, wrappers and register mapping
    if not os.path.isfile(arguments.vcd):
        fail(f"VCD {arguments.vcd} not found")
    with open(arguments.vcd) as handle:
        scopes, widths, timescale_ps, header_lines = read_header(handle, arguments.vcd)
        clock_names = {"clk": arguments.clock.rpartition(".")[2], "ring_clk": arguments.ring_clock.rpartition(".")[2]}
        clocks = {clock_names["clk"]: find_var(scopes, arguments.clock)[0],
                  clock_names["ring_clk"]: find_var(scopes, arguments.ring_clock)[0]}
        if len(set(clocks.values())) != len(clocks):
            fail("the core and ring clocks are the same VCD signal")
        banks, unmapped = build_banks(levels, scopes, children, clock_names)
        wrappers = find_wrappers(scopes)
        watchers = {clock: collections.defaultdict(list) for clock in clocks}
        for bank in banks:
            for ident, mask in bank.masks.items():
                watchers[bank.clock][ident].append((bank, mask))
        tracked = set(clocks.values())
        for table in watchers.values():
            tracked |= set(table)
        for wrapper in wrappers:
            tracked |= {wrapper["clock"], wrapper["enable"]} | ({wrapper["write"]} if wrapper["write"] else set())
        start_ps = 0 if arguments.from_ns is None else arguments.from_ns * 1000 / timescale_ps
        stop_ps = None if arguments.to_ns is None else arguments.to_ns * 1000 / timescale_ps
        if stop_ps is not None and stop_ps <= start_ps:
            fail("--to-ns must be later than --from-ns")
        edges, end_time = scan_values(handle, arguments.vcd, header_lines, widths, tracked, clocks, watchers,
                                      wrappers, (start_ps, stop_ps))
    if stop_ps is not None and stop_ps > end_time:
        fail(f"--to-ns {arguments.to_ns} is past the end of the VCD at {end_time * timescale_ps / 1000:.3f} ns")
    if stop_ps is None:
        stop_ps = end_time
    if edges[clock_names["clk"]] == 0:
        fail("no rising edge of the core clock in the window")
    for bank in banks:
        bank.edges = edges[bank.clock]

    # Outputs
    rows = level_rows(banks, levels)
    write_sram(arguments.sram, wrappers)
    write_banks(arguments.banks, rows, levels)
    print_summary(rows, levels, wrappers, edges, unmapped, clock_names, (start_ps, stop_ps), timescale_ps,
                  arguments.largest)

    # Unmapped flops
    status = 0
    for level, (_, _, flops, instances) in levels.items():
        lost = unmapped_bits(unmapped[level], len(instances))
        if not lost:
            continue
        share = 100 * lost / len(flops)
        print()
        print(f"{level}: {lost:g} of {len(flops)} flops ({share:.2f}%) not found in the VCD:")
        for register, counts in sorted(unmapped[level].items()):
            where = "" if len(counts) == len(instances) else " in " + ", ".join(sorted(counts))
            print(f"  {register}  {max(counts.values())} bits{where}")
        if share > arguments.unmapped_limit:
            print(f"FAIL: {level} has more than {arguments.unmapped_limit}% of its flops unmapped")
            status = 1
    print()
    print(f"done in {time.time() - started:.1f} s")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_shares: error: {error}", file=sys.stderr)
        sys.exit(2)
