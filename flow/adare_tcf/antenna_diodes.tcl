# antenna diodes at the partitions' edges
# The partition's abstract carries no antenna areas, so the router cannot see the gates
# behind its inputs or the wire lengths behind its outputs. A diode is placed beside each
# partition input and beside each gate that a partition output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set partition_master [[ord::get_db] findMaster tcf_partition]
set ::diode_count 0

# hook scripts are sourced inside a procedure, so the count is global
proc place_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master antenna_partition_$::diode_count]
  incr ::diode_count
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $block $diode_master $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} {
          continue
        }
        lassign [$load getAvgXY] found x y
        place_diode $block $diode_master $net $x $y
      }
    }
  }
}
puts "antenna diodes at the partitions: $::diode_count"

global_connect
detailed_placement
check_placement -verbose
