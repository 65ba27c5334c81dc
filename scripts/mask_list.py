#!/usr/bin/env python3
import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
# Metals and their vias, with every purpose (pin, label, net, blockage) counted as the layer itself.
# V0 is left out on purpose: it joins the local interconnect to M1 and is drawn only inside the
# standard cells, so a V0 change means a cell changed and it is treated as front-end.
METAL = re.compile(r"^(M[1-9]|V[1-9])$", re.I)
# Outlines, text and DRC markers are not masks. A metal-only ECO never changes them, so a change
# there fails like a front-end change.
MARKER = {"BOUNDARY", "TEXT", "SRAMDRC", "DIEAREA", "COMP"}


def base_name(name):
    words = name.replace(".", " ").split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        words = words[:-1]
    return "".join(words).upper()


def layer_class(name):
    if name is None:
        return "unmapped"
    base = base_name(name)
    if METAL.match(base):
        return "metal"
    if base in MARKER:
        return "marker"
    # Everything else the kit names lies below M1: well, fin, gate, dummy gate, gate cut,
    # active, selects, LIG, LISD, V0, SDT, threshold implants and the substrate pin.
    return "front-end"


# LAYER MAP
def read_lyp(path, names):
    root = ElementTree.parse(path).getroot()
    for properties in root.iter("properties"):
        match = re.match(r"^\s*(\d+)/(\d+)", properties.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        if match and label:
            names.setdefault((int(match[1]), int(match[2])), label)


def read_lyt(path, names):
    root = ElementTree.parse(path).getroot()
    properties_file = root.findtext("layer-properties_file")
    if properties_file and (path.parent / properties_file).is_file():
        read_lyp(path.parent / properties_file, names)
    for layer_map in root.iter("layer-map"):
        for label, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), label)


def read_text_map(path, names):
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        number_first = re.match(r"^(\d+)\s*/\s*(\d+)\s*:?\s*(.+)$", line)
        name_first = re.match(r"^(.+?)\s*:?\s+(\d+)\s*/\s*(\d+)$", line)
        if number_first:
            names.setdefault((int(number_first[1]), int(number_first[2])), number_first[3].strip())
        elif name_first:
            names.setdefault((int(name_first[2]), int(name_first[3])), name_first[1].strip())
        else:
            raise ValueError(f"{path}:{number}: layer map line cannot be parsed: {line}")


def read_layer_map(path):
    names = {}
    if path.suffix == ".lyp":
        read_lyp(path, names)
    elif path.suffix == ".lyt":
        read_lyt(path, names)
    else:
        read_text_map(path, names)
    if not names:
        raise ValueError(f"{path}: no layers found")
    return names


# LAYOUT READING
def read_layout(path, top_name):
    if not path.is_file():
        raise ValueError(f"{path} cannot be read: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"{path} cannot be read: {str(error).splitlines()[0]}") from None
    if layout.cells() == 0:
        raise ValueError(f"{path} cannot be read: no cells")
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"top cell {top_name} not found in {path}")
    return layout, top


def layer_numbers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not layout.is_free_layer(index):
            found[(info.layer, info.datatype)] = index
    return found


def placements(layout, arrays, where):
    found = Counter()
    for array, count in arrays.items():
        name = layout.cell_name(array.cell_index)
        for trans in array.each_cplx_trans():
            found[(name, str(trans))] += count
            where[(name, str(trans))] = (layout, array.cell_index, trans)
    return found


def instance_difference(base, cell_base, eco, cell_eco, where):
    # Whole arrays are counted first because that is fast; only the unmatched ones are
    # expanded, so an array and the same placements written one by one still match.
    base_arrays = Counter(instance.cell_inst for instance in cell_base.each_inst())
    eco_arrays = Counter(instance.cell_inst for instance in cell_eco.each_inst())
    index_map = {}
    for index in {array.cell_index for array in eco_arrays}:
        match = base.cell(eco.cell_name(index))
        index_map[index] = None if match is None else match.cell_index()
    eco_only = Counter()
    if any(index != target for index, target in index_map.items()):
        mapped = Counter()
        for array, count in eco_arrays.items():
            if index_map[array.cell_index] is None:
                eco_only[array] += count
            else:
                copy = array.dup()
                copy.cell_index = index_map[array.cell_index]
                mapped[copy] += count
        eco_arrays = mapped
    removed = placements(base, base_arrays - eco_arrays, where)
    added = placements(base, eco_arrays - base_arrays, where) + placements(eco, eco_only, where)
    return removed - added, added - removed


def own_texts(cell, index):
    if index is None:
        return Counter()
    return Counter((shape.text_string, shape.text_trans) for shape in cell.shapes(index).each(db.Shapes.STexts))


def own_difference(cell_base, index_base, cell_eco, index_eco):
    region_base = db.Region() if index_base is None else db.Region(cell_base.shapes(index_base))
    region_eco = db.Region() if index_eco is None else db.Region(cell_eco.shapes(index_eco))
    texts_base = own_texts(cell_base, index_base)
    texts_eco = own_texts(cell_eco, index_eco)
    return region_base ^ region_eco, (texts_base - texts_eco) + (texts_eco - texts_base)


