import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

# The sign-off command times every mode at these corners unless the mode names its own.
CORNERS = ["SS", "TT", "FF"]


def fail(message):
    print(f"constraints equivalence: FAILED, {message}")
    sys.exit(1)


# A configuration's modes, with those of the files it includes
def read_modes(config):
    try:
        settings = tomllib.loads(Path(config).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"hand-off constraints: {config} cannot be read: {error}")
    modes = list(settings.get("mode", []))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        modes += read_modes(name)
    return modes


def signoff_modes(config):
    modes = read_modes(config)
    if not modes or not all(mode.get("name") and mode.get("sdc") for mode in modes):
        sys.exit(f"hand-off constraints: {config} names no constraints for a mode")
    return modes


def tcl_word(value):
    text = str(value)
    if re.search(r"[{}\\\s]", text) or not text:
        sys.exit(f"hand-off constraints: {text!r} cannot be passed to the timer as one word")
    return text


# MODE LIST
# One word per mode and corner (func/ss), for the Makefile
def list_modes(args):
    for mode in signoff_modes(args.config):
        for corner in mode.get("corners", CORNERS):
            print(f"{tcl_word(mode['name'])}/{tcl_word(corner).lower()}")


# ONE MODE
# Its constraints files and variables as a Tcl dictionary, for the timing session
def show_mode(args):
    found = [mode for mode in signoff_modes(args.config) if mode["name"] == args.mode]
    if len(found) != 1:
        sys.exit(f"hand-off constraints: {args.config} has {len(found)} modes named {args.mode}")
    mode = found[0]
    files = " ".join(tcl_word(name) for name in mode["sdc"])
    variables = " ".join(f"{tcl_word(name)} {tcl_word(value)}" for name, value in mode.get("vars", {}).items())
    print(f"sdc {{{files}}} vars {{{variables}}}")


# COMPARISON
# Both summaries must hold the same figures, and each must have been written
# to its end. The timer keeps times in single precision, so two sessions that
# reach one arrival by different sums can differ in its last bit; figures
# within two single-precision steps of each other are the same.
def same_figure(first, second):
    if first == second:
        return True
    try:
        first, second = float(first), float(second)
    except (TypeError, ValueError):
        return False
    step = 2.0 ** (math.frexp(max(abs(first), abs(second)))[1] - 24)
    return abs(first - second) <= 2 * step

def read_summary(path):
    figures = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        fail(f"{path} cannot be read")
    if not lines or lines[-1] != "end":
        fail(f"{path} was not written to its end")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path} line {number} cannot be parsed: {line!r}")
        figures[(fields[0], fields[1])] = fields[2]
    for key in ("worst setup slack", "worst hold slack", "unconstrained endpoints"):
        if not any(kind == key for kind, _ in figures):
            fail(f"{path} has no {key}")
    return figures


def compare(args):
    source = read_summary(args.source)
    resolved = read_summary(args.resolved)
    differences = []
    for key in sorted(set(source) | set(resolved)):
        if not same_figure(source.get(key), resolved.get(key)):
            differences.append(f"{key[0]} {key[1]}: {source.get(key, 'missing')} from the mode files, "
                               f"{resolved.get(key, 'missing')} from {Path(args.resolved).stem}")
    ports = sum(1 for kind, _ in source if kind.startswith("port"))
    if differences:
        print(f"constraints equivalence: FAILED, {args.label}, {len(differences)} differences")
        for line in differences[:40]:
            print(f"  {line}")
        sys.exit(1)
    print(f"constraints equivalence: {args.label} matches, worst setup {source[('worst setup slack', 'ps')]} ps, "
          f"worst hold {source[('worst hold slack', 'ps')]} ps, {ports} port figures")


# SELF-TEST INPUT
# Leaves out every input delay on the port that the case names, and fails if
# there is none to leave out.
def drop(args):
    case = Path(args.case).read_text().split()
    if len(case) != 1:
        sys.exit(f"hand-off constraints: {args.case} must name one input port")
    port = case[0]
    kept = []
    dropped = 0
    for line in Path(args.input).read_text().splitlines(keepends=True):
        if line.startswith("set_input_delay ") and line.rstrip().endswith(f"[get_ports {{{port}}}]"):
            dropped += 1
        else:
            kept.append(line)
    if not dropped:
        sys.exit(f"hand-off constraints: {args.input} has no input delay on {port}")
    Path(args.output).write_text("".join(kept))
    print(f"hand-off constraints: {dropped} input delays on {port} left out of {args.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    modes = commands.add_parser("modes", help="list each mode and corner of a sign-off configuration")
    modes.add_argument("config")
    modes.set_defaults(run=list_modes)
    mode = commands.add_parser("mode", help="one mode's constraints files and variables as Tcl")
    mode.add_argument("config")
    mode.add_argument("mode")
    mode.set_defaults(run=show_mode)
    same = commands.add_parser("compare", help="compare the timing summaries of the mode files and a resolved file")
    same.add_argument("source")
    same.add_argument("resolved")
    same.add_argument("--label", required=True)
    same.set_defaults(run=compare)
    broken = commands.add_parser("drop", help="leave one input port's delays out of a resolved file")
    broken.add_argument("case")
    broken.add_argument("input")
    broken.add_argument("output")
    broken.set_defaults(run=drop)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
