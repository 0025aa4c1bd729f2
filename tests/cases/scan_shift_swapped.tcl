# the scan inputs of the middle flops of chains 0 and 1 swapped, so that both chains keep
# their lengths and each carries the other's data from there on; the chain check and the
# shift simulation must fail on this copy
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc pass_through {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"} {
    return 0
  }
  set directions [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? "" : [$mterm getIoType]}
  }]
  return [expr {[llength [lsearch -all $directions INPUT]] == 1 && [llength [lsearch -all $directions OUTPUT]] == 1}]
}

# the scan flop that a net feeds, through buffers and inverters
proc next_flop {net} {
  set work [list $net]
  while {$work ne {}} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[pass_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return NULL
}

proc chain_flops {k} {
  set block [ord::get_db_block]
  set flops {}
  set flop [next_flop [[$block findBTerm "scan_in\[$k\]"] getNet]]
  while {$flop ne "NULL" && [llength $flops] < 2000} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm Q] getNet]]
  }
  return $flops
}

set first [chain_flops 0]
set second [chain_flops 1]
set position [expr {min([llength $first], [llength $second]) / 2}]
if {$position == 0} {
  error "chains 0 and 1 hold no flops to swap"
}
set first_input [[lindex $first $position] findITerm SCD]
set second_input [[lindex $second $position] findITerm SCD]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "scan inputs of [[lindex $first $position] getName] and [[lindex $second $position] getName] swapped,\
  flop $position of chains 0 ([llength $first] flops) and 1 ([llength $second] flops)"
write_db $::env(BAD_DB)