def own_shapes_differ(cell_base, index_base, cell_eco, index_eco):
    empty_base = index_base is None or cell_base.shapes(index_base).is_empty()
    empty_eco = index_eco is None or cell_eco.shapes(index_eco).is_empty()
    if empty_base or empty_eco:
        return empty_base != empty_eco
    difference, texts = own_difference(cell_base, index_base, cell_eco, index_eco)
    return not difference.is_empty() or bool(texts)


CONTENT = {}


def content_layers(layout, cell, numbers):
    key = (id(layout), cell.cell_index())
    if key not in CONTENT:
        CONTENT[key] = {number for number, index in numbers.items() if not cell.bbox(index).empty()}
    return CONTENT[key]


def flat_texts(cell, index, window=None):
    found = Counter()
    if index is None:
        return found
    if window is None:
        iterator = cell.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(cell.layout(), cell, index, window, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        found[(shape.text_string, str(iterator.trans() * shape.text_trans))] += 1
        iterator.next()
    return found


def local_region(cell, index, window):
    iterator = db.RecursiveShapeIterator(cell.layout(), cell, index, window, False)
    return db.Region(iterator) & window


def layer_label(number, names):
    return f"{names.get(number, 'unnamed')} {number[0]}/{number[1]}"


def main():
    parser = argparse.ArgumentParser(
        description="Lists the layers that differ between a base and an ECO layout (the masks to remake) "
                    "and fails on any change that is not on a metal or via layer.",
        epilog="usage: $PYTHON_EXE scripts/mask_list.py base.gds eco.gds mxe_part "
               "build/platform/asap7/KLayout/asap7.lyt mask_list.txt")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("top")
    parser.add_argument("layer_map", help="layer map, .lyp or .lyt (a .lyt also reads the .lyp it names)")
    parser.add_argument("output")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hardened", nargs="*", default=[],
                        help="cells whose content is left out (a block with a mask list of its own); "
                             "their instances are still compared")
    args = parser.parse_args()
    start = time.time()
    output = Path(args.output)
    problems = []
    rows = []

    try:
        names = read_layer_map(Path(args.layer_map))
        base, base_top = read_layout(Path(args.base), args.top)
        eco, eco_top = read_layout(Path(args.eco), args.top)
    except (ValueError, OSError, ElementTree.ParseError) as error:
        verdict = f"mask list: FAILED, {error}"
        print(verdict)
        output.write_text(verdict + "\n")
        return 1
    # A hardened block's content is judged by its own mask list, so both copies are emptied
    # and only its placements are compared here.
    for name in args.hardened:
        if base.cell(name) is None or eco.cell(name) is None:
            verdict = f"mask list: FAILED, hardened cell {name} not found in both layouts"
            print(verdict)
            output.write_text(verdict + "\n")
            return 1
        base.cell(name).clear()
        eco.cell(name).clear()
    if abs(base.dbu - eco.dbu) > 1e-12:
        problems.append(f"database units differ ({base.dbu} against {eco.dbu})")
    base_layers = layer_numbers(base)
    eco_layers = layer_numbers(eco)
    all_layers = sorted(set(base_layers) | set(eco_layers))
    suspect = set()

    # LAYERS IN ONE FILE ONLY
    for number in all_layers:
        if number not in eco_layers:
            problems.append(f"layer {layer_label(number, names)} only in base")
            suspect.add(number)
        elif number not in base_layers:
            problems.append(f"layer {layer_label(number, names)} only in ECO")
            suspect.add(number)

    # CELL DEFINITIONS
    # Every master below the top is compared on its own shapes and instances, so that the
    # top-level comparison can stop at the first level of the hierarchy.
    base_cells = {base.cell(index).name for index in base_top.called_cells()}
    eco_cells = {eco.cell(index).name for index in eco_top.called_cells()}
    changed_masters = []
    for name in sorted(base_cells & eco_cells):
        cell_base, cell_eco = base.cell(name), eco.cell(name)
        differs = [number for number in all_layers
                   if own_shapes_differ(cell_base, base_layers.get(number), cell_eco, eco_layers.get(number))]
        removed, added = instance_difference(base, cell_base, eco, cell_eco, {})
        if differs or removed or added:
            changed_masters.append(name)
            suspect |= content_layers(base, cell_base, base_layers) | content_layers(eco, cell_eco, eco_layers)
    if changed_masters:
        shown = ", ".join(changed_masters[:5]) + (" ..." if len(changed_masters) > 5 else "")
        problems.append(f"cell definitions differ: {shown}")

    # TOP-LEVEL INSTANCES
    # Masters drawn only on metal and via layers are the router's via cells. Adding or moving
    # one is a metal change, so those instances go to the layer comparison instead.
    metal_masters = {}

    def metal_only(layout, numbers, name):
        key = (id(layout), name)
        if key not in metal_masters:
            layers = content_layers(layout, layout.cell(name), numbers)
            metal_masters[key] = (name not in args.hardened and bool(layers)
                                  and all(layer_class(names.get(number)) == "metal" for number in layers))
        return metal_masters[key]

    where = {}
    removed, added = instance_difference(base, base_top, eco, eco_top, where)
    cell_changes = []
    for keys, layout, numbers, word in ((removed, base, base_layers, "removed"), (added, eco, eco_layers, "added")):
        for (name, trans), count in sorted(keys.items()):
            suspect |= content_layers(layout, layout.cell(name), numbers)
            if not metal_only(layout, numbers, name):
                cell_changes.append((word, name, trans, count))
    if cell_changes:
        word, name, trans, count = cell_changes[0]
        removed_count = sum(change[3] for change in cell_changes if change[0] == "removed")
        added_count = sum(change[3] for change in cell_changes if change[0] == "added")
        problems.append(f"cell instances of {args.top} differ: {removed_count} removed, {added_count} added "
                        f"(first {word}: {name} at {trans})")

    # TOP-LEVEL SHAPES
    for number in all_layers:
        if number in suspect:
            continue
        if own_shapes_differ(base_top, base_layers.get(number), eco_top, eco_layers.get(number)):
            suspect.add(number)

    # FLAT COMPARISON OF SUSPECT LAYERS
    # The flattened layouts can differ only inside the top-level shape XOR, the unmatched
    # placements and the placements of changed masters, so both sides are clipped to that
    # window before the XOR. A layer missing from one file goes through a hierarchical XOR.
    affected = []
    for layout, top in ((base, base_top), (eco, eco_top)):
        changed = {layout.cell(name).cell_index() for name in changed_masters}
        parents = {index for index in top.called_cells()
                   if index in changed or changed & set(layout.cell(index).called_cells())}
        for instance in top.each_inst():
            if instance.cell_index in parents:
                affected += [(layout, instance.cell_index, trans) for trans in instance.cell_inst.each_cplx_trans()]
    store = db.DeepShapeStore()
    store.threads = args.threads
    area_scale = base.dbu * base.dbu
    for number in all_layers:
        index_base, index_eco = base_layers.get(number), eco_layers.get(number)
        kind = layer_class(names.get(number))
        count = texts = 0
        area = 0.0
        if number in suspect and index_base is not None and index_eco is not None:
            window, text_changes = own_difference(base_top, index_base, eco_top, index_eco)
            for _, trans in text_changes:
                window.insert(db.Box(-1, -1, 1, 1).moved(trans.disp))
            for layout, cell_index, trans in [where[key] for key in removed + added] + affected:
                box = layout.cell(cell_index).bbox(index_base if layout is base else index_eco)
                if not box.empty():
                    window.insert(box.transformed(trans).enlarged(1, 1))
            window.merge()
            difference = local_region(base_top, index_base, window) ^ local_region(eco_top, index_eco, window)
            texts_base = flat_texts(base_top, index_base, window)
            texts_eco = flat_texts(eco_top, index_eco, window)
        elif number in suspect:
            region_base = db.Region() if index_base is None else db.Region(base_top.begin_shapes_rec(index_base), store)
            region_eco = db.Region() if index_eco is None else db.Region(eco_top.begin_shapes_rec(index_eco), store)
            difference = (region_base ^ region_eco).flatten().merged()
            texts_base = flat_texts(base_top, index_base)
            texts_eco = flat_texts(eco_top, index_eco)
        if number in suspect:
            count = difference.count()
            area = difference.area() * area_scale
            texts = sum(((texts_base - texts_eco) + (texts_eco - texts_base)).values())
        changed = count > 0 or texts > 0 or index_base is None or index_eco is None
        if index_base is None:
            status = "only in ECO"
        elif index_eco is None:
            status = "only in base"
        else:
            status = "changed" if changed else "unchanged"
        rows.append((names.get(number, "unnamed"), f"{number[0]}/{number[1]}", kind, status, count, texts, area))

    # VERDICT
    front_end = [row for row in rows if row[3] != "unchanged" and row[2] != "metal"]
    if front_end:
        shown = ", ".join(f"{row[0]} {row[1]}" for row in front_end[:6]) + (" ..." if len(front_end) > 6 else "")
        problems.append(f"layers other than metal or via changed: {shown}")
    changed_layers = [row for row in rows if row[3] != "unchanged"]
    if problems:
        verdict = "mask list: FAILED, " + "; ".join(problems)
    else:
        listed = ", ".join(f"{row[0]} {row[1]}" for row in changed_layers)
        verdict = f"mask list: PASSED, {len(changed_layers)} changed layers" + (f": {listed}" if listed else "")

    # TABLE
    table = [("layer", "gds", "class", "status", "xor shapes", "texts", "xor area um2")]
    table += [(*row[:6], f"{row[6]:.6f}") for row in rows]
    widths = [max(len(str(value)) for value in column) for column in zip(*table)]
    lines = [f"base {args.base}", f"eco  {args.eco}", f"top  {args.top}"]
    lines += [f"hardened {name} (placements compared, content left out)" for name in args.hardened] + [""]
    for row in table:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += ["", verdict, f"run time {time.time() - start:.1f} s"]
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    # An unexpected error must still end in a verdict line, never in a silent pass.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"mask list: FAILED, internal error: {type(error).__name__}: {error}")
        sys.exit(1)
