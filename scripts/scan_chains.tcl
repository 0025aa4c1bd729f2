read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chain_limit 1000
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# the cells a scan path or a clock may pass: one input, one output, no clock
proc pass_through {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# the AND that holds a top scan_out low in mission mode: its other input comes from scan_mode
proc mode_gate {inst iterm} {
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && $other ne $iterm} {
      return [expr {[$other getNet] ne "NULL" && [source_port [$other getNet]] eq "scan_mode"}]
    }
  }
  return 0
}

proc inverts {inst} {
  return [string match *inv* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port behind a net, through pass-through cells and clock gates (~ when inverted)
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[pass_through $inst]} {
      set inverted [expr {$inverted ^ [inverts $inst]}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# scan inputs, macro scan pins and scan outputs that a net reaches through
# pass-through cells, as {kind object inverted}
proc scan_loads {net} {
  set found {}
  set work [list [list $net 0]]
  while {$work ne {}} {
    lassign [lindex $work 0] net inverted
    set work [lrange $work 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin]} {
        lappend found [list macro $iterm $inverted]
      } elseif {[pass_through $inst] || [mode_gate $inst $iterm]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend work [list [$output getNet] [expr {$inverted ^ [inverts $inst]}]]
        }
      }
    }
  }
  return $found
}

proc first_stage {inst} {
  set name [$inst getName]
  set leaf [string range $name [expr {[string last / $name] + 1}] end]
  return [regexp {^stage1(\\?\[[0-9]+\\?\])?\$} $leaf]
}

# scan flops, their clock domains and enables
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set domain($inst) ""
  if {$clock_net ne "NULL"} {
    if {![info exists root($clock_net)]} {
      set root($clock_net) [source_port $clock_net]
    }
    set domain($inst) $root($clock_net)
  }
  if {$domain($inst) eq ""} {
    fail "[$inst getName]: clock reaches no clock port"
  }
  set enable_net [[$inst findITerm SCE] getNet]
  if {$enable_net eq "NULL"} {
    fail "[$inst getName]: SCE is unconnected"
    continue
  }
  if {![info exists enable($enable_net)]} {
    set enable($enable_net) [source_port $enable_net]
  }
  if {$enable($enable_net) ne "scan_en"} {
    fail "[$inst getName]: SCE comes from '$enable($enable_net)', not scan_en"
  }
}

# chains, from each scan_in[k] to scan_out[k]
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> k]} {
    lappend chains $k
  }
}
set lengths {}
foreach k [lsort -integer $chains] {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set domains {}
  set through {}
  set macros {}
  set last NULL
  set inverted 0
  set problem ""
  while {$problem eq ""} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1} {
      set problem "breaks after [expr {$last eq "NULL" ? "scan_in\[$k\]" : [$last getName]}], which reaches [llength $loads] scan inputs or ports"
      break
    }
    lassign [lindex $loads 0] kind object flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$k\]"} {
        set problem "ends on [$object getName]"
      }
      break
    } elseif {$kind eq "macro"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      set output [$inst findITerm [string map {scan_in scan_out} $pin]]
      lappend through "[$inst getName]/$pin"
      regexp {\[([0-9]+)\]} $pin -> index
      lappend macros "[[$inst getMaster] getName]:$index"
      set last NULL
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    } else {
      if {[info exists chain_of($object)]} {
        set problem "meets [$object getName] a second time, which chain $chain_of($object) holds"
        break
      }
      set chain_of($object) $k
      incr length
      if {$domain($object) ni $domains} {
        lappend domains $domain($object)
      }
      set last $object
      set net [[$object findITerm Q] getNet]
    }
  }
  if {$problem eq "" && $length > $chain_limit} {
    set problem "holds $length flops, over $chain_limit"
  }
  if {$problem eq "" && [llength $domains] > 1} {
    set problem "mixes clock domains [join $domains {, }]"
  }
  if {$problem eq "" && $last ne "NULL" && [first_stage $last]} {
    set problem "ends on the synchronizer first stage [$last getName]"
  }
  if {$problem eq "" && $inverted} {
    set problem "inverts the shifted data"
  }
  set description [expr {$through eq {} ? "$length flops on [join $domains {, }]" : "through [join $through {, }], $length flops of its own"}]
  if {$problem eq ""} {
    puts "chain $k: $description"
    lappend lengths [list $k $length {*}$macros]
  } else {
    fail "chain $k $problem ($description so far)"
  }
}

set orphans {}
foreach inst $flops {
  if {![info exists chain_of($inst)]} {
    lappend orphans [$inst getName]
  }
}
if {$orphans ne {}} {
  fail "[llength $orphans] scan flops are on no chain: [lrange $orphans 0 4]"
}

# lengths for the shift simulation, with the macro chains that each chain passes
if {[info exists ::env(SCAN_LENGTHS)]} {
  set file [open $::env(SCAN_LENGTHS) w]
  foreach line $lengths {
    puts $file $line
  }
  close $file
}

if {$failures ne {}} {
  puts "SCAN CHAINS FAIL: [llength $failures] [expr {[llength $failures] == 1 ? "problem" : "problems"}] in [llength $chains] chains and [llength $flops] scan flops"
  exit 1
}
puts "SCAN CHAINS PASS: [llength $chains] chains, [llength $flops] scan flops"
