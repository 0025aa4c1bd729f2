# core clock from the pin to the partitions and the top's root gates
# A root buffer at the pin feeds two branches: a tree of equal paths to the four partition
# clock pins, and a delay chain into the top's two root gates, which stand together where the
# top's branch begins. Each root gate drives exactly one buffer. The main gate's buffer feeds a
# tree to the top's gates; the always-on gate's buffer feeds a smaller tree of the same kind to
# the always-on gates, behind buffers that bring its registers to the main branch's mean. The
# partitions' registers lie their own insertion delay (PARTITION_CLOCK_INSERTION, mean at the
# slow corner, their root gates included) below their clock pins, so the chain is sized by
# measurement until the top's registers reach the partition pins' mean arrival plus that
# delay. The delay is added once, ahead of the root gates, and never at the leaves. The chain
# is sized in clock_chain.tcl, once the other trees, the macro taps and legalization stand,
# and on legalized cells: sized here, ahead of them and unlegalized, it left the top's
# registers 0.145 ns later at the end of the tree stage than it had measured (top-36: 3.391 ns
# at sizing, 3.536 ns on 4_cts.odb, with the partition pins at 1.152 and 1.153 ns), and
# routing then moved both by about the same amount (0.17 and 0.16 ns), so sign-off read the
# top's registers 0.154 ns after the partitions'.
# Group gates whose registers lie well ahead of the top's mean get one buffer in front of
# their clock pin (see pad_early_gates).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster sg13g2_buf_8]
set chain_master [[ord::get_db] findMaster sg13g2_buf_2]
set root_gate_master [[ord::get_db] findMaster sg13g2_buf_4]
set repeater_spacing [expr {400.0 * $dbu}]
set early_limit 0.10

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

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# tree from a buffer's net to gate clock pins
# Each level halves its regions across their longer side, so every path from the root to a
# tap has the same buffers and wire lengths. Every level has a buffer at each region's centre,
# with repeaters on the longer wires of the upper levels. A tap drives the gates of its region,
# at most eight, and a gate over that limit goes to the nearest tap with room. The levels
# are enough for about five gates a tap and for taps about 300 um across, so that a few gates
# spread over the strip, as on the always-on branches, still get short wires from their tap
# (top trial with five gates a tap alone: the bridge's always-on gates 0.4 ns behind the
# others, six of them moved to a neighbouring tap). Returns the tree's nets by region
# path ("" is the net at the centre of all the gates) and the count of levels, taps and moved
# gates.
proc gate_tree {block master input_net from gates spacing name} {
  set tap_limit 8
  set tap_mean 5
  set tap_span [expr {300.0 * [$block getDbUnitsPerMicron]}]
  set xs {}
  set ys {}
  foreach iterm $gates {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set tree_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $tree_box x0 y0 x1 y1
  set span [expr {max(1.0, double($x1 - $x0) + ($y1 - $y0))}]
  set levels 0
  if {[llength $gates] > $tap_limit || $span > $tap_span} {
    set by_count [expr {log(double([llength $gates]) / $tap_mean) / log(2)}]
    set by_span [expr {log($span / $tap_span) / log(2)}]
    set levels [expr {max(1, int(ceil(max($by_count, $by_span))))}]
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
  foreach iterm $gates {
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
    set entries {}
    foreach iterm [dict get $tap_gates $path] {
      lappend entries [list [distance [pin_centre $iterm] $tap_point] $iterm]
    }
    set entries [lsort -real -index 0 $entries]
    dict set tap_gates $path {}
    foreach entry [lrange $entries 0 [expr {$tap_limit - 1}]] {
      dict lappend tap_gates $path [lindex $entry 1]
    }
    foreach entry [lrange $entries $tap_limit end] {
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

  set tree_nets [dict create "" [buffer_line $block $master $input_net $from [box_centre $tree_box] $spacing $name]]
  set taps_used 0
  foreach path $paths {
    set tap [dict get $tap_gates $path]
    if {$tap eq {}} {
      continue
    }
    incr taps_used
    for {set level 1} {$level <= $levels} {incr level} {
      set prefix [string range $path 0 [expr {$level - 1}]]
      if {[dict exists $tree_nets $prefix]} {
        continue
      }
      set parent [string range $prefix 0 end-1]
      set from_point [box_centre [dict get $region_box $parent]]
      set to_point [box_centre [dict get $region_box $prefix]]
      dict set tree_nets $prefix [buffer_line $block $master [dict get $tree_nets $parent] $from_point $to_point \
        $spacing ${name}_$prefix]
    }
    foreach iterm $tap {
      $iterm disconnect
      $iterm connect [dict get $tree_nets $path]
    }
  }
  return [list $tree_nets $levels $taps_used [llength $spilled]]
}

# a chain cell in front of the loads of a net, which move to the cell's output
proc chain_add {block master loads point name} {
  set input [[lindex $loads 0] getNet]
  set cell [odb::dbInst_create $block $master $name]
  place_at $cell $point
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $cell
}

proc chain_remove {cell loads} {
  set output [[$cell findITerm X] getNet]
  set input [[$cell findITerm A] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

# legalized placement and the estimate on it
proc chain_measure {} {
  detailed_placement
  estimate_parasitics -placement
}

# chain in front of the loads until the mean arrival at the pins reaches the target
# Two cells are measured, the rest are counted from the second one's delay, and the count is
# then corrected one cell at a time. The newest cell drives the loads, so the first one's
# delay also holds the loads' wire (0.17 ns against 0.10 ns for the second one on the core's
# always-on branch in a top trial), and a step taken from it left the link's always-on branch
# 0.09 ns short.
# Each measurement follows a legalization, since cells that share one point have no wire
# between them: top-37's first tree stage sized its chain so and read the top's registers at
# 3.437 ns, and the same database legalized read 3.509 ns (0.1 ns a cell unlegalized, about
# 0.11 ns legalized and routed).
# Returns the cell count and the mean arrival.
proc size_chain {block master loads point name pins target} {
  chain_measure
  set arrival [mean_arrival $pins]
  if {$arrival >= $target} {
    return [list 0 $arrival]
  }
  set chain {}
  set step 0.0
  for {set count 0} {$count < 2 && $arrival < $target} {incr count} {
    set before $arrival
    lappend chain [chain_add $block $master $loads $point $name[llength $chain]]
    chain_measure
    set arrival [mean_arrival $pins]
    if {$arrival <= $before} {
      error "$name: the arrival at [llength $pins] pins stays at $arrival ns with [llength $chain] cells"
    }
    set step [expr {max(0.02, $arrival - $before)}]
  }
  set more [expr {int(round(($target - $arrival) / $step))}]
  for {set count 0} {$count < $more} {incr count} {
    lappend chain [chain_add $block $master $loads $point $name[llength $chain]]
  }
  chain_measure
  set arrival [mean_arrival $pins]
  while {$arrival < $target - $step / 2} {
    set before $arrival
    lappend chain [chain_add $block $master $loads $point $name[llength $chain]]
    chain_measure
    set arrival [mean_arrival $pins]
    if {$arrival <= $before} {
      error "$name: the arrival at [llength $pins] pins stays at $arrival ns with [llength $chain] cells"
    }
  }
  while {$arrival > $target + $step / 2 && [llength $chain] > 0} {
    chain_remove [lindex $chain end] $loads
    set chain [lrange $chain 0 end-1]
    chain_measure
    set arrival [mean_arrival $pins]
  }
  return [list [llength $chain] $arrival]
}

# group gates below a net, through buffers
proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      lappend gates $inst
    } elseif {[$master getType] eq "CORE" && ![$master isSequential]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set gates [concat $gates [gates_below [$output getNet]]]
      }
    }
  }
  return $gates
}

# One buffer in front of the clock pin of each group gate (or clone) whose registers' mean
# lies more than the limit ahead of the mean over all registers below the root gates' nets.
# Such gates drive one to eight registers through one leaf buffer and so come early: on
# top-36 the restart, run and reset synchronizer gates of one or two registers were 0.19 to
# 0.23 ns ahead of the mean after routing, which set the register spread of 0.347 ns. The
# buffer adds about 0.1 ns. Gates that clock a macro keep their place, since their lead is
# set by the macro taps. Returns the count of buffers and the mean they were measured against.
proc pad_early_gates {block master nets limit} {
  estimate_parasitics -placement
  set pins {}
  set gates {}
  foreach net $nets {
    set pins [concat $pins [register_pins $net]]
    set gates [concat $gates [gates_below $net]]
  }
  set mean [mean_arrival $pins]
  set padded 0
  foreach gate $gates {
    if {[drives_macro $gate]} {
      continue
    }
    set gate_pins [register_pins [[$gate findITerm GCLK] getNet]]
    if {$gate_pins eq {} || [mean_arrival $gate_pins] >= $mean - $limit} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    chain_add $block $master [list $clock_pin] [pin_centre $clock_pin] clock_pad$padded
    incr padded
  }
  return [list $padded $mean]
}

# the loads of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# root gates on a clock pin's net: the always-on gate has its enable tied high
proc root_gates {net} {
  set main ""
  set always_on ""
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] eq "NULL"} {
      continue
    }
    set driver [[[$inst findITerm GATE] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *tiehi* [[[$driver getInst] getMaster] getName]]} {
      set always_on $inst
    } else {
      set main $inst
    }
  }
  if {$main eq "" || $always_on eq ""} {
    error "[$net getName] drives no main and always-on root gate pair"
  }
  return [list $main $always_on]
}

