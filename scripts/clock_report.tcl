# Exit status: 0 when every target is met, 1 when one is missed, 2 when a section cannot be
# computed. Insertion delay and leads are read at the slow corner, clock pin slew at typical.
# REPORT_CLOCKS narrows the report to some clocks, REPORT_INSERTION_LIMIT sets another limit, and
# REPORT_BLOCK_INSERTION gives the hardened blocks' mean insertion delay at a level that has them.
proc cannot_compute {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 2
}

foreach name {REPORT_LIBS REPORT_TYP_LIBS REPORT_DB REPORT_SDC} {
  if {![info exists ::env($name)]} {
    cannot_compute "$name is not set"
  }
}
foreach file [concat $::env(REPORT_LIBS) $::env(REPORT_TYP_LIBS) $::env(REPORT_DB) $::env(REPORT_SDC)] {
  if {![file exists $file]} {
    cannot_compute "$file not found"
  }
}

# limits
set insertion_limit 2.5
if {[info exists ::env(REPORT_INSERTION_LIMIT)]} {
  set insertion_limit $::env(REPORT_INSERTION_LIMIT)
}
set spread_limit 0.3
set lead_low 0.3
set lead_high 0.5
set slew_limit 0.150
set leaf_buffers_max 4
set leaf_loads_max 8

define_corners slow typ
foreach lib $::env(REPORT_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(REPORT_TYP_LIBS) {
  read_liberty -corner typ $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  if {![file exists $::env(REPORT_SPEF)]} {
    cannot_compute "$::env(REPORT_SPEF) not found"
  }
  read_spef -corner slow $::env(REPORT_SPEF)
  read_spef -corner typ $::env(REPORT_SPEF)
} else {
  # clock wires estimated on the layers that the database routes them on, where these differ
  # from the signal layers
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set clock_levels [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
  if {$clock_levels ne [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] && [lindex $clock_levels 0] > 0} {
    set clock_layers {}
    for {set level [lindex $clock_levels 0]} {$level <= [lindex $clock_levels 1]} {incr level} {
      lappend clock_layers [[$tech findRoutingLayer $level] getName]
    }
    set_wire_rc -clock -layers $clock_layers
    puts "clock wires estimated on $clock_layers"
  }
  estimate_parasitics -placement
}
set slow [list [sta::find_scene slow]]
set typical [list [sta::find_scene typ]]
set block [ord::get_db_block]

proc pin_of {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc slew_at {pin scenes} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
    }
  }
  return $worst
}

set cell_kinds [dict create]
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set kind sink
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] in {OUTPUT INOUT} && [$mterm getSigType] eq "SIGNAL"} {
        incr outputs
      }
    }
    if {$outputs == 0 && [$master getType] ne "BLOCK"} {
      # an antenna diode on a clock net is neither a sink nor part of the tree (partition-46
      # had two on leaf nets, counted as register clock pins until they were left out)
      set kind none
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set kind gate
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set kind buffer
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

# a clone carries its gate's name with a _clone suffix
proc logical_gate {gate} {
  if {$gate eq ""} {
    return "(no gate)"
  }
  regsub {_clone[0-9]+$} [$gate getName] "" name
  return $name
}

proc summary {label values} {
  set count [llength $values]
  if {$count == 0} {
    return [format "%-58s %6d" $label 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "%-58s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high [expr {$high - $low}]]
}

# registers at the signal pins of a macro's port A, which A_CLK clocks, through any buffers and
# delay cells that repair put between them; the count of those cells is kept per macro. A
# two-port macro's B pins belong to its other clock (the derandomizer's link side).
proc macro_registers {macro} {
  global macro_cells
  set found [dict create]
  set macro_cells [dict create buffer 0 delay 0]
  set clock_pin [[$macro getMaster] findMTerm A_CLK]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [$iterm getMTerm] ne $clock_pin && \
        [string match A_* [[$iterm getMTerm] getName]]} {
      lappend nets [list [$iterm getNet] [expr {[$iterm isOutputSignal] ? "out" : "in"}]]
    }
  }
  set seen [dict create]
  while {$nets ne {}} {
    lassign [lindex $nets end] net direction
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ($direction eq "in" && ![$other isOutputSignal]) || ($direction eq "out" && ![$other isInputSignal])} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential]} {
        dict set found [$inst getName] $inst
      } elseif {[cell_kind $master] eq "buffer"} {
        dict incr macro_cells [expr {[string match *dly* [$master getName]] ? "delay" : "buffer"}]
        foreach next [$inst getITerms] {
          if {[$next getNet] ne "NULL" && [$next getSigType] eq "SIGNAL" && \
              (($direction eq "in" && [$next isInputSignal]) || ($direction eq "out" && [$next isOutputSignal]))} {
            lappend nets [list [$next getNet] $direction]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# At a level with hardened blocks (block instances without a port A clock), the registers
# are also summed up by the root gate, the first gate below the clock pin, so that the
# always-on branches can be read against the main ones.
set has_blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst findITerm A_CLK] eq "NULL"} {
    set has_blocks 1
  }
}

