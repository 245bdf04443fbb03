include = "signoff/blowhole_duc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/blowhole_duc.v"
def = "build/flow/blowhole_duc_final.def"
gds = "build/flow/blowhole_duc_final.gds"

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

# Feed the grid where the top's M8 straps cross the M7 supply pins. The top is
# assumed to run M8 straps of each net every 21.6 um (four M7 pitches), VSS
# from y = 2.7 um and VDD from y = 13.5 um, so the two nets alternate every
# 10.8 um. Feeding every M7 pin over its whole length would hide the drop
# along the M7 straps.
[power]
sources.VDD = [
  ["M7", 3.824, 13.5], ["M7", 9.224, 13.5], ["M7", 14.624, 13.5], ["M7", 20.024, 13.5], ["M7", 25.424, 13.5], ["M7", 30.824, 13.5],
  ["M7", 36.224, 13.5], ["M7", 41.624, 13.5], ["M7", 47.024, 13.5], ["M7", 52.424, 13.5], ["M7", 57.824, 13.5], ["M7", 63.224, 13.5],
  ["M7", 68.624, 13.5], ["M7", 74.024, 13.5], ["M7", 79.424, 13.5], ["M7", 84.824, 13.5], ["M7", 90.224, 13.5], ["M7", 95.624, 13.5],
  ["M7", 101.024, 13.5], ["M7", 106.424, 13.5], ["M7", 111.824, 13.5], ["M7", 117.224, 13.5], ["M7", 122.624, 13.5], ["M7", 128.024, 13.5],
  ["M7", 133.424, 13.5], ["M7", 138.824, 13.5], ["M7", 144.224, 13.5], ["M7", 149.624, 13.5], ["M7", 155.024, 13.5], ["M7", 160.424, 13.5],
  ["M7", 165.824, 13.5], ["M7", 171.224, 13.5], ["M7", 176.624, 13.5], ["M7", 182.024, 13.5], ["M7", 187.424, 13.5], ["M7", 192.824, 13.5],
  ["M7", 194.752, 13.5],
  ["M7", 3.824, 35.1], ["M7", 9.224, 35.1], ["M7", 14.624, 35.1], ["M7", 20.024, 35.1], ["M7", 25.424, 35.1], ["M7", 30.824, 35.1],
  ["M7", 36.224, 35.1], ["M7", 41.624, 35.1], ["M7", 47.024, 35.1], ["M7", 52.424, 35.1], ["M7", 57.824, 35.1], ["M7", 63.224, 35.1],
  ["M7", 68.624, 35.1], ["M7", 74.024, 35.1], ["M7", 79.424, 35.1], ["M7", 84.824, 35.1], ["M7", 90.224, 35.1], ["M7", 95.624, 35.1],
  ["M7", 101.024, 35.1], ["M7", 106.424, 35.1], ["M7", 111.824, 35.1], ["M7", 117.224, 35.1], ["M7", 122.624, 35.1], ["M7", 128.024, 35.1],
  ["M7", 133.424, 35.1], ["M7", 138.824, 35.1], ["M7", 144.224, 35.1], ["M7", 149.624, 35.1], ["M7", 155.024, 35.1], ["M7", 160.424, 35.1],
  ["M7", 165.824, 35.1], ["M7", 171.224, 35.1], ["M7", 176.624, 35.1], ["M7", 182.024, 35.1], ["M7", 187.424, 35.1], ["M7", 192.824, 35.1],
  ["M7", 194.752, 35.1],
  ["M7", 3.824, 56.7], ["M7", 9.224, 56.7], ["M7", 14.624, 56.7], ["M7", 20.024, 56.7], ["M7", 25.424, 56.7], ["M7", 30.824, 56.7],
  ["M7", 36.224, 56.7], ["M7", 41.624, 56.7], ["M7", 47.024, 56.7], ["M7", 52.424, 56.7], ["M7", 57.824, 56.7], ["M7", 63.224, 56.7],
  ["M7", 68.624, 56.7], ["M7", 74.024, 56.7], ["M7", 79.424, 56.7], ["M7", 84.824, 56.7], ["M7", 90.224, 56.7], ["M7", 95.624, 56.7],
  ["M7", 101.024, 56.7], ["M7", 106.424, 56.7], ["M7", 111.824, 56.7], ["M7", 117.224, 56.7], ["M7", 122.624, 56.7], ["M7", 128.024, 56.7],
  ["M7", 133.424, 56.7], ["M7", 138.824, 56.7], ["M7", 144.224, 56.7], ["M7", 149.624, 56.7], ["M7", 155.024, 56.7], ["M7", 160.424, 56.7],
  ["M7", 165.824, 56.7], ["M7", 171.224, 56.7], ["M7", 176.624, 56.7], ["M7", 182.024, 56.7], ["M7", 187.424, 56.7], ["M7", 192.824, 56.7],
  ["M7", 194.752, 56.7],
  ["M7", 3.824, 78.3], ["M7", 9.224, 78.3], ["M7", 14.624, 78.3], ["M7", 20.024, 78.3], ["M7", 25.424, 78.3], ["M7", 30.824, 78.3],
  ["M7", 36.224, 78.3], ["M7", 41.624, 78.3], ["M7", 47.024, 78.3], ["M7", 52.424, 78.3], ["M7", 57.824, 78.3], ["M7", 63.224, 78.3],
  ["M7", 68.624, 78.3], ["M7", 74.024, 78.3], ["M7", 79.424, 78.3], ["M7", 84.824, 78.3], ["M7", 90.224, 78.3], ["M7", 95.624, 78.3],
  ["M7", 101.024, 78.3], ["M7", 106.424, 78.3], ["M7", 111.824, 78.3], ["M7", 117.224, 78.3], ["M7", 122.624, 78.3], ["M7", 128.024, 78.3],
  ["M7", 133.424, 78.3], ["M7", 138.824, 78.3], ["M7", 144.224, 78.3], ["M7", 149.624, 78.3], ["M7", 155.024, 78.3], ["M7", 160.424, 78.3],
  ["M7", 165.824, 78.3], ["M7", 171.224, 78.3], ["M7", 176.624, 78.3], ["M7", 182.024, 78.3], ["M7", 187.424, 78.3], ["M7", 192.824, 78.3],
  ["M7", 194.752, 78.3],
  ["M7", 3.824, 99.9], ["M7", 9.224, 99.9], ["M7", 14.624, 99.9], ["M7", 20.024, 99.9], ["M7", 25.424, 99.9], ["M7", 30.824, 99.9],
  ["M7", 36.224, 99.9], ["M7", 41.624, 99.9], ["M7", 47.024, 99.9], ["M7", 52.424, 99.9], ["M7", 57.824, 99.9], ["M7", 63.224, 99.9],
  ["M7", 68.624, 99.9], ["M7", 74.024, 99.9], ["M7", 79.424, 99.9], ["M7", 84.824, 99.9], ["M7", 90.224, 99.9], ["M7", 95.624, 99.9],
  ["M7", 101.024, 99.9], ["M7", 106.424, 99.9], ["M7", 111.824, 99.9], ["M7", 117.224, 99.9], ["M7", 122.624, 99.9], ["M7", 128.024, 99.9],
  ["M7", 133.424, 99.9], ["M7", 138.824, 99.9], ["M7", 144.224, 99.9], ["M7", 149.624, 99.9], ["M7", 155.024, 99.9], ["M7", 160.424, 99.9],
  ["M7", 165.824, 99.9], ["M7", 171.224, 99.9], ["M7", 176.624, 99.9], ["M7", 182.024, 99.9], ["M7", 187.424, 99.9], ["M7", 192.824, 99.9],
  ["M7", 194.752, 99.9]
]
sources.VSS = [
  ["M7", 2.280, 2.7], ["M7", 7.680, 2.7], ["M7", 13.080, 2.7], ["M7", 18.480, 2.7], ["M7", 23.880, 2.7], ["M7", 29.280, 2.7],
  ["M7", 34.680, 2.7], ["M7", 40.080, 2.7], ["M7", 45.480, 2.7], ["M7", 50.880, 2.7], ["M7", 56.280, 2.7], ["M7", 61.680, 2.7],
  ["M7", 67.080, 2.7], ["M7", 72.480, 2.7], ["M7", 77.880, 2.7], ["M7", 83.280, 2.7], ["M7", 88.680, 2.7], ["M7", 94.080, 2.7],
  ["M7", 99.480, 2.7], ["M7", 104.880, 2.7], ["M7", 110.280, 2.7], ["M7", 115.680, 2.7], ["M7", 121.080, 2.7], ["M7", 126.480, 2.7],
  ["M7", 131.880, 2.7], ["M7", 137.280, 2.7], ["M7", 142.680, 2.7], ["M7", 148.080, 2.7], ["M7", 153.480, 2.7], ["M7", 158.880, 2.7],
  ["M7", 164.280, 2.7], ["M7", 169.680, 2.7], ["M7", 175.080, 2.7], ["M7", 180.480, 2.7], ["M7", 185.880, 2.7], ["M7", 191.280, 2.7],
  ["M7", 196.680, 2.7],
  ["M7", 2.280, 24.3], ["M7", 7.680, 24.3], ["M7", 13.080, 24.3], ["M7", 18.480, 24.3], ["M7", 23.880, 24.3], ["M7", 29.280, 24.3],
  ["M7", 34.680, 24.3], ["M7", 40.080, 24.3], ["M7", 45.480, 24.3], ["M7", 50.880, 24.3], ["M7", 56.280, 24.3], ["M7", 61.680, 24.3],
  ["M7", 67.080, 24.3], ["M7", 72.480, 24.3], ["M7", 77.880, 24.3], ["M7", 83.280, 24.3], ["M7", 88.680, 24.3], ["M7", 94.080, 24.3],
  ["M7", 99.480, 24.3], ["M7", 104.880, 24.3], ["M7", 110.280, 24.3], ["M7", 115.680, 24.3], ["M7", 121.080, 24.3], ["M7", 126.480, 24.3],
  ["M7", 131.880, 24.3], ["M7", 137.280, 24.3], ["M7", 142.680, 24.3], ["M7", 148.080, 24.3], ["M7", 153.480, 24.3], ["M7", 158.880, 24.3],
  ["M7", 164.280, 24.3], ["M7", 169.680, 24.3], ["M7", 175.080, 24.3], ["M7", 180.480, 24.3], ["M7", 185.880, 24.3], ["M7", 191.280, 24.3],
  ["M7", 196.680, 24.3],
  ["M7", 2.280, 45.9], ["M7", 7.680, 45.9], ["M7", 13.080, 45.9], ["M7", 18.480, 45.9], ["M7", 23.880, 45.9], ["M7", 29.280, 45.9],
  ["M7", 34.680, 45.9], ["M7", 40.080, 45.9], ["M7", 45.480, 45.9], ["M7", 50.880, 45.9], ["M7", 56.280, 45.9], ["M7", 61.680, 45.9],
  ["M7", 67.080, 45.9], ["M7", 72.480, 45.9], ["M7", 77.880, 45.9], ["M7", 83.280, 45.9], ["M7", 88.680, 45.9], ["M7", 94.080, 45.9],
  ["M7", 99.480, 45.9], ["M7", 104.880, 45.9], ["M7", 110.280, 45.9], ["M7", 115.680, 45.9], ["M7", 121.080, 45.9], ["M7", 126.480, 45.9],
  ["M7", 131.880, 45.9], ["M7", 137.280, 45.9], ["M7", 142.680, 45.9], ["M7", 148.080, 45.9], ["M7", 153.480, 45.9], ["M7", 158.880, 45.9],
  ["M7", 164.280, 45.9], ["M7", 169.680, 45.9], ["M7", 175.080, 45.9], ["M7", 180.480, 45.9], ["M7", 185.880, 45.9], ["M7", 191.280, 45.9],
  ["M7", 196.680, 45.9],
  ["M7", 2.280, 67.5], ["M7", 7.680, 67.5], ["M7", 13.080, 67.5], ["M7", 18.480, 67.5], ["M7", 23.880, 67.5], ["M7", 29.280, 67.5],
  ["M7", 34.680, 67.5], ["M7", 40.080, 67.5], ["M7", 45.480, 67.5], ["M7", 50.880, 67.5], ["M7", 56.280, 67.5], ["M7", 61.680, 67.5],
  ["M7", 67.080, 67.5], ["M7", 72.480, 67.5], ["M7", 77.880, 67.5], ["M7", 83.280, 67.5], ["M7", 88.680, 67.5], ["M7", 94.080, 67.5],
  ["M7", 99.480, 67.5], ["M7", 104.880, 67.5], ["M7", 110.280, 67.5], ["M7", 115.680, 67.5], ["M7", 121.080, 67.5], ["M7", 126.480, 67.5],
  ["M7", 131.880, 67.5], ["M7", 137.280, 67.5], ["M7", 142.680, 67.5], ["M7", 148.080, 67.5], ["M7", 153.480, 67.5], ["M7", 158.880, 67.5],
  ["M7", 164.280, 67.5], ["M7", 169.680, 67.5], ["M7", 175.080, 67.5], ["M7", 180.480, 67.5], ["M7", 185.880, 67.5], ["M7", 191.280, 67.5],
  ["M7", 196.680, 67.5],
  ["M7", 2.280, 89.1], ["M7", 7.680, 89.1], ["M7", 13.080, 89.1], ["M7", 18.480, 89.1], ["M7", 23.880, 89.1], ["M7", 29.280, 89.1],
  ["M7", 34.680, 89.1], ["M7", 40.080, 89.1], ["M7", 45.480, 89.1], ["M7", 50.880, 89.1], ["M7", 56.280, 89.1], ["M7", 61.680, 89.1],
  ["M7", 67.080, 89.1], ["M7", 72.480, 89.1], ["M7", 77.880, 89.1], ["M7", 83.280, 89.1], ["M7", 88.680, 89.1], ["M7", 94.080, 89.1],
  ["M7", 99.480, 89.1], ["M7", 104.880, 89.1], ["M7", 110.280, 89.1], ["M7", 115.680, 89.1], ["M7", 121.080, 89.1], ["M7", 126.480, 89.1],
  ["M7", 131.880, 89.1], ["M7", 137.280, 89.1], ["M7", 142.680, 89.1], ["M7", 148.080, 89.1], ["M7", 153.480, 89.1], ["M7", 158.880, 89.1],
  ["M7", 164.280, 89.1], ["M7", 169.680, 89.1], ["M7", 175.080, 89.1], ["M7", 180.480, 89.1], ["M7", 185.880, 89.1], ["M7", 191.280, 89.1],
  ["M7", 196.680, 89.1]
]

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
