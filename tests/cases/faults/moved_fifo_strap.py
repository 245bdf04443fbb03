#!/usr/bin/env python3
"""Plant the output FIFO's VDD strap 1.08 um west"""

from built_file import FINAL_DEF, edit_lines

# Move the first shape of the VDD pin, the strap at 194.752 um, as an offset
# taken from the die edge instead of the core edge would
edit_lines(FINAL_DEF, [(
    "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER", 2,
    "        + LAYER M7 ( -272 -49149 ) ( 272 49149 )",
    "        + LAYER M7 ( -1352 -49149 ) ( -808 49149 )",
)])
