import argparse
import fnmatch
import gzip
import re
import sys

CELL = re.compile(r"^(\s*)([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)(\s)")


def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cells.add(found.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Moves every standard cell of a netlist to one threshold flavour.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--to", required=True, choices=["R", "L", "SL"])
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the target flavour")
    parser.add_argument("--keep", action="append", default=[], help="cells left as they are (glob)")
    args = parser.parse_args()

    available = library_cells(args.lib)
    if not available:
        sys.exit("threshold move: no cell in the given Liberty files")

    moved = {}
    kept = {}
    lines = []
    with open(args.netlist) as text:
        for line in text:
            found = CELL.match(line)
            if found:
                indent, base, flavour, space = found.groups()
                name = f"{base}_ASAP7_75t_{flavour}"
                twin = f"{base}_ASAP7_75t_{args.to}"
                if flavour != args.to and not any(fnmatch.fnmatch(name, pattern) for pattern in args.keep):
                    if twin not in available:
                        sys.exit(f"threshold move: {name} has no twin {twin} in the given Liberty files")
                    line = indent + twin + space + line[found.end():]
                    moved[name] = moved.get(name, 0) + 1
                elif flavour != args.to:
                    kept[name] = kept.get(name, 0) + 1
            lines.append(line)

    with open(args.output, "w") as out:
        out.writelines(lines)
    print(f"threshold move: {sum(moved.values())} cells of {len(moved)} kinds moved to {args.to}, "
          f"{sum(kept.values())} kept ({', '.join(f'{n} {c}' for n, c in sorted(kept.items())) or 'none'})")


if __name__ == "__main__":
    main()