proc root_gate {gate} {
  global root_of_gate
  if {[dict exists $root_of_gate [$gate getName]]} {
    return [dict get $root_of_gate [$gate getName]]
  }
  set root $gate
  set input [$gate findITerm CLK]
  while {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
    set inst [[[$input getNet] getFirstOutput] getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq "gate"} {
      set root $inst
      set input [$inst findITerm CLK]
    } elseif {$kind eq "buffer"} {
      set input [$inst findITerm A]
    } else {
      break
    }
  }
  dict set root_of_gate [$gate getName] $root
  return $root
}
set root_of_gate [dict create]

set missed {}
set clocks_seen 0
set report_clocks [all_clocks]
if {[info exists ::env(REPORT_CLOCKS)]} {
  set report_clocks [get_clocks $::env(REPORT_CLOCKS)]
}
foreach clock $report_clocks {
  set clock_name [get_property $clock name]
  set source [lindex [get_property $clock sources] 0]
  if {$source eq ""} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  incr clocks_seen
  set source_arrival [get_property $source arrival_max_rise]
  if {$source_arrival eq "" || $source_arrival eq "INF" || $source_arrival eq "-INF"} {
    set source_arrival 0.0
  }

  # walk the tree from the pin: gates, buffers and sinks, each sink with the gates above it
  set sinks {}
  set gates {}
  set delay_cells 0
  set buffers_above_gates 0
  set branch_buffers [dict create]
  set stack [list [list [$bterm getNet] {} 0]]
  while {$stack ne {}} {
    lassign [lindex $stack end] net above below
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set kind [cell_kind $master]
      if {$kind eq "none"} {
        continue
      }
      if {$kind eq "sink" || [$master getType] eq "BLOCK"} {
        lappend sinks [list $iterm $above $below [expr {[$master getType] eq "BLOCK"}]]
        continue
      }
      if {[string match *dly* [$master getName]]} {
        incr delay_cells
      }
      if {$kind eq "gate"} {
        if {[$iterm getMTerm] ne [$master findMTerm CLK]} {
          lappend sinks [list $iterm $above $below 0]
          continue
        }
        set output [[$inst findITerm GCLK] getNet]
        lappend gates [list $inst $above]
        if {$output ne "NULL"} {
          lappend stack [list $output [concat $above [list $inst]] 0]
        }
        continue
      }
      if {$above eq {}} {
        incr buffers_above_gates
      } elseif {[llength $above] == 1} {
        dict incr branch_buffers [lindex $above 0]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stack [list [$output getNet] $above [expr {$below + 1}]]
        }
      }
    }
  }
  if {$sinks eq {}} {
    cannot_compute "clock $clock_name reaches no clock pin"
  }

  # A root gate is a gate with other gates below it. Every register and macro clock pin must
  # lie below a root gate and exactly one group gate.
  set root_gates [dict create]
  foreach entry $gates {
    set above [lindex $entry 1]
    if {$above ne {}} {
      dict set root_gates [lindex $above 0] 1
    }
  }
  set group_gates {}
  foreach entry $gates {
    lassign $entry inst above
    if {![dict exists $root_gates $inst]} {
      lappend group_gates $inst
    }
  }

  # arrival and slew at every clock pin
  set register_arrivals {}
  set two_gate_arrivals {}
  set by_branch [dict create]
  set by_gate [dict create]
  set by_root [dict create]
  set macro_arrivals [dict create]
  set block_arrivals [dict create]
  set slews {}
  set not_two_gates 0
  set chained 0
  set unread 0
  foreach sink $sinks {
    lassign $sink iterm above below is_macro
    set pin [pin_of $iterm]
    set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      incr unread
      continue
    }
    set arrival [expr {$arrival - $source_arrival}]
    if {$is_macro && [[$iterm getMTerm] getName] ne "A_CLK"} {
      dict set block_arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $arrival
      continue
    }
    lappend slews [slew_at $pin $typical]
    set two_gates [expr {[llength $above] == 2 && [dict exists $root_gates [lindex $above 0]] && \
      ![dict exists $root_gates [lindex $above 1]]}]
    if {!$two_gates} {
      incr not_two_gates
    }
    if {$is_macro} {
      dict set macro_arrivals [[$iterm getInst] getName] [list [$iterm getInst] $arrival]
      continue
    }
    if {$above ne {} && $below > 1} {
      incr chained
    }
    lappend register_arrivals $arrival
    if {$two_gates} {
      lappend two_gate_arrivals $arrival
    }
    set gate [lindex $above end]
    set branch [expr {$gate eq "" ? "(no gate)" : [$gate getName]}]
    dict lappend by_branch $branch $arrival
    dict lappend by_gate [logical_gate $gate] $arrival
    set root [expr {[llength $above] > 1 ? [[lindex $above 0] getName] : "(no root gate)"}]
    dict lappend by_root $root $arrival
  }
  if {$unread > 0} {
    cannot_compute "clock $clock_name: no arrival at $unread clock pins"
  }
  if {$register_arrivals eq {}} {
    cannot_compute "clock $clock_name reaches no register"
  }

  puts "\nclock $clock_name from pin [$bterm getName], insertion delay at the clock pins (ns, slow, rising edge)"
  puts [format "%-58s %6s %8s %8s %8s %8s" "group" "pins" "min" "mean" "max" "spread"]
  puts [summary "all register clock pins" $register_arrivals]
  set branch_means {}
  dict for {branch values} $by_branch {
    lappend branch_means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  puts [summary "register clock pins below a root gate and one group gate" $two_gate_arrivals]
  puts [summary "branch means ([dict size $by_branch] gate branches)" $branch_means]
  puts "\nbranches by root gate"
  foreach name [lsort [dict keys $by_root]] {
    puts [summary "  $name" [dict get $by_root $name]]
  }
  puts "\nbranches by RTL gate (the gate and its clones)"
  foreach name [lsort [dict keys $by_gate]] {
    puts [summary "  $name" [dict get $by_gate $name]]
  }
  set first [tcl::mathfunc::min {*}$register_arrivals]
  set last [tcl::mathfunc::max {*}$register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  if {[dict size $block_arrivals] > 0} {
    # At a level with hardened blocks the trees act as one: each block's registers lie the
    # block's own insertion delay below its clock pin, so this level's registers are held to
    # the blocks' registers' mean arrival, within half the spread bound so that both sets can
    # share one window, and to the latest block pin plus the block's insertion bound.
    # REPORT_BLOCK_INSERTION is the block's mean insertion delay, measured by this report on
    # the block's own database.
    if {![info exists ::env(REPORT_BLOCK_INSERTION)] || ![string is double -strict $::env(REPORT_BLOCK_INSERTION)]} {
      cannot_compute "clock $clock_name reaches hardened blocks, and REPORT_BLOCK_INSERTION is not a number"
    }
    set pins [dict values $block_arrivals]
    set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    set block_mean [expr {$pin_mean + $::env(REPORT_BLOCK_INSERTION)}]
    set block_limit [expr {[tcl::mathfunc::max {*}$pins] + $insertion_limit}]
    puts [format "%-58s %6d %8s %8.3f" "hardened blocks' registers (pin mean plus $::env(REPORT_BLOCK_INSERTION) ns)" \
      [llength $pins] "" $block_mean]
    if {abs($mean - $block_mean) > $spread_limit / 2} {
      lappend missed [format "%s register mean %.3f ns, %.3f ns from the hardened blocks' registers' mean %.3f ns" \
        $clock_name $mean [expr {$mean - $block_mean}] $block_mean]
    }
    if {$last > $block_limit} {
      lappend missed [format "%s insertion delay %.3f ns above the latest block pin plus %.3f ns (%.3f ns)" \
        $clock_name $last $insertion_limit $block_limit]
    }
  } elseif {$last > $insertion_limit} {
    lappend missed [format "%s insertion delay %.3f ns above %.3f ns" $clock_name $last $insertion_limit]
  }
  if {$last - $first > $spread_limit} {
    lappend missed [format "%s register spread %.3f ns above %.3f ns" $clock_name [expr {$last - $first}] $spread_limit]
  }

  # a hardened block's clock pin has its own tree inside, so it is listed only
  if {[dict size $block_arrivals] > 0} {
    puts "\nclock pins of hardened blocks (ns, slow)"
  }
  dict for {name arrival} $block_arrivals {
    puts [format "  %-56s %8.3f" $name $arrival]
  }

  # registers by root gate, each branch's mean held to the blocks' registers' mean as the
  # clock's mean is
  if {$has_blocks} {
    set by_root [dict create]
    foreach sink $sinks {
      lassign $sink iterm above below is_macro
      set gate [lindex $above end]
      if {$is_macro || $gate eq ""} {
        continue
      }
      set arrival [get_property [pin_of $iterm] arrival_max_rise]
      dict lappend by_root [[root_gate $gate] getName] [expr {$arrival - $source_arrival}]
    }
    puts "\nregisters by root gate (ns, slow)"
    foreach name [lsort [dict keys $by_root]] {
      set values [dict get $by_root $name]
      puts [summary "  $name" $values]
      set root_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {[dict size $block_arrivals] > 0 && abs($root_mean - $block_mean) > $spread_limit / 2} {
        lappend missed [format "%s registers below %s: mean %.3f ns, %.3f ns from the hardened blocks' registers' mean" \
          $clock_name $name $root_mean [expr {$root_mean - $block_mean}]]
      }
    }
  }

  # macro leads over the registers at their pins
  if {[dict size $macro_arrivals] > 0} {
    puts "\nmacro clock pins (ns, slow): the lead is the mean arrival of the registers at the macro's"
    puts "pins less the macro's own; buffers and delay cells stand between those registers and the pins"
    puts [format "%-58s %8s %8s %6s %8s %7s %6s" "macro" "arrival" "regs" "count" "lead" "buffers" "delays"]
  }
  dict for {name entry} $macro_arrivals {
    lassign $entry macro arrival
    set values {}
    foreach register [macro_registers $macro] {
      set clock_pin ""
      foreach iterm [$register getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock_pin [pin_of $iterm]
        }
      }
      if {$clock_pin ne ""} {
        set value [get_property $clock_pin arrival_max_rise]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
          lappend values [expr {$value - $source_arrival}]
        }
      }
    }
    if {$values eq {}} {
      cannot_compute "macro $name: no register found at its pins"
    }
    set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lead [expr {$register_mean - $arrival}]
    puts [format "%-58s %8.3f %8.3f %6d %8.3f %7d %6d" $name $arrival $register_mean [llength $values] $lead \
      [dict get $macro_cells buffer] [dict get $macro_cells delay]]
    if {$lead < $lead_low || $lead > $lead_high} {
      lappend missed [format "%s lead %.3f ns outside %.1f to %.1f ns" $name $lead $lead_low $lead_high]
    }
  }

  # root gates: each drives exactly one buffer, and none is cloned
  set root_names [dict create]
  dict for {root unused} $root_gates {
    set loads {}
    set net [[$root findITerm GCLK] getNet]
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || [cell_kind [[lindex $loads 0] getMaster]] ne "buffer"} {
      lappend missed "root gate [$root getName] drives [llength $loads] cells, not exactly one buffer"
    }
    dict lappend root_names [logical_gate $root] [$root getName]
  }
  dict for {name instances} $root_names {
    if {[llength $instances] > 1} {
      lappend missed "root gate $name has [llength $instances] instances"
    }
  }

  # group gates, clones and their loads
  set load_counts [dict create]
  set direct_pins 0
  set strong_loads 0
  set wide_leaves 0
  set leaf_buffers 0
  foreach gate $group_gates {
    set net [[$gate findITerm GCLK] getNet]
    set buffers 0
    set macro_load 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK"} {
          set macro_load 1
        } elseif {[cell_kind $master] eq "buffer"} {
          incr buffers
          if {[string match *_8 [$master getName]] || [string match *_16 [$master getName]]} {
            incr strong_loads
          }
          set leaf_net [[[$iterm getInst] findITerm X] getNet]
          set leaf_loads 0
          foreach load [expr {$leaf_net eq "NULL" ? {} : [$leaf_net getITerms]}] {
            incr leaf_loads [$load isInputSignal]
          }
          if {$leaf_loads > $leaf_loads_max} {
            incr wide_leaves
          }
        } elseif {[cell_kind $master] eq "none"} {
          # an antenna diode beside a macro's clock pin is no clock pin
          continue
        } else {
          incr direct_pins
        }
      }
    }
    incr leaf_buffers $buffers
    if {$macro_load} {
      dict incr load_counts "macro pin"
    } else {
      dict incr load_counts "$buffers leaf buffers"
      if {$buffers < 1 || $buffers > $leaf_buffers_max} {
        lappend missed "gate [$gate getName] drives $buffers leaf buffers"
      }
    }
  }
  set logical [dict create]
  foreach gate $group_gates {
    dict set logical [logical_gate $gate] 1
  }
  puts "\nclock gates"
  dict for {root unused} $root_gates {
    puts [format "  %-56s %6d" "buffers from root gate [$root getName] to its group gates" \
      [expr {[dict exists $branch_buffers $root] ? [dict get $branch_buffers $root] : 0}]]
  }
  puts [format "  %-56s %6d" "root gates" [dict size $root_gates]]
  puts [format "  %-56s %6d" "group gate instances" [llength $group_gates]]
  puts [format "  %-56s %6d" "RTL group gates" [dict size $logical]]
  puts [format "  %-56s %6d" "clones" [expr {[llength $group_gates] - [dict size $logical]}]]
  puts [format "  %-56s %6d" "leaf buffers" $leaf_buffers]
  foreach key [lsort [dict keys $load_counts]] {
    puts [format "  %-56s %6d" "gates driving $key" [dict get $load_counts $key]]
  }
  puts [format "  %-56s %6d" "clock pins driven by a gate directly" $direct_pins]
  puts [format "  %-56s %6d" "buf_8 or stronger driven by a gate" $strong_loads]
  puts [format "  %-56s %6d" "leaf buffers over $leaf_loads_max loads" $wide_leaves]
  puts [format "  %-56s %6d" "buffers between the clock pin and the root gates" $buffers_above_gates]
  puts [format "  %-56s %6d" "delay cells on clock nets" $delay_cells]
  puts [format "  %-56s %6d" "clock pins below more than one leaf buffer" $chained]
  puts [format "  %-56s %6d" "clock pins not below a root gate and one group gate" $not_two_gates]
  set slew [tcl::mathfunc::max {*}$slews]
  puts [format "  %-56s %6.3f" "worst clock pin slew at typical (ns)" $slew]
  foreach {count label} [list $direct_pins "clock pins driven by a gate directly" $strong_loads "strong buffers driven by a gate" \
      $wide_leaves "leaf buffers over $leaf_loads_max loads" $delay_cells "delay cells on clock nets" \
      $chained "clock pins below a chain of leaf buffers" $not_two_gates "clock pins not below a root gate and one group gate"] {
    if {$count > 0} {
      lappend missed "$clock_name: $count $label"
    }
  }
  if {$slew > $slew_limit} {
    lappend missed [format "%s clock pin slew %.3f ns above %.3f ns at typical" $clock_name $slew $slew_limit]
  }
}
if {$clocks_seen == 0} {
  cannot_compute "no clock enters at a pin"
}

if {$missed ne {}} {
  puts "\nCLOCK REPORT MISSED [llength $missed] targets"
  foreach line [lrange $missed 0 29] {
    puts "  $line"
  }
  if {[llength $missed] > 30} {
    puts "  ... and [expr {[llength $missed] - 30}] more"
  }
  exit 1
}
puts "\nCLOCK REPORT PASS"
