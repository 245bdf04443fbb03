#!/usr/bin/env python3
"""Plant SLVT variants for every RVT logic cell of the carriers"""

import re

from built_file import FINAL_NETLIST, fail, read_lines, write_lines

CARRIER_CELL = re.compile(r"^(\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R(\s+\\u_carrier_[01]\.)")
EXPECTED = 22003

# Swap the threshold of each instance line
lines = read_lines(FINAL_NETLIST)
swapped = 0
for index, line in enumerate(lines):
    changed, count = CARRIER_CELL.subn(r"\1SL\2", line)
    if count:
        lines[index] = changed
        swapped += 1
if swapped != EXPECTED:
    fail(f"{swapped} RVT cells of the carriers in {FINAL_NETLIST}, where {EXPECTED} were expected")
write_lines(FINAL_NETLIST, lines)
print(f"{FINAL_NETLIST}: {swapped} carrier cells swapped from RVT to SLVT", flush=True)
