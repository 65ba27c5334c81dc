#!/usr/bin/env python3
"""Fails when SLVT cells are more than a quarter of the standard cells of a netlist."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.25
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def cells(path):
    text = path.read_text()
    if path.suffix == ".def":
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError("no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)
    if not re.search(r"\bmodule\s+\S+", text):
        raise ValueError("no module")
    return re.findall(r"^\s*(\S+)\s+(?:\\\S+|\w[\w$\[\].]*)\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF layouts")
    arguments = parser.parse_args()
    failed = False
    for name in arguments.files:
        path = Path(name)
        try:
            flavours = [match[1] for cell in cells(path) if (match := STANDARD_CELL.search(cell))]
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: cannot be read ({error})")
            failed = True
            continue
        if not flavours:
            print(f"FAIL {name}: no standard cell found")
            failed = True
            continue
        share = flavours.count("SL") / len(flavours)
        verdict = "PASS" if share <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {flavours.count('SL')} SLVT of {len(flavours)} cells, {100 * share:.1f}% (at most {100 * LIMIT:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
