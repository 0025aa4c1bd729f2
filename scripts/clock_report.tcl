foreach name {REPORT_LIBS REPORT_DB REPORT_SDC} {
  if {![info exists ::env($name)]} {
    puts "CLOCK REPORT FAIL: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(REPORT_LIBS) $::env(REPORT_DB) $::env(REPORT_SDC)] {
  if {![file exists $file]} {
    puts "CLOCK REPORT FAIL: $file not found"
    exit 2
  }
}

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# the clock gate or port at the root of a clock pin's branch, through buffers and inverters
proc branch_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "undriven"
}

proc summary {label values} {
  set count [llength $values]
  if {$count == 0} {
    return [format "%-48s %6d" $label 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "%-48s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high [expr {$high - $low}]]
}

set block [ord::get_db_block]
set heading [format "%-48s %6s %8s %8s %8s %8s" "tree" "sinks" "min" "mean" "max" "skew"]
# registers that a port reaches through logic, followed for up to eight cells
proc port_reach {net direction depth} {
  global port_registers visited
  if {$depth > 8 || [dict exists $visited [$net getName]]} {
    return
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "in" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$master isSequential] || [$master getType] eq "BLOCK"} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} {
        continue
      }
      if {($direction eq "in" && [$other isOutputSignal]) || ($direction eq "out" && [$other isInputSignal])} {
        port_reach [$other getNet] $direction [expr {$depth + 1}]
      }
    }
  }
}

set port_registers [dict create]
set visited [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [get_clocks -quiet [$bterm getName]] ne ""} {
    continue
  }
  port_reach $net [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}] 0
}

foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set arrivals {}
  set by_branch [dict create]
  set port_arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend arrivals $arrival
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict lappend by_branch [branch_root $iterm] $arrival
    }
    if {$iterm ne "NULL" && [dict exists $port_registers [[$iterm getInst] getName]]} {
      lappend port_arrivals $arrival
    }
  }
  if {$arrivals eq {}} {
    puts "CLOCK REPORT FAIL: clock $clock_name reaches no register"
    exit 1
  }
  puts "\nclock $clock_name, insertion delay at the register clock pins (ns, rising edge)"
  puts $heading
  puts [summary "all registers" $arrivals]
  puts [summary "registers on port paths" $port_arrivals]
  foreach root [lsort [dict keys $by_branch]] {
    puts [summary "  below $root" [dict get $by_branch $root]]
  }
}
puts "\nCLOCK REPORT DONE"
