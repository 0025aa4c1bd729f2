# core clock from the pin to the partitions and the top's gates
# A root buffer at the pin feeds two branches: a tree of equal paths to the four partition
# clock pins, and a delay chain followed by a tree to the top's gates. The partitions'
# registers lie their own insertion delay (PARTITION_CLOCK_INSERTION, mean at the slow corner)
# below their clock pins, so the chain is sized by measurement until the top's registers
# reach the partition pins' mean arrival plus that delay. The delay is added once, at the root
# of the top's branch, and never at its leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster sg13g2_buf_8]
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set repeater_spacing [expr {400.0 * $dbu}]
set partition_insertion $::env(PARTITION_CLOCK_INSERTION)

proc drives_macro {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

proc new_buffer {block master name point input_net} {
  set buffer [odb::dbInst_create $block $master $name]
  place_at $buffer $point
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

# buffers at most the repeater spacing apart along the horizontal and then the vertical leg,
# the last one at the end point
proc buffer_line {block master net from to spacing name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set width [expr {abs($x1 - $x0)}]
  set length [expr {$width + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set walked [expr {double($length) * $stage / $stages}]
    set dx [expr {min($walked, $width)}]
    set dy [expr {$walked - $dx}]
    set x [expr {int($x0 + ($x1 >= $x0 ? $dx : -$dx))}]
    set y [expr {int($y0 + ($y1 >= $y0 ? $dy : -$dy))}]
    set net [new_buffer $block $master "${name}_$stage" [list $x $y] $net]
  }
  return $net
}

# equal paths to the partition pins, halving the row of pins at each level
proc partition_branch {block master net from pins tree_y spacing name} {
  if {[llength $pins] == 1} {
    set pin [lindex $pins 0]
    set end [buffer_line $block $master $net $from [list [lindex [pin_centre $pin] 0] $tree_y] $spacing ${name}_pin]
    $pin disconnect
    $pin connect $end
    return
  }
  set pins [lsort -command compare_x $pins]
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] index {0 1} {
    set x 0
    foreach pin $part {
      incr x [lindex [pin_centre $pin] 0]
    }
    set point [list [expr {$x / [llength $part]}] $tree_y]
    set end [buffer_line $block $master $net $from $point $spacing ${name}$index]
    partition_branch $block $master $end $point $part $tree_y $spacing ${name}$index
  }
}

proc compare_x {a b} {
  return [expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}]
}

# register clock pins below a net, through buffers and clock gates
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[$master getType] eq "CORE"} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set pins [concat $pins [register_pins [$output getNet]]]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival on [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
set port_net [$clock_port getNet]
set pin_point [lrange [$clock_port getFirstPinLocation] 1 2]

# loads of the pin
set partition_pins {}
set macro_gates {}
set tree_gates {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partition_pins $iterm
  } elseif {[drives_macro $inst]} {
    lappend macro_gates $iterm
  } else {
    lappend tree_gates $iterm
  }
}
if {[llength $partition_pins] != 4 || $tree_gates eq {}} {
  error "core_clk drives [llength $partition_pins] partition pins and [llength $tree_gates] gates"
}

# root buffer at the pin, inside the core's edge
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_point [list [lindex $pin_point 0] \
  [expr {min(max([lindex $pin_point 1], [$core yMin] + $row_height), [$core yMax] - $row_height)}]]
foreach iterm [concat $partition_pins $macro_gates $tree_gates] {
  $iterm disconnect
}
set root_net [new_buffer $block $tree_master clock_root $root_point $port_net]

# partition branch, along the strip's bottom rows
set pin_y [lindex [pin_centre [lindex $partition_pins 0]] 1]
set tree_y [expr {$pin_y + 2 * $row_height}]
set xs {}
foreach pin $partition_pins {
  lappend xs [lindex [pin_centre $pin] 0]
}
set partition_centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] $tree_y]
set partition_net [buffer_line $block $tree_master $root_net $root_point $partition_centre $repeater_spacing clock_partition]
partition_branch $block $tree_master $partition_net $partition_centre $partition_pins $tree_y $repeater_spacing clock_partition

# tree to the top's gates
# Each level halves its regions across their longer side, so every path from the root to a
# tap has the same buffers and wire lengths. Every level has a buffer at each region's centre,
# with repeaters on the longer wires of the upper levels. A tap drives the gates of its region,
# at most eight, and a gate over that limit goes to the nearest tap with room.
set tap_limit 8
set tap_mean 5
set levels [expr {max(1, int(ceil(log(double([llength $tree_gates]) / $tap_mean) / log(2))))}]
set xs {}
set ys {}
foreach iterm $tree_gates {
  lassign [pin_centre $iterm] x y
  lappend xs $x
  lappend ys $y
}
set tree_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set region_box [dict create "" $tree_box]
set paths [list ""]
for {set level 0} {$level < $levels} {incr level} {
  set next {}
  foreach path $paths {
    lassign [dict get $region_box $path] x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set middle [expr {($x0 + $x1) / 2}]
      dict set region_box ${path}0 [list $x0 $y0 $middle $y1]
      dict set region_box ${path}1 [list $middle $y0 $x1 $y1]
    } else {
      set middle [expr {($y0 + $y1) / 2}]
      dict set region_box ${path}0 [list $x0 $y0 $x1 $middle]
      dict set region_box ${path}1 [list $x0 $middle $x1 $y1]
    }
    lappend next ${path}0 ${path}1
  }
  set paths $next
}

