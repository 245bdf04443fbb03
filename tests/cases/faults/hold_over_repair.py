#!/usr/bin/env python3
"""Plant a hold buffer before the D input of every carrier flop"""

import re

from built_file import FINAL_DEF, fail, read_lines, write_lines

FLOP = re.compile(r"^    - (u_carrier_[01]\.\S+) SDFHx\d_ASAP7_75t_\w+ \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$")
D_PIN = re.compile(r"\( (\S+) D \)")
HOLD_CELL = "HB4xp67_ASAP7_75t_R"
EXPECTED = 7810
# The repair's own names end at hold7587 and net7588
FIRST = 7589

lines = read_lines(FINAL_DEF)
section = None
starts = {}
flops = {}
rewired = {}
for index, line in enumerate(lines):
    words = line.split(maxsplit=1)
    if words and words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
        starts[section] = index
    elif words[:1] == ["END"]:
        starts.setdefault("END " + words[1].strip(), index)
        section = None

    # Number the carrier flops
    elif section == "COMPONENTS":
        match = FLOP.match(line)
        if match:
            flops[match.group(1)] = (FIRST + len(flops), match.groups()[1:])

    # Feed each flop's D net into its hold buffer
    elif section == "NETS" and " D )" in line:
        def rewire(match):
            flop = match.group(1)
            if flop not in flops:
                return match.group(0)
            rewired[flop] = rewired.get(flop, 0) + 1
            return f"( hold{flops[flop][0]} A )"
        lines[index] = D_PIN.sub(rewire, line)

if len(flops) != EXPECTED or len(rewired) != EXPECTED or set(rewired.values()) != {1}:
    fail(f"{len(flops)} carrier flops and {len(rewired)} of their D pins found in {FINAL_DEF}, "
         f"where exactly {EXPECTED} were expected")

# Add the buffers on the flops' places and their nets
buffers = [f"    - hold{number} {HOLD_CELL} + SOURCE TIMING + PLACED ( {x} {y} ) {orient} ;\n"
           for number, (x, y, orient) in flops.values()]
nets = [f"    - net{number} ( hold{number} Y ) ( {flop} D ) + USE SIGNAL ;\n" for flop, (number, _) in flops.items()]
for section, added in (("NETS", nets), ("COMPONENTS", buffers)):
    end = starts["END " + section]
    lines[end:end] = added
    count = int(lines[starts[section]].split()[1])
    lines[starts[section]] = f"{section} {count + len(added)} ;\n"
write_lines(FINAL_DEF, lines)
print(f"{FINAL_DEF}: {len(buffers)} {HOLD_CELL} hold buffers added before carrier flops", flush=True)
