#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import netlist

WITHDRAWN = "fakeram7_64x256"


def instances(path):
    if path.suffix == ".def":
        text = path.read_text()
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        found = []
        for statement in re.split(r";\s*$", section[1], flags=re.M):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise ValueError(f"{path}: component cannot be parsed: {statement[:80]}")
            if match[2] == WITHDRAWN:
                found.append(match[1])
        return found
    return [instance.name for module in netlist.read(path).values() for instance in module.instances if instance.cell == WITHDRAWN]


def main():
    parser = argparse.ArgumentParser(
        description=f"Fails when a netlist or layout holds an instance of the withdrawn SRAM shape {WITHDRAWN}.",
        epilog="usage example: scripts/check_withdrawn_macro.py build/mxe_part/synth/mxe_part.v build/mxe_part/place/mxe_part.def")
    parser.add_argument("files", nargs="+", help="Verilog netlists or DEF layouts")
    arguments = parser.parse_args()
    failed = False
    for name in arguments.files:
        path = Path(name)
        try:
            found = instances(path)
        except (OSError, UnicodeDecodeError, ValueError, netlist.NetlistError) as error:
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