# gates to taps
set tap_gates [dict create]
foreach path $paths {
  dict set tap_gates $path {}
}
foreach iterm $tree_gates {
  lassign [pin_centre $iterm] x y
  foreach path $paths {
    lassign [dict get $region_box $path] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      dict lappend tap_gates $path $iterm
      break
    }
  }
}
set spilled {}
foreach path $paths {
  set tap_point [box_centre [dict get $region_box $path]]
  set gates {}
  foreach iterm [dict get $tap_gates $path] {
    lappend gates [list [distance [pin_centre $iterm] $tap_point] $iterm]
  }
  set gates [lsort -real -index 0 $gates]
  dict set tap_gates $path {}
  foreach entry [lrange $gates 0 [expr {$tap_limit - 1}]] {
    dict lappend tap_gates $path [lindex $entry 1]
  }
  foreach entry [lrange $gates $tap_limit end] {
    lappend spilled [lindex $entry 1]
  }
}
foreach iterm $spilled {
  set point [pin_centre $iterm]
  set best ""
  foreach path $paths {
    if {[llength [dict get $tap_gates $path]] >= $tap_limit} {
      continue
    }
    set length [distance $point [box_centre [dict get $region_box $path]]]
    if {$best eq "" || $length < $best_length} {
      set best $path
      set best_length $length
    }
  }
  dict lappend tap_gates $best $iterm
}

# the branch starts on the root net; the chain goes in front of its first buffer later
set tree_centre [box_centre $tree_box]
set tree_nets [dict create "" [buffer_line $block $tree_master $root_net $root_point $tree_centre $repeater_spacing clock_top]]
set first_buffer [$block findInst clock_top_1]
set taps_used 0
foreach path $paths {
  set gates [dict get $tap_gates $path]
  if {$gates eq {}} {
    continue
  }
  incr taps_used
  for {set level 1} {$level <= $levels} {incr level} {
    set prefix [string range $path 0 [expr {$level - 1}]]
    if {[dict exists $tree_nets $prefix]} {
      continue
    }
    set parent [string range $prefix 0 end-1]
    set from [box_centre [dict get $region_box $parent]]
    set to [box_centre [dict get $region_box $prefix]]
    dict set tree_nets $prefix [buffer_line $block $tree_master [dict get $tree_nets $parent] $from $to \
      $repeater_spacing clock_top_$prefix]
  }
  foreach iterm $gates {
    $iterm connect [dict get $tree_nets $path]
  }
}

# The derandomizer's port A gates wait on the branch's root net until the macro taps
# place them.
foreach iterm $macro_gates {
  $iterm connect [dict get $tree_nets ""]
}

# partition pins and top registers measured with the tree's wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partition_sta_pins [lmap iterm $partition_pins {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
set register_sta_pins {}
foreach iterm $tree_gates {
  set register_sta_pins [concat $register_sta_pins [register_pins [[[$iterm getInst] findITerm GCLK] getNet]]]
}
set partition_arrival [mean_arrival $partition_sta_pins]
set target [expr {$partition_arrival + $partition_insertion}]
set register_arrival [mean_arrival $register_sta_pins]
puts [format "clock tree: %d levels, %d taps, %d gates moved to a neighbouring tap, partition pins %.3f ns, top registers %.3f ns (%d) before the chain, target %.3f ns" \
  $levels $taps_used [llength $spilled] $partition_arrival $register_arrival [llength $register_sta_pins] $target]

# delay chain in front of the branch's first buffer
# One cell is measured, the rest are counted from its delay, and the count is then corrected
# one cell at a time.
set chain {}
set chain_input [$first_buffer findITerm A]
proc chain_add {block master root_net chain_input point} {
  upvar chain chain
  set input [expr {$chain eq {} ? $root_net : [[[lindex $chain end] findITerm X] getNet]}]
  set cell [odb::dbInst_create $block $master "clock_chain[llength $chain]"]
  place_at $cell $point
  set net [odb::dbNet_create $block "clock_chain[llength $chain]_net"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  $chain_input disconnect
  $chain_input connect $net
  lappend chain $cell
}
proc chain_remove {chain_input} {
  upvar chain chain
  set cell [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  set output [[$cell findITerm X] getNet]
  set input [[$cell findITerm A] getNet]
  $chain_input disconnect
  $chain_input connect $input
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
if {$register_arrival < $target} {
  chain_add $block $chain_master $root_net $chain_input $root_point
  estimate_parasitics -placement
  set arrival [mean_arrival $register_sta_pins]
  set step [expr {max(0.02, $arrival - $register_arrival)}]
  set more [expr {int(round(($target - $arrival) / $step))}]
  for {set count 0} {$count < $more} {incr count} {
    chain_add $block $chain_master $root_net $chain_input $root_point
  }
  estimate_parasitics -placement
  set arrival [mean_arrival $register_sta_pins]
  while {$arrival < $target - $step / 2} {
    chain_add $block $chain_master $root_net $chain_input $root_point
    estimate_parasitics -placement
    set arrival [mean_arrival $register_sta_pins]
  }
  while {$arrival > $target + $step / 2 && [llength $chain] > 0} {
    chain_remove $chain_input
    estimate_parasitics -placement
    set arrival [mean_arrival $register_sta_pins]
  }
  set register_arrival $arrival
}
puts [format "clock chain: %d %s, top registers %.3f ns against %.3f ns" \
  [llength $chain] [$chain_master getName] $register_arrival $target]
