import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

# Each part of the path from the bumps to a partition's M6 pins, by the
# layers whose resistance it takes out.
PARTS = [
    ("", ""),
    ("M9 straps from the bumps", "M9"),
    ("V8 cuts from M9 to M8", "V8"),
    ("M8 straps", "M8"),
    ("M8 straps and V7 cuts to the feed lines", "M8 V7"),
    ("M7 feed lines and V6 cuts to M6", "M7 V6"),
    ("partitions' M6 pins", "M6"),
]


def solve(args, net, sources, zero):
    environment = dict(os.environ, NET=net, ZERO=zero, SOURCES=sources, DEF=args.def_file,
                       PART_WATTS=str(args.part_mw / 1000), VOLTS=str(args.volts))
    run = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", args.script],
                         env=environment, capture_output=True, text=True)
    found = re.search(r"Percentage drop\s*:\s*([0-9.]+)", run.stdout)
    if run.returncode != 0 or not found:
        sys.exit(f"drop split: the solver failed on {net} with '{zero}' taken out:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="the top's sign-off configuration with power.sources")
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--script", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--jobs", type=int, default=7)
    args = parser.parse_args()

    figures = json.load(open(args.part_report))["figures"]
    power = figures["power_mw"]
    args.part_mw = power["value"] if isinstance(power, dict) else power
    points = tomllib.load(open(args.power, "rb"))["power"]["sources"]

    print(f"drop split: each partition at {args.part_mw:.2f} mW, the top's own cells left out")
    for net in ("VDD", "VSS"):
        sources = " ".join(f"{layer} {x} {y}" for layer, x, y in points[net])
        with ThreadPoolExecutor(args.jobs) as pool:
            drops = list(pool.map(lambda part: solve(args, net, sources, part[1]), PARTS))
        whole = drops[0]
        print(f"drop split: {net} {whole:.2f}% on the whole grid")
        for (name, zero), drop in zip(PARTS[1:], drops[1:]):
            print(f"drop split: {net} {drop:.2f}% without the resistance of the {name} ({whole - drop:.2f} points less)")


if __name__ == "__main__":
    main()
