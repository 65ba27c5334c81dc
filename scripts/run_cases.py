#!/usr/bin/env python3
import argparse
import subprocess
import sys

FLOORPLAN = ["scripts/check_floorplan.py", "--level", "mxe_part", "--lef", "tests/cases/floorplan_cells.lef", "--flow", "flow/mxe_part"]

# Name, command and the FAIL line that the case must give
CASES = [
    ("withdrawn shape in a netlist", ["scripts/check_withdrawn_macro.py", "tests/cases/withdrawn_macro.v"],
     "FAIL tests/cases/withdrawn_macro.v: 1 instances"),
    ("withdrawn shape in a layout", ["scripts/check_withdrawn_macro.py", "tests/cases/withdrawn_macro.def"],
     "FAIL tests/cases/withdrawn_macro.def: 1 instances"),
    ("missing netlist", ["scripts/check_withdrawn_macro.py", "tests/cases/no_such_netlist.v"],
     "FAIL tests/cases/no_such_netlist.v: cannot be read"),
    ("SLVT over a quarter", ["scripts/check_slvt_share.py", "tests/cases/slvt_heavy.v"],
     "FAIL tests/cases/slvt_heavy.v: 2 SLVT"),
    ("SLVT over a quarter of the block", ["scripts/check_slvt_share.py", "--block", "tests/cases/slvt_heavy.v",
                                          "tests/cases/slvt_light_top.v"],
     "FAIL block of 8 x tests/cases/slvt_heavy.v and tests/cases/slvt_light_top.v: 16 SLVT"),
    ("unparsed netlist line", ["scripts/check_slvt_share.py", "tests/cases/unparsed_statement.v"],
     "FAIL tests/cases/unparsed_statement.v: cannot be read"),
    ("five operand stages", ["scripts/check_operand_latency.py", "--top", "tests/cases/latency_top.v", "--part", "tests/cases/latency_part.v"],
     "FAIL operand pins to multiplier operand registers: 5 register stages"),
    ("missing partition netlist", ["scripts/check_operand_latency.py", "--top", "tests/cases/latency_top.v", "--part", "tests/cases/no_such_netlist.v"],
     "FAIL cannot be read"),
    ("bank facing outward", FLOORPLAN + ["--def", "tests/cases/floorplan_bad_bank.def"],
     "FAIL macro_orientation"),
    ("missing layout", FLOORPLAN + ["--def", "tests/cases/no_such_layout.def"],
     "FAIL cannot be read"),
    ("reserved M7 tracks obstructed", ["scripts/check_views.py", "--lef", "tests/cases/views_m7_closed.lef", "--def",
                                       "tests/cases/views_top.def", "--tech-lef", "tests/cases/views_tech.lef", "--reserved-m7"],
     "FAIL reserved_m7: 0 of 10 reserved M7 tracks"),
    ("port without a timing arc", ["scripts/check_views.py", "--lef", "tests/cases/views_m7_closed.lef", "--lib",
                                   "tests/cases/views_case_ss.lib"],
     "FAIL views_case_ss.lib arcs"),
    ("stale operand pin list", ["flow/common/operand_pins.py", "tests/cases/views_top.def", "tests/cases/operand_pins_stale.csv",
                                "--check", "--edge", "south", "--expect", "dout"],
     "FAIL tests/cases/operand_pins_stale.csv"),
    ("pin off its listed place", ["flow/common/pin_list.py", "tests/cases/views_top.def", "tests/cases/pins_moved.csv", "--check"],
     "FAIL tests/cases/pins_moved.csv: 1 pins differ"),
    ("ring node spares off their listed places", ["flow/common/spare_list.py", "tests/cases/spares_ring_node.csv",
                                                  "doc/mxe_top_spares.csv", "--check"],
     "FAIL doc/mxe_top_spares.csv: 30 spares differ"),
    ("missing spare map", ["flow/common/spare_list.py", "tests/cases/no_such_map.csv", "doc/mxe_top_spares.csv", "--check"],
     "FAIL tests/cases/no_such_map.csv: cannot be read"),
    ("missing pin list", ["flow/common/pin_list.py", "tests/cases/views_top.def", "tests/cases/no_such_list.csv", "--check"],
     "FAIL tests/cases/no_such_list.csv: cannot be read"),
    ("hold chain on a clock pin", ["scripts/hold_causes.py", "--level", "mxe_part", "tests/cases/hold_causes_clock_pin.v",
                                   "--lib", "tests/cases/hold_causes_cells.lib"],
     "FAIL tests/cases/hold_causes_clock_pin.v: no class takes end pin u_core.u_queue.valid_q$_DFF_P_/CLK"),
    ("unparsed line in a final netlist", ["scripts/hold_causes.py", "--level", "mxe_part", "tests/cases/hold_causes_unparsed.v",
                                          "--lib", "tests/cases/hold_causes_cells.lib"],
     "FAIL tests/cases/hold_causes_unparsed.v: cannot be read"),
    ("missing Liberty file", ["scripts/hold_causes.py", "--level", "mxe_part", "tests/cases/hold_causes_clock_pin.v",
                              "--lib", "tests/cases/no_such_cells.lib"],
     "FAIL tests/cases/hold_causes_clock_pin.v: tests/cases/no_such_cells.lib: no such Liberty file"),
    ("power file instance not in the netlist", ["scripts/power_groups.py", "tests/cases/power_groups_stranger.tsv",
                                                "tests/cases/power_groups_tiny.v"],
     "FAIL tests/cases/power_groups_stranger.tsv: instance u_stranger"),
    ("malformed power row", ["scripts/power_groups.py", "tests/cases/power_groups_malformed.tsv", "tests/cases/power_groups_tiny.v"],
     "FAIL tests/cases/power_groups_malformed.tsv: cannot be read (line 3"),
    ("missing power file", ["scripts/power_groups.py", "tests/cases/no_such_power.tsv", "tests/cases/power_groups_tiny.v"],
     "FAIL tests/cases/no_such_power.tsv: cannot be read"),
]


def main():
    parser = argparse.ArgumentParser(
        description="Runs each project check on its bad inputs under tests/cases; passes only if every case fails as expected.",
        epilog="usage example: python3 scripts/run_cases.py")
    parser.parse_args()
    missed = 0
    for name, command, expected in CASES:
        try:
            result = subprocess.run([sys.executable, *command], capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"MISSED {name}: timed out")
            missed += 1
            continue
        lines = result.stdout.splitlines()
        caught = result.returncode != 0 and any(line.startswith(expected) for line in lines)
        missed += not caught
        first = next((line for line in lines if line.startswith(expected if caught else "FAIL")), result.stderr.strip()[-200:])
        print(f"{'caught' if caught else 'MISSED'} {name}: {first if caught else f'wanted {expected!r}, got {first!r}'}")
    print(f"{len(CASES) - missed} of {len(CASES)} bad inputs caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
