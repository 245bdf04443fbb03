# Spare cell off its site

read_db $::env(RESULTS)/blowhole_duc_final.odb
set spare [[ord::get_db_block] findInst $::env(SPARE)]
if {$spare eq "NULL"} {
  puts "handoff: FAIL, the layout has no cell $::env(SPARE)"
  exit 1
}

# Move it one unit east, off the row's sites. A fixed cell must be freed to move.
set status [$spare getPlacementStatus]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + 1}] $y
$spare setPlacementStatus $status
write_db $::env(HANDOFF)/blowhole_duc_final.odb
puts "handoff: planted [$spare getName] one unit east of its site"
