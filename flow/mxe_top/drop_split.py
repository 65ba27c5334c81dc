import argparse
from concurrent.futures import ThreadPoolExecutor

from drop_common import figure, power_sources, run_solver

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
    _, drop = run_solver(args.script, f"drop split: the solver failed on {net} with '{zero}' taken out",
                         NET=net, ZERO=zero, SOURCES=sources, DEF=args.def_file,
                         PART_WATTS=str(args.part_mw / 1000), VOLTS=str(args.volts))
    return drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="the top's sign-off configuration with power.sources")
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--script", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--jobs", type=int, default=7)
    args = parser.parse_args()

    args.part_mw = figure(args.part_report, "power_mw")
    points = power_sources(args.power)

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
