# Scan flop swap

# Scan twin of a plain flop master, or nothing
proc scan_twin {master_name} {
  if {[regsub {^DFFHQNx([123])_ASAP7_75t_} $master_name {SDFHx\1_ASAP7_75t_} twin]} { return $twin }
  if {[regsub {^DFFHQx4_ASAP7_75t_} $master_name {SDFHx4_ASAP7_75t_} twin]} { return $twin }
  return ""
}

# Replace every plain flop by its scan twin under the same name. SE goes to the
# scan enable, and SI to the flop's own QN until the chains are stitched, so the
# flop sees about the load of its later chain hop and nothing floats.
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet $scan_enable_port]
  if {$enable eq "NULL"} { error "scan enable net $scan_enable_port not found" }
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan master $twin_name not loaded" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN Q} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets $pin [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]

    # Rebuild Q of a Q-output flop from QN
    if {[dict exists $nets Q]} {
      set qn [odb::dbNet_create $block "${name}_qn"]
      regsub {^SDFHx4} $twin_name INVx2 inverter_name
      set inverter [odb::dbInst_create $block [$db findMaster $inverter_name] "${name}_qinv"]
      [$inverter findITerm A] connect $qn
      [$inverter findITerm Y] connect [dict get $nets Q]
      dict set nets QN $qn
      incr inverted
    }
    if {![dict exists $nets QN]} { dict set nets QN [odb::dbNet_create $block "${name}_qn"] }

    foreach pin {D CLK QN} {
      if {[dict exists $nets $pin]} { [$flop findITerm $pin] connect [dict get $nets $pin] }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverted of them with an inverter for Q"
  return $swapped
}
