# gate clones and leaf buffers
# A gate's loads are split into regions of at most 32 clock pins within the region span, one
# clone per region on the gate's own enable, test enable and clock nets, and each region into
# leaf buffers of at most eight pins (the library's fanout limit), so that a gate drives one to
# four leaf buffers. Partition-33 split regions at 24 pins and 300 um and got 840 gates, whose
# tree above the gates took 4.2 mW of the 11.3 mW idle power.
# The leaf buffers stand beside their gate at the region's centre, since the gate's delay
# grows fast with the wire it drives and a buffer's does not.
# A macro clock pin gets a gate of its own with no leaf buffer, so that the macro can be
# tapped higher in the tree once it is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_loads 32
set leaf_loads 8
set region_span [expr {400.0 * $dbu}]
set merge_reach [expr {250.0 * $dbu}]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]

# loads split by location, each part at most limit loads and span wide (half perimeter)
proc split_loads {loads limit span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= $limit && $width + $height <= $span || $count == 1} {
    return [list $loads]
  }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first_parts [expr {$parts / 2}]
  set first_count [expr {max(1, round(double($count) * $first_parts / $parts))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  return [concat [split_loads [lrange $loads 0 [expr {$first_count - 1}]] $limit $span] \
    [split_loads [lrange $loads $first_count end] $limit $span]]
}

# A region of one or two registers would give a branch far lighter than the others, so it
# joins the nearest region of the same gate that has room within reach.
proc merge_small {regions limit reach} {
  set kept {}
  set small {}
  foreach region $regions {
    if {[llength $region] <= 2 && [llength $regions] > 1} {
      lappend small $region
    } else {
      lappend kept $region
    }
  }
  foreach region $small {
    set point [centre $region]
    set best -1
    for {set index 0} {$index < [llength $kept]} {incr index} {
      set other [lindex $kept $index]
      if {[llength $other] + [llength $region] > $limit} {
        continue
      }
      set other_point [centre $other]
      set length [expr {abs([lindex $point 0] - [lindex $other_point 0]) + abs([lindex $point 1] - [lindex $other_point 1])}]
      if {$length <= $reach && ($best < 0 || $length < $best_length)} {
        set best $index
        set best_length $length
      }
    }
    if {$best < 0} {
      lappend kept $region
    } else {
      lset kept $best [concat [lindex $kept $best] $region]
    }
  }
  return $kept
}

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [lindex $load 0]
    incr y [lindex $load 1]
  }
  set count [llength $loads]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# root gates
# A gate on a clock pin's net is a root gate. Root gates are neither cloned nor given leaf
# buffers, since each drives exactly one buffer, which the trunk adds. In the partition the clock
# pin drives exactly the main and the always-on root gate, and the always-on gate is the one whose
# enable is tied high. The top's scripts build the trees below its own root gates.
set root_gates {}
set always_on_root ""
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  if {$source eq ""} {
    continue
  }
  foreach iterm [[[$block findBTerm [get_full_name $source]] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_clock_gate $inst]} {
      continue
    }
    lappend root_gates $inst
    set enable_driver [[[$inst findITerm GATE] getNet] getFirstOutput]
    if {$enable_driver ne "NULL" && [string match *tiehi* [[[$enable_driver getInst] getMaster] getName]]} {
      set always_on_root $inst
    }
  }
}
if {[llength [all_clocks]] == 1} {
  set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
  set main_root [lsearch -inline -not -exact $root_gates $always_on_root]
  if {[llength $root_gates] != 2 || $always_on_root eq "" || [llength [[$clock_port getNet] getITerms]] != 2} {
    error "core_clk must drive exactly a main and an always-on root gate"
  }
}

# a gate below another gate is split first, since its clones add loads to the gate above
set gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || $inst in $root_gates} {
    continue
  }
  set depth 0
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL" && $depth < 8} {
    set above [$driver getInst]
    if {[is_clock_gate $above]} {
      incr depth
    }
    set input [clock_input $above]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  lappend gates [list $depth $inst]
}
set gates [lsort -integer -decreasing -index 0 $gates]

# enable buffers of cloned gates
# The clones of a gate share its enable net. Partition-33 left that net to repair, which
# strung buf_1 fanout buffers across the core (1.9 ns of slew, setup -1.08 ns at the clones'
# enables). The enable pins are grouped by location, at most six within 400 um, and each
# group gets its own buffer at its centre, which repair may then size.
set enable_master [[ord::get_db] findMaster sg13g2_buf_4]
set enable_count 0
proc buffer_enables {block gate_pins master} {
  upvar enable_count enable_count
  set enable_net [[lindex $gate_pins 0] getNet]
  set driver [$enable_net getFirstOutput]
  if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
    return
  }
  set loads {}
  foreach iterm $gate_pins {
    lappend loads [concat [pin_centre $iterm] $iterm]
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach group [split_loads $loads 6 [expr {400.0 * $dbu}]] {
    incr enable_count
    set buffer [odb::dbInst_create $block $master "clock_enable_buffer$enable_count"]
    set net [odb::dbNet_create $block "clock_enable_net$enable_count"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm X] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $buffer [centre $group]
  }
}

set clone_count 0
set leaf_count 0
set gates_done 0
foreach entry $gates {
  set gate [lindex $entry 1]
  set output [$gate findITerm GCLK]
  set gate_net [$output getNet]
  if {$gate_net eq "NULL"} {
    continue
  }
  set macro_pins {}
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      lappend macro_pins $iterm
    } else {
      lappend loads [concat [pin_centre $iterm] $iterm]
    }
  }
  if {$loads eq {} && [llength $macro_pins] == 1} {
    place_at $gate [pin_centre [lindex $macro_pins 0]]
    continue
  }
  set regions {}
  if {$loads ne {}} {
    set regions [merge_small [split_loads $loads $region_loads $region_span] $region_loads $merge_reach]
  }
  foreach pin $macro_pins {
    lappend regions [list [concat [pin_centre $pin] $pin]]
  }
  incr gates_done

  set first 1
  set gate_pins [list [$gate findITerm GATE]]
  foreach region $regions {
    if {$first} {
      set region_gate $gate
      set region_net $gate_net
      set first 0
    } else {
      incr clone_count
      set region_gate [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$clone_count" 0 [$gate getModule]]
      foreach pin {CLK GATE SCE} {
        [$region_gate findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set region_net [odb::dbNet_create $block "clock_gate_clone_net$clone_count"]
      $region_net setSigType CLOCK
      [$region_gate findITerm GCLK] connect $region_net
      lappend gate_pins [$region_gate findITerm GATE]
    }

    set first_iterm [lindex $region 0 2]
    if {[[[$first_iterm getInst] getMaster] getType] eq "BLOCK"} {
      $first_iterm disconnect
      $first_iterm connect $region_net
      place_at $region_gate [pin_centre $first_iterm]
      continue
    }

    set region_point [centre $region]
    foreach leaf [split_loads $region $leaf_loads [expr {1 << 40}]] {
      incr leaf_count
      set buffer [odb::dbInst_create $block $leaf_master "clock_leaf$leaf_count"]
      set leaf_net [odb::dbNet_create $block "clock_leaf_net$leaf_count"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $region_net
      [$buffer findITerm X] connect $leaf_net
      foreach load $leaf {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      place_at $buffer $region_point
    }
    place_at $region_gate $region_point
  }
  if {[llength $gate_pins] > 1} {
    buffer_enables $block $gate_pins $enable_master
  }
}
puts "clock gates: $gates_done, clones: $clone_count, leaf buffers: $leaf_count, enable buffers: $enable_count"
