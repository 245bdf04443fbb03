# North port band

# Registers and buffers that sit on a port net, or one buffer away from it
proc port_cells {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 2} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(SDFH|DFFH)} $master]} {
            dict set found [$inst getName] $inst
          } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            dict set found [$inst getName] $inst
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}

# Exclusive region over the band, holding only the given cells
proc make_port_band {name box cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }
  puts "band $name: [llength $cells] port cells"
  return $group
}

# Add new port cells, such as port buffers, to an existing band
proc fill_port_band {name cells} {
  set group [[ord::get_db_block] findGroup $name]
  set added 0
  foreach inst $cells {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  puts "band $name: $added port cells added"
}
