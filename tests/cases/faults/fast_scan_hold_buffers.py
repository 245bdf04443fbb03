#!/usr/bin/env python3
"""Plant fast buffers for the hold buffers of one scan path"""

from built_file import FINAL_DEF, swap_masters

# Swap the three hold buffers before u_carrier_0.u_cordic.x_stage[8][3]/SI,
# which without them misses shift hold by about 40 ps at FF
swap_masters(FINAL_DEF, [
    ("hold6294", "HB3xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL"),
    ("hold6295", "HB3xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL"),
    ("hold7330", "HB1xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_SL"),
])
