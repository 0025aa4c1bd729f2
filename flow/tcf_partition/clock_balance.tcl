# branches balanced by buffer size
# A gate with one light leaf buffer passes the edge about 0.3 ns sooner than a gate with four
# full ones, and a tap with one gate sooner than a tap with eight. The
# tap and leaf buffers of the early branches are made smaller, one size at a time, as long as
# none of their registers is clocked later than the latest register of the tree and their
# clock pin slew stays within the limit. Delay cells are never used, and the smallest size is
# buf_2: partition-33's buf_1 leaves were within the limit on placement wires and up to 186 ps
# at typical on routed ones.
set block [ord::get_db_block]

# The tree builder propagates the clock only when it builds a net, and here it builds none.
# With an ideal clock the clock nets get no wire estimate, so the balance, the macro taps and
# the repair after the tree would all see a tree without wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Sign-off bounds clock pin slew at 150 ps at the typical corner. Partition-33 balanced to
# 0.22 ns at slow on placement wires, and after routing 165 register clock pins were over,
# up to 186 ps at typical, so the limit leaves room for the routed wires. How much room depends
# on the net's extent: on partition-44's routed leaves, the typical slew was about 0.7 times
# this estimate where the pins spread less than 200 um, and 0.9 to 1.2 times where they spread
# further, and each of its 13 leaves over 140 ps spread 184 to 472 um (37 pins over 150 ps at
# sign-off). A net whose pins spread over 200 um (half perimeter) is held to 0.13 ns.
set ::balance_slew_limit 0.17
set ::balance_wide_slew_limit 0.13
set ::balance_wide_span [expr {200.0 * [$block getDbUnitsPerMicron]}]
set leaf_buffers_max 4
set ::balance_scenes [sta::scenes]

proc balance_latest {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

proc balance_earliest {pins} {
  set earliest 1e9
  foreach pin $pins {
    set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
  }
  return $earliest
}

proc balance_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $::balance_scenes max 0 4])}]
      }
    }
  }
  return $worst
}

# the slew limit of a net by the extent of its pins
proc balance_slew_limit {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$span > $::balance_wide_span ? $::balance_wide_slew_limit : $::balance_slew_limit}]
}

