#!/usr/bin/env python3
# Workload power of one level by group and by module, from a sign-off run's power and activity files
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELLS = re.compile(r"^ICG")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock)")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    lines = path.read_text().splitlines()
    # the table, then the loop that applies it
    end = next((index for index, line in enumerate(lines) if line.startswith("foreach {objects setter}")), None)
    if end is None:
        fail(f"{path} has no loop that applies the table")
    for line in lines[:end]:
        match = pattern.match(line)
        if not match:
            fail(f"unparsed activity line in {path}: {line[:80]}")
        pin = match.group(1).replace("\\", "")
        activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


# Clock pins of each macro and their energy per transition (pJ, mean of rise and fall)
def read_macro_clocks(paths):
    clocks = {}
    for path in paths:
        text = path.read_text()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        if not cell:
            fail(f"no cell in {path}")
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = pin.end()
            depth = 1
            index = start
            while depth and index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[start:index]
            if not re.search(r"clock\s*:\s*true", body):
                continue
            rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
            fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", body)
            if not rise and not fall:
                pins[pin.group(1)] = None
                continue
            if not rise or not fall:
                fail(f"clock pin {pin.group(1)} of {cell.group(1)} has no rise and fall power")
            values = [float(v) for v in rise.group(1).split(",")] + [float(v) for v in fall.group(1).split(",")]
            if max(values) - min(values) > 1e-9:
                fail(f"clock pin {pin.group(1)} of {cell.group(1)}: energy depends on slew, not handled")
            pins[pin.group(1)] = values[0]
        if not pins:
            fail(f"no clock pin in {path}")
        clocks[cell.group(1)] = pins
    return clocks


def module_of(instance, depth):
    parts = instance.split(".")
    if len(parts) == 1:
        return "(level)"
    return ".".join(parts[: min(depth, len(parts) - 1)])


def breakdown(run, depth, partitions):
    report = json.loads((run / "report.json").read_text())
    figures = report.get("figures") or fail(f"{run}/report.json has no figures")
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{run}/report.json has no {key}")
    activity = read_activity(run / "activity" / "activity.tcl")
    clocks = read_macro_clocks(sorted((run / "power").glob("macro*.lib")))

    groups = defaultdict(float)
    own_leakage = defaultdict(float)
    modules = defaultdict(float)
    sram_pins = []
    macro_liberty = 0.0
    partition_power = 0.0
    rows = 0
    with open(run / "power" / "instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {run}/power/instances.tsv: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed instances.tsv line: {line[:80]}")
            name, cell = fields[0], fields[1]
            internal, switching, leak, total = (float(value) * 1e3 for value in fields[2:])
            rows += 1
            if cell in partitions:
                inner = partitions[cell]
                for group, power in inner["groups"].items():
                    groups[group] += power
                for module, power in inner["modules"].items():
                    modules[module if module.startswith("(") else f"{cell}.{module}"] += power
                sram_pins += [(f"{name}.{key}", macro, rate, power) for key, macro, rate, power in inner["sram_pins"]]
                macro_liberty += total
                partition_power += inner["total"]
                continue
            if cell in clocks:
                macro_liberty += total
                clock_mw = 0.0
                for pin, energy in clocks[cell].items():
                    if energy is None:
                        fail(f"{name} ({cell}) has a clock pin without power and is not a given partition")
                    key = f"{name}.{pin}"
                    if key not in activity:
                        fail(f"no activity on macro clock pin {key}")
                    # energy in pJ times transitions per second
                    pin_mw = energy * 1e-12 * activity[key][0] * 1e3
                    clock_mw += pin_mw
                    sram_pins.append((key, cell, activity[key][0], pin_mw))
                groups["SRAM clock pins"] += clock_mw
                groups["SRAM other pins"] += total - clock_mw - leak
                groups["leakage"] += leak
                modules[module_of(name, depth)] += total
                continue
            if CLOCK_CELLS.match(cell) or CLOCK_NAMES.match(name):
                group = "clock tree"
            elif SEQUENTIAL.match(cell):
                group = "registers"
            else:
                group = "combinational"
            groups[group] += internal + switching
            own_leakage[group] += leak
            groups["leakage"] += leak
            key = "(clock tree)" if group == "clock tree" else module_of(name, depth)
            modules[key] += total
    if rows == 0:
        fail(f"{run}/power/instances.tsv is empty")

    # macro_mw: the SRAMs' estimate, and a partition's own run's power
    estimate = figures["macro_power_mw"] - macro_liberty - partition_power
    if estimate < -0.01:
        fail(f"{run}: partitions' runs give {partition_power:.3f} mW beyond this run's macro power")
    groups["SRAM estimate"] += estimate
    modules["(SRAM estimate)"] += estimate
    total = sum(groups.values())
    if abs(total - figures["power_mw"]) > 0.002 * figures["power_mw"]:
        fail(f"{run}: groups add up to {total:.3f} mW, the run's power is {figures['power_mw']:.3f} mW")
    if not partitions:
        for group, figure in (("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
                              ("combinational", "combinational_power_mw")):
            own = groups[group] + own_leakage[group]
            if abs(own - figures[figure]) > 0.02 * max(figures[figure], 0.05):
                fail(f"{run}: {group} {own:.3f} mW here, the run's {figure} is {figures[figure]:.3f}")
    return {"name": report.get("name", run.name), "figures": figures, "groups": groups,
            "modules": modules, "sram_pins": sram_pins, "total": total}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="the sign-off run's folder (build/signoff/LEVEL)")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=RUN",
                        help="a hardened partition and its own sign-off run's folder")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a module")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    partitions = {}
    for entry in args.partition:
        cell, _, folder = entry.partition("=")
        if not folder:
            fail(f"--partition {entry}: give CELL=RUN")
        partitions[cell] = breakdown(Path(folder), args.depth, {})
    result = breakdown(args.run, args.depth, partitions)
    groups, total = result["groups"], result["total"]

    print(f"level {result['name']}  power {result['figures']['power_mw']:.2f} mW  "
          f"workload {result['figures'].get('workload_ns', 0):.0f} ns")
    print("\ngroup\tmW\tshare")
    for group in ("SRAM clock pins", "SRAM other pins", "SRAM estimate", "clock tree", "registers",
                  "combinational", "leakage"):
        print(f"{group}\t{groups[group]:.3f}\t{100 * groups[group] / total:.1f}%")
    print(f"total\t{total:.3f}\t100.0%")

    print(f"\nmodule\tmW\tshare (the {args.top} largest; a partition's copies together)")
    for module, power in sorted(result["modules"].items(), key=lambda item: -item[1])[: args.top]:
        print(f"{module}\t{power:.3f}\t{100 * power / total:.1f}%")

    print("\nSRAM clock pin\tcell\ttransitions/s\tmW")
    for key, cell, rate, power in result["sram_pins"]:
        print(f"{key}\t{cell}\t{rate:.4g}\t{power:.3f}")


if __name__ == "__main__":
    main()
