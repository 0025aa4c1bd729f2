# macro gates tapped early
# Each macro clock gate waits on the trunk's last net while the tree is built. It is then fed
# from the tree net that clocks the macro closest to 0.4 ns ahead of the registers at its pins,
# which meets the macro's 0.85 to 0.94 ns input hold with few delay cells and costs nothing on
# its inputs, whose setup time is negative. A tap buffer beside the net's driver carries the
# long wire to the gate, so the tree below that net keeps its balance, and its three sizes
# give three leads for each net. Timing repair and legalization afterwards take about 0.04 ns
# off the lead, so the tap aims at 0.45 ns. A level whose routing takes more off the lead sets
# its own aim in MACRO_CLOCK_LEAD.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_lead 0.45
if {[info exists ::env(MACRO_CLOCK_LEAD)] && $::env(MACRO_CLOCK_LEAD) ne ""} {
  set macro_lead $::env(MACRO_CLOCK_LEAD)
}
set tap_reach [expr {400 * $dbu}]
set tap_masters {}
foreach name {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
  lappend tap_masters [[ord::get_db] findMaster $name]
}
set macro_taps 0
estimate_parasitics -placement

proc clock_arrival {inst pin} {
  set value [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return ""
  }
  return $value
}

proc is_buffer {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# Only a macro's port A counts: the top's FIFO macros take port B on the link clock, and the
# partitions, which the top sees as blocks too, have no A_CLK.
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK" || [$macro findITerm A_CLK] eq "NULL"} {
    continue
  }
  set clock_pin [$macro findITerm A_CLK]
  set gate [[[$clock_pin getNet] getFirstOutput] getInst]
  if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    puts "macro [$macro getName]: A_CLK is not driven by a clock gate"
    continue
  }

  # registers at the macro pins, through the buffers that placement put between them
  set registers [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && $iterm ne $clock_pin &&
        [string match A_* [[$iterm getMTerm] getName]]} {
      lappend nets [list [$iterm getNet] [$iterm isOutputSignal]]
    }
  }
  set seen [dict create]
  while {$nets ne {}} {
    lassign [lindex $nets end] net forward
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ($forward ? ![$other isInputSignal] : ![$other isOutputSignal])} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      } elseif {[is_buffer [$inst getMaster]]} {
        foreach next [$inst getITerms] {
          if {[$next getNet] ne "NULL" && [$next getSigType] eq "SIGNAL" && ($forward ? [$next isOutputSignal] : [$next isInputSignal])} {
            lappend nets [list [$next getNet] $forward]
          }
        }
      }
    }
  }
  set arrivals {}
  dict for {name register} $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set value [clock_arrival $register [[$iterm getMTerm] getName]]
        if {$value ne ""} {
          lappend arrivals $value
        }
      }
    }
  }
  if {$arrivals eq {}} {
    puts "macro [$macro getName]: no register at its pins, gate left in place"
    continue
  }
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$register_mean - $macro_lead}]

  # a gate that the partition's trunk left unclocked starts from the trunk's last net
  set gate_clock [$gate findITerm CLK]
  if {[$gate_clock getNet] eq "NULL" && [info exists ::clock_macro_net]} {
    $gate_clock connect [$block findNet $::clock_macro_net]
    estimate_parasitics -placement
  }
  set gate_delay [expr {[clock_arrival $macro A_CLK] - [clock_arrival $gate CLK]}]

  # the tree's nets above the gates, reached from the pin's net through buffers alone; a net
  # at the fanout limit of 8 is left out, since post_cts would split a ninth load off behind a
  # buffer of its own
  set tree_nets {}
  set nets [list [$gate_clock getNet]]
  while {$nets ne {}} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[is_buffer [$inst getMaster]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
    if {$loads < 8 && [$net getFirstOutput] ne "NULL"} {
      lappend tree_nets $net
    }
  }

  # candidates within reach, ranked by the driver's arrival, the wire to the gate at about
  # 0.1 ns a millimetre, the gate's own delay and a tap buffer's 0.1 to 0.2 ns, then the four
  # best measured until one lies within 0.03 ns
  lassign [$gate getLocation] gate_x gate_y
  set candidates {}
  foreach net $tree_nets {
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance > $tap_reach} {
      continue
    }
    set value [clock_arrival [$driver getInst] [[$driver getMTerm] getName]]
    if {$value ne ""} {
      set estimate [expr {$value + 0.1e-3 * $distance / $dbu + $gate_delay}]
      lappend candidates [list [expr {abs($estimate + 0.15 - $target)}] $net]
    }
  }

  # each candidate measured with each size of tap buffer beside its driver
  set home_net [$gate_clock getNet]
  incr macro_taps
  set tap [odb::dbInst_create $block [lindex $tap_masters 0] "clock_macro_tap$macro_taps"]
  set tap_net [odb::dbNet_create $block "clock_macro_tap_net$macro_taps"]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  $gate_clock disconnect
  $gate_clock connect $tap_net
  set tap_input [$tap findITerm A]
  set best ""
  set best_error 0.0
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 3] {
    set net [lindex $candidate 1]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    $tap_input disconnect
    $tap_input connect $net
    foreach master $tap_masters {
      $tap swapMaster $master
      estimate_parasitics -placement
      set error [expr {abs($register_mean - [clock_arrival $macro A_CLK] - $macro_lead)}]
      if {$best eq "" || $error < $best_error} {
        set best [list $net $master]
        set best_error $error
      }
    }
    if {$best_error <= 0.03} {
      break
    }
  }
  if {$best eq ""} {
    $gate_clock disconnect
    $gate_clock connect $home_net
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
    puts "macro [$macro getName]: no tree net within reach"
    continue
  }
  lassign $best net master
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $tap setLocation $x $y
  $tap_input disconnect
  $tap_input connect $net
  $tap swapMaster $master
  estimate_parasitics -placement
  puts [format "macro %s: gate %s on %s through %s, macro clock %.3f ns, registers %.3f ns (%d), lead %.3f ns" \
    [$macro getName] [$gate getName] [$net getName] [$master getName] \
    [clock_arrival $macro A_CLK] $register_mean [llength $arrivals] [expr {$register_mean - [clock_arrival $macro A_CLK]}]]
}
