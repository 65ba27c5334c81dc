import re
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CONSTANT = re.compile(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+")
IDENTIFIER = r"\\\S+\s|[A-Za-z_][\w$]*"


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin name: list of bit nets, least significant last


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name: direction
        self.ranges = {}  # name: (msb, lsb)
        self.instances = []
        self.assigns = []  # (target bits, source bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def _clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def _expression(module, text):
    """The bit nets of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unparsed concatenation: {text[:60]}")
        parts, depth, start = [], 0, 1
        for index, char in enumerate(text[1:-1], 1):
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            elif char == "," and depth == 0:
                parts.append(text[start:index])
                start = index + 1
        parts.append(text[start:-1])
        return [bit for part in parts for bit in _expression(module, part)]
    if CONSTANT.fullmatch(text):
        width = int(text.split("'")[0]) if "'" in text and text.split("'")[0] else 1
        return ["<constant>"] * width
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?", text)
    if not match:
        raise NetlistError(f"unparsed connection: {text[:60]}")
    name = _clean(match[1])
    if match[2] is None:
        return module.bits(name)
    if match[3] is None:
        return [f"{name}[{match[2]}]"]
    msb, lsb = int(match[2]), int(match[3])
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read(path):
    """The modules of a netlist file, by name."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path}: no such file")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(_clean(match[1]))
        for statement in match[3].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
            if declaration:
                for name in re.findall(IDENTIFIER, declaration[4] + " "):
                    name = _clean(name)
                    if declaration[2] is not None:
                        module.ranges[name] = (int(declaration[2]), int(declaration[3]))
                    if declaration[1] != "wire":
                        module.ports[name] = declaration[1]
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)", statement, re.S)
            if assign:
                module.assigns.append((_expression(module, assign[1]), _expression(module, assign[2])))
                continue
            cell = re.match(rf"(\S+)\s+(?:#\s*\(.*?\)\s*)?({IDENTIFIER})\s*\((.*)\)\s*$", statement + " ", re.S)
            if not cell:
                raise NetlistError(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
            instance = Instance(_clean(cell[1]), _clean(cell[2]))
            for pin, net in re.findall(r"\.\s*(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", cell[3]):
                instance.pins[pin] = _expression(module, net)
            module.instances.append(instance)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def top_module(modules, name):
    if name not in modules:
        raise NetlistError(f"module {name} is not in the netlist (found {', '.join(sorted(modules)[:5])})")
    return modules[name]
