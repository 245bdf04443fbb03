# Blowhole-DUC release 1.1 functional ECO

source [file join [file dirname [info script]] setup.tcl]
foreach library {eco patch} { source $flow_dir/lib/$library.tcl }

read_db $::env(BASE_DB)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]
set before [cell_snapshot]
global_route -start_incremental

# The edits name cells of the released netlist. Each changes one signal,
# the one that the netlist difference between the released synthesis and
# the synthesis of the patched RTL points to.
set cfg_in_reset [pin_net _2583_ AND2 Y]

# F1: the status snapshot of the smp counters is kept through rst_smp_n.
# Hold it while the far reset notice is up and the cfg side is out of reset.
set smp_clear_n [pin_net u_regs._1471_ AND2 Y]
set smp_select [pin_net u_regs.u_smp_status_rx._023_ OAI21 Y]
set smp_select_new [add_cell eco_f1_smp_select OA21x2_ASAP7_75t_R \
  [list A1 $cfg_in_reset A2 $smp_clear_n B $smp_select]]
move_loads $smp_select $smp_select_new

# F1: the same for the core counters and flags under rst_core_n
set core_clear_n [pin_net u_regs._1765_ [list INV AND2 NOR2 OR2 NAND2] Y]
set core_keep [pin_net u_regs.u_core_status_rx._045_ OA21 Y]
set core_far [add_cell eco_f1_core_far NOR2x1_ASAP7_75t_R [list A $cfg_in_reset B $core_clear_n]]
set core_keep_new [add_cell eco_f1_core_keep OR2x2_ASAP7_75t_R [list A $core_keep B $core_far]]
move_loads $core_keep $core_keep_new

# F1: the same for the fronthaul counters under rst_fh_n. Some bits take the
# keep term as its two factors, so those pins move to the new term as well.
set fh_clear_n [pin_net u_regs._1783_ [list INV AND2 NOR2 OR2 NAND2] Y]
set fh_waiting [pin_net u_regs.u_fh_status_rx._140_ OR2 Y]
set fh_keep [pin_net u_regs.u_fh_status_rx._145_ AND2 Y]
set fh_far [add_cell eco_f1_fh_far NOR2x1_ASAP7_75t_R [list A $cfg_in_reset B $fh_clear_n]]
set fh_keep_new [add_cell eco_f1_fh_keep OR2x2_ASAP7_75t_R [list A $fh_keep B $fh_far]]
move_loads $fh_keep $fh_keep_new
foreach iterm [$fh_clear_n getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match u_regs.u_fh_status_rx.* [$inst getName]]} continue
  if {![string match AO32x* [[$inst getMaster] getName]]} continue
  set factors {}
  foreach other [$inst getITerms] {
    if {[$other getNet] eq $fh_clear_n || [$other getNet] eq $fh_waiting} { lappend factors [$other getMTerm] }
  }
  if {[llength $factors] != 2} continue
  foreach mterm $factors { rewire [$inst getName] AO32 [$mterm getName] $fh_keep_new }
}

# F2: a packet cut inside a header without an error beat counts in nothing
set count_idle [pin_net u_ingress._5444_ AO32 Y]
set item_short [pin_net _2885_ OA331 Y]
set error_clear [pin_net {u_ingress.window_error$_SDFFE_PP0P_} [list SDFH DFFHQN] QN]
set count_idle_new [add_cell eco_f2_count_idle AO21x1_ASAP7_75t_R \
  [list A1 $item_short A2 $error_clear B $count_idle]]
move_loads $count_idle $count_idle_new

# F3: the PRB at the front is held, neither written nor taken, while the
# core reset notice is up, as when its carrier's buffer is full
set room [pin_net _2905_ OA21 Y]
set core_notice_n [pin_net {u_fh_far_reset.sync_stage[2]$_DFF_P_} [list SDFH DFFHQN] QN]
set room_new [add_cell eco_f3_room AND2x2_ASAP7_75t_R [list A $room B $core_notice_n]]
move_loads $room $room_new

# Place the new cells next to their loads
place_patch_cells
report_patch_cells
set removed {}
puts "patch: removed [llength $removed] cells"

# Route the touched nets again
set nets [patch_nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $results/${design}_patch_drc.rpt -top_routing_layer M7 -or_seed 7
puts "patch: routed [llength $nets] nets again"
report_changes 0 $before

check_antennas -report_file $results/${design}_patch_antenna.rpt
puts "patch: PASS, [llength $::patch_cells] cells added"
save_stage $results ${design}_patch
