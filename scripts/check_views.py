#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

from check_floorplan import RESERVED_TRACK_PHASE, RESERVED_TRACK_STEP, Layout, Report, side

SUPPLY = ("VDD", "VSS")
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
LOWER_LAYERS = [f"M{number}" for number in range(1, 8)]
VOLTAGE_AND_TEMPERATURE = r"at ([\d.]+) V and (-?[\d.]+) C"


def nm(value):
    return round(float(value) * 1000)


class Abstract:
    def __init__(self, path):
        self.vias = {}
        self.pins = {}
        self.obstructions = {}
        self.size = None
        via = None
        owner = None
        layer = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if line.startswith("VIA "):
                via = words[1]
                self.vias[via] = []
            elif via and line.startswith("END "):
                via = None
            elif via and words[0] in ("LAYER", "LAYERS"):
                self.vias[via] += [word for word in words[1:] if word != ";"]
            elif line.startswith("  SIZE "):
                self.size = (nm(words[1]), nm(words[3]))
            elif line.startswith("  PIN "):
                owner = self.pins.setdefault(words[1], {"use": "SIGNAL", "rects": [], "vias": []})
                layer = None
            elif line.startswith("  OBS"):
                owner = self.obstructions
                layer = None
            elif line.startswith("  END"):
                owner = None
            elif owner is None:
                continue
            elif words[0] == "USE" and owner is not self.obstructions:
                owner["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 5:
                    raise ValueError(f"{path}:{number}: RECT without a layer or corners")
                rect = (layer, *(nm(value) for value in words[1:5]))
                if owner is self.obstructions:
                    owner.setdefault(layer, []).append(rect[1:])
                else:
                    owner["rects"].append(rect)
            elif words[0] == "VIA" and owner is not self.obstructions:
                owner["vias"].append(words[3])
            elif words[0] == "POLYGON":
                raise ValueError(f"{path}:{number}: polygons are not read")
        if self.size is None:
            raise ValueError(f"{path}: no SIZE line")


def m7_rules(path):
    text = Path(path).read_text()
    block = re.search(r"^LAYER M7\s*$(.*?)^END M7", text, re.M | re.S)
    if not block:
        raise ValueError(f"{path}: no M7 layer")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block[1], re.M)
    spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block[1], re.M)
    if not width or not spacing:
        raise ValueError(f"{path}: no M7 width or spacing")
    return nm(width[1]), nm(spacing[1])


