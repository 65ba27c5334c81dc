#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque
from pathlib import Path

STARTING_UTILIZATION = 0.52
PLACED_UTILIZATION = (0.50, 0.58)  # scan flops are in from the floorplan on; repair adds a few points
SPARE_PREFIX = "spare_"  # spare cells are counted apart from the utilization that the target holds
WIDEST_CHANNEL_UM = 12.0
RESERVED_TRACK_STEP = 3
RESERVED_TRACK_PHASE = 2  # reserved M7 tracks: index % 3 == 2, counted from the die's first track
PART_CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "clk", 4: "ring_clk"}
TOP_CHAINS = {index: "ring_clk" if index == 36 else "clk" for index in range(37)}
PASSING = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}
SCAN_PASSING = ("BUF", "INV", "HB")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# DEF orientations by their LEF names
ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FE": "MYR90", "FS": "MX", "FW": "MXR90"}
TURNED = {"R90", "R270", "MXR90", "MYR90"}


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def search(pattern, text, what, path, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        raise ValueError(f"{path}: {what} cannot be parsed")
    return found


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, "UNITS line", path)[1])
        die = search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, "DIEAREA line", path)
        self.die = [int(value) / self.units for value in die.groups()]

        # COMPONENTS
        self.components = {}
        for line in self._statements(self._section(text, "COMPONENTS", path)):
            found = re.match(r"-\s+(\S+)\s+(\S+)\s*(.*)$", line, re.S)
            if not found:
                raise ValueError(f"{path}: component cannot be parsed: {line[:80]}")
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found[3])
            if not place:
                continue
            orientation = ORIENTATIONS.get(place[3], place[3])
            if orientation not in ORIENTATIONS.values():
                raise ValueError(f"{path}: unknown orientation {place[3]} of {found[1]}")
            self.components[unescape(found[1])] = (found[2], int(place[1]) / self.units, int(place[2]) / self.units, orientation)

        # PINS
        self.pins = {}
        for line in self._statements(self._section(text, "PINS", path)):
            name = unescape(line[1:].split()[0])
            layer = re.search(r"LAYER\s+(\S+)", line)
            place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            self.pins[name] = (layer and layer[1], place and (int(place[1]) / self.units, int(place[2]) / self.units))

        # NETS
        self.nets = {}
        for line in self._statements(self._section(text, "NETS", path)):
            name = unescape(line[1:].split()[0])
            self.nets[name] = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0])]
        self.by_pin = {}
        for net, pins in self.nets.items():
            for owner, pin in pins:
                self.by_pin[owner, pin] = net

        # BLOCKAGES AND ROWS
        self.blockages = [(layer, *[int(value) / self.units for value in box]) for layer, *box in re.findall(
            r"-\s+LAYER\s+(\S+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            self._section(text, "BLOCKAGES", path, True), re.S)]
        self.rows = []
        for line in re.findall(r"^\s*ROW\s+.*$", text, re.M):
            found = re.match(r"\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
            if not found:
                raise ValueError(f"{path}: row cannot be parsed: {line.strip()[:80]}")
            x, y, count, _, step, _ = (int(value) for value in found.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.core = None
        if self.rows:
            heights = sorted({row[1] for row in self.rows})
            height = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
            self.core = [min(row[0] for row in self.rows), heights[0], max(row[2] for row in self.rows), heights[-1] + height]
            self.row_height = height
        self.tracks = [(axis, int(start) / self.units, int(count), int(step) / self.units, layer) for axis, start, count, step, layer
                       in re.findall(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)]

    @staticmethod
    def _section(text, name, path, optional=False):
        found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
        if not found and not optional:
            raise ValueError(f"{path}: no {name} section")
        return found[1] if found else ""

    @staticmethod
    def _statements(section):
        return [" ".join(part.split()) for part in re.split(r";\s*$", section, flags=re.M) if part.strip().startswith("-")]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        # A macro's own block: the MACRO line holds only its name, unlike PROPERTYDEFINITIONS' "MACRO width INTEGER ;".
        for cell, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise ValueError(f"{path}: macro {cell} has no SIZE line")
            sizes[cell] = (float(size[1]), float(size[2]))
    return sizes


def flow_settings(folder):
    paths = sorted(Path(folder).glob("*.tcl"))
    if not paths:
        raise ValueError(f"{folder}: no flow scripts")
    text = "\n".join(path.read_text() for path in paths)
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


def footprint(sizes, item):
    cell, x, y, orientation = item
    width, height = sizes[cell]
    if orientation in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def check_pins(report, layout, wanted):
    wrong = []
    for name, (_, place) in sorted(layout.pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        for pattern, sides in wanted:
            if re.fullmatch(pattern, base):
                if place is None or side(layout, place) not in sides:
                    wrong.append(f"{name} on {side(layout, place) if place else 'no side'}")
                break
    report.item("pin_sides", not wrong and bool(layout.pins), f"{len(wrong)} pins off their edge" + (f", first {wrong[0]}" if wrong else ""))


def driver(layout, net):
    for owner, pin in layout.nets.get(net, []):
        if owner == "PIN":
            return ("PIN", pin)
        if pin in OUTPUT_PINS or pin.startswith(("scan_out", "drn_", "sts_", "ring_out")):
            return (owner, pin)
    return None


def clock_of(layout, instance):
    net = layout.by_pin.get((instance, "CLK"))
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
        net = layout.by_pin.get((owner, inward))
    return None


def next_link(layout, net, index, block_cell):
    """The nearest scan input on the net or behind its buffers: SI, the chain's block pin or a scan output."""
    queue, visited = deque([(net, 0)]), {net}
    found, nearest = [], None
    while queue:
        net, depth = queue.popleft()
        if nearest is not None and depth > nearest:
            break
        for owner, pin in layout.nets.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    found.append((owner, pin))
                    nearest = depth
                continue
            cell = layout.components.get(owner, ("",))[0]
            if pin == "SI" or cell == block_cell and pin.startswith("scan_in"):
                found.append((owner, pin))
                nearest = depth
            elif pin == "A" and cell.startswith(SCAN_PASSING):
                out = layout.by_pin.get((owner, "Y"))
                if out is not None and out not in visited:
                    visited.add(out)
                    queue.append((out, depth + 1))
    return found


def entry_allowed(index, owner, pin):
    """Chains 4 + 4p + c pass u_part{p} at scan_in[c]; chain 36 passes every partition at scan_in[4]."""
    if index == 36:
        return pin == "scan_in[4]"
    if index < 4:
        return False
    return owner == f"u_part{(index - 4) // 4}" and pin == f"scan_in[{(index - 4) % 4}]"


def check_chains(report, layout, chains, block_cell):
    problems, counted = [], 0
    for index, clock in chains.items():
        net, seen = layout.by_pin.get(("PIN", f"scan_in[{index}]")), 0
        if net is None:
            problems.append(f"chain {index} has no scan_in net")
            continue
        visited = set()
        while True:
            links = next_link(layout, net, index, block_cell)
            links = [link for link in links if link != ("PIN", f"scan_in[{index}]")]
            if not links:
                problems.append(f"chain {index} stops after {seen} flops")
                break
            if len(links) > 1:
                problems.append(f"chain {index} forks after {seen} flops into {links[0][0]} and {links[1][0]}")
                break
            owner, pin = links[0]
            if owner == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if (owner, pin) in visited:
                problems.append(f"chain {index} loops at {owner}")
                break
            visited.add((owner, pin))
            cell = layout.components[owner][0]
            if pin == "SI":
                seen += 1
                if clock_of(layout, owner) != clock:
                    problems.append(f"chain {index} passes {owner}, which is not on {clock}")
                    break
                out = "QN" if (owner, "QN") in layout.by_pin else "Q"
            else:
                out = pin.replace("scan_in", "scan_out")
                if not entry_allowed(index, owner, pin):
                    problems.append(f"chain {index} enters {owner} at {pin}")
                    break
            net = layout.by_pin.get((owner, out))
            if net is None:
                problems.append(f"chain {index} stops at {owner}/{out}, which drives nothing")
                break
        counted += seen
    report.item("chains", not problems, f"{len(chains)} chains, {counted} scan flops" + (f"; {problems[0]}" if problems else ""))


def check_part(report, layout, sizes, settings, macros, placed_max):
    # UTILIZATION
    report.item("utilization_setting", settings["utilization"] == STARTING_UTILIZATION,
                f"the flow sizes the core at {settings['utilization']} (the specification: {STARTING_UTILIZATION})")
    x0, y0, x1, y1 = layout.die
    if layout.core is None:
        report.item("utilization", False, "the layout has no rows")
    else:
        placed = {name: cell for name, (cell, *_) in layout.components.items() if not cell.startswith(("FILLER", "DECAP"))}
        area = sum(sizes[cell][0] * sizes[cell][1] for name, cell in placed.items() if not name.startswith(SPARE_PREFIX))
        spares = [cell for name, cell in placed.items() if name.startswith(SPARE_PREFIX)]
        spare_area = sum(sizes[cell][0] * sizes[cell][1] for cell in spares)
        cx0, cy0, cx1, cy1 = layout.core
        share = area / ((cx1 - cx0) * (cy1 - cy0))
        spare_share = spare_area / ((cx1 - cx0) * (cy1 - cy0))
        low, high = PLACED_UTILIZATION[0], placed_max
        report.item("utilization", low <= share <= high,
                    f"{100 * share:.1f}% of the core without the {len(spares)} spare cells (from {100 * low:.0f} to {100 * high:.0f}%), "
                    f"which take {100 * spare_share:.2f}% more")

    # KEEP-OUTS
    halo = settings["halo"] or 0.0
    report.item("halo_setting", halo > 0, f"{halo} um around each macro")
    crowding = []
    for name, item in macros.items():
        mx0, my0, mx1, my1 = footprint(sizes, item)
        for other, other_item in layout.components.items():
            if other in macros:
                continue
            ox0, oy0, ox1, oy1 = footprint(sizes, other_item)
            if ox0 < mx1 + halo - 1e-6 and ox1 > mx0 - halo + 1e-6 and oy0 < my1 + halo - 1e-6 and oy1 > my0 - halo + 1e-6:
                crowding.append(f"{other} beside {name}")
    report.item("halos", not crowding, f"{len(crowding)} cells inside a macro's keep-out" + (f", first {crowding[0]}" if crowding else ""))

    # MACRO ORIENTATION
    # Banks face the core with their pins: the west column mirrored (MY, written FN), the east column upright (R0, written N).
    middle = (x0 + x1) / 2
    banks = {name: item for name, item in macros.items() if item[0] == "fakeram7_128x64"}
    wrong, columns = [], {"MY": 0, "R0": 0}
    for name, (cell, x, y, orientation) in sorted(banks.items()):
        wanted = "MY" if x + sizes[cell][0] / 2 < middle else "R0"
        columns[wanted] += 1
        if orientation != wanted:
            wrong.append(f"{name} {orientation}")
    report.item("macro_orientation", not wrong and len(banks) == 8 and columns == {"MY": 4, "R0": 4},
                f"{len(banks)} banks, {columns['MY']} in the west column (MY), {columns['R0']} in the east column (R0)"
                + (f"; wrong: {', '.join(wrong[:3])}" if wrong else ""))

    # PINS
    check_pins(report, layout, [(r"opr_.*", {"north"}), (r"(drn|sts)_.*", {"south"}), (r"(ring|scan)_.*", {"west", "east"})])

    # ROUTING LAYERS
    top_layer = settings["top_layer"]
    high = [name for name, (layer, _) in layout.pins.items() if layer and int(re.sub(r"\D", "", layer) or 0) > 6]
    report.item("routing_layers", top_layer is not None and top_layer <= 6 and not high,
                f"signals up to M{top_layer} in the flow, {len(high)} pins above M6")

    # SCAN CHAINS
    check_chains(report, layout, PART_CHAINS, None)


def check_top(report, layout, sizes, settings, macros):
    # PARTITIONS
    parts = sorted((item for item in macros.values() if item[0] == "mxe_part"), key=lambda item: (-item[2], item[1]))
    turned = [item for item in parts if item[3] != "R0"]
    report.item("partitions", len(parts) == 8 and not turned, f"{len(parts)} partitions, {len(parts) - len(turned)} of them R0")

    # CHANNELS
    # Gaps between neighbours in a partition row (vertical channels) and between the two rows (horizontal channel)
    boxes = [footprint(sizes, item) for item in parts]
    vertical, horizontal, channels = [], [], []
    for one in boxes:
        right = [other for other in boxes if abs(other[1] - one[1]) < 1e-3 and other[0] > one[0]]
        if right:
            other = min(right, key=lambda box: box[0])
            vertical.append(other[0] - one[2])
            channels.append((one[2], max(one[1], other[1]), other[0], min(one[3], other[3])))
        below = [other for other in boxes if abs(other[0] - one[0]) < 1e-3 and other[1] < one[1]]
        if below:
            other = max(below, key=lambda box: box[1])
            horizontal.append(one[1] - other[3])
            channels.append((max(one[0], other[0]), other[3], min(one[2], other[2]), one[1]))
    widths = vertical + horizontal
    report.item("channels", len(vertical) == 6 and len(horizontal) == 4 and min(widths) >= 0 and max(widths) <= WIDEST_CHANNEL_UM,
                f"{len(vertical)} vertical channels of {min(vertical, default=float('nan')):.3f} to {max(vertical, default=float('nan')):.3f} um, "
                f"{len(horizontal)} horizontal of {min(horizontal, default=float('nan')):.3f} to {max(horizontal, default=float('nan')):.3f} um "
                f"(at most {WIDEST_CHANNEL_UM})")

    # Plain channels hold no rows
    crossing = [(row, channel) for row in layout.rows for channel in channels
                if row[0] < channel[2] - 1e-6 and row[2] > channel[0] + 1e-6
                and row[1] < channel[3] - 1e-6 and row[1] + layout.row_height > channel[1] + 1e-6]
    report.item("plain_channels", bool(layout.rows) and not crossing,
                f"{len(crossing)} rows inside a channel" + (f", first at y {crossing[0][0][1]:.3f} um" if crossing else ""))

    # PINS
    check_pins(report, layout, [(r"op_.*", {"north"}), (r"res_.*", {"south"}), (r"ring_.*", {"west"}), (r"scan_.*", {"east"})])

    # ROUTING LAYERS
    top_layer = settings["top_layer"]
    report.item("routing_layers", top_layer is not None and top_layer <= 7, f"signals up to M{top_layer} in the flow")

    # RESERVED M7 TRACKS
    # M7 runs north-south, so its tracks are the X pattern and a blockage covers a track by its x extent.
    tracks = [(start, count, step) for axis, start, count, step, layer in layout.tracks if layer == "M7" and axis == "X"]
    blocked = sorted((box[1], box[3]) for box in layout.blockages if box[0] == "M7" and box[2] <= layout.die[1] + 1e-6
                     and box[4] >= layout.die[3] - 1e-6)
    if not tracks:
        report.item("reserved_tracks", False, "the layout has no M7 tracks")
    else:
        start, count, step = tracks[0]
        reserved = range(RESERVED_TRACK_PHASE, count, RESERVED_TRACK_STEP)
        missing = 0
        cursor = 0
        for index in reserved:
            position = start + index * step
            while cursor < len(blocked) and blocked[cursor][1] < position - 1e-6:
                cursor += 1
            if not (cursor < len(blocked) and blocked[cursor][0] <= position + 1e-6):
                missing += 1
        report.item("reserved_tracks", missing == 0,
                    f"{missing} of {len(reserved)} reserved M7 tracks (index % {RESERVED_TRACK_STEP} == {RESERVED_TRACK_PHASE}) "
                    f"not blocked over the die's height")

    # SCAN CHAINS
    check_chains(report, layout, TOP_CHAINS, "mxe_part")


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed layout and the flow's settings to the floorplan and scan targets; exits 1 on any FAIL.",
        epilog="usage example: scripts/check_floorplan.py --level mxe_part --def build/mxe_part/place/mxe_part.def "
               "--lef build/platform/asap7/lef/*.lef --flow flow/mxe_part")
    parser.add_argument("--level", choices=["mxe_part", "mxe_top"], required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the placed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--flow", required=True, help="the folder of the level's flow scripts")
    parser.add_argument("--placed-max", type=float, default=PLACED_UTILIZATION[1],
                        help="the highest utilization that the placed partition may reach, as a fraction")
    arguments = parser.parse_args()
    report = Report()
    try:
        layout = Layout(arguments.layout)
        sizes = lef_sizes(arguments.lef)
        settings = flow_settings(arguments.flow)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL cannot be read: {error}")
        return 1
    missing = sorted({cell for cell, *_ in layout.components.values()} - sizes.keys())
    if missing:
        print(f"FAIL no LEF size for {len(missing)} cells, first {missing[0]}")
        return 1
    macros = {name: item for name, item in layout.components.items() if item[0].startswith(("fakeram", "mxe_part"))}
    if arguments.level == "mxe_part":
        check_part(report, layout, sizes, settings, macros, arguments.placed_max)
    else:
        check_top(report, layout, sizes, settings, macros)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
