#!/usr/bin/env python3
"""Fails when a netlist or layout holds an instance of the withdrawn SRAM shape."""

import argparse
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram7_64x256"


def instances(path):
    text = path.read_text()
    if path.suffix == ".def":
        if not re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
            raise ValueError("no COMPONENTS section")
        return re.findall(rf"^\s*-\s+(\S+)\s+{WITHDRAWN}\b", text, re.M)
    if not re.search(r"\bmodule\s+\S+", text):
        raise ValueError("no module")
    return re.findall(rf"^\s*{WITHDRAWN}\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", text, re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF layouts")
    arguments = parser.parse_args()
    failed = False
    for name in arguments.files:
        path = Path(name)
        try:
            found = instances(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: cannot be read ({error})")
            failed = True
            continue
        if found:
            print(f"FAIL {name}: {len(found)} instances of {WITHDRAWN}, first {found[0]}")
            failed = True
        else:
            print(f"PASS {name}: no instance of {WITHDRAWN}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
