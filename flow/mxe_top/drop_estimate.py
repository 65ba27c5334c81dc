import argparse
import bisect
import collections
import csv
import gzip
import json
import math
import os
import re
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from drop_common import figure, power_sources, run_script, run_solver, stop

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
SUFFIX = {"RVT": "R", "LVT": "L", "SLVT": "SL"}


# POWER

def instance_table(path):
    with open(path) as stream:
        return {row["instance"].replace("\\", ""): row for row in csv.DictReader(stream, delimiter="\t")}


def liberty_leakage(files):
    """Each cell's state-averaged leakage (the leakage_power group without 'when', on VDD), in W."""
    cells = {}
    for name in files:
        text = (gzip.open if name.endswith(".gz") else open)(name, "rt").read()
        unit = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)[1]]
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\()', text, re.S):
            total = None
            for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", match[2], re.S):
                if "when" not in group[1] and re.search(r"related_pg_pin\s*:\s*\"?VDD", group[1]):
                    total = (total or 0) + float(re.search(r"value\s*:\s*\"?([-0-9.eE+]+)", group[1])[1]) * unit
            if total is None and (cell := re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", match[2])):
                total = float(cell[1]) * unit
            if total is not None:
                cells[match[1]] = total
    return cells


def def_components(path):
    """(instance, master) of every component of a DEF."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)[0]
    return [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)]


def grade_leakage(components, leakage, share):
    """Each logic cell's leakage with every cell in LVT and the given share of them, those that gain most, in SLVT."""
    cells = []
    for name, master in components:
        found = FLAVOUR.match(master)
        if not found or PHYSICAL.match(master):
            continue
        base = found[1]
        lvt, slvt = (leakage.get(f"{base}_ASAP7_75t_{SUFFIX[vt]}") for vt in ("LVT", "SLVT"))
        if lvt is None or slvt is None:
            sys.exit(f"drop estimate: no TT leakage for {base} in LVT and SLVT")
        cells.append((slvt - lvt, name, lvt, slvt))
    cells.sort(reverse=True)
    bound = int(share * len(cells))
    own = {name: (slvt if rank < bound else lvt) for rank, (_, name, lvt, slvt) in enumerate(cells)}
    return own, sum(lvt for _, _, lvt, _ in cells), bound, len(cells)


def estimate(args):
    """Both cases' power, level by level, with the arithmetic as lines of text."""
    lines = []
    say = lines.append
    part_table, top_table = instance_table(args.part_instances), instance_table(args.top_instances)
    part_def = def_components(args.part_def)
    masters = dict(part_def)
    base_mw = tomllib.load(open(args.base_limits, "rb"))["power"]["macro_mw"]
    grade_mw = tomllib.load(open(args.grade_limits, "rb"))["power"]["macro_mw"]
    macros = collections.Counter(master for _, master in part_def if master in base_mw)
    leakage = liberty_leakage(args.lib)

    # Partition, as signed off
    power, macro, leak = (figure(args.part_report, name) for name in ("power_mw", "macro_power_mw", "leakage_power_mw"))
    added = sum(count * base_mw[master] for master, count in macros.items())
    macro_leak = 1e3 * sum(float(part_table[name]["leakage_w"]) for name, master in part_def if master in base_mw)
    macro_dyn = macro - added - macro_leak
    logic = power - macro
    logic_leak = leak - macro_leak
    logic_dyn = logic - logic_leak
    say(f"partition, signed off: power_mw {power:.3f} = macro_power_mw {macro:.3f} + logic {logic:.3f}")
    say(f"  macro_power_mw {macro:.3f} = macro_mw " + " + ".join(f"{count} x {base_mw[m]:g}" for m, count in sorted(macros.items()))
        + f" ({added:.3f}) + the macros' Liberty power {macro - added:.3f}"
        f" (leakage {macro_leak:.3f}, from power/instances.tsv, and dynamic {macro_dyn:.3f})")
    say(f"  logic {logic:.3f} = dynamic {logic_dyn:.3f} + leakage {logic_leak:.4f} (leakage_power_mw {leak:.4f} - the macros' {macro_leak:.4f})")

    # Partition, grade
    own, all_lvt, bound, count = grade_leakage(part_def, leakage, args.slvt)
    new_added = sum(n * grade_mw[m] for m, n in macros.items())
    new_logic_leak = 1e3 * sum(own.values())
    part = new_added + args.scale * macro_dyn + macro_leak + args.scale * logic_dyn + new_logic_leak
    say(f"partition, grade (x{args.scale:g} dynamic, TT leakage): macro_mw " + " + ".join(f"{n} x {grade_mw[m]:g}" for m, n in sorted(macros.items()))
        + f" = {new_added:.3f}; macros' dynamic {args.scale:g} x {macro_dyn:.3f} = {args.scale * macro_dyn:.3f};"
        f" macros' leakage {macro_leak:.3f}; logic dynamic {args.scale:g} x {logic_dyn:.3f} = {args.scale * logic_dyn:.3f};"
        f" logic leakage {new_logic_leak:.4f} ({count} cells: all LVT {1e3 * all_lvt:.4f},"
        f" and the {bound} that gain most in SLVT ({100 * args.slvt:g}%) in SLVT)")
    say(f"  partition, grade: {new_added:.3f} + {args.scale * macro_dyn:.3f} + {macro_leak:.3f} + {args.scale * logic_dyn:.3f}"
        f" + {new_logic_leak:.4f} = {part:.3f} mW")

    # Top
    top, top_macro, top_leak = (figure(args.top_report, name) for name in ("power_mw", "macro_power_mw", "leakage_power_mw"))
    parts = sum(1 for name, master in def_components(args.top_def) if master == "mxe_part")
    top_def = def_components(args.top_def)
    cells = top - top_macro
    cells_dyn = cells - top_leak
    top_own, top_lvt, top_bound, top_count = grade_leakage(top_def, leakage, args.slvt)
    new_top_leak = 1e3 * sum(top_own.values())
    new_cells = args.scale * cells_dyn + new_top_leak
    say(f"top, signed off: power_mw {top:.3f} = macro_power_mw {top_macro:.3f} ({parts} x {top_macro / parts:.3f})"
        f" + the top's cells {cells:.3f} (dynamic {cells_dyn:.3f} + leakage {top_leak:.4f})")
    say(f"top, grade: the top's cells {args.scale:g} x {cells_dyn:.3f} + leakage {new_top_leak:.4f} ({top_count} cells: all LVT"
        f" {1e3 * top_lvt:.4f}, {top_bound} in SLVT) = {new_cells:.3f}; {parts} x {part:.3f} + {new_cells:.3f} = {parts * part + new_cells:.3f} mW")

    # Each instance of the partition, as the sign-off check draws it
    signed_watts, grade_watts = {}, {}
    for name, row in part_table.items():
        master = masters.get(name)
        if master is None or PHYSICAL.match(master):
            continue
        dyn = float(row["internal_w"]) + float(row["switching_w"])
        if master in base_mw:
            signed_watts[name] = float(row["total_w"]) + base_mw[master] / 1e3
            grade_watts[name] = args.scale * dyn + float(row["leakage_w"]) + grade_mw[master] / 1e3
        else:
            signed_watts[name] = float(row["total_w"])
            grade_watts[name] = args.scale * dyn + own.get(name, 0.0)
    # The top's own cells, where the release layout placed them
    top_masters = dict(top_def)
    top_cells = [(name, float(row["total_w"])) for name, row in top_table.items()
                 if top_masters.get(name) not in (None, "mxe_part") and float(row["total_w"]) > 0]
    return {
        "lines": lines,
        "signed": {"part_mw": power, "top_cells_mw": cells, "part_watts": signed_watts},
        "grade": {"part_mw": part, "top_cells_mw": new_cells, "part_watts": grade_watts},
        "parts": parts,
        "top_cells": top_cells,
        "top_def": args.top_def,
    }


# SOLVING

def survey(args, db, path):
    if not path.exists():
        run = run_script(args.script, DEF=str(db), SURVEY=str(path))
        if run.returncode != 0 or not path.exists():
            stop(f"drop estimate: the survey of {db} failed", run)
    wires, insts, units = collections.defaultdict(list), [], None
    for line in open(path):
        word = line.split()
        if word[0] == "units":
            units = int(word[1])
        elif word[0] == "inst":
            insts.append((word[1], word[2], int(word[3]), int(word[4])))
        else:
            wires[word[0], word[1]].append(tuple(map(int, word[2:6])))
    return wires, insts, units


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def source_boxes(points, wires, net, units):
    """A square as wide as the wire under each point, kept on that wire."""
    boxes = []
    for layer, x, y in points:
        x, y = round(x * units), round(y * units)
        under = [box for box in wires[net, layer] if inside((x, y, x, y), box)]
        if not under:
            sys.exit(f"drop estimate: the source {layer} ({x / units}, {y / units}) lies on no wire of {net}")
        left, low, right, high = under[0]
        width = min(right - left, high - low)
        x, y = min(max(x - width // 2, left), right - width), min(max(y - width // 2, low), high - width)
        boxes.append((layer, (x, y, x + width, y + width)))
    return boxes


def onto_nodes(boxes, wires, net, currents, units):
    """A box that covers no node of the solver is stretched along its wire to the nearest one."""
    nodes = {layer: set() for layer, _ in boxes}
    with open(currents) as stream:
        for row in csv.reader(stream):
            for layer, *point in (row[:3], row[3:6]):
                if layer in nodes:
                    nodes[layer].add(tuple(round(float(value) * units) for value in point * 2))

    def stretch(layer, box):
        if any(inside(node, box) for node in nodes[layer]):
            return box
        near = [(math.dist(node, box), node, wire) for wire in wires[net, layer] if overlap(wire, box)
                for node in nodes[layer] if inside(node, wire)]
        if not near:
            return box
        _, node, wire = min(near)
        return (*(max(wire[i], min(box[i], node[i] - 1)) for i in (0, 1)), *(min(wire[i], max(box[i], node[i] + 1)) for i in (2, 3)))

    return [(layer, stretch(layer, box)) for layer, box in boxes]


def solve(args, folder, db, net, watts, points, wires, units, loads):
    """The worst drop (% of the supply) at each group of loads, and the solver's own worst."""
    folder.mkdir(parents=True, exist_ok=True)
    stem = folder / net
    with open(folder / "watts.txt", "w") as stream:
        stream.writelines(f"{name} {value:.6e}\n" for name, value in watts.items())
    boxes = source_boxes(points, wires, net, units)
    for _ in range(4):
        with open(folder / f"{net}.sources.txt", "w") as stream:
            stream.writelines(f"{layer} {' '.join(map(str, box))}\n" for layer, box in boxes)
        run, solver = run_solver(args.script, f"drop estimate: the solver failed on {folder} {net}", log=folder / f"{net}.log",
                                 DEF=str(db), NET=net, VOLTS=str(args.volts), WATTS=str(folder / "watts.txt"),
                                 SOURCES=str(folder / f"{net}.sources.txt"), STEM=str(stem))
        used, boxes = boxes, onto_nodes(boxes, wires, net, f"{stem}.current.csv", units)
        if boxes == used:
            break
    if re.search(r"PSM-007[123]\]", run.stdout):
        sys.exit(f"drop estimate: the solver found no node under the sources of {net} in {folder}")
    supply = args.volts
    worst = {group: (0.0, "") for group in loads}
    with open(f"{stem}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            for group, members in loads.items():
                if name in members:
                    drop = 100 * abs(float(row["Voltage"]) - (supply if net == "VDD" else 0.0)) / supply
                    if drop > worst[group][0]:
                        worst[group] = (drop, f"{name} ({float(row['X location']):g}, {float(row['Y location']):g})")
    os.remove(f"{stem}.current.csv")
    return worst, solver


def tap_shares(insts, top_cells, top_def, spread):
    """Each tap's share of the top's own cells' power."""
    taps = [(name, x, y) for name, master, x, y in insts if master.startswith("TAPCELL")]
    if not taps:
        sys.exit("drop estimate: the floorplan has no tap cells to carry the top's own cells")
    if spread == "rows":
        return {name: 1 / len(taps) for name, _, _ in taps}
    # The release layout's cells, by the lower left corner of each, as the taps
    text = open(top_def).read()
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)[0]
    where = {m[1].replace("\\", ""): (int(m[2]), int(m[3]))
             for m in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M)}
    rows = collections.defaultdict(list)
    for name, x, y in taps:
        rows[y].append((x, name))
    for row in rows.values():
        row.sort()
    heights = sorted(rows)
    share = collections.Counter()
    total = sum(power for _, power in top_cells)
    for name, power in top_cells:
        x, y = where[name]
        # The tap row nearest to the cell's origin, then the tap nearest in x
        i = bisect.bisect_left(heights, y)
        row = rows[min(heights[max(0, i - 1):i + 1], key=lambda h: abs(h - y))]
        j = bisect.bisect_left(row, (x, ""))
        _, tap = min(row[max(0, j - 1):j + 1], key=lambda entry: abs(entry[0] - x))
        share[tap] += power / total
    return share


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-floorplan", required=True, help="the top's floorplan (DEF)")
    parser.add_argument("--bumps", required=True, help="the top's sources (flow/mxe_top/power_sources.tcl on the floorplan)")
    parser.add_argument("--feeds", required=True, help="the partition's sources (flow/mxe_part/power_sources.tcl on the floorplan)")
    parser.add_argument("--part-def", required=True, help="the partition's final DEF")
    parser.add_argument("--top-def", required=True, help="the release top's final DEF, for its cell list and placement")
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--part-instances", required=True, help="power/instances.tsv of the partition's sign-off run")
    parser.add_argument("--top-instances", required=True, help="power/instances.tsv of the top's sign-off run")
    parser.add_argument("--base-limits", required=True, help="the signed-off grade's limits, for its macro_mw")
    parser.add_argument("--grade-limits", required=True, help="the estimated grade's limits, for its macro_mw")
    parser.add_argument("--lib", nargs="+", required=True, help="TT Liberty of every flavour")
    parser.add_argument("--scale", type=float, default=1.2, help="the grade's clock over the signed-off one")
    parser.add_argument("--slvt", type=float, default=0.25, help="the SLVT share of the cells")
    parser.add_argument("--top-spread", choices=("placed", "rows"), default="placed",
                        help="the top's own cells by the release layout's placement, or evenly over the taps")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--script", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cases", nargs="+", default=["signed", "grade"])
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    power = estimate(args)
    for line in power["lines"]:
        print(f"drop estimate: {line}")

    top_wires, top_insts, units = survey(args, args.top_floorplan, out / "top_survey.txt")
    part_wires, part_insts, part_units = survey(args, args.part_def, out / "part_survey.txt")
    if units != part_units:
        sys.exit(f"drop estimate: the floorplan has {units} units a micron and the partition {part_units}")
    bumps = power_sources(args.bumps)
    feeds = power_sources(args.feeds)
    shares = tap_shares(top_insts, power["top_cells"], power["top_def"], args.top_spread)
    partitions = {name for name, master, _, _ in top_insts if master == "mxe_part"}
    placed = {name for name, _, _, _ in part_insts}

    jobs = []
    for case in args.cases:
        figures = power[case]
        top_watts = {name: figures["part_mw"] / 1e3 for name in partitions}
        top_watts |= {name: figures["top_cells_mw"] / 1e3 * share for name, share in shares.items() if share > 0}
        part_watts = {name: watts for name, watts in figures["part_watts"].items() if name in placed}
        for net in ("VDD", "VSS"):
            jobs.append((case, "top", net, out / case / "top", args.top_floorplan, top_watts, bumps[net], top_wires,
                         {"partitions": partitions, "top cells": set(shares)}))
            jobs.append((case, "partition", net, out / case / "partition", args.part_def, part_watts, feeds[net], part_wires,
                         {"cells": set(part_watts)}))
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: solve(args, job[3], job[4], job[2], job[5], job[6], job[7], units, job[8]), jobs))

    summary = {}
    for (case, level, net, *_), (worst, solver) in zip(jobs, results):
        drop = max(value for value, _ in worst.values())
        summary.setdefault(case, {}).setdefault(level, {})[net] = drop
        where = "; ".join(f"{group} {value:.3f}% at {place}" for group, (value, place) in worst.items())
        print(f"drop estimate: {case} {level} {net} {drop:.3f}% ({where}; solver's worst node {solver:.2f}%)")
    for case in args.cases:
        figures = power[case]
        print(f"drop estimate: {case}: partition at {figures['part_mw']:.3f} mW VDD {summary[case]['partition']['VDD']:.3f}%"
              f" VSS {summary[case]['partition']['VSS']:.3f}%; top at {power['parts'] * figures['part_mw'] + figures['top_cells_mw']:.3f} mW"
              f" VDD {summary[case]['top']['VDD']:.3f}% VSS {summary[case]['top']['VSS']:.3f}%")
    json.dump({"power": {case: {k: v for k, v in power[case].items() if k != "part_watts"} for case in args.cases},
               "lines": power["lines"], "drop_pct": summary}, open(out / "summary.json", "w"), indent=1)


if __name__ == "__main__":
    main()
