# Planted faults of the own checks

# Simulation checks

# Scan shift: the handed-off list no longer follows the layout's chain
[[fault]]
name = "scan_list_swapped_flops"
build = "python3 tests/cases/faults/scan_list_swapped_flops.py"
command = "make --no-print-directory scan-shift THREADS=1"
says = "failing: chain 3"
needs = ["build/flow/blowhole_duc_final.v", "build/handoff/blowhole_duc_scan_chains.txt"]

# Late samples: binary pointers pass the plain bench and fail once a synchronizer samples late
[[fault]]
name = "output_fifo_binary_pointers"
patch = "tests/cases/faults/output_fifo_binary_pointers.patch"
command = "make --no-print-directory late-samples-short THREADS=1"
says = "runs passed with late samples, seeds 1-2; failed: test=workload seed=1"

# X after reset: a lost reset, in the RTL and in the netlist synthesized from it
[[fault]]
name = "dac_loaded_no_reset"
patch = "tests/cases/faults/dac_loaded_no_reset.patch"
build = "make --no-print-directory synth THREADS=1"
command = "make --no-print-directory x-after-reset THREADS=1"
says = "unknown: RTL: dac_valid, traffic (the bench stopped on its watchdog); synthesized netlist: ifft_rx_ready, dac_valid"
needs = ["build/synth/blowhole_duc.v"]

# Return latency: the combiner's word valid one cycle late
[[fault]]
name = "combiner_valid_late"
patch = "tests/cases/faults/combiner_valid_late.patch"
command = "make --no-print-directory return-latency THREADS=1"
says = "carrier 0 impulse not in its own word"

# Layout checks

# Clock skew: a core leaf buffer downsized to BUFx2
[[fault]]
name = "weak_clock_leaf"
build = "python3 tests/cases/faults/weak_clock_leaf.py"
command = "make clock-skew THREADS=1"
says = "clock_skew: clk_core skew"
needs = ["build/flow/blowhole_duc_final.def"]

# Hold-buffer share: a hold buffer before every carrier flop, as a repair
# against far too large a margin would leave
[[fault]]
name = "over_repaired_hold"
build = "python3 tests/cases/faults/hold_over_repair.py"
command = "make hold-buffer-share THREADS=1"
says = "hold_buffer_share: FAIL"
needs = ["build/flow/blowhole_duc_final.def"]

# Shift hold by pin: the hold buffers of one scan path swapped for fast buffers
[[fault]]
name = "fast_scan_hold_buffers"
build = "python3 tests/cases/faults/fast_scan_hold_buffers.py"
command = "make shift-hold-split THREADS=1"
says = "shift_hold_split: SI hold slack"
needs = ["build/flow/blowhole_duc_final.def"]

# Release 1.2's layout built from the tree: one flop moved by one site
[[fault]]
name = "moved_base_cell"
build = "python3 tests/cases/faults/moved_cell.py"
command = "make base-unchanged"
says = "base-unchanged: FAIL"
needs = ["build/base/flow/blowhole_duc_final.def"]

# Supply feed points: the output FIFO's VDD strap moved west
[[fault]]
name = "moved_fifo_strap"
build = "python3 tests/cases/faults/moved_fifo_strap.py"
command = "make power-sources"
says = "differs from signoff/blowhole_duc.power.toml"
needs = ["build/flow/blowhole_duc_final.def"]

# Pin order: two north pins swapped
[[fault]]
name = "swapped_pins"
build = "python3 tests/cases/faults/swapped_pins.py"
command = "make pin-order"
says = "FAIL north pin order west to east"
needs = ["build/flow/blowhole_duc_final.def"]

# Floorplan outline: the settings' outline grown after release 1.2's
# floorplan was made
[[fault]]
patch = "tests/cases/faults/grown_outline.patch"
command = "make floorplan-outline"
says = "FAIL core at the fixed outline"
needs = ["build/base/flow/blowhole_duc_floorplan.def", "build/flow/blowhole_duc_final.def"]

# SLVT share: the carriers' RVT cells swapped for SLVT in the final netlist
[[fault]]
name = "slvt_carriers"
build = "python3 tests/cases/faults/slvt_carriers.py"
command = "make slvt-share"
says = "slvt_share: FAIL SLVT"
needs = ["build/flow/blowhole_duc_final.v"]

# Timing report

# A path between clk_fh and clk_smp planted in the final DEF, which the timing
# report must find because no constraint bounds that pair
[[fault]]
name = "fh_smp_path"
build = "python3 tests/cases/faults/fh_smp_path.py"
command = "make timing-report"
says = "paths join clk_fh and clk_smp, which no constraint bounds"
needs = ["build/flow/blowhole_duc_final.def"]
