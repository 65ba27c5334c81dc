#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import re
import sys
from pathlib import Path

import netlist

HOLD_BUFFER = re.compile(r"hold\d+")
CLASSES = {
    "mxe_part": ["sram_input", "port_input", "scan_si", "scan_enable", "register_d", "clock_gate_enable", "output_port"],
    "mxe_top": ["operand_s1", "port_input", "scan_si", "scan_enable", "register_d", "partition_input",
                "clock_gate_enable", "output_port"],
}
LIBERTY_TOKEN = re.compile(r"\b(\w+)\s*\(([^(){};]*)\)\s*\{|\{|\}"
                           r"|\b(direction|function|clock_gating_integrated_cell)\s*:\s*\"?([^\";\n]*?)\"?\s*;"
                           r"|\bmembers\s*\(([^()]*)\)\s*;")
PIN_GROUPS = ("pin", "bus", "bundle")
REGISTER_GROUPS = ("ff", "latch", "ff_bank", "latch_bank")


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.register = False
        self.clock_gate = False


# LIBERTY
def read_liberty(path, cells):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: no such Liberty file")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    stack = []
    cell = None
    for token in LIBERTY_TOKEN.finditer(text):
        if token[0] == "}":
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            kind, names = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in PIN_GROUPS and cell is not None:
                for name in names:
                    cell.directions.setdefault(name, None)
        elif token[0] == "{":
            stack.append(("", []))
        elif token[1] is not None:
            names = [name.strip().strip('"') for name in token[2].split(",")]
            if token[1] == "cell":
                cell = cells.setdefault(names[0], Cell(names[0]))
            elif token[1] in REGISTER_GROUPS and cell is not None:
                cell.register = True
            stack.append((token[1], names))
        elif cell is not None and stack:
            kind, names = stack[-1]
            if token[5] is not None and kind == "bundle":
                stack[-1] = (kind, names + [name.strip().strip('"') for name in token[5].split(",")])
            elif token[3] == "clock_gating_integrated_cell" and kind == "cell":
                cell.clock_gate = True
            elif token[3] == "direction" and kind in PIN_GROUPS:
                for name in names:
                    cell.directions[name] = token[4].strip()
            elif token[3] == "function" and kind in PIN_GROUPS:
                for name in names:
                    cell.functions[name] = token[4].strip()
    if stack:
        raise Failure(f"{path}: unbalanced braces")


def pin_directions(cell):
    """Direction of each pin by its name in a netlist: bus bits and bundle members take their group's direction."""
    found = {}
    for name, direction in cell.directions.items():
        base = re.sub(r"\[.*", "", name)
        if direction is None:
            direction = cell.directions.get(base)
        if direction is None:
            found.setdefault(base, None)
        elif found.get(base) not in (None, direction):
            raise Failure(f"bus {base} of cell {cell.name} has bits of two directions")
        else:
            found[base] = direction
    return found


