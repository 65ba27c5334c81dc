#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", type=int, default=500, help="index of the scan flop, in netlist order")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    flops = list(re.finditer(r"^\s*SDFHx\d+_ASAP7_75t_[A-Z]+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if len(flops) <= arguments.flop:
        sys.exit(f"{arguments.netlist}: only {len(flops)} scan flops")
    flop = flops[arguments.flop]
    pins, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", flop.group(2))
    if count != 1:
        sys.exit(f"{flop.group(1)}: no SI connection found")
    with open(arguments.output, "w") as handle:
        handle.write(text[:flop.start(2)] + pins + text[flop.end(2):])
    print(f"SI of {flop.group(1)} tied low in {arguments.output}")


if __name__ == "__main__":
    main()
