import argparse
import csv
import math
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0] + "/common")
import netlist_function as nf  # noqa: E402

FIELDS = [("row", 7, 0), ("lane", 4, 7), ("class", 2, 11), ("tile", 16, 13)]
ADDR_LAST = 0x03


def fail(message):
    print("eco edit: FAILED, " + message)
    sys.exit(1)


def register(netlist, name):
    for instance in netlist.instances:
        if instance == name or instance.startswith(name + "$"):
            return instance
    fail("no register " + name)


def output_net(netlist, name):
    instance = netlist.instances[name]
    cell = netlist.cells[instance.master]
    for pin in cell.outputs:
        if pin in instance.pins:
            return instance.pins[pin], netlist.polarity(instance, pin)
    fail("register without a connected output: " + name)


def placements(def_path):
    places = {}
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Edit:
    def __init__(self, netlist, places, roles):
        self.netlist = netlist
        self.places = places
        self.roles = roles
        self.used = set()
        self.moves = []       # (instance, pin, old net, new net)
        self.gates = []       # (spare, master, {pin: net}, output pin, output net)

    def spare(self, kind, near):
        """The free spare of KIND nearest to NEAR, from the ring node's clusters first."""
        best = None
        for name, instance in self.netlist.instances.items():
            if not name.startswith("spare_") or name in self.used:
                continue
            if not instance.master.startswith(kind):
                continue
            if name not in self.places or name not in self.roles:
                fail("spare " + name + " is not placed or not in the spare map")
            x, y = self.places[name]
            rank = (self.roles[name] != "node", math.hypot(x - near[0], y - near[1]))
            if best is None or rank < best[0]:
                best = (rank, name)
        if best is None:
            fail("no free spare " + kind + " left")
        self.used.add(best[1])
        return self.netlist.instances[best[1]]

    def gate(self, kind, inputs, name, near):
        """A spare of KIND driving a new net NAME from INPUTS (pin order of the cell)."""
        instance = self.spare(kind, near)
        cell = self.netlist.cells[instance.master]
        if len(cell.inputs) != len(inputs) or len(cell.outputs) != 1:
            fail(f"spare {instance.name} ({instance.master}) has pins {cell.inputs}")
        pins = dict(zip(cell.inputs, inputs))
        output = next(iter(cell.outputs))
        self.gates.append((instance.name, instance.master, pins, output, name))
        for pin, net in pins.items():
            instance.pins[pin] = net
        instance.pins[output] = name
        self.netlist.driver[name] = (instance, output)
        return name

    def move(self, instance, pin, net):
        self.moves.append((instance.name, pin, instance.pins[pin], net))
        instance.pins[pin] = net


