# always-on branch balanced to the main branch
# The always-on registers stand beside the clock pin, about 1.3 ns ahead of the main branch's
# registers at the end of the trunk and the tree. Buffers are added one at a time between the
# always-on gate's own buffer and the branch's group gates until the branch's mean register
# arrival reaches the main branch's, and the last one is sized to land closest to it. The
# delay sits in this branch alone, so the trunk's leaves keep the same cells everywhere.
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set chain_sizes {}
foreach name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
  lappend chain_sizes [[ord::get_db] findMaster $name]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# register clock pins of the branch below a net, through gates and leaf buffers
proc branch_registers {net} {
  set pins {}
  set nets [list $net]
  while {$nets ne {}} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && ([is_clock_gate $inst] || ![[$inst getMaster] isSequential])} {
        lappend nets [$output getNet]
      } else {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

set main_pins {}
dict for {leaf pins} $leaf_pins {
  set main_pins [concat $main_pins $pins]
}
set main_mean [mean_arrival $main_pins]
set branch_net [[$always_on_buffer findITerm X] getNet]
set always_on_pins [branch_registers $branch_net]
set before [mean_arrival $always_on_pins]

set chain {}
set driver [$always_on_buffer findITerm X]
set arrival $before
while {$arrival < $main_mean && [llength $chain] < 40} {
  set buffer [odb::dbInst_create $block $chain_master "clock_always_on_delay[llength $chain]"]
  $buffer setLocation {*}[$always_on_buffer getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_always_on_delay_net[llength $chain]"]
  $net setSigType CLOCK
  $driver disconnect
  $driver connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch_net
  set driver [$buffer findITerm X]
  lappend chain $buffer
  estimate_parasitics -placement
  set arrival [mean_arrival $always_on_pins]
}

# Stacked on one spot, the buffers see no wire between them, and legalized they came out
# 0.1 ns later in total. They are legalized, a buffer is taken off while the branch is later
# than the main branch, and the last one is then sized to land closest to it.
detailed_placement
estimate_parasitics -placement
set main_mean [mean_arrival $main_pins]
while {[llength $chain] > 1 && [mean_arrival $always_on_pins] > $main_mean} {
  set last [lindex $chain end]
  set input [[$last findITerm A] getNet]
  set above [$input getFirstOutput]
  odb::dbInst_destroy $last
  odb::dbNet_destroy $input
  $above connect $branch_net
  set chain [lrange $chain 0 end-1]
  estimate_parasitics -placement
}
if {$chain ne {}} {
  set last [lindex $chain end]
  set best ""
  foreach master $chain_sizes {
    $last swapMaster $master
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $always_on_pins] - $main_mean)}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $last swapMaster $best
  estimate_parasitics -placement
}
puts [format "clock always-on branch: %d registers from %.3f to %.3f ns through %d buffers, main branch mean %.3f ns" \
  [llength $always_on_pins] $before [mean_arrival $always_on_pins] [llength $chain] $main_mean]
