# Hold cells on each op_data bit of a final top netlist, by S1 column: prints
# (column, cells) and the number of bits. Run from the project's root.
import collections
import re
import sys

sys.path.insert(0, "scripts")
import netlist

top = netlist.top_module(netlist.read(sys.argv[1]), "mxe_top")
loads = collections.defaultdict(list)
for inst in top.instances:
    for pin, nets in inst.pins.items():
        if pin not in netlist.OUTPUT_PINS:
            for net in nets:
                loads[net].append(inst)

counts = collections.Counter()
for bit in range(1040):
    net = f"op_data[{bit}]"
    cells = 0
    for _ in range(20):
        gates = [inst for inst in loads[net] if not inst.cell.startswith(("DFF", "SDF"))]
        flops = [inst for inst in loads[net] if inst.cell.startswith(("DFF", "SDF"))]
        if flops and not gates:
            column = re.search(r"gen_column\\?\[(\d)", flops[0].name)
            counts[(column[1] if column else "other", cells)] += 1
            break
        if len(gates) != 1:
            counts[("branch", cells)] += 1
            break
        if gates[0].name.startswith("hold"):
            cells += 1
        net = [n for pin, nets in gates[0].pins.items() if pin in netlist.OUTPUT_PINS for n in nets][0]
    else:
        counts[("unended", cells)] += 1

for (column, cells), bits in sorted(counts.items()):
    print(f"column {column}: {cells} cells on {bits} bits")
