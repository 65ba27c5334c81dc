#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import netlist

LIMIT = 0.25
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
# Fill and well taps serve no logic, so they are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def def_cells(path, text):
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    found = []
    for statement in re.split(r";\s*$", section[1], flags=re.M):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"-\s+\S+\s+(\S+)", statement)
        if not match:
            raise ValueError(f"{path}: component cannot be parsed: {statement[:80]}")
        found.append(match[1])
    return found


def cells(path):
    if path.suffix == ".def":
        return def_cells(path, path.read_text())
    return [instance.cell for module in netlist.read(path).values() for instance in module.instances]


def verdict(name, flavours):
    total = sum(flavours.values())
    if not total:
        print(f"FAIL {name}: no standard cell found")
        return False
    share = flavours["SL"] / total
    passed = share <= LIMIT
    print(f"{'PASS' if passed else 'FAIL'} {name}: {flavours['SL']} SLVT of {total} cells, {100 * share:.1f}% "
          f"(at most {100 * LIMIT:.0f}%); RVT {flavours['R']}, LVT {flavours['L']}, SRAM {flavours['SRAM']}")
    return passed


def main():
    parser = argparse.ArgumentParser(
        description=f"Fails when SLVT cells are more than {100 * LIMIT:.0f}% of the standard cells of a netlist or layout, "
                    "or of the block made of a partition layout in eight copies and the top.",
        epilog="usage example: scripts/check_slvt_share.py build/mxe_part/final/mxe_part.def build/mxe_top/final/mxe_top.def "
               "--block build/mxe_part/final/mxe_part.def build/mxe_top/final/mxe_top.def")
    parser.add_argument("files", nargs="*", help="Verilog netlists or DEF layouts")
    parser.add_argument("--block", nargs=2, metavar=("PARTITION", "TOP"), help="the block's partition and top layouts")
    parser.add_argument("--copies", type=int, default=8, help="partition instances in the block")
    arguments = parser.parse_args()
    if not arguments.files and not arguments.block:
        parser.error("no netlist or layout given")
    failed = False
    counts = {}
    for name in arguments.files + (arguments.block or []):
        if name in counts:
            continue
        path = Path(name)
        try:
            counts[name] = Counter(match[1] for cell in cells(path)
                                   if not PHYSICAL_ONLY.match(cell) and (match := STANDARD_CELL.search(cell)))
        except (OSError, UnicodeDecodeError, ValueError, netlist.NetlistError) as error:
            print(f"FAIL {name}: cannot be read ({error})")
            counts[name] = None
            failed = True
    for name in arguments.files:
        if counts[name] is not None:
            failed |= not verdict(name, counts[name])
    if arguments.block:
        part, top = arguments.block
        if counts[part] is None or counts[top] is None:
            print(f"FAIL block of {arguments.copies} x {part} and {top}: a level cannot be read")
            failed = True
        else:
            block = Counter()
            for _ in range(arguments.copies):
                block.update(counts[part])
            block.update(counts[top])
            failed |= not verdict(f"block of {arguments.copies} x {part} and {top}", block)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