def liberty_pins(path):
    text = Path(path).read_text()
    name = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    comment = re.search(r"^\s*comment\s*:\s*\"([^\"]*)\"", text, re.M)
    nominal = {key: re.search(rf"^\s*nom_{key}\s*:\s*(-?[\d.]+)", text, re.M) for key in ("voltage", "temperature")}
    if not name or not all(nominal.values()):
        raise ValueError(f"{path}: no library name or nominal voltage and temperature")
    arcs = {}
    stack = []
    for token in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{|\btiming\s*\(\s*\)\s*\{|\{|\}", text):
        if token[0] == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
        elif token[1] is not None:
            arcs.setdefault(token[1], 0)
            stack.append(token[1])
        elif token[0].startswith("timing"):
            pin = next((entry for entry in reversed(stack) if entry), None)
            if pin is not None:
                arcs[pin] += 1
            stack.append("")
        else:
            stack.append("")
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    return name[1], comment[1] if comment else "", float(nominal["voltage"][1]), float(nominal["temperature"][1]), arcs


def check_outline_and_pins(report, abstract, layout):
    die = [nm(value) for value in layout.die]
    report.item("outline", abstract.size == (die[2] - die[0], die[3] - die[1]),
                f"SIZE {abstract.size[0] / 1000} x {abstract.size[1] / 1000} um against the die's "
                f"{(die[2] - die[0]) / 1000} x {(die[3] - die[1]) / 1000} um")
    signals = {name for name in abstract.pins if name not in SUPPLY}
    placed = {name for name in layout.pins if name not in SUPPLY}
    missing = sorted(placed - signals)
    extra = sorted(signals - placed)
    report.item("pin_names", not missing and not extra,
                f"{len(signals)} signal pins, {len(missing)} of the layout's missing (first {missing[:1]}), "
                f"{len(extra)} not in the layout (first {extra[:1]})")
    wrong = []
    for name in sorted(signals & placed):
        layer, point = layout.pins[name]
        rects = abstract.pins[name]["rects"]
        edge = side(layout, point) if point else None
        reach = {"west": lambda r: r[1] <= die[0], "east": lambda r: r[3] >= die[2],
                 "south": lambda r: r[2] <= die[1], "north": lambda r: r[4] >= die[3]}.get(edge)
        if not rects or any(rect[0] != layer for rect in rects) or reach is None or not any(reach(rect) for rect in rects):
            wrong.append(name)
    report.item("pin_edges", not wrong,
                f"{len(wrong)} signal pins not on their layout layer and edge (first {wrong[:1]})")


def check_supply(report, abstract, layers):
    for name in SUPPLY:
        pin = abstract.pins.get(name)
        if pin is None:
            report.item(f"supply_{name}", False, "no such pin")
            continue
        found = {rect[0] for rect in pin["rects"]}
        via_layers = {layer for via in pin["vias"] for layer in abstract.vias.get(via, ["unknown"])}
        outside = sorted((found | via_layers) - set(layers) - {f"V{layers[0][1:]}"})
        report.item(f"supply_{name}", pin["use"] == SUPPLY_USE[name] and found == set(layers) and not outside,
                    f"USE {pin['use']}, shapes on {' '.join(sorted(found)) or 'no layer'}, "
                    f"{len(outside)} layers beyond {' and '.join(layers)} {outside[:3]}")


def check_obstructions(report, abstract, layout, width, spacing):
    die = [nm(value) for value in layout.die]
    whole = [layer for layer in LOWER_LAYERS[:-1]
             if not any(r[0] <= die[0] and r[1] <= die[1] and r[2] >= die[2] and r[3] >= die[3]
                        for r in abstract.obstructions.get(layer, []))]
    report.item("obstructions", not whole, f"{len(whole)} of M1 to M6 not obstructed over the whole block {whole[:3]}")

    tracks = [(nm(start), count, nm(step)) for axis, start, count, step, layer in layout.tracks if layer == "M7" and axis == "X"]
    if not tracks:
        report.item("reserved_m7", False, "the layout has no M7 tracks")
        return
    start, count, step = tracks[0]
    reserved = set(range(RESERVED_TRACK_PHASE, count, RESERVED_TRACK_STEP))
    m7 = list(abstract.obstructions.get("M7", []))
    for pin in abstract.pins.values():
        m7 += [rect[1:] for rect in pin["rects"] if rect[0] == "M7"]
        if any("M7" in abstract.vias.get(via, []) for via in pin["vias"]):
            report.item("reserved_m7", False, "a pin holds a via with an M7 shape, which is not read")
            return
    m7.sort()
    full_height = [rect for rect in m7 if rect[1] <= die[1] and rect[3] >= die[3]]
    widest = max((rect[2] - rect[0] for rect in m7), default=0)

    def touching(low, high, rects):
        lefts = [rect[0] for rect in rects]
        first, last = bisect.bisect_left(lefts, low - widest), bisect.bisect_left(lefts, high)
        return [rect for rect in rects[first:last] if rect[2] > low]

    open_tracks = 0
    uncovered = 0
    for index in range(count):
        x = start + index * step
        if index in reserved:
            clear = width // 2 + spacing
            open_tracks += not touching(x - clear, x + clear, m7)
        else:
            low, high = x - width // 2, x + width // 2
            uncovered += not any(rect[0] <= low and rect[2] >= high for rect in touching(low, high, full_height))
    report.item("reserved_m7", open_tracks == len(reserved),
                f"{open_tracks} of {len(reserved)} reserved M7 tracks (index % {RESERVED_TRACK_STEP} == {RESERVED_TRACK_PHASE} "
                f"of {count}) open with {spacing / 1000} um clear on either side")
    report.item("used_m7", uncovered == 0, f"{uncovered} of {count - len(reserved)} other M7 tracks not obstructed over the die's height")


def check_liberty(report, abstract, path, allowed):
    corner = re.search(r"_(ss|tt|ff)\.lib$", Path(path).name)
    name, comment, voltage, temperature, arcs = liberty_pins(path)
    macro = Path(path).name[:corner.start()] if corner else None
    labelled = re.search(VOLTAGE_AND_TEMPERATURE, comment)
    report.item(f"{Path(path).name} label", bool(corner) and name == f"{macro}_{corner[1]}"
                and f"corner {corner[1].upper()} " in comment and bool(labelled)
                and float(labelled[1]) == voltage and float(labelled[2]) == temperature,
                f"library {name}, comment \"{comment[:100]}\", nominal {voltage} V and {temperature} C")
    signals = {pin for pin in abstract.pins if pin not in SUPPLY}
    missing = sorted(signals - set(arcs))
    extra = sorted(set(arcs) - signals)
    report.item(f"{Path(path).name} ports", not missing and not extra,
                f"{len(arcs)} ports against {len(signals)} LEF signal pins, {len(missing)} missing (first {missing[:1]}), "
                f"{len(extra)} extra (first {extra[:1]})")
    bare = sorted(pin for pin, count in arcs.items() if count == 0)
    unexpected = [pin for pin in bare if pin not in allowed]
    report.item(f"{Path(path).name} arcs", not unexpected,
                f"{len(arcs) - len(bare)} of {len(arcs)} ports have timing arcs; without: {' '.join(bare) or 'none'}"
                f"{', of which not allowed: ' + ' '.join(unexpected) if unexpected else ''}")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a level's hand-off views (abstract LEF and Liberty) to its layout and to the chip's "
                    "requirements; exits 1 on any FAIL.",
        epilog="usage example: scripts/check_views.py --lef build/mxe_top/abstract/mxe_top.lef "
               "--def build/mxe_top/final/mxe_top.def --tech-lef build/platform/asap7/lef/asap7_tech_1x_201209.lef "
               "--supply-layers M8 M9 --reserved-m7 --lib build/mxe_top/abstract/mxe_top_*.lib")
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--def", dest="layout", help="the final layout, for the outline, pins and M7 tracks")
    parser.add_argument("--tech-lef", help="the technology LEF, for M7's width and spacing")
    parser.add_argument("--supply-layers", nargs="+", help="the only layers of the supply pins, lowest first")
    parser.add_argument("--reserved-m7", action="store_true", help="every third M7 track must be open, the rest obstructed")
    parser.add_argument("--lib", nargs="*", default=[], help="the level's Liberty views, named <design>_<corner>.lib")
    parser.add_argument("--no-arc", nargs="*", default=[], help="ports that are allowed no timing arc")
    arguments = parser.parse_args()
    if arguments.reserved_m7 and not (arguments.layout and arguments.tech_lef):
        parser.error("--reserved-m7 needs --def and --tech-lef")
    report = Report()
    try:
        abstract = Abstract(arguments.lef)
        layout = Layout(arguments.layout) if arguments.layout else None
        rules = m7_rules(arguments.tech_lef) if arguments.reserved_m7 else None
        if layout:
            check_outline_and_pins(report, abstract, layout)
        if arguments.supply_layers:
            check_supply(report, abstract, arguments.supply_layers)
        if rules:
            check_obstructions(report, abstract, layout, *rules)
        for path in arguments.lib:
            check_liberty(report, abstract, path, set(arguments.no_arc))
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL cannot be read: {error}")
        return 1
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
