# Planted fault: hold buffers on more scan links than the limit

# Put a buffer named as hold repair names its own in front of the scan input of one flop more than the
# build's limit of scan-only hold buffers, so that the limit is exceeded whatever the routed design held.
set needed [expr {$::env(HOLD_SCAN_LIMIT) + 1}]
read_db $::env(FAULT_SOURCE)/cluster_refiner.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set planted 0
foreach inst [$block getInsts] {
  if {$planted == $needed} {
    break
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }

  # Move the scan input behind a new buffer beside the flop
  set old [$scan_input getNet]
  set buffer [odb::dbInst_create $block $master hold[expr {900000 + $planted}]]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block fault_scan_hold_$planted]
  $scan_input disconnect
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $scan_input connect $net
  incr planted
}
if {$planted < $needed} {
  puts "fault scan_hold: only $planted scan inputs found"
  exit 1
}
file mkdir $::env(FAULT_TARGET)
write_db $::env(FAULT_TARGET)/cluster_refiner.odb
puts "fault scan_hold: $planted buffers planted in front of scan inputs, written to $::env(FAULT_TARGET)"
