# Bad chain report for the floorplan check, made from the stitch stage's report: the last 40 flops
# of chain 1 move to the end of chain 2, and chain 7 ends on a synchroniser's first stage.
#
#   python3 tests/cases/scan_chains_bad.py CHAINS OUT.rpt
#   python3 scripts/check_floorplan.py --def build/flow/place.def --chains OUT.rpt

import re
import sys
from pathlib import Path

chains = []
for line in Path(sys.argv[1]).read_text().splitlines():
    header = re.fullmatch(r"== chain (\d+) clock (\S+) length (\d+)", line)
    if header:
        chains.append([int(header.group(1)), header.group(2), []])
    elif line.strip():
        chains[-1][2].append(line)

moved = chains[1][2][-40:]
del chains[1][2][-40:]
chains[2][2] += moved

flops = chains[7][2]
stage = max(index for index, flop in enumerate(flops) if re.search(r"\.stage1(\\\[\d+\\\])?_reg$", flop))
flops.append(flops.pop(stage))
print(f"chain 1 {len(chains[1][2])} flops, chain 2 {len(chains[2][2])}, chain 7 ends on {flops[-1]}")

with open(sys.argv[2], "w") as file:
    for number, clock, members in chains:
        file.write(f"== chain {number} clock {clock} length {len(members)}\n")
        file.writelines(flop + "\n" for flop in members)