def main():
    # Every net that the edit reads or moves is found by its function on
    # random register states, and the edited netlist is evaluated again.
    parser = argparse.ArgumentParser(description="derives LAST's metal-only edit from the base partition's netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--spares-out", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = nf.read_liberty(args.lib)
    netlist = nf.Netlist(args.netlist, "mxe_part", cells)
    places = placements(args.def_path)
    mask = netlist.mask

    # REGISTERS OF THE RULE
    valid_reg = register(netlist, "u_evt.dst_valid")
    reset_reg = register(netlist, "u_ring_rst.rst_n_q")
    write_reg = register(netlist, "u_node.u_port.reg_write")
    owned_reg = register(netlist, "u_node.u_port.owned")
    valid = netlist.register_value(valid_reg)
    ring_reset_n = netlist.register_value(reset_reg)
    write = netlist.register_value(write_reg)
    last = {}
    for field, width, offset in FIELDS:
        for bit in range(width):
            name = register(netlist, f"u_node.last_{field}[{bit}]")
            event = netlist.register_value(register(netlist, f"u_evt.dst_data[{offset + bit}]"))
            last[name] = (netlist.register_value(name), event)
    if len(last) != 29:
        fail(f"{len(last)} LAST registers, expected 29")

    # The register address as the ring port decodes it: the incoming byte
    # while an owned frame's address byte passes, else the held address.
    byte_index = [netlist.register_value(register(netlist, f"u_node.u_port.byte_index[{bit}]")) for bit in range(3)]
    address_byte = netlist.net("ring_in_valid") & netlist.register_value(owned_reg) \
        & byte_index[0] & (mask ^ byte_index[1]) & (mask ^ byte_index[2])
    address = []
    for bit in range(8):
        held = netlist.register_value(register(netlist, f"u_node.u_port.address[{bit}]"))
        address.append((address_byte & netlist.net(f"ring_in_data[{bit}]")) | ((mask ^ address_byte) & held))
    literal = [address[bit] if (ADDR_LAST >> bit) & 1 else mask ^ address[bit] for bit in range(8)]

    # BASE RULE
    for name, (value, event) in last.items():
        expected = (ring_reset_n & valid & event) | (ring_reset_n & (mask ^ valid) & value)
        if netlist.next_state(name) != expected:
            fail(name + " does not load the base rule, so the netlist is not the base")
    base_next = {name: netlist.next_state(name) for name in netlist.instances
                 if netlist.cells.get(netlist.instances[name].master) is not None
                 and netlist.cells[netlist.instances[name].master].next_state is not None
                 and "D" in netlist.instances[name].pins}
    print(f"eco edit: base rule holds on 29 LAST registers, {len(base_next)} registers recorded")

    by_value = {}
    for net in list(netlist.driver):
        instance, _ = netlist.driver[net]
        cell = netlist.cells[instance.master]
        if cell.sequential or cell.outputs[netlist.driver[net][1]] is None:
            continue
        by_value.setdefault(netlist.net(net), []).append(net)

    def find(value, what):
        nets = by_value.get(value)
        if not nets:
            return None
        return sorted(nets)[0]

    # SOURCES FOUND BY FUNCTION
    class_nets = [output_net(netlist, register(netlist, f"u_node.last_class[{bit}]")) for bit in range(2)]
    event_nets = [output_net(netlist, register(netlist, f"u_evt.dst_data[{11 + bit}]")) for bit in range(2)]
    valid_net, valid_true = output_net(netlist, valid_reg)
    write_net, write_true = output_net(netlist, write_reg)
    if any(true for _, true in class_nets) or valid_true or write_true:
        fail("a register gives its true output; the edit expects the inverted flops of the base")

    # The decode of address 0x03 as the read multiplexer holds it, split in two
    # products of the address literals.
    decode = None
    for split in range(1, 255):
        first = second = mask
        for bit in range(8):
            if (split >> bit) & 1:
                first &= literal[bit]
            else:
                second &= literal[bit]
        first_net = find(first, "")
        second_net = find(second, "")
        if first_net and second_net:
            decode = (first_net, second_net, split)
            break
    if decode is None:
        fail("no pair of nets decodes address 0x03")

    centre = [0.0, 0.0]
    for name in last:
        x, y = places[name]
        centre[0] += x / len(last)
        centre[1] += y / len(last)

    # LAST's own logic: the cells of the registers' cones that drive nothing else
    cone = {}
    for name in last:
        for instance in netlist.cone(netlist.instances[name].pins["D"]):
            cone[instance.name] = instance
    while True:
        outside = set()
        for name, instance in cone.items():
            for pin in netlist.cells[instance.master].outputs:
                for load, _ in netlist.loads.get(instance.pins.get(pin), []):
                    if load.name not in cone and load.name not in last:
                        outside.add(name)
        if not outside:
            break
        for name in outside:
            del cone[name]

    hold_value = ring_reset_n & (mask ^ valid)
    hold_nets = [net for net in by_value.get(hold_value, []) if netlist.driver[net][0].name in cone]
    if not hold_nets:
        fail("no hold term (ring reset and no event) in LAST's own logic")

    # Nets whose value follows the event valid, found by flipping it
    def follows_valid(nets):
        before = {net: netlist.net(net) for net in nets}
        netlist.state[valid_reg] ^= mask
        netlist.reset()
        after = {net: netlist.net(net) for net in nets}
        netlist.state[valid_reg] ^= mask
        netlist.reset()
        return {net for net in nets if before[net] != after[net]}

    inputs = {}
    for instance in cone.values():
        for pin in netlist.cells[instance.master].inputs:
            if pin in instance.pins:
                inputs[(instance.name, pin)] = instance.pins[pin]
    dependent = follows_valid(set(inputs.values()))

    # Where LAST's own logic reads the event valid from shared logic, it reads
    # the load condition instead. The hold term's driver takes the hold
    # enable, and an inverse of the hold term takes the inverted load.
    hold_drivers = []
    load_uses = []
    for (name, pin), net in sorted(inputs.items()):
        instance = netlist.instances[name]
        output = instance.pins[next(iter(netlist.cells[instance.master].outputs))]
        if net in hold_nets:
            if netlist.net(output) == mask ^ hold_value:
                load_uses.append((instance, pin, "not_load"))
            continue
        if net not in dependent or (net in netlist.driver and netlist.driver[net][0].name in cone):
            continue
        if output in hold_nets and netlist.net(net) == mask ^ valid:
            hold_drivers.append((instance, pin))
        elif netlist.net(net) == valid:
            load_uses.append((instance, pin, "load"))
        elif netlist.net(net) == mask ^ valid:
            load_uses.append((instance, pin, "not_load"))
        else:
            fail(f"{name}/{pin} reads {net}, which follows the event valid in an unexpected way")
    if len(hold_drivers) != 1:
        fail(f"the hold term takes the event valid at {len(hold_drivers)} pins, expected 1")

    # NEW LOGIC ON SPARES
    roles = {}
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            roles[row["instance"]] = row["role"]
    edit = Edit(netlist, places, roles)
    class_three = edit.gate("NOR2", [class_nets[0][0], class_nets[1][0]], "eco_last_class3", centre)
    event_one_two = edit.gate("XOR2", [event_nets[0][0], event_nets[1][0]], "eco_event_class12", centre)
    keep = edit.gate("AND2", [class_three, event_one_two], "eco_last_keep", centre)
    not_decoded = edit.gate("NAND2", [decode[0], decode[1]], "eco_last_address_n", centre)
    not_clear = edit.gate("OR2", [not_decoded, write_net], "eco_last_clear_n", centre)
    not_load = edit.gate("AO22", [valid_net, valid_net, keep, not_clear], "eco_last_load_n", centre)
    hold_enable = edit.gate("AND2", [not_load, not_clear], "eco_last_hold", centre)

    if any(kind == "load" for _, _, kind in load_uses):
        load = edit.gate("INV", [not_load], "eco_last_load", centre)
    for instance, pin in hold_drivers:
        edit.move(instance, pin, hold_enable)
    for instance, pin, kind in load_uses:
        edit.move(instance, pin, not_load if kind == "not_load" else load)

    # CHECK BY FUNCTION
    netlist.reset()
    clear = write & literal[0] & literal[1] & literal[2] & literal[3] & literal[4] & literal[5] & literal[6] & literal[7]
    class_value = [netlist.register_value(register(netlist, f"u_node.last_class[{bit}]")) for bit in range(2)]
    event_class = [netlist.register_value(register(netlist, f"u_evt.dst_data[{11 + bit}]")) for bit in range(2)]
    keep_value = class_value[0] & class_value[1] & (event_class[0] ^ event_class[1]) & (mask ^ clear)
    load_value = valid & (mask ^ keep_value)
    wrong = []
    for name, (value, event) in last.items():
        expected = ring_reset_n & ((load_value & event) | ((mask ^ load_value) & (mask ^ clear) & value))
        if netlist.next_state(name) != expected:
            wrong.append(name)
    if wrong:
        fail("the edited netlist misses the new rule on " + ", ".join(wrong))
    changed = [name for name, value in base_next.items() if name not in last and netlist.next_state(name) != value]
    if changed:
        fail("the edit changes other registers: " + ", ".join(changed[:10]))

    # ROUTER COMMANDS
    with open(args.tcl, "w") as tcl:
        tcl.write("# Generated by flow/mxe_part/eco_edit.py from the base partition's netlist\n")
        for spare, master, pins, output, net in edit.gates:
            tcl.write(f"eco_gate {{{spare}}} {master} {output} {{{net}}}")
            for pin, source in pins.items():
                tcl.write(f" {pin} {{{source}}}")
            tcl.write("\n")
        for instance, pin, old, new in edit.moves:
            tcl.write(f"eco_move {{{instance}}} {pin} {{{old}}} {{{new}}}\n")

    # The spare map with the net that each used spare now drives
    used = {spare: net for spare, _, _, _, net in edit.gates}
    with open(args.spares) as handle, open(args.spares_out, "w", newline="") as out:
        reader = csv.DictReader(handle)
        writer = csv.DictWriter(out, fieldnames=reader.fieldnames + ["eco_net"])
        writer.writeheader()
        for row in reader:
            row["eco_net"] = used.get(row["instance"], "")
            writer.writerow(row)

    with open(args.report, "w") as report:
        report.write(f"address 0x03 decode: {decode[0]} and {decode[1]}\n")
        report.write("hold term: " + " ".join(hold_nets) + "\n")
        for spare, master, pins, output, net in edit.gates:
            x, y = places[spare]
            pins_text = " ".join(f"{pin}={source}" for pin, source in pins.items())
            report.write(f"spare {spare} {master} at ({x:.2f}, {y:.2f}): {output}={net} {pins_text}\n")
        for instance, pin, old, new in edit.moves:
            report.write(f"moved {instance}/{pin}: {old} -> {new}\n")
        report.write(f"checked: 29 LAST registers load the new rule, {len(changed)} of "
                     f"{len(base_next) - 29} other registers changed\n")
    print(f"eco edit: {len(edit.gates)} spares wired, {len(edit.moves)} pins moved, "
          f"new rule on 29 LAST registers, {len(base_next) - 29} other registers unchanged")


if __name__ == "__main__":
    main()