def buffer_kind(cell, directions):
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    outputs = [pin for pin, direction in directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return "buffer"
    if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
        return "inverter"
    return None


def logic_gate(cell):
    return not cell.register and not cell.clock_gate and bool(cell.functions)


# NETLIST
class Graph:
    def __init__(self, module, cells):
        self.alias = {}
        for targets, sources in module.assigns:
            if len(targets) != len(sources):
                raise Failure(f"assign of {len(sources)} bits to {len(targets)} bits")
            for target, source in zip(targets, sources):
                if target != "<constant>":
                    self.alias[target] = source
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.kinds = {}

        # PORTS
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    self.drive(self.net(bit), ("port", name, bit))
                elif direction == "output":
                    self.loads[self.net(bit)].append(("port", name, bit))
                else:
                    raise Failure(f"port {name} is {direction}, which is not followed")

        # INSTANCES
        # Fill and tap cells connect no pin, so they need no Liberty view.
        for instance in module.instances:
            if not instance.pins:
                continue
            cell = cells.get(instance.cell)
            if cell is None:
                raise Failure(f"unknown cell {instance.cell} (instance {instance.name})")
            directions = pin_directions(cell)
            self.kinds[instance.name] = (cell, directions, buffer_kind(cell, directions))
            for pin, nets in instance.pins.items():
                direction = directions.get(pin)
                if direction not in ("input", "output"):
                    raise Failure(f"pin {pin} of cell {instance.cell} (instance {instance.name}) has "
                                  f"{'no direction' if direction is None else 'direction ' + direction}")
                for position, bit in enumerate(nets):
                    if bit == "<constant>":
                        continue
                    end = (instance, pin, pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]")
                    if direction == "output":
                        self.drive(self.net(bit), end)
                    else:
                        self.loads[self.net(bit)].append(end)

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def drive(self, net, end):
        if net in self.drivers:
            raise Failure(f"net {net} has two drivers, {describe(self.drivers[net])} and {describe(end)}")
        self.drivers[net] = end

    def pin_nets(self, instance, direction):
        directions = self.kinds[instance.name][1]
        return [self.net(bit) for pin, nets in instance.pins.items() if directions[pin] == direction
                for bit in nets if bit != "<constant>"]


def describe(end):
    return f"port {end[2]}" if end[0] == "port" else f"{end[0].name}/{end[2]}"


# CHAINS
def upstream(graph, net, holds):
    """The driver of a net past plain buffers and inverters: a port, a hold buffer, a register, a macro or a gate."""
    seen = set()
    while True:
        driver = graph.drivers.get(net)
        if driver is None:
            raise Failure(f"net {net} has no driver")
        if driver[0] == "port":
            return driver
        instance = driver[0]
        inputs = graph.pin_nets(instance, "input")
        if graph.kinds[instance.name][2] is None or instance.name in holds or instance.name in seen or not inputs:
            return driver
        seen.add(instance.name)
        net = inputs[0]


def chains(graph, holds):
    """Each chain's first buffer, its buffers, its end pins (each with whether it lies past logic) and its source."""
    found = []
    for first in holds.values():
        driver = upstream(graph, graph.pin_nets(first, "input")[0], holds)
        if driver[0] != "port" and driver[0].name in holds:
            continue
        buffers, passed, ends = {first.name}, set(), {}
        queue = [(first, False)]
        while queue:
            instance, past_logic = queue.pop()
            for net in graph.pin_nets(instance, "output"):
                for load in graph.loads.get(net, []):
                    owner = load[0]
                    if owner == "port":
                        ends.setdefault(load, past_logic)
                        continue
                    cell, _, kind = graph.kinds[owner.name]
                    if owner.name in holds and not past_logic:
                        if owner.name not in buffers:
                            buffers.add(owner.name)
                            queue.append((owner, False))
                    # The repair can place a chain mid-path, before a gate or a plain buffer: the signal is
                    # followed on to the registers, macros, clock gates and ports that it reaches.
                    elif kind is not None or owner.name in holds or logic_gate(cell):
                        if owner.name not in passed:
                            passed.add(owner.name)
                            queue.append((owner, past_logic or (kind is None and owner.name not in holds)))
                    else:
                        ends.setdefault(load, past_logic)
        if not ends:
            raise Failure(f"the chain from {first.name} ends on no load pin")
        found.append((first, buffers, ends, driver))
    return found


def source(graph, driver):
    if driver[0] == "port":
        return "port", driver[1]
    cell = graph.kinds[driver[0].name][0]
    if cell.register:
        return "register", driver[0].name
    return ("clock gate" if cell.clock_gate else "gate" if logic_gate(cell) else "macro"), driver[0].name


# CLASSES
def hierarchy(name, levels):
    parts = name.split(".")[:-1]
    return ".".join(parts[:levels]) if parts else "(top)"


def port_group(name):
    return name.split("_")[0]


def classify(level, graph, end, start):
    """(class, group) of one end pin, or None when no class takes it."""
    if end[0] == "port":
        return "output_port", port_group(end[1])
    instance, pin, _ = end
    cell = graph.kinds[instance.name][0]
    start_kind, start_name = start
    if cell.clock_gate:
        return ("clock_gate_enable", pin) if pin in ("ENA", "SE") else None
    if level == "mxe_part" and cell.name.startswith("fakeram7_"):
        return "sram_input", pin
    if level == "mxe_top" and cell.name == "mxe_part":
        return "partition_input", port_group(pin)
    if not cell.register:
        return None
    if pin == "SI":
        return "scan_si", hierarchy(instance.name, 2 if level == "mxe_part" else 1)
    if pin == "SE":
        return "scan_enable", hierarchy(instance.name, 2 if level == "mxe_part" else 1)
    if pin != "D":
        return None
    if start_kind == "port":
        if level == "mxe_top" and start_name.startswith("op_") and hierarchy(instance.name, 1) == "u_input":
            return "operand_s1", start_name
        return "port_input", port_group(start_name)
    if level == "mxe_part":
        return "register_d", hierarchy(instance.name, 2)
    source_module = start_name if start_kind == "macro" else hierarchy(start_name, 1)
    if source_module == "(top)":
        source_module = f"({start_kind})"
    return "register_d", f"{source_module} -> {hierarchy(instance.name, 1)}"


def table(level, graph, holds):
    rows = collections.defaultdict(lambda: [0, 0, 0])
    counted = set()
    for first, buffers, ends, driver in chains(graph, holds):
        if counted & buffers:
            raise Failure(f"hold buffer {sorted(counted & buffers)[0]} is on two chains")
        counted |= buffers
        start = source(graph, driver)
        found = set()
        for end, past_logic in ends.items():
            taken = classify(level, graph, end, start)
            if taken is None:
                raise Failure(f"no class takes end pin {describe(end)} of the chain from {first.name} "
                              f"(source {start[1]})")
            found.add((taken[0], taken[1] + " (past logic)" if past_logic else taken[1]))

        # A chain whose end pins differ counts once, under the joined names of its classes and groups.
        found = sorted(found, key=lambda taken: (CLASSES[level].index(taken[0]), taken[1]))
        row = rows[("+".join(dict.fromkeys(name for name, _ in found)),
                    "+".join(dict.fromkeys(group for _, group in found)))]
        row[0] += 1
        row[1] += len(buffers)
        row[2] += len(ends)
    order = {name: index for index, name in enumerate(CLASSES[level])}
    rows = sorted(rows.items(), key=lambda item: (order.get(item[0][0], len(order)), item[0][0], item[0][1]))
    lines = [[level, name, group, *counts] for (name, group), counts in rows]
    lines.append([level, "total", "", *(sum(line[index] for line in lines) for index in (3, 4, 5))])
    return lines


def outside_modules(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    rest = re.sub(r"\bmodule\b.*?\bendmodule\b", " ", text, flags=re.S)
    return " ".join(rest.split())[:80]


def main():
    parser = argparse.ArgumentParser(
        description="Counts the hold buffers that the router's hold repair added to a final netlist, by the class of "
                    "the pin that each chain of them ends on and of the chain's source; prints the table, writes it "
                    "as CSV, and exits 1 on an unreadable netlist or Liberty file, an end pin that no class takes or "
                    "a total other than the netlist's hold buffer count.",
        epilog="usage example: scripts/hold_causes.py --level mxe_top build/mxe_top/final/mxe_top.v "
               "$(printf -- '--lib %s ' build/platform/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT}_FF_nldm_2*.lib* "
               "build/platform/asap7/lib/NLDM/fakeram7_{128x64,256x32}.lib build/mxe_part/abstract/mxe_part_ff.lib) "
               "--csv build/mxe_top/final/hold_causes.csv")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--level", required=True, choices=sorted(CLASSES), help="the level, which sets the classes")
    parser.add_argument("--lib", action="append", default=[], help="a Liberty file, .lib or .lib.gz (repeatable)")
    parser.add_argument("--csv", help="CSV file to write the table to")
    arguments = parser.parse_args()
    try:
        if not arguments.lib:
            raise Failure("no Liberty file given")
        cells = {}
        for path in arguments.lib:
            read_liberty(path, cells)
        try:
            module = netlist.top_module(netlist.read(arguments.netlist), arguments.level)
            stray = outside_modules(arguments.netlist)
        except (netlist.NetlistError, OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot be read ({error})")
        if stray:
            raise Failure(f"cannot be read (text outside a module: {stray})")
        graph = Graph(module, cells)

        # HOLD BUFFERS
        holds = {instance.name: instance for instance in module.instances if HOLD_BUFFER.fullmatch(instance.name)}
        if not holds:
            raise Failure("no hold buffer in the netlist")
        for instance in holds.values():
            if (instance.name not in graph.kinds or graph.kinds[instance.name][2] != "buffer"
                    or not graph.pin_nets(instance, "input") or not graph.pin_nets(instance, "output")):
                raise Failure(f"hold instance {instance.name} is cell {instance.cell}, not a connected buffer")

        # TABLE
        lines = table(arguments.level, graph, holds)
        header = ["level", "class", "group", "chains", "buffers", "end pins"]
        widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
        for line in [header] + lines:
            print("  ".join(str(value).rjust(width) if index >= 3 else str(value).ljust(width)
                            for index, (value, width) in enumerate(zip(line, widths))).rstrip())
        if lines[-1][4] != len(holds):
            raise Failure(f"the table counts {lines[-1][4]} of the {len(holds)} hold buffers")
        if arguments.csv:
            with open(arguments.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(header)
                writer.writerows(lines)
    except (Failure, OSError, UnicodeDecodeError, EOFError, gzip.BadGzipFile) as error:
        print(f"FAIL {arguments.netlist}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
