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


def main():
    parser = argparse.ArgumentParser(
        description=f"Fails when SLVT cells are more than {100 * LIMIT:.0f}% of the standard cells of a netlist or layout.",
        epilog="usage example: scripts/check_slvt_share.py build/mxe_part/synth/mxe_part.v build/mxe_part/place/mxe_part.def")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF layouts")
    arguments = parser.parse_args()
    failed = False
    for name in arguments.files:
        path = Path(name)
        try:
            flavours = Counter(match[1] for cell in cells(path)
                               if not PHYSICAL_ONLY.match(cell) and (match := STANDARD_CELL.search(cell)))
        except (OSError, UnicodeDecodeError, ValueError, netlist.NetlistError) as error:
            print(f"FAIL {name}: cannot be read ({error})")
            failed = True
            continue
        total = sum(flavours.values())
        if not total:
            print(f"FAIL {name}: no standard cell found")
            failed = True
            continue
        share = flavours["SL"] / total
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {flavours['SL']} SLVT of {total} cells, {100 * share:.1f}% (at most {100 * LIMIT:.0f}%); "
              f"RVT {flavours['R']}, LVT {flavours['L']}, SRAM {flavours['SRAM']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
