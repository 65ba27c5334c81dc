import gzip
import random
import re


# LIBERTY
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text
        self.sequential = False
        self.next_state = None
        self.clocked_on = None
        self.state_names = ()


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = block_at(text, match.end() - 1)
            cell = Cell(match.group(1))
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if ff:
                ff_body = block_at(body, ff.end() - 1)
                cell.sequential = True
                cell.state_names = (ff.group(1), ff.group(2))
                cell.next_state = attribute(ff_body, "next_state")
                cell.clocked_on = attribute(ff_body, "clocked_on")
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = attribute(pin_body, "direction")
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    cell.outputs[pin.group(1)] = attribute(pin_body, "function")
            if re.search(r"\blatch\s*\(", body) or re.search(r"\bmemory\s*\(", body):
                cell.sequential = True
            cells[cell.name] = cell
    return cells


def block_at(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ValueError("unbalanced Liberty group")


def attribute(body, name):
    # Only the group's own attribute, not one of a nested group
    depth = 0
    for line in body.split("\n"):
        if depth == 0:
            match = re.match(r"\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match:
                return match.group(1).strip()
        depth += line.count("{") - line.count("}")
    return None


# BOOLEAN FUNCTIONS
def tokens(expression):
    return re.findall(r"[A-Za-z_][\w]*|[!'()*&+|^]|[01]", expression)


def evaluate(expression, values, mask):
    """Liberty function text on bit vectors (Python integers of width mask)."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = mask ^ primary()
        elif token == "(":
            value = or_term()
            if take() != ")":
                raise ValueError("bad function " + expression)
        elif token == "1":
            value = mask
        elif token == "0":
            value = 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask ^ value
        return value

    def and_term():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def xor_term():
        value = and_term()
        while peek() == "^":
            take()
            value ^= and_term()
        return value

    def or_term():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value |= xor_term()
        return value

    result = or_term()
    if position != len(items):
        raise ValueError("bad function " + expression)
    return result


# NETLIST
class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins          # pin -> net


def read_verilog(path, module):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise ValueError("netlist: no module " + module)
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", body):
        for name in match.group(3).split(","):
            name = name.strip()
            if not name:
                continue
            if match.group(2):
                high, low = [int(bit) for bit in re.findall(r"-?\d+", match.group(2))]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    assigns = []
    for match in re.finditer(r"\bassign\s+(\\\S+\s|[\w\[\]\.]+)\s*=\s*(\\\S+\s|[^;]+);", body):
        assigns.append((clean(match.group(1)), clean(match.group(2))))
    instances = {}
    for statement in split_statements(body):
        match = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "reg", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", match.group(3)):
            net = clean(pin.group(2))
            if net:
                pins[pin.group(1)] = net
        name = clean(match.group(2))
        instances[name] = Instance(name, match.group(1), pins)
    return ports, assigns, instances


def split_statements(body):
    statement = []
    for line in body.split("\n"):
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield "\n".join(statement).rstrip().rstrip(";")
            statement = []


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    """Nets evaluated on random states of every register, port and macro
    output; two nets with the same vector have the same function."""

    def __init__(self, verilog, module, liberty, width=2048, seed=1):
        self.cells = liberty
        self.ports, assigns, self.instances = read_verilog(verilog, module)
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.driver = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = self.cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell and pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                elif cell and pin in cell.inputs:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.alias = {}
        for target, source in assigns:
            self.alias[target] = source
        self.values = {}
        self.state = {}
        self.overrides = {}

    def register_value(self, name):
        """Vector of the value that register NAME holds (its D of the last edge)."""
        if name not in self.state:
            self.state[name] = self.random.getrandbits(self.width)
        return self.state[name]

    def polarity(self, instance, pin):
        """True when the flop's output PIN gives the stored D, False for its complement."""
        cell = self.cells[instance.master]
        values = {name: (self.mask if name == "D" else 0) for name in cell.inputs}
        stored = evaluate(cell.next_state, values, self.mask)
        first, second = cell.state_names
        state = {first: stored, second: self.mask ^ stored}
        return evaluate(cell.outputs[pin], state, self.mask) == self.mask

    def net(self, name):
        name = self.alias.get(name, name)
        if name in self.overrides:
            return self.overrides[name]
        if name in self.values:
            return self.values[name]
        if name in ("1'b0", "1'h0"):
            return 0
        if name in ("1'b1", "1'h1"):
            return self.mask
        if name not in self.driver:
            value = self.register_value("port:" + name)
        else:
            instance, pin = self.driver[name]
            cell = self.cells[instance.master]
            if cell.sequential or cell.outputs[pin] is None:
                if cell.next_state is None or cell.outputs[pin] is None:
                    value = self.register_value(instance.name + "/" + pin)
                else:
                    value = self.register_value(instance.name)
                    if not self.polarity(instance, pin):
                        value ^= self.mask
            else:
                inputs = {}
                for input_pin in cell.inputs:
                    source = instance.pins.get(input_pin)
                    inputs[input_pin] = self.net(source) if source else 0
                value = evaluate(cell.outputs[pin], inputs, self.mask)
        self.values[name] = value
        return value

    def register(self, name):
        """Vector of register NAME's value and its flop instance."""
        instance = self.instances[name]
        return self.register_value(name), instance

    def next_state(self, name):
        """Vector of what register NAME loads in functional mode (its D pin)."""
        instance = self.instances[name]
        return self.net(instance.pins["D"])

    def reset(self):
        self.values = {}

    def cone(self, net, stop_depth=64):
        """Combinational instances that drive NET, up to registers, ports and macros."""
        seen = []
        names = set()
        stack = [(self.alias.get(net, net), 0)]
        while stack:
            name, depth = stack.pop()
            if name not in self.driver or depth > stop_depth:
                continue
            instance, _ = self.driver[name]
            if self.cells[instance.master].sequential or instance.name in names:
                continue
            names.add(instance.name)
            seen.append(instance)
            for pin in self.cells[instance.master].inputs:
                if pin in instance.pins:
                    stack.append((self.alias.get(instance.pins[pin], instance.pins[pin]), depth + 1))
        return seen
