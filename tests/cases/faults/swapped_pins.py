#!/usr/bin/env python3
"""Plant two north pins swapped"""

from built_file import FINAL_DEF, edit_lines

# Exchange the places of fh_tdata[3] and fh_tdata[4]
header = "    - fh_tdata[{0}] + NET fh_tdata[{0}] + DIRECTION INPUT + USE SIGNAL"
place = "        + FIXED ( {} 102504 ) N ;"
edit_lines(FINAL_DEF, [
    (header.format(3), 3, place.format(14652), place.format(15132)),
    (header.format(4), 3, place.format(15132), place.format(14652)),
])
