#!/usr/bin/env python3
"""Runs each project check on its bad inputs under tests/cases and passes only if every one of them fails."""

import subprocess
import sys

CASES = [
    ("withdrawn shape in a netlist", ["scripts/check_withdrawn_macro.py", "tests/cases/withdrawn_macro.v"]),
    ("withdrawn shape in a layout", ["scripts/check_withdrawn_macro.py", "tests/cases/withdrawn_macro.def"]),
    ("missing netlist", ["scripts/check_withdrawn_macro.py", "tests/cases/no_such_netlist.v"]),
    ("SLVT over a quarter", ["scripts/check_slvt_share.py", "tests/cases/slvt_heavy.v"]),
    ("five operand stages", ["scripts/check_operand_latency.py", "--top", "tests/cases/latency_top.v", "--part", "tests/cases/latency_part.v"]),
    ("bank facing outward", ["scripts/check_floorplan.py", "--level", "mxe_part", "--def", "tests/cases/floorplan_bad_bank.def",
                             "--lef", "tests/cases/floorplan_cells.lef", "--flow", "flow/mxe_part"]),
]

missed = 0
for name, command in CASES:
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
    caught = result.returncode != 0 and "FAIL" in result.stdout
    missed += not caught
    first = next((line for line in result.stdout.splitlines() if line.startswith("FAIL")), result.stderr.strip()[-200:])
    print(f"{'caught' if caught else 'MISSED'} {name}: {first}")
print(f"{len(CASES) - missed} of {len(CASES)} bad inputs caught")
sys.exit(1 if missed else 0)
