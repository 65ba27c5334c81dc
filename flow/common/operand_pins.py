import argparse
import csv
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"operand pins: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and place:
            pins.append((name.group(1).replace("\\", ""), int(place.group(1)), int(place.group(2)),
                         layer.group(1) if layer else ""))
    return units, die, pins


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--edge", default="north")
    parser.add_argument("--expect", default="op_", help="prefix that every pin of the edge except clock and reset must carry")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    edge_pins = sorted((p for p in pins if edge_of(p[1], p[2], die) == args.edge), key=lambda p: p[1])
    if not edge_pins:
        sys.exit(f"operand pins: no pin on the {args.edge} edge of {args.def_file}")
    strays = [p[0] for p in edge_pins if not p[0].startswith(args.expect) and p[0] not in ("clk", "rst_n")]
    if strays:
        sys.exit(f"operand pins: {len(strays)} other pins on the {args.edge} edge, first {strays[0]}")
    operands = [p for p in pins if p[0].startswith(args.expect)]
    missing = [p[0] for p in operands if edge_of(p[1], p[2], die) != args.edge]
    if missing:
        sys.exit(f"operand pins: {len(missing)} operand pins off the {args.edge} edge, first {missing[0]}")

    with open(args.csv_file, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "x_um", "edge", "layer"])
        for name, x, y, layer in edge_pins:
            writer.writerow([name, f"{x / units:.3f}", args.edge, layer])
    print(f"operand pins: {len(edge_pins)} pins on the {args.edge} edge written to {args.csv_file}")


if __name__ == "__main__":
    main()
