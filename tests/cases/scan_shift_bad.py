# Bad inputs for the scan shift simulation: two SCD nets swapped in chain 3 of the
# netlist, chain 5 with its 700th flop dropped from the report, and the 1000th and
# 1001st flops of chain 6 listed in swapped order.
#
#   python3 tests/cases/scan_shift_bad.py NETLIST CHAINS OUT_FOLDER
#   python3 scripts/scan_shift_sim.py --netlist OUT_FOLDER/scan_swapped.v --chains OUT_FOLDER/scan_chains_bad.rpt
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1]).read_text()
lines = Path(sys.argv[2]).read_text().splitlines()
here = Path(sys.argv[3])
here.mkdir(parents=True, exist_ok=True)

chains, current = {}, None
for index, line in enumerate(lines):
    if line.startswith("=="):
        current = int(line.split()[2])
        chains[current] = []
    else:
        chains[current].append(index)

def scd_span(name):
    escaped = "\\" + name.replace("\\", "") + " "
    start = netlist.index(escaped + " (")
    match = re.compile(r"\.SCD\(([^()]*)\)").search(netlist, start)
    return match.start(1), match.end(1)

first = lines[chains[3][600]]
second = lines[chains[3][1200]]
(a0, a1), (b0, b1) = scd_span(first), scd_span(second)
net_a, net_b = netlist[a0:a1], netlist[b0:b1]
if a0 > b0:
    (a0, a1, net_a), (b0, b1, net_b) = (b0, b1, net_b), (a0, a1, net_a)
netlist = netlist[:a0] + net_b + netlist[a1:b0] + net_a + netlist[b1:]
(here / "scan_swapped.v").write_text(netlist)
print(f"netlist: SCD of {first} and {second} swapped")

dropped = chains[5][700]
print(f"report: dropped {lines[dropped]} from chain 5")
header = chains[5][0] - 1
length = int(lines[header].split()[-1])
lines[header] = re.sub(r"length \d+", f"length {length - 1}", lines[header])
first6, second6 = chains[6][1000], chains[6][1001]
print(f"report: swapped {lines[first6]} and {lines[second6]} in chain 6")
lines[first6], lines[second6] = lines[second6], lines[first6]
del lines[dropped]
(here / "scan_chains_bad.rpt").write_text("\n".join(lines) + "\n")
