#!/usr/bin/env python3
"""Plant a weak leaf buffer in the core clock tree"""

from built_file import FINAL_DEF, swap_masters

# Downsize the leaf of 57 carrier 0 flops
swap_masters(FINAL_DEF, [("clkbuf_leaf_55_u_carrier_0__087_", "BUFx12f_ASAP7_75t_L", "BUFx2_ASAP7_75t_R")])
