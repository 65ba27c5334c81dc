#!/usr/bin/env python3
import argparse
import re


def read_chains(path):
    chains = {}
    for line in open(path):
        match = re.match(r"chain\s+(\S+)\s+(\d+)", line)
        if match:
            chains[match.group(1)] = int(match.group(2))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="the partition's chain report")
    parser.add_argument("--top", help="the top's chain report")
    parser.add_argument("--parts", type=int, default=8)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    part = read_chains(arguments.part)
    lengths = {}
    if arguments.top is None:
        for chain in range(4):
            lengths[chain] = part[f"core{chain}"]
        lengths[4] = part["ring"]
    else:
        # The ring chain runs through the top's ring flops and then every partition.
        top = read_chains(arguments.top)
        for chain in range(4):
            lengths[chain] = top[f"core{chain}"]
        for index in range(arguments.parts):
            for chain in range(4):
                lengths[4 + 4 * index + chain] = part[f"core{chain}"]
        lengths[4 + 4 * arguments.parts] = top["ring"] + arguments.parts * part["ring"]

    with open(arguments.output, "w") as handle:
        for index in sorted(lengths):
            handle.write(f"{index} {lengths[index]}\n")


if __name__ == "__main__":
    main()
