#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def remove_output(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("netlist: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"netlist: no port {port}")
    ports.remove(port)
    text = text[: header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"netlist: no output declaration of {port}")
    return text


# The new cell must have the old one's pins, so that only the function changes.
def swap_driver(text, net, cell):
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if re.search(rf"\.Y\(\s*{re.escape(net)}\s*\)", match.group(3)):
            print(f"netlist: {match.group(2)} drives {net}, {match.group(1)} becomes {cell}")
            return text[: match.start(1)] + cell + text[match.end(1):]
    sys.exit(f"netlist: no cell drives {net}")


def main():
    parser = argparse.ArgumentParser(description="Copies a flat netlist, with output ports made wires or one cell swapped.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap-driver", metavar="NET=CELL", help="the cell that drives NET becomes CELL")
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    for port in arguments.remove_output:
        text = remove_output(text, port)
    if arguments.swap_driver:
        net, cell = arguments.swap_driver.split("=")
        text = swap_driver(text, net, cell)
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(text)


if __name__ == "__main__":
    main()
