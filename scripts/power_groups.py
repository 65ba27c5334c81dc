#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

import netlist

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["registers", "clock gates", "clock tree", "hold buffers", "buffers", "logic", "macros", "fill and taps"]
STANDARD_CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
FILL = re.compile(r"FILLER|TAPCELL|DECAP")
CLOCK_GATE = re.compile(r"ICG")
REGISTER = re.compile(r"SDF|DFF|ASYNC_DFF|DHL|DLL")
BUFFER = re.compile(r"BUF|HB\d|INV|CKINV")
MACRO = re.compile(r"fakeram7_\w+|mxe_part")
HOLD = re.compile(r"hold\d+")
CLOCK_PINS = {"CLK", "clk", "ring_clk"}


class InputError(Exception):
    pass


def fail(name, reason):
    print(f"FAIL {name}: {reason}")
    return 1


def cell_group(cell):
    """Group given by the cell alone; None for a plain buffer, inverter or other standard cell."""
    if MACRO.fullmatch(cell):
        return "macros"
    match = STANDARD_CELL.fullmatch(cell)
    if not match:
        raise InputError(f"cell {cell} is neither a standard cell nor a known macro")
    base = match[1]
    if FILL.match(base):
        return "fill and taps"
    if CLOCK_GATE.match(base):
        return "clock gates"
    if REGISTER.match(base):
        return "registers"
    return None


def is_buffer(cell):
    match = STANDARD_CELL.fullmatch(cell)
    return bool(match and BUFFER.match(match[1]))


def read_rows(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            raise InputError(f"header is {header}, expected {' '.join(HEADER)}")
        seen = set()
        for fields in reader:
            line = reader.line_num
            if len(fields) != len(HEADER):
                raise InputError(f"line {line}: {len(fields)} fields, expected {len(HEADER)}")
            instance, cell = fields[0], fields[1]
            if not instance or not cell:
                raise InputError(f"line {line}: empty instance or cell")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"line {line}: power is not a number: {' '.join(fields[2:])}") from None
            if not all(math.isfinite(value) for value in watts):
                raise InputError(f"line {line}: power is not finite: {' '.join(fields[2:])}")
            if not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-15):
                raise InputError(f"line {line}: total_w {watts[3]:g} is not internal + switching + leakage "
                                 f"{sum(watts[:3]):g}")
            if instance in seen:
                raise InputError(f"line {line}: instance {instance} is listed twice")
            seen.add(instance)
            rows.append((instance, cell, watts))
    if not rows:
        raise InputError("no instance rows")
    return rows


