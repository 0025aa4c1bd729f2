# antenna diodes at the edges of the hardened blocks
# The abstracts of the partition and of the SRAM macros carry no antenna areas, so the router's
# antenna check sees neither the gates behind a block's inputs nor the wire behind its outputs,
# and an SRAM's own wire behind each input takes up to 41% of the limit. A diode stands beside
# each input of a block and beside each gate that a block's output drives, joined on the lowest
# metal. Repair after global route and the closure rounds split such nets with new buffers, so
# the rounds call this again on the repaired nets and add a diode wherever none of the net's
# diodes stands beside the pin. Inputs driven by a tie cell need none: the tie cell's own
# diffusion stands beside them.
# hook scripts are sourced inside a procedure, so the reach is global
set ::edge_diode_reach 25.0

# pins that need a diode beside them: block inputs, and the gates that block outputs drive
proc edge_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst || ![$load isInputSignal]} {
            continue
          }
          if {[[$load getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_antennanp]} {
            continue
          }
          if {[[[$load getInst] getMaster] isBlock]} {
            continue
          }
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

# a diode of the pin's net within reach of the pin (in microns, either axis)
proc edge_diode_beside {iterm x y reach} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [$inst getLocation] dx dy
    if {abs($dx - $x) <= $limit && abs($dy - $y) <= $limit} {
      return 1
    }
  }
  return 0
}

# places the missing diodes, named with the given prefix, and returns how many it placed
proc place_edge_diodes {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "edge diodes: no sg13g2_antennanp in the libraries read"
  }
  set pins [edge_diode_pins $block]
  set placed 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "edge diodes: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    if {[edge_diode_beside $iterm $x $y $::edge_diode_reach]} {
      continue
    }
    set name ${prefix}_$placed
    if {[$block findInst $name] ne "NULL"} {
      error "edge diodes: instance $name exists already"
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr placed
  }
  puts "edge diodes: [llength $pins] block pins and gates behind block outputs, $placed diodes placed ($prefix)"
  return $placed
}