# The always-on branch is balanced by buffers at its root, behind the gate's own buffer, so
# that its registers reach the main branch's mean; the main branch gets them instead where
# it is the earlier one.
proc balance_branches {block master point clock main_net always_on_net} {
  set main_pins [register_pins $main_net]
  set always_on_pins [register_pins $always_on_net]
  estimate_parasitics -placement
  set main_arrival [mean_arrival $main_pins]
  set always_on_arrival [mean_arrival $always_on_pins]
  if {$always_on_arrival <= $main_arrival} {
    set loads [net_loads $always_on_net]
    lassign [size_chain $block $master $loads $point clock_${clock}_always_on_balance $always_on_pins $main_arrival] \
      count arrival
    puts [format "clock branches %s: main %.3f ns (%d), always-on %.3f ns (%d) before, %d %s, always-on %.3f ns" \
      $clock $main_arrival [llength $main_pins] $always_on_arrival [llength $always_on_pins] $count [$master getName] $arrival]
  } else {
    set loads [net_loads $main_net]
    lassign [size_chain $block $master $loads $point clock_${clock}_main_balance $main_pins $always_on_arrival] \
      count arrival
    puts [format "clock branches %s: main %.3f ns (%d), always-on %.3f ns (%d) before, %d %s, main %.3f ns" \
      $clock $main_arrival [llength $main_pins] $always_on_arrival [llength $always_on_pins] $count [$master getName] $arrival]
  }
}

