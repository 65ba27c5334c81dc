#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start, kind):
    """Yield (name, body) of each group `kind (name) { ... }` inside text[start:]."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*([^)]*?)\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def top_level(body):
    """The body with every nested group removed."""
    result = []
    depth = 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", top_level(body))
    return match.group(1).strip() if match else None


def expression(liberty):
    text = liberty.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\)\s*\(", ") & (", text)


def parse_cell(name, body):
    inputs, outputs = [], {}
    for pin, pin_body in groups(body, 0, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs[pin] = attribute(pin_body, "function") or attribute(pin_body, "state_function")
    state = []
    for kind in ("ff", "latch"):
        for variables, state_body in groups(body, 0, kind):
            names = [part.strip() for part in variables.split(",")]
            state.append((kind, names, state_body))
    if attribute(body, "clock_gating_integrated_cell") == "latch_posedge_precontrol":
        # The latch is given as a state table: open while CLK is low, and it
        # takes the OR of the enable and the test enable.
        enables = " | ".join(pin for pin in inputs if pin != "CLK")
        state.append(("latch", ["IQ"], f'enable : "!CLK"; data_in : "{enables}";'))
    return {"name": name, "inputs": inputs, "outputs": outputs, "state": state}


# Flip-flops update with nonblocking assignments, so that a clock reaching some
# flops a few delta cycles later through a clock gate cannot let data race through.
def model(cell):
    ports = list(cell["outputs"]) + cell["inputs"]
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    for pin in cell["outputs"]:
        lines.append(f"  output {pin};")
    for pin in cell["inputs"]:
        lines.append(f"  input {pin};")
    for kind, names, body in cell["state"]:
        stored, inverted = names[0], names[1] if len(names) > 1 else None
        lines.append(f"  reg {stored};")
        if inverted:
            lines.append(f"  wire {inverted} = ~{stored};")
        clear = attribute(body, "clear")
        preset = attribute(body, "preset")
        if kind == "ff":
            clock = attribute(body, "clocked_on")
            data = expression(attribute(body, "next_state"))
            edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
            if clear or preset:
                sys.exit(f"{cell['name']}: flip-flop with clear or preset is not modelled")
            lines.append(f"  always @({edge}) {stored} <= {data};")
        else:
            enable = expression(attribute(body, "enable"))
            data = expression(attribute(body, "data_in"))
            if clear or preset:
                sys.exit(f"{cell['name']}: latch with clear or preset is not modelled")
            lines.append(f"  always @* if ({enable}) {stored} = {data};")
    for pin, function in cell["outputs"].items():
        if function is None:
            sys.exit(f"{cell['name']}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    names = set()
    for path in netlists:
        for match in re.finditer(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s", read_text(path), re.M):
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--netlist", action="append", required=True, help="netlist whose cells are modelled")
    parser.add_argument("--physical", default="TAPCELL|FILLER|DECAP",
                        help="cells with no logic view, modelled as empty modules")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist)
    cells = {}
    for path in arguments.lib:
        text = read_text(path)
        for name, body in groups(text, 0, "cell"):
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, body)
    for name in wanted - set(cells):
        if re.match(arguments.physical, name):
            cells[name] = {"name": name, "inputs": [], "outputs": {}, "state": []}
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit("no Liberty view for: " + " ".join(missing))

    with open(arguments.output, "w") as handle:
        handle.write("// Generated by tests/scan/cell_models.py from the kit's Liberty files.\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            handle.write(model(cells[name]) + "\n\n")
    print(f"{len(cells)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
