#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
LAYER_MAP = ROOT / "build/platform/asap7/KLayout/asap7.lyt"
TOP = "MASK_TOP"

# ASAP7 layer numbers
WELL, FIN, GATE, ACTIVE, NSELECT, PSELECT = (1, 0), (2, 0), (7, 0), (11, 0), (12, 0), (13, 0)
LIG, LISD, V0, BOUNDARY = (16, 0), (17, 0), (18, 0), (100, 0)
M1, M1_PIN, M1_LABEL, V1, M2, V2, M3, M4 = (19, 0), (19, 251), (19, 2), (21, 0), (20, 0), (25, 0), (30, 0), (40, 0)
M3_LABEL = (30, 2)

# Coordinates are in database units of 0.25 nm, as in the kit.
WIDTH, HEIGHT = 864, 1080


def add(cell, layout, layer, *box):
    cell.shapes(layout.layer(*layer)).insert(db.Box(*box))


def draw_cell(layout, name, gates, pin_x):
    cell = layout.create_cell(name)
    add(cell, layout, BOUNDARY, 0, 0, WIDTH, HEIGHT)
    add(cell, layout, WELL, 0, HEIGHT // 2, WIDTH, HEIGHT)
    add(cell, layout, NSELECT, 0, 0, WIDTH, HEIGHT // 2)
    add(cell, layout, PSELECT, 0, HEIGHT // 2, WIDTH, HEIGHT)
    for y in range(96, HEIGHT, 108):
        add(cell, layout, FIN, 0, y, WIDTH, y + 24)
    add(cell, layout, ACTIVE, 96, 192, WIDTH - 96, 432)
    add(cell, layout, ACTIVE, 96, 648, WIDTH - 96, 888)
    for x in gates:
        add(cell, layout, GATE, x, 0, x + 64, HEIGHT)
        add(cell, layout, LIG, x - 16, 500, x + 80, 580)
    add(cell, layout, LISD, 120, 192, 184, 888)
    add(cell, layout, V0, 128, 500, 176, 580)
    add(cell, layout, M1, 112, 160, 192, 920)
    add(cell, layout, M1, pin_x, 160, pin_x + 72, 920)
    add(cell, layout, M1_PIN, pin_x, 160, pin_x + 72, 920)
    cell.shapes(layout.layer(*M1_LABEL)).insert(db.Text("A", db.Trans(pin_x + 36, 540)))
    return cell


def draw_via(layout):
    cell = layout.create_cell("VIA12")
    add(cell, layout, M1, -36, -36, 36, 36)
    add(cell, layout, V1, -24, -24, 24, 24)
    add(cell, layout, M2, -48, -36, 48, 36)
    return cell


def base_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(TOP)
    inverter = draw_cell(layout, "MASK_INV", [384], 560)
    nand = draw_cell(layout, "MASK_NAND", [288, 512], 640)
    via = draw_via(layout)
    for column, cell in enumerate([inverter, nand, inverter, nand]):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(column * WIDTH, 0)))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M0, 0, 2 * HEIGHT)))
    for x in (596, 1540, 2332):
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, 700)))
    add(top, layout, M2, 500, 664, 2400, 736)
    add(top, layout, M2, 500, 1864, 2400, 1936)
    add(top, layout, V2, 1500, 1876, 1548, 1924)
    add(top, layout, M3, 1488, 600, 1560, 2000)
    add(top, layout, GATE, 4 * WIDTH, 0, 4 * WIDTH + 64, HEIGHT)
    top.shapes(layout.layer(*M3_LABEL)).insert(db.Text("net_out", db.Trans(1524, 1300)))
    return layout


# CASES
def metal_only(layout):
    top = layout.cell(TOP)
    shapes = top.shapes(layout.layer(*M2))
    wire = next(shape for shape in shapes.each() if shape.box.top == 1936)
    wire.box = db.Box(500, 1864, 3000, 1936)
    top.shapes(layout.layer(*V2)).insert(db.Box(2900, 1876, 2948, 1924))


def via_added(layout):
    layout.cell(TOP).insert(db.CellInstArray(layout.cell("VIA12").cell_index(), db.Trans(3000, 2500)))


def label_moved(layout):
    top = layout.cell(TOP)
    label = next(top.shapes(layout.layer(*M3_LABEL)).each())
    label.text_trans = db.Trans(1524, 1700)


def front_end(layout):
    top = layout.cell(TOP)
    gate = next(top.shapes(layout.layer(*GATE)).each())
    gate.box = db.Box(4 * WIDTH, 0, 4 * WIDTH + 96, HEIGHT)


def instance_moved(layout):
    top = layout.cell(TOP)
    instance = next(instance for instance in top.each_inst() if instance.cell.name == "MASK_NAND")
    instance.trans = db.Trans(instance.trans.disp + db.Vector(216, 0))


def instance_added(layout):
    layout.cell(TOP).insert(db.CellInstArray(layout.cell("MASK_INV").cell_index(), db.Trans(4 * WIDTH + 200, 0)))


