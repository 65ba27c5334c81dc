#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist

MOST_STAGES = 4
REGISTER = ("DFF", "SDF")
NOT_FOLLOWED = {"SI", "SE", "CLK", "ENA"}


def stages(module, starts, stop_cells=()):
    """Least register count at which each net is reached from the start nets (0-1 search)."""
    drivers, readers = {}, collections.defaultdict(list)
    for instance in module.instances:
        for pin, nets in instance.pins.items():
            for net in nets:
                if pin in netlist.OUTPUT_PINS:
                    drivers[net] = instance
                else:
                    readers[net].append((instance, pin))
    for targets, sources in module.assigns:
        for target, source in zip(targets[::-1], sources[::-1]):
            readers[source].append((None, target))
    depth = {net: 0 for net in starts}
    queue = collections.deque(starts)
    while queue:
        net = queue.popleft()
        for instance, pin in readers.get(net, []):
            if instance is None:
                outputs, step = [pin], 0
            elif pin in NOT_FOLLOWED or instance.cell in stop_cells:
                continue
            else:
                outputs = [bit for name, nets in instance.pins.items() if name in netlist.OUTPUT_PINS for bit in nets]
                step = 1 if instance.cell.startswith(REGISTER) else 0
            for out in outputs:
                if out not in depth or depth[net] + step < depth[out]:
                    depth[out] = depth[net] + step
                    (queue.appendleft if step == 0 else queue.append)(out)
    return depth


def main():
    parser = argparse.ArgumentParser(
        description="Counts the register stages from op_data through the top to the partition's multiplier operand "
                    "registers (scan and clock pins are not followed); exits 1 above the budget or on an unreadable netlist.",
        epilog="usage example: scripts/check_operand_latency.py --top build/mxe_top/synth/mxe_top.v "
               "--part build/mxe_part/synth/mxe_part.v")
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--part", required=True, help="the partition's netlist")
    # Operand bits only: beat_buf and the other markers are no multiplier inputs.
    parser.add_argument("--targets", default=r"u_core\.u_operand\.beat_[abf]\[\d+\].*",
                        help="regular expression for the instance names of the multiplier operand registers")
    arguments = parser.parse_args()
    try:
        top = netlist.top_module(netlist.read(arguments.top), "mxe_top")
        part = netlist.top_module(netlist.read(arguments.part), "mxe_part")
        targets_pattern = re.compile(arguments.targets)
    except (netlist.NetlistError, OSError, UnicodeDecodeError, re.error) as error:
        print(f"FAIL cannot be read: {error}")
        return 1

    # TOP: OPERAND PINS TO PARTITION PINS
    depth = stages(top, top.bits("op_data") if "op_data" in top.ports else [], stop_cells={"mxe_part"})
    at_pins = {}
    for instance in top.instances:
        if instance.cell != "mxe_part":
            continue
        for pin, nets in instance.pins.items():
            if pin.startswith("opr_"):
                reached = [depth[net] for net in nets if net in depth]
                if reached:
                    at_pins[pin] = max(at_pins.get(pin, 0), max(reached))
    if not at_pins:
        print("FAIL no partition opr_* pin is reached from op_data in the top's netlist")
        return 1

    # PARTITION: PORTS TO OPERAND REGISTERS
    worst, worst_top, worst_part = 0, 0, 0
    targets = [instance for instance in part.instances
               if instance.cell.startswith(REGISTER) and targets_pattern.fullmatch(instance.name)]
    if not targets:
        print(f"FAIL no register of the partition matches {arguments.targets}")
        return 1
    for pin, outside in sorted(at_pins.items()):
        inside = stages(part, part.bits(pin))
        for instance in targets:
            reached = [inside[net] for net in instance.pins.get("D", []) if net in inside]
            if reached and outside + min(reached) + 1 > worst:
                worst, worst_top, worst_part = outside + min(reached) + 1, outside, min(reached) + 1
    every = stages(part, [bit for pin in at_pins for bit in part.bits(pin)])
    unreached = [instance.name for instance in targets if not any(net in every for net in instance.pins.get("D", []))]
    if unreached:
        print(f"FAIL {len(unreached)} operand registers are not reached from the opr_* ports, first {unreached[0]}")
        return 1
    verdict = "PASS" if worst <= MOST_STAGES else "FAIL"
    print(f"{verdict} operand pins to multiplier operand registers: {worst} register stages "
          f"({worst_top} in the top, {worst_part} in the partition; at most {MOST_STAGES}), "
          f"{len(targets)} registers, {len(at_pins)} partition pins")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
