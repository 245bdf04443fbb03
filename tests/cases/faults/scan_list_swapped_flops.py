#!/usr/bin/env python3
"""Plant two swapped flops in the handed-off scan chain list"""

import os
import sys

LIST = "build/handoff/blowhole_duc_scan_chains.txt"
CHAIN = "3"
POSITIONS = ("100", "101")

with open(LIST) as stream:
    lines = stream.readlines()

# Find both rows, exactly once each
rows = {}
for index, line in enumerate(lines):
    words = line.split()
    if len(words) == 7 and words[0] == CHAIN and words[1] in POSITIONS:
        if words[1] in rows or words[3] != "flop":
            sys.exit(f"scan list fault: chain {CHAIN} position {words[1]} is listed twice or is no flop in {LIST}")
        rows[words[1]] = (index, words)
if len(rows) != len(POSITIONS):
    sys.exit(f"scan list fault: chain {CHAIN} positions {', '.join(POSITIONS)} not found in {LIST}")

# Exchange the two instances, leaving positions and polarities in place
(first_index, first), (second_index, second) = (rows[position] for position in POSITIONS)
first[2], second[2] = second[2], first[2]
lines[first_index] = " ".join(first) + "\n"
lines[second_index] = " ".join(second) + "\n"

# Write a new file rather than over the old one, which may be linked to the real build
with open(LIST + ".new", "w") as stream:
    stream.writelines(lines)
os.replace(LIST + ".new", LIST)
print(f"scan list fault: chain {CHAIN} lists {first[2]} at position {POSITIONS[0]} and {second[2]} at {POSITIONS[1]}")
