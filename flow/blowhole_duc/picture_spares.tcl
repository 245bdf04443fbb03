# Blowhole-DUC spare and decap picture

source [file join [file dirname [info script]] setup.tcl]

read_def $::env(DEF)

# Mark the spares and the decap with obstructions on layers that nothing else
# in the picture shows, in this session only, because a batch session draws
# no highlights. Each mark is wider than its cell, so that one cluster shows
# at this width. The spares are drawn on the top layer, above the decap.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set marks {spare {Pad 2.0} decap {M6 0.5}}
set counts {spare 0 decap 0}
foreach inst [$block getInsts] {
  if {![regexp {^(spare|decap)_} [$inst getName] -> kind]} continue
  lassign [dict get $marks $kind] layer margin
  set bloat [expr {round($margin * $dbu)}]
  set box [$inst getBBox]
  # Draw each mark three times over, since a single one is faint
  for {set coat 0} {$coat < 3} {incr coat} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $bloat}] \
      [expr {[$box yMin] - $bloat}] [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]
  }
  dict incr counts $kind
}
puts "picture: [dict get $counts spare] spare cells in magenta, [dict get $counts decap] decap cells in teal"
if {[dict get $counts spare] == 0} { puts "picture: the layout has no spare cells" }
if {[dict get $counts decap] == 0} { puts "picture: the layout has no decap cells" }

# Draw the cells without wires, fill and macro bodies
save_image -width 1000 -display_option {Nets/* false} -display_option {Instances/Physical/* false} \
  -display_option {Instances/Macro false} $::env(IMAGE)
