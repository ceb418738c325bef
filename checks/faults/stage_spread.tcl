# Planted fault: one engine register far from its stage

# Move the top bit of a layer-1 low sum of engine 0, which ends the longest carry path of its stage, to
# the north-east corner of the die, so that its stage loses far more slack than the others.
read_db $::env(FAULT_SOURCE)/cluster_refiner.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set moved {}
foreach inst [$block getInsts] {
  if {[regexp {^g_engine\[0\]\.u_engine/g_sum\[0\]\.u_sum\.g_split\.low_sum\[11\]} [string map {\\ {}} [$inst getName]]]} {
    $inst setLocation [expr {[$die xMax] - [ord::microns_to_dbu 10]}] [expr {[$die yMax] - [ord::microns_to_dbu 10]}]
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  puts "fault stage_spread: found nothing to damage"
  exit 1
}
file mkdir $::env(FAULT_TARGET)
write_db $::env(FAULT_TARGET)/cluster_refiner.odb
puts "fault stage_spread: moved $moved to the north-east corner, written to $::env(FAULT_TARGET)"