# the weakest master that keeps the pins within the latest arrival and the slew limit
proc balance_size {inst masters pins slew_pins limit} {
  set kept [$inst getMaster]
  set slew_limit [balance_slew_limit $slew_pins]
  foreach master $masters {
    $inst swapMaster $master
    if {[balance_latest $pins] > $limit || [balance_slew $slew_pins] > $slew_limit} {
      break
    }
    set kept $master
  }
  $inst swapMaster $kept
  return [expr {$kept ne [lindex $masters 0]}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# leaf buffers with their register clock pins, and taps with theirs
set leaf_pins [dict create]
set tap_pins [dict create]
set tap_gate_pins [dict create]
foreach path $paths {
  if {![dict exists $tree_nets $path] || [dict get $tap_gates $path] eq {}} {
    continue
  }
  set tap [[[dict get $tree_nets $path] getFirstOutput] getInst]
  foreach gate_clock [dict get $tap_gates $path] {
    dict lappend tap_gate_pins $tap [sta_pin $gate_clock]
    foreach leaf_input [net_loads [[[$gate_clock getInst] findITerm GCLK] getNet]] {
      set leaf [$leaf_input getInst]
      foreach iterm [net_loads [[$leaf findITerm X] getNet]] {
        dict lappend leaf_pins $leaf [sta_pin $iterm]
        dict lappend tap_pins $tap [sta_pin $iterm]
      }
    }
  }
}
# leaf buffers within the slew bound
# Leaf buffers are built at their region's centre beside the gate, and a leaf whose clock pins
# spread far drives a long net: partition-40's leaves reached 213 ps at typical once routed, and
# the closure rounds then made 61 of them buf_8. A leaf whose pins see more than the limit on the
# placement estimate is split in two by location, the new half beside it on the same gate,
# where the gate drives fewer than four. Moving a leaf to its pins instead lengthened its gate's
# net and made the whole tree wait for that gate, so a leaf still over the limit is only counted.
# No leaf is ever larger than buf_4.
proc leaf_iterms {leaf} {
  return [net_loads [[$leaf findITerm X] getNet]]
}

set leaves_split 0
dict for {leaf pins} $leaf_pins {
  if {[balance_slew $pins] <= [balance_slew_limit $pins] || [llength $pins] < 2} {
    continue
  }
  set gate_net [[$leaf findITerm A] getNet]
  if {[llength [net_loads $gate_net]] >= $leaf_buffers_max} {
    continue
  }
  set sinks {}
  foreach iterm [leaf_iterms $leaf] {
    lappend sinks [concat [pin_centre $iterm] $iterm]
  }
  set halves [split_loads $sinks [expr {([llength $sinks] + 1) / 2}] [expr {1 << 40}]]
  incr leaf_count
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clock_leaf$leaf_count"]
  set net [odb::dbNet_create $block "clock_leaf_net$leaf_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  set moved {}
  foreach sink [lindex $halves 1] {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
    lappend moved [sta_pin $iterm]
  }
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  dict set leaf_pins $leaf [lmap sink [lindex $halves 0] {sta_pin [lindex $sink 2]}]
  dict set leaf_pins $buffer $moved
  incr leaves_split
}
estimate_parasitics -placement
set leaves_over 0
dict for {leaf pins} $leaf_pins {
  if {[balance_slew $pins] > [balance_slew_limit $pins]} {
    incr leaves_over
  }
}
puts [format "clock leaves: %d split, %d still over %.2f ns (%.2f ns where the pins spread over %.0f um)" \
  $leaves_split $leaves_over $::balance_slew_limit $::balance_wide_slew_limit \
  [expr {$::balance_wide_span / [$block getDbUnitsPerMicron]}]]

set latest 0.0
dict for {leaf pins} $leaf_pins {
  set latest [expr {max($latest, [balance_latest $pins])}]
}

set masters {}
foreach name {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
  lappend masters [[ord::get_db] findMaster $name]
}
set taps_resized 0
dict for {tap pins} $tap_pins {
  incr taps_resized [balance_size $tap [lrange $masters 0 2] $pins [dict get $tap_gate_pins $tap] $latest]
}

# leaves twice, since each one changes its gate's load and so its siblings
foreach round {1 2} {
  set leaves_resized 0
  dict for {leaf pins} $leaf_pins {
    incr leaves_resized [balance_size $leaf [lrange $masters 1 2] $pins $pins $latest]
  }
}

# early gates moved to a later tap
# A gate with one light leaf buffer on a tap whose other gates are heavy stays early however
# small its own buffer. A gate whose registers are more than 0.25 ns ahead of the latest tries
# the four nearest taps within reach that have room, and moves to the one that clocks its
# registers latest, as long as no register of that tap passes the latest.
set balance_goal [expr {$latest - 0.25}]
set tap_reach [expr {200.0 * [$block getDbUnitsPerMicron]}]
set gate_pins [dict create]
dict for {tap gate_clocks} $tap_gate_pins {
  foreach gate_clock $gate_clocks {
    set gate [sta::sta_to_db_inst [get_cells -of_objects $gate_clock]]
    set pins {}
    foreach leaf_input [net_loads [[$gate findITerm GCLK] getNet]] {
      set pins [concat $pins [dict get $leaf_pins [$leaf_input getInst]]]
    }
    dict set gate_pins $gate $pins
  }
}
set gates_moved 0
dict for {gate pins} $gate_pins {
  set earliest [balance_earliest $pins]
  if {$earliest >= $balance_goal} {
    continue
  }
  set clock_input [$gate findITerm CLK]
  set home [$clock_input getNet]
  lassign [$gate getLocation] gate_x gate_y
  set best $home
  set best_tap ""
  set best_earliest $earliest
  set candidates {}
  dict for {tap tap_register_pins} $tap_pins {
    set net [[$tap findITerm X] getNet]
    if {$net eq $home || [llength [net_loads $net]] >= $tap_limit} {
      continue
    }
    lassign [$tap getLocation] x y
    set length [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$length <= $tap_reach} {
      lappend candidates [list $length $tap]
    }
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
    set tap [lindex $candidate 1]
    set tap_register_pins [dict get $tap_pins $tap]
    set net [[$tap findITerm X] getNet]
    $clock_input disconnect
    $clock_input connect $net
    estimate_parasitics -placement
    set moved_earliest [balance_earliest $pins]
    if {$moved_earliest > $best_earliest && [balance_latest [concat $pins $tap_register_pins]] <= $latest} {
      set best $net
      set best_tap $tap
      set best_earliest $moved_earliest
    }
  }
  $clock_input disconnect
  $clock_input connect $best
  if {$candidates ne {}} {
    estimate_parasitics -placement
  }
  if {$best ne $home} {
    dict set tap_pins $best_tap [concat [dict get $tap_pins $best_tap] $pins]
    incr gates_moved
  }
}

puts [format "clock balance: latest register %.3f ns, %d tap buffers and %d leaf buffers made smaller" \
  $latest $taps_resized $leaves_resized]
puts "clock balance: $gates_moved early gates moved to a later tap"

