# Blowhole-DUC setup

set design blowhole_duc
set block_dir [file normalize [file dirname [info script]]]
set flow_dir [file dirname $block_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
foreach library {scan pins band report checks} { source $flow_dir/lib/$library.tcl }

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}

# Slow corner
set liberty_dir $platform_dir/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $liberty_dir/$macro.lib
}

# Floorplan. The outline is fixed at RTL freeze, so that the top can plan
# against the hand-off abstract. The floorplan check fails above the ceiling.
set core_width 196.56
set core_height 98.28
set utilization_ceiling 0.56
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20
set macro_halo 1.08
set entry_channel 12.0
set band_depth_rows 19
set pin_layer M5

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5
set supply_pin_layer M7

# Global routing keeps a quarter of each layer's tracks for the detailed
# router. M6 keeps less, because it is the only horizontal layer over the
# macros, where its straps leave few tracks, and it has no pin access: at a
# quarter, M6 over the macros' pin edges overflowed.
set route_adjustments {M2-M7 0.25 M6 0.10}

# Hold. The ECO stage repairs on extracted wires after detailed routing, in
# a bounded number of passes, until every endpoint keeps its margin. The
# margins cover the difference to sign-off's extraction at FF, more at the
# macros, whose view is typical only.
set hold_margin 10
set macro_hold_margin 15
set eco_passes 3

# Placement
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL*}
set port_buffer_cell BUFx3_ASAP7_75t_SL

# Scan
set scan_chains 8
set scan_balance 0.10
set scan_band 2.16
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
# A lockup makes a path between two trees in functional mode too, through
# the next flop's SI. Change trees only where the functional constraints bound
# the crossing, which leaves out clk_fh and clk_smp.
set scan_lockup_pairs {{clk_core clk_fh} {clk_core clk_smp} {clk_core clk_cfg} {clk_fh clk_cfg} {clk_smp clk_cfg}}
set scan_end_excluded *sync_stage*