def clock_tree(module):
    """Buffers and inverters from which a clock pin is reached through buffers and inverters only."""
    drivers = {}
    for instance in module.instances:
        for pin, nets in instance.pins.items():
            if pin in netlist.OUTPUT_PINS:
                for net in nets:
                    drivers[net] = instance
    aliases = {}
    for targets, sources in module.assigns:
        for target, source in zip(targets[::-1], sources[::-1]):
            aliases[target] = source

    # CLOCK PINS
    pending = []
    for instance in module.instances:
        if cell_group(instance.cell) in ("registers", "clock gates", "macros"):
            for pin in CLOCK_PINS & set(instance.pins):
                pending.extend(instance.pins[pin])
    if not pending and any(cell_group(instance.cell) == "registers" for instance in module.instances):
        raise InputError("registers found but no connected clock pin")

    # WALK BACK
    found, seen = set(), set()
    while pending:
        net = pending.pop()
        if net in seen or net == "<constant>":
            continue
        seen.add(net)
        if net in aliases:
            pending.append(aliases[net])
            continue
        driver = drivers.get(net)
        if driver is not None and is_buffer(driver.cell):
            found.add(driver.name)
            pending.extend(driver.pins.get("A", []))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Sums the sign-off power file of a level by group of cells (registers, clock gates, clock tree, "
                    "hold buffers, buffers, logic, macros, fill and taps), with the clock tree found from the "
                    "netlist; exits 1 when the groups do not hold every instance of the file once.",
        epilog="usage example: scripts/power_groups.py build/signoff/mxe_part/power/instances.tsv "
               "build/mxe_part/final/mxe_part.v --csv build/power_groups/mxe_part.csv")
    parser.add_argument("instances", help="instances.tsv of the sign-off power run")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--module", help="module to read (default: the only module of the netlist)")
    parser.add_argument("--csv", help="also write the table to this file")
    arguments = parser.parse_args()

    # INPUTS
    try:
        rows = read_rows(arguments.instances)
    except (OSError, UnicodeDecodeError, csv.Error, InputError) as error:
        return fail(arguments.instances, f"cannot be read ({error})")
    try:
        modules = netlist.read(arguments.netlist)
        if arguments.module:
            module = netlist.top_module(modules, arguments.module)
        elif len(modules) == 1:
            module = next(iter(modules.values()))
        else:
            raise InputError(f"{len(modules)} modules ({', '.join(sorted(modules)[:5])}); name one with --module")
        cells = {}
        for instance in module.instances:
            if instance.name in cells:
                raise InputError(f"instance {instance.name} is declared twice")
            cells[instance.name] = instance.cell
        clocked = clock_tree(module)
    except (OSError, UnicodeDecodeError, netlist.NetlistError, InputError) as error:
        return fail(arguments.netlist, f"cannot be read ({error})")

    # GROUPS
    sums = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    counts = dict.fromkeys(GROUPS, 0)
    file_sum = [0.0, 0.0, 0.0, 0.0]
    unpowered_macros = {}
    for instance, cell, watts in rows:
        try:
            by_cell = cell_group(cell)
        except InputError as error:
            return fail(arguments.instances, f"instance {instance}: {error}")
        if instance not in cells and by_cell != "fill and taps":
            return fail(arguments.instances, f"instance {instance} ({cell}) is not in {arguments.netlist}")
        if instance in cells and cells[instance] != cell:
            return fail(arguments.instances, f"instance {instance} is {cell} here and {cells[instance]} in the netlist")
        matches = [group for group, taken in ((by_cell, by_cell is not None),
                                              ("clock tree", instance in clocked),
                                              ("hold buffers", HOLD.fullmatch(instance) is not None)) if taken]
        if not matches:
            matches = ["buffers" if is_buffer(cell) else "logic"]
        if len(matches) > 1:
            return fail(arguments.instances, f"instance {instance} ({cell}) is in {len(matches)} groups: "
                                             f"{', '.join(matches)}")
        group = matches[0]
        if group == "fill and taps" and any(watts):
            return fail(arguments.instances, f"instance {instance} ({cell}) is fill or a tap with {watts[3]:g} W")
        if group == "macros" and not any(watts):
            unpowered_macros[cell] = unpowered_macros.get(cell, 0) + 1
        counts[group] += 1
        for index, value in enumerate(watts):
            sums[group][index] += value
            file_sum[index] += value

    # TOTAL
    total = [sum(sums[group][index] for group in GROUPS) for index in range(4)]
    for index, name in enumerate(HEADER[2:]):
        if not math.isclose(total[index], file_sum[index], rel_tol=1e-9, abs_tol=1e-15):
            return fail(arguments.instances, f"{name} of the groups {total[index]:g} W differs from the file's "
                                             f"{file_sum[index]:g} W")
    if sum(counts.values()) != len(rows):
        return fail(arguments.instances, f"{sum(counts.values())} instances in the groups, {len(rows)} in the file")

    # TABLE
    table = []
    for group in GROUPS:
        power = ["" if group == "fill and taps" else f"{1e3 * value:.4f}" for value in sums[group]]
        table.append([group, str(counts[group]), *power])
    table.append(["total", str(len(rows)), *(f"{1e3 * value:.4f}" for value in total)])
    columns = ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    print(f"power by group of cells, {arguments.instances} on {arguments.netlist}")
    print(f"{columns[0]:<14}" + "".join(f"{column:>14}" for column in columns[1:]))
    for row in table:
        print(f"{row[0]:<14}" + "".join(f"{field if field else '-':>14}" for field in row[1:]))
    # A hardened block's Liberty has no power, so the file gives its instances 0 W while the sign-off
    # figure adds each at its own run's power.
    for cell, count in sorted(unpowered_macros.items()):
        print(f"note: {count} {cell} instances have 0 W in the file; the sign-off figure counts them apart")
    if arguments.csv:
        try:
            Path(arguments.csv).parent.mkdir(parents=True, exist_ok=True)
            with open(arguments.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(columns)
                writer.writerows(table)
        except OSError as error:
            return fail(arguments.csv, f"cannot be written ({error})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