set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
set port_net [$clock_port getNet]
set pin_point [lrange [$clock_port getFirstPinLocation] 1 2]

# loads of the pin: the partition clock pins and the top's root gates
set partition_pins {}
foreach iterm [net_loads $port_net] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend partition_pins $iterm
  }
}
lassign [root_gates $port_net] main_gate always_on_gate
if {[llength $partition_pins] != 4 || [llength [net_loads $port_net]] != 6} {
  error "core_clk drives [llength $partition_pins] partition pins and [llength [net_loads $port_net]] loads in all"
}

# gates below the root gates, the derandomizer's port A gates apart
set main_net [[$main_gate findITerm GCLK] getNet]
set always_on_net [[$always_on_gate findITerm GCLK] getNet]
set macro_gates {}
set tree_gates {}
foreach iterm [net_loads $main_net] {
  if {[drives_macro [$iterm getInst]]} {
    lappend macro_gates $iterm
  } else {
    lappend tree_gates $iterm
  }
}
set always_on_gates [net_loads $always_on_net]
if {$tree_gates eq {} || $always_on_gates eq {}} {
  error "core root gates drive [llength $tree_gates] and [llength $always_on_gates] gates"
}

# root buffer at the pin, inside the core's edge
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_point [list [lindex $pin_point 0] \
  [expr {min(max([lindex $pin_point 1], [$core yMin] + $row_height), [$core yMax] - $row_height)}]]
foreach iterm [net_loads $port_net] {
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

# root gates beside the root buffer, each into one buffer
set root_gate_nets {}
foreach gate [list $main_gate $always_on_gate] name {clock_main clock_always_on} {
  place_at $gate $root_point
  [$gate findITerm CLK] connect $root_net
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $gate_net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set buffer_net [new_buffer $block $root_gate_master $name $root_point $gate_net]
  foreach iterm $loads {
    $iterm connect $buffer_net
  }
  lappend root_gate_nets $buffer_net
}
lassign $root_gate_nets main_buffer_net always_on_buffer_net

# main tree to the top's gates
lassign [gate_tree $block $tree_master $main_buffer_net $root_point $tree_gates $repeater_spacing clock_top] \
  tree_nets levels taps_used spilled

# The derandomizer's port A gates stay off the tree while it is balanced, since from its top
# net they would load it with 1.3 and 2.0 mm of wire (the main branch 0.12 ns late on the first
# top trials, and the always-on branch, balanced against it, as much behind once the macro
# taps had taken the gates off).
foreach iterm $macro_gates {
  $iterm disconnect
}

# always-on tree
lassign [gate_tree $block $tree_master $always_on_buffer_net $root_point $always_on_gates $repeater_spacing clock_always_on] \
  always_on_nets always_on_levels always_on_taps always_on_spilled
puts [format "clock tree: main %d levels, %d taps, %d gates moved to a neighbouring tap; always-on %d levels, %d taps, %d moved" \
  $levels $taps_used $spilled $always_on_levels $always_on_taps $always_on_spilled]

# registers measured with the tree's wires
set_propagated_clock [all_clocks]
balance_branches $block $chain_master $root_point core $main_buffer_net $always_on_buffer_net

# early group gates padded, before the macro taps measure the registers at the macro pins
lassign [pad_early_gates $block $chain_master [list $main_net $always_on_net] $early_limit] padded pad_mean
puts [format "clock pads: %d %s in front of group gates more than %.2f ns ahead of the top registers' mean %.3f ns" \
  $padded [$chain_master getName] $early_limit $pad_mean]

# the port A gates wait on the tree's top net until the macro taps place them
foreach iterm $macro_gates {
  $iterm connect [dict get $tree_nets ""]
}
