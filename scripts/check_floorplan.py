#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import re
import sys
from pathlib import Path

import netlist

STARTING_UTILIZATION = 0.52
PLACED_UTILIZATION = (0.50, 0.58)  # scan flops are in from the floorplan on; repair adds a few points
WIDEST_CHANNEL_UM = 12.0
PART_CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "ring_clk"}
TOP_CHAINS = {index: "ring_clk" if index == 36 else "clk" for index in range(37)}
PASSING = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [value / self.units for value in die]
        self.components = {}
        for name, cell, x, y, orientation in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                self._section(text, "COMPONENTS"), re.M):
            self.components[netlist._clean(name)] = (cell, int(x) / self.units, int(y) / self.units, orientation)
        self.pins = {}
        for block in re.split(r"^\s*-\s+", self._section(text, "PINS"), flags=re.M)[1:]:
            name = block.split()[0]
            layer = re.search(r"LAYER\s+(\S+)", block)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            self.pins[netlist._clean(name)] = (layer and layer[1], place and (int(place[1]) / self.units, int(place[2]) / self.units))
        self.nets = {}
        for block in re.split(r"^\s*-\s+", self._section(text, "NETS"), flags=re.M)[1:]:
            name = netlist._clean(block.split()[0])
            self.nets[name] = [(netlist._clean(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])]
        self.blockages = [(layer, *[int(value) / self.units for value in box]) for layer, *box in re.findall(
            r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", self._section(text, "BLOCKAGES", True), re.S)]
        rows = [(float(x), float(y), int(count), float(step)) for x, y, count, step in re.findall(
            r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
        self.core = None
        if rows:
            height = min((b[1] - a[1] for a, b in zip(sorted(rows, key=lambda r: r[1]), sorted(rows, key=lambda r: r[1])[1:]) if b[1] > a[1]), default=270)
            self.core = [min(r[0] for r in rows) / self.units, min(r[1] for r in rows) / self.units,
                         max(r[0] + r[2] * r[3] for r in rows) / self.units, (max(r[1] for r in rows) + height) / self.units]
        self.tracks = re.findall(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)

    @staticmethod
    def _section(text, name, optional=False):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        if not found and not optional:
            raise ValueError(f"no {name} section")
        return found[1] if found else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for cell, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M | re.S):
            sizes[cell] = (float(width), float(height))
    return sizes


def flow_settings(folder):
    text = "\n".join(path.read_text() for path in sorted(Path(folder).glob("*.tcl")))
    found = {}
    for key in ("utilization", "halo"):
        match = re.search(rf"^\s*set\s+{key}\s+([\d.]+)", text, re.M)
        found[key] = float(match[1]) if match else None
    layers = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", text)
    found["top_layer"] = int(layers[2]) if layers else None
    return found


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, passed, words):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {words}")


def side(layout, point):
    x0, y0, x1, y1 = layout.die
    distances = {"north": y1 - point[1], "south": point[1] - y0, "west": point[0] - x0, "east": x1 - point[0]}
    return min(distances, key=distances.get)


def check_pins(report, layout, wanted):
    wrong = []
    for name, (_, place) in sorted(layout.pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        for pattern, sides in wanted:
            if re.fullmatch(pattern, base):
                if place is None or side(layout, place) not in sides:
                    wrong.append(f"{name} on {side(layout, place) if place else 'no side'}")
                break
    report.item("pin_sides", not wrong and layout.pins, f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))


def driver(layout, net):
    for owner, pin in layout.nets.get(net, []):
        if owner == "PIN":
            return ("PIN", pin)
        if pin in netlist.OUTPUT_PINS or pin.startswith(("scan_out", "drn_", "sts_", "ring_out")):
            return (owner, pin)
    return None


def clock_of(layout, instance):
    net = next((net for net, pins in layout.nets.items() if (instance, "CLK") in pins), None)
    for _ in range(64):
        found = net and driver(layout, net)
        if not found:
            return None
        owner, pin = found
        if owner == "PIN":
            return pin
        cell = layout.components[owner][0]
        inward = next((wanted for prefix, wanted in PASSING.items() if cell.startswith(prefix)), None)
        if inward is None:
            return None
        net = next((net for net, pins in layout.nets.items() if (owner, inward) in pins), None)
    return None


def check_chains(report, layout, chains, block_cell):
    by_pin = {}
    for net, pins in layout.nets.items():
        for owner, pin in pins:
            by_pin[owner, pin] = net
    problems, counted = [], 0
    for index, clock in chains.items():
        net, seen = by_pin.get(("PIN", f"scan_in[{index}]")), 0
        while net is not None:
            sinks = [(owner, pin) for owner, pin in layout.nets[net] if (owner, pin) != ("PIN", f"scan_in[{index}]")]
            step = next(((owner, pin) for owner, pin in sinks if pin == "SI" or owner == "PIN" and pin.startswith("scan_out")
                         or owner in layout.components and layout.components[owner][0] == block_cell and pin.startswith("scan_in")
                         or owner in layout.components and layout.components[owner][0].startswith(("BUF", "HB")) and pin == "A"), None)
            if step is None:
                problems.append(f"chain {index} stops after {seen} flops")
                break
            owner, pin = step
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            cell = layout.components[owner][0]
            if pin == "SI":
                seen += 1
                if clock_of(layout, owner) != clock:
                    problems.append(f"chain {index} passes {owner}, which is not on {clock}")
                    break
                out = "QN" if (owner, "QN") in by_pin else "Q"
            elif cell == block_cell:
                out = pin.replace("scan_in", "scan_out")
            else:
                out = "Y"
            net = by_pin.get((owner, out))
            if seen > 200000:
                problems.append(f"chain {index} loops")
                break
        else:
            problems.append(f"chain {index} has no scan_in net")
        counted += seen
    report.item("chains", not problems, f"{len(chains)} chains, {counted} scan flops" + (f"; {problems[0]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["mxe_part", "mxe_top"], required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the placed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--flow", required=True, help="the folder of the level's flow scripts")
    arguments = parser.parse_args()
    report = Report()
    try:
        layout = Layout(arguments.layout)
        sizes = lef_sizes(arguments.lef)
        settings = flow_settings(arguments.flow)
    except (OSError, ValueError, TypeError) as error:
        print(f"FAIL cannot be read: {error}")
        return 1
    missing = sorted({cell for cell, *_ in layout.components.values()} - sizes.keys())
    if missing:
        print(f"FAIL no LEF size for {len(missing)} cells, first {missing[0]}")
        return 1
    macros = {name: item for name, item in layout.components.items() if item[0].startswith(("fakeram", "mxe_part"))}

    if arguments.level == "mxe_part":
        # UTILIZATION
        report.item("utilization_setting", settings["utilization"] == STARTING_UTILIZATION,
                    f"the flow sizes the core at {settings['utilization']} (the specification: {STARTING_UTILIZATION})")
        x0, y0, x1, y1 = layout.die
        if layout.core is None:
            report.item("utilization", False, "the layout has no rows")
        else:
            area = sum(sizes[cell][0] * sizes[cell][1] for cell, *_ in layout.components.values() if not cell.startswith(("FILLER", "DECAP")))
            cx0, cy0, cx1, cy1 = layout.core
            share = area / ((cx1 - cx0) * (cy1 - cy0))
            low, high = PLACED_UTILIZATION
            report.item("utilization", low <= share <= high, f"{100 * share:.1f}% of the core (from {100 * low:.0f} to {100 * high:.0f}%)")

        # KEEP-OUTS
        halo = settings["halo"] or 0.0
        report.item("halo_setting", halo > 0, f"{halo} um around each macro")
        crowding = []
        for name, (cell, x, y, _) in macros.items():
            width, height = sizes[cell]
            if _ in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            for other, (other_cell, ox, oy, _) in layout.components.items():
                if other in macros:
                    continue
                ow, oh = sizes[other_cell]
                if ox < x + width + halo - 1e-6 and ox + ow > x - halo + 1e-6 and oy < y + height + halo - 1e-6 and oy + oh > y - halo + 1e-6:
                    crowding.append(f"{other} beside {name}")
        report.item("halos", not crowding, f"{len(crowding)} cells inside a macro's keep-out" + (f", first {crowding[0]}" if crowding else ""))

        # MACRO ORIENTATION
        middle = (x0 + x1) / 2
        wrong = [f"{name} {orientation}" for name, (cell, x, y, orientation) in macros.items() if cell == "fakeram7_128x64"
                 and orientation != ("MY" if x + sizes[cell][0] / 2 < middle else "R0")]
        banks = sum(cell == "fakeram7_128x64" for cell, *_ in macros.values())
        report.item("macro_orientation", not wrong and banks == 8,
                    f"{banks} banks, west column MY and east column R0" + (f"; wrong: {', '.join(wrong[:3])}" if wrong else ""))

        # PINS
        check_pins(report, layout, [(r"opr_.*", {"north"}), (r"(drn|sts)_.*", {"south"}), (r"(ring|scan)_.*", {"west", "east"})])

        # ROUTING LAYERS
        top_layer = settings["top_layer"]
        high = [name for name, (layer, _) in layout.pins.items() if layer and int(re.sub(r"\D", "", layer) or 0) > 6]
        report.item("routing_layers", top_layer is not None and top_layer <= 6 and not high,
                    f"signals up to M{top_layer} in the flow, {len(high)} pins above M6")

        # SCAN CHAINS
        check_chains(report, layout, PART_CHAINS, None)
    else:
        # CHANNELS
        parts = sorted((item for name, item in macros.items() if item[0] == "mxe_part"), key=lambda item: (-item[2], item[1]))
        report.item("partitions", len(parts) == 8 and all(item[3] == "R0" for item in parts), f"{len(parts)} partitions, all R0")
        gaps = []
        for one in parts:
            for other in parts:
                ow, oh = sizes[one[0]]
                if other is one:
                    continue
                if abs(other[2] - one[2]) < 1e-3 and other[1] > one[1]:
                    gaps.append(other[1] - (one[1] + ow))
                if abs(other[1] - one[1]) < 1e-3 and other[2] < one[2]:
                    gaps.append(one[2] - (other[2] + oh))
        nearest = [gap for gap in gaps if gap >= 0]
        report.item("channels", bool(nearest) and min(nearest) <= WIDEST_CHANNEL_UM,
                    f"narrowest channel {min(nearest) if nearest else float('nan'):.2f} um (at most {WIDEST_CHANNEL_UM})")

        # PINS
        check_pins(report, layout, [(r"op_.*", {"north"}), (r"res_.*", {"south"}), (r"ring_.*", {"west"}), (r"scan_.*", {"east"})])

        # ROUTING LAYERS
        top_layer = settings["top_layer"]
        report.item("routing_layers", top_layer is not None and top_layer <= 7, f"signals up to M{top_layer} in the flow")
        tracks = [(int(start), int(count), int(step)) for axis, start, count, step, layer in layout.tracks if layer == "M7"]
        blocked = [box for box in layout.blockages if box[0] == "M7"]
        if not tracks:
            report.item("reserved_tracks", False, "the layout has no M7 tracks")
        else:
            start, count, step = tracks[0]
            missing_tracks = 0
            for index in range(count):
                if index % 3 != 2:
                    continue
                position = (start + index * step) / layout.units
                if not any(box[1] <= position <= box[3] or box[2] <= position <= box[4] for box in blocked):
                    missing_tracks += 1
            report.item("reserved_tracks", missing_tracks == 0, f"{missing_tracks} of {count // 3} reserved M7 tracks unblocked")

        # SCAN CHAINS
        check_chains(report, layout, TOP_CHAINS, "mxe_part")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
