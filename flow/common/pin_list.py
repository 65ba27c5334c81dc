#!/usr/bin/env python3
"""Signal pin list of a layout: each pin's edge, layer, centre and size, from its DEF.

Writes the list, compares a committed list with the layout (--check), or
reports how far each pin of the layout lies from an earlier list (--against).
"""
import argparse
import csv
import io
import re
import sys
from pathlib import Path

HEADER = ["pin", "edge", "layer", "x_um", "y_um", "width_um", "height_um"]


class Unreadable(Exception):
    pass


def read_pins(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot be read ({error})")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable("no UNITS, DIEAREA or PINS section")
    units = int(units.group(1))
    die = [int(v) for v in die.groups()]
    entries = [e for e in re.split(r"^\s*- ", section.group(2), flags=re.M) if e.strip()]
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"PINS says {section.group(1)} pins, {len(entries)} read")

    pins = []
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or len(place) != 1:
            raise Unreadable(f"pin {name} has {len(shapes)} shapes and {len(place)} places, one of each expected")
        layer, *box = shapes[0]
        _, x, y, orient = place[0]
        if orient != "N":
            raise Unreadable(f"pin {name} has orientation {orient}; only N is read")
        x0, y0, x1, y1 = (int(v) for v in box)
        cx = int(x) * 2 + x0 + x1
        cy = int(y) * 2 + y0 + y1
        pins.append((name, layer, cx / 2 / units, cy / 2 / units, (x1 - x0) / units, (y1 - y0) / units))
    return units, [v / units for v in die], pins


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def rows_of(die, pins):
    rows = []
    for name, layer, x, y, w, h in sorted(pins, key=lambda p: p[0]):
        rows.append([name, edge_of(x, y, die), layer, f"{x:.3f}", f"{y:.3f}", f"{w:.3f}", f"{h:.3f}"])
    return rows


def read_list(path):
    try:
        lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot be read ({error})")
    table = list(csv.reader(lines))
    if not table or table[0] != HEADER:
        raise Unreadable(f"header is not {','.join(HEADER)}")
    rows = table[1:]
    bad = next((row for row in rows if len(row) != len(HEADER)), None)
    if bad is not None:
        raise Unreadable(f"line with {len(bad)} fields: {','.join(bad)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="usage example: python3 flow/common/pin_list.py build/mxe_top/final/mxe_top.def doc/mxe_top_pins.csv --check")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    parser.add_argument("--check", action="store_true", help="compare csv_file with the layout instead of writing it")
    parser.add_argument("--against", action="store_true", help="report the layout's pins that lie elsewhere than in csv_file")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except Unreadable as error:
        print(f"FAIL {args.def_file}: {error}")
        return 1
    if not pins:
        print(f"FAIL {args.def_file}: no signal pins")
        return 1
    rows = rows_of(die, pins)

    if args.check or args.against:
        try:
            listed = read_list(args.csv_file)
        except Unreadable as error:
            print(f"FAIL {args.csv_file}: {error}")
            return 1
        built = {row[0]: row for row in rows}
        wanted = {row[0]: row for row in listed}
        missing = sorted(set(wanted) - set(built))
        extra = sorted(set(built) - set(wanted))
        moved = sorted(name for name in set(built) & set(wanted) if built[name] != wanted[name])

        if args.against:
            print(f"pins against {args.csv_file}: {len(rows)} in the layout, {len(moved)} moved, "
                  f"{len(missing)} only in the list, {len(extra)} only in the layout")
            for name in moved:
                old, new = wanted[name], built[name]
                dx = float(new[3]) - float(old[3])
                dy = float(new[4]) - float(old[4])
                change = f"{old[1]} {old[2]} ({old[3]}, {old[4]}) -> {new[1]} {new[2]} ({new[3]}, {new[4]})"
                size = "" if old[5:] == new[5:] else f", size {old[5]}x{old[6]} -> {new[5]}x{new[6]}"
                print(f"  {name}: {change}, moved {dx:+.3f} {dy:+.3f} um{size}")
            for name in missing:
                print(f"  {name}: only in the list")
            for name in extra:
                print(f"  {name}: only in the layout")
            return 0

        if missing or extra or moved:
            print(f"FAIL {args.csv_file}: {len(moved)} pins differ from {args.def_file}, {len(missing)} listed pins missing, "
                  f"{len(extra)} unlisted pins")
            for name in moved[:10]:
                print(f"  {name}: listed {','.join(wanted[name][1:])}, built {','.join(built[name][1:])}")
            for name in (missing + extra)[:10]:
                print(f"  {name}: {'missing from the layout' if name in missing else 'not in the list'}")
            return 1
        print(f"PASS {args.csv_file}: all {len(rows)} signal pins of {args.def_file} at their listed places")
        return 0

    text = io.StringIO(newline="")
    text.write(f"# generated by flow/common/pin_list.py from {Path(args.def_file).name}: every signal pin, "
               f"its centre and size in um; make pin-lists writes it again\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(HEADER)
    writer.writerows(rows)
    Path(args.csv_file).write_text(text.getvalue())
    print(f"pin list: {len(rows)} signal pins written to {args.csv_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