def master_changed(layout):
    cell = layout.cell("MASK_NAND")
    cell.shapes(layout.layer(*M1)).insert(db.Box(400, 160, 472, 400))


def layer_added(layout):
    add(layout.cell(TOP), layout, M4, 500, 500, 3000, 572)


VARIANTS = {
    "metal_only": metal_only,
    "via_added": via_added,
    "label_moved": label_moved,
    "front_end": front_end,
    "instance_moved": instance_moved,
    "instance_added": instance_added,
    "master_changed": master_changed,
    "layer_added": layer_added,
}

# Case, ECO file, top cell, exit status, the verdict line (PASSED lines must match whole) and
# any further options
CASES = [
    ("metal_only", "metal_only.gds", TOP, 0,
     "mask list: PASSED, 2 changed layers: M2 drawing 20/0, V2 drawing 25/0"),
    ("via_added", "via_added.gds", TOP, 0,
     "mask list: PASSED, 3 changed layers: M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0"),
    ("label_moved", "label_moved.gds", TOP, 0,
     "mask list: PASSED, 1 changed layers: M3 label 30/2"),
    ("front_end", "front_end.gds", TOP, 1,
     "mask list: FAILED, layers other than metal or via changed: Gate drawing 7/0"),
    ("instance_moved", "instance_moved.gds", TOP, 1,
     f"mask list: FAILED, cell instances of {TOP} differ: 1 removed, 1 added"),
    ("instance_added", "instance_added.gds", TOP, 1,
     f"mask list: FAILED, cell instances of {TOP} differ: 0 removed, 1 added"),
    ("master_changed", "master_changed.gds", TOP, 1,
     "mask list: FAILED, cell definitions differ: MASK_NAND"),
    ("layer_added", "layer_added.gds", TOP, 1,
     "mask list: FAILED, layer M4 drawing 40/0 only in ECO"),
    ("missing_file", "no_such_layout.gds", TOP, 1,
     "mask list: FAILED, {folder}/no_such_layout.gds cannot be read: no such file"),
    ("unreadable_file", "unreadable.gds", TOP, 1,
     "mask list: FAILED, {folder}/unreadable.gds cannot be read"),
    ("truncated_file", "truncated.gds", TOP, 1,
     "mask list: FAILED, {folder}/truncated.gds cannot be read"),
    ("top_missing", "metal_only.gds", "NO_SUCH_TOP", 1,
     "mask list: FAILED, top cell NO_SUCH_TOP not found"),
    ("hardened_content", "master_changed.gds", TOP, 0,
     "mask list: PASSED, 0 changed layers", ["--hardened", "MASK_NAND"]),
    ("hardened_moved", "instance_moved.gds", TOP, 1,
     f"mask list: FAILED, cell instances of {TOP} differ: 1 removed, 1 added", ["--hardened", "MASK_NAND"]),
    ("hardened_missing", "metal_only.gds", TOP, 1,
     "mask list: FAILED, hardened cell NO_SUCH_CELL not found", ["--hardened", "NO_SUCH_CELL"]),
]


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    base_layout().write(str(folder / "base.gds"))
    for name, change in VARIANTS.items():
        layout = base_layout()
        change(layout)
        layout.write(str(folder / f"{name}.gds"))
    (folder / "unreadable.gds").write_text("this is not a stream file\n")
    whole = (folder / "base.gds").read_bytes()
    (folder / "truncated.gds").write_bytes(whole[: len(whole) // 2])
    (folder / "no_such_layout.gds").unlink(missing_ok=True)


def check(folder):
    missed = 0
    for name, eco, top, status, expected, *options in CASES:
        expected = expected.format(folder=folder)
        command = [sys.executable, str(ROOT / "scripts/mask_list.py"), str(folder / "base.gds"), str(folder / eco),
                   top, str(LAYER_MAP), str(folder / f"{name}.txt")] + (options[0] if options else [])
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"MISSED {name}: timed out")
            missed += 1
            continue
        verdict = next((line for line in result.stdout.splitlines() if line.startswith("mask list: ")),
                       result.stderr.strip()[-200:])
        matched = verdict == expected if status == 0 else verdict.startswith(expected)
        good = result.returncode == status and matched
        missed += not good
        print(f"{'as expected' if good else 'MISSED'} {name} (exit {result.returncode}): {verdict}")
        if not good:
            print(f"    wanted exit {status} and {expected!r}")
    print(f"{len(CASES) - missed} of {len(CASES)} mask list cases as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(
        description="Writes the base layout and its ECO variants for the mask list, and with --check runs "
                    "scripts/mask_list.py on each and compares the verdicts.",
        epilog="usage: $PYTHON_EXE tests/cases/mask_cases.py --check /var/cache/nonius-mxe/build_mask/cases")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    generate(args.folder)
    return check(args.folder) if args.check else 0


if __name__ == "__main__":
    sys.exit(main())
