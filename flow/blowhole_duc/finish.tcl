# Blowhole-DUC finishing

source [file join [file dirname [info script]] setup.tcl]

read_db $results/${design}_eco.odb

# Fill the sites that the decap of the clock stage left free, with fill of
# each cell's own threshold voltage. No decap is added here, because placed
# between routed wires it can break spacing to them.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_cells
global_connect
check_placement

# Write the final views, the netlist without fill
write_db $results/${design}_final.odb
write_def $results/${design}_final.def
set fill_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $fill_cells {
      if {[string match $pattern [$master getName]]} { lappend fill_masters [$master getName] }
    }
  }
}
write_verilog -remove_cells $fill_masters $results/${design}_final.v
