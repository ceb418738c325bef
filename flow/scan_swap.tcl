# Scan flop swap

# Replace every DFFHQNx<n> by SDFHx<n> of the same Vt. Both have only an inverted output (QN), so every
# reader keeps its polarity; the chain through SI inverts at each stage, which the stitching allows for.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> size vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
  }

  # Note the connections and free the name
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend connections [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  # Create the scan flop under the same name
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by SDFH, scan enable on [llength [$scan_enable getITerms]] pins"
