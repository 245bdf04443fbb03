#!/usr/bin/env python3
"""Plant one flop moved by one site in release 1.2's layout built from the tree"""

from built_file import BASE_DEF, edit_lines

# Trade places with the one-site filler to the west
flop = "    - u_decompressor.capture_valid$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( {} 41310 ) FS ;"
filler = "    - FILLER_145_1100 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( {} 41310 ) FS ;"
edit_lines(BASE_DEF, [
    (flop.format(60534), 0, flop.format(60534), flop.format(60480)),
    (filler.format(60480), 0, filler.format(60480), filler.format(61830)),
])
