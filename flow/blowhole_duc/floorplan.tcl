# Blowhole-DUC floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

# Swap scan flops first, so that the utilization counts them
swap_scan_flops scan_en

# Report the utilization of the fixed core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%% before taps" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The x margin keeps sites on the M1 and M3 tracks (0.108 um). The y margin
# keeps rows on the M2 pattern (0.27 um) and puts the pins of macros that
# stand on the core's south edge onto M4 tracks (0.048 um).
set margin_x 1.08
set margin_y 2.16
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_width [expr {$core_right + $margin_x}]
set die_height [expr {$core_top + $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Place the entry buffer in the south-west corner: slice m in column m,
# carrier 0 above carrier 1. Columns 0 and 2 are mirrored so that each pair of
# columns faces across a channel.
set entry_width 8.36
set entry_height 33.6
set entry_macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
# The fourth column moves 0.08 um east, so that its pin edge lies 28.8 um (200 M4
# pin pitches) from the second column's and its pins meet the M3 and M5 tracks
# as the second column's do. Without it the router shorts M4 wires to the
# macro's supply stripes.
set column_x [list 0.0 [expr {$entry_width + $entry_channel}] \
  [expr {2 * $entry_width + $entry_channel}] [expr {3 * $entry_width + 2 * $entry_channel + 0.08}]]
set column_orientation {MY R0 MY R0}
foreach name $entry_macros index {0 1 2 3 4 5 6 7} {
  set carrier [expr {$index / 4}]
  set slice [expr {$index % 4}]
  set x [expr {$core_left + [lindex $column_x $slice]}]
  set y [expr {$core_bottom + (1 - $carrier) * $entry_height}]
  puts "floorplan: carrier $carrier slice $slice $name"
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $column_orientation $slice] -exact
}
set entry_right [expr {$core_left + [lindex $column_x 3] + $entry_width}]

# Stand the output FIFO against the east edge with its pins facing west. The
# upper bank starts on the next M4 track above the lower one (28.08 um).
set fifo_width 8.36
set fifo_macros [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_64x64" ? [$inst getName] : [continue]}
}]]
foreach name $fifo_macros bank {0 1} {
  set x [expr {$core_right - $fifo_width}]
  set y [expr {$core_bottom + $bank * 28.08}]
  puts "floorplan: output FIFO bank $bank $name"
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}
set fifo_left [expr {$core_right - $fifo_width}]
check_macros {R0 MY}

# Place the north pins in plan order at ten M5 tracks where they fit
set plan [read_pin_plan $block_dir/pins.csv]
set north [dict get $plan north]
set pitch [expr {min(0.48, floor(($core_width - 2.0) / ([llength $north] - 1) / 0.048) * 0.048)}]
set x_start [expr {($die_width - ([llength $north] - 1) * $pitch) / 2}]
place_pin_row $north north $x_start $pitch

# Place the south pins between the two macro groups
set south [dict get $plan south]
set span_left [expr {$entry_right + 4.0}]
set span_right [expr {$fifo_left - 4.0}]
set pitch [expr {min(0.96, floor(($span_right - $span_left) / ([llength $south] - 1) / 0.048) * 0.048)}]
set x_start [expr {($span_left + $span_right - ([llength $south] - 1) * $pitch) / 2}]
place_pin_row $south south $x_start $pitch

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve the north band for port registers and their buffers, so that the
# wide buses stay clear of the pin escape
set band_bottom [expr {$core_top - $band_depth_rows * 0.27}]
set north_ports [lmap pin $north { lindex $pin 1 }]
make_port_band north_band [list $core_left $band_bottom $core_right $core_top] [port_cells $north_ports]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, supply pins on M7.
# V6 cuts get a 78 nm pitch because pdngen's default leaves them closer than
# the 45 nm spacing rule.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.2
# Offset M6 so that no strap lies on the seam between the two rows of the
# entry buffer, where pdngen drops the vias to both macro grids
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset 2.4
set strap_width 0.544
set strap_spacing 1.0
set strap_pitch 5.4
set strap_offset 1.2
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset

# Add a VDD strap over the output FIFO, midway between the pattern's last VDD
# and VSS straps over it. The pattern puts only one VDD strap over the FIFO,
# and its two macros then drop over 2% along it. Each pair of the pattern
# starts with VSS at the offset, and VDD follows one width and spacing
# later. Offsets count from the core's west edge to a strap's centre.
set core_x [[$block getCoreArea] xMin]
set fifo_boxes [lmap name $fifo_macros { [$block findInst $name] getBBox }]
set fifo_x1 [expr {[tcl::mathfunc::min {*}[lmap box $fifo_boxes { $box xMin }]] - $core_x}]
set fifo_x2 [expr {[tcl::mathfunc::max {*}[lmap box $fifo_boxes { $box xMax }]] - $core_x}]
set half_width [expr {round($strap_width * $dbu / 2)}]
set first_vss [expr {round($strap_offset * $dbu)}]
set first_vdd [expr {round(($strap_offset + $strap_width + $strap_spacing) * $dbu)}]
set strap_step [expr {round($strap_pitch * $dbu)}]
set last_straps {}
foreach {net centre} [list VSS $first_vss VDD $first_vdd] {
  for {} {$centre + $half_width <= $fifo_x2} {incr centre $strap_step} {
    if {$centre - $half_width >= $fifo_x1} { dict set last_straps $net $centre }
  }
}
if {[dict size $last_straps] != 2} { error "floorplan: the M7 pattern has no VDD and VSS pair over the output FIFO" }
set fifo_strap_offset [format %.3f [expr {([dict get $last_straps VDD] + [dict get $last_straps VSS]) / 2.0 / $dbu}]]
puts "floorplan: output FIFO VDD strap at offset $fifo_strap_offset"
add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $strap_pitch -nets VDD -number_of_straps 1 \
  -offset $fifo_strap_offset

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grid: dense M5 straps across the macros' M4 supply stripes, sized for
# the entry buffer's current
define_pdn_grid -name macros -macro -cells {fakeregfile_.*}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
check_supplies VDD VSS floorplan

save_stage $results ${design}_floorplan
