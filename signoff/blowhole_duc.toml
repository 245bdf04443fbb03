# The supply enters where the top's M8 straps cross the M7 pins, as the
# integration notes assume under Power, and not along the whole pins, which
# would hide the drop along them. The points are generated from the final DEF.
include = ["signoff/blowhole_duc.limits.toml", "signoff/blowhole_duc.power.toml", "signoff/blowhole_duc.faults.toml"]
# make sources writes the design description of the patched copy
design = "build/src/design.json"

[files]
synth = "build/synth/blowhole_duc.v"
def = "build/flow/blowhole_duc_final.def"
gds = "build/flow/blowhole_duc_final.gds"

# The layout is a metal-only ECO on release 1.2's final database, which make
# base builds from the tree
[frozen]
start = "build/base/flow/blowhole_duc_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

# The ECO adds, removes, resizes and moves no cell, and routes again only the
# four nets that its file edits: the spare's output, its two inputs' nets and
# the tie net that they leave
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4

[[mode]]
name = "func"
sdc = ["constraints/blowhole_duc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blowhole_duc_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fh_n", "rst_smp_n", "rst_cfg_n"]
reason = "asynchronous reset pins, released through duc_reset_sync in their own domain and seen by the far domains through duc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_entry_buffer.write_gray", "u_entry_buffer.read_gray_core", "u_output_fifo.write_gray", "u_output_fifo.read_gray"]
reason = "Gray pointers of the two-clock stores, each taken by a two-flop duc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_*_settings_tx.req", "u_regs.u_*_settings_rx.ack", "u_regs.u_*_status_tx.req", "u_regs.u_*_status_rx.ack"]
reason = "four-phase request and acknowledge of the settings and status channels, each taken by a two-flop duc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_*_settings_tx.held", "u_regs.u_*_status_tx.held"]
to = ["u_regs.u_*_settings_rx.settings", "u_regs.u_*_status_rx.status"]
reason = "held buses of the settings and status channels, loaded on the far side only once the synchronized request is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout stitches the scan chains after the first global placement, with a lockup latch at each change of clock tree, and gates each scan_out with test_mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each change of clock tree in a scan chain, transparent while the launching clock is low, so the capturing tree may be early or late by half a period"
