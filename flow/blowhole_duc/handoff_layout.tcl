# Final layout for the hand-off queries

set design blowhole_duc
set results $::env(RESULTS)
set handoff $::env(HANDOFF)
set lib_dir [file join [file dirname [file dirname [file normalize [info script]]]] lib]
source $lib_dir/handoff.tcl
file mkdir $handoff

read_db $results/${design}_final.odb
set block [ord::get_db_block]
