# Exit status: 0 with the table written, 2 when an input is missing or a line cannot be read.
# GROUPS_DB is a routed database, GROUPS_CLOCKS the clock ports whose trees are walked, and
# GROUPS_FULL and GROUPS_IDLE sign-off's instance power tables (instances.tsv) of the full-load
# and idle runs on that database.
proc cannot_compute {message} {
  puts "POWER GROUPS FAIL: $message"
  exit 2
}

foreach name {GROUPS_DB GROUPS_CLOCKS GROUPS_FULL GROUPS_IDLE} {
  if {![info exists ::env($name)]} {
    cannot_compute "$name is not set"
  }
}
foreach file [list $::env(GROUPS_FULL) $::env(GROUPS_IDLE)] {
  if {![file exists $file]} {
    cannot_compute "$file not found"
  }
  set channel [open $file r]
  gets $channel header
  close $channel
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    cannot_compute "$file: unexpected header '$header'"
  }
}
if {![file exists $::env(GROUPS_DB)]} {
  cannot_compute "$::env(GROUPS_DB) not found"
}

read_db $::env(GROUPS_DB)
set block [ord::get_db_block]

# the database escapes brackets in hierarchical names, the power table does not
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

proc is_gate {master} {
  return [string match sg13g2_*lgcp* [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock tree walk
# A gate is a root gate when no gate lies above it and it drives no register directly, as the
# partition's and the top's root gates do; the first gate level of a tree without root gates
# is the group level. Registers below an always-on root gate join its branch.
set group [dict create]
proc walk {net gates_above branch} {
  global group
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {[dict exists $group $name] || [$master isBlock]} {
      continue
    }
    if {[is_gate $master]} {
      if {[string match *root_gate* $name] || [string match *always_on_gate* $name]} {
        dict set group $name "root gates"
        set next_branch [expr {[string match *always_on_gate* $name] ? "always-on" : "main"}]
        walk [output_net $inst] 0 $next_branch
      } else {
        dict set group $name [expr {$branch eq "always-on" ? "always-on branches" : "group gates"}]
        walk [output_net $inst] [expr {$gates_above + 1}] $branch
      }
    } elseif {[is_buffer $master]} {
      if {$branch eq "always-on"} {
        dict set group $name "always-on branches"
      } elseif {$gates_above > 0} {
        dict set group $name "leaf buffers"
      } else {
        dict set group $name "trunk"
      }
      walk [output_net $inst] $gates_above $branch
    } elseif {[$master isSequential] && $branch eq "always-on"} {
      dict set group $name "always-on branches"
    }
  }
}

foreach port $::env(GROUPS_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    cannot_compute "no port $port in $::env(GROUPS_DB)"
  }
  walk [$bterm getNet] 0 none
}
if {[dict size $group] == 0} {
  cannot_compute "no clock tree below $::env(GROUPS_CLOCKS)"
}

foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set group $name "macros"
  } elseif {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    dict set group $name "fill, taps, diodes"
  } elseif {![dict exists $group $name]} {
    dict set group $name [expr {[$master isSequential] ? "flops" : "other cells"}]
  }
}

# power by group
proc read_power {path} {
  global group
  set totals [dict create]
  set channel [open $path r]
  gets $channel header
  set line_number 1
  while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      cannot_compute "$path line $line_number: '$line'"
    }
    set name [lindex $fields 0]
    if {![dict exists $group $name]} {
      cannot_compute "$path line $line_number: no instance $name in the database"
    }
    set kind [dict get $group $name]
    set sum [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0.0}]
    dict set totals $kind [expr {$sum + [lindex $fields 5]}]
  }
  close $channel
  return $totals
}

set full [read_power $::env(GROUPS_FULL)]
set idle [read_power $::env(GROUPS_IDLE)]

set groups {"root gates" "always-on branches" "trunk" "group gates" "leaf buffers" "flops" "other cells" "fill, taps, diodes"}
set counts [dict create]
dict for {name kind} $group {
  dict incr counts $kind
}
set full_total 0.0
set idle_total 0.0
puts [format "%-20s %8s %12s %12s %9s" group cells "full (mW)" "idle (mW)" "idle/full"]
foreach kind $groups {
  set full_mw [expr {[dict exists $full $kind] ? [dict get $full $kind] * 1e3 : 0.0}]
  set idle_mw [expr {[dict exists $idle $kind] ? [dict get $idle $kind] * 1e3 : 0.0}]
  set cells [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set share [expr {$full_mw >= 0.001 ? [format "%.1f%%" [expr {100.0 * $idle_mw / $full_mw}]] : "-"}]
  puts [format "%-20s %8d %12.3f %12.3f %9s" $kind $cells $full_mw $idle_mw $share]
  set full_total [expr {$full_total + $full_mw}]
  set idle_total [expr {$idle_total + $idle_mw}]
}
puts [format "%-20s %8s %12.3f %12.3f %8.1f%%" "standard cells" "" $full_total $idle_total [expr {100.0 * $idle_total / $full_total}]]
set full_mw [expr {[dict exists $full macros] ? [dict get $full macros] * 1e3 : 0.0}]
set idle_mw [expr {[dict exists $idle macros] ? [dict get $idle macros] * 1e3 : 0.0}]
puts [format "%-20s %8d %12.3f %12.3f" macros [expr {[dict exists $counts macros] ? [dict get $counts macros] : 0}] $full_mw $idle_mw]
exit 0
