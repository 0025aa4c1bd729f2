# usage: INSERTION_CORNER=slow INSERTION_LIBS="..." INSERTION_DB=... INSERTION_SDC=... \
#   INSERTION_SPEF=... openroad -no_init -exit scripts/clock_insertion.tcl, one corner a session
# exit 2 when the insertion delay cannot be measured
proc cannot_measure {message} {
  puts "CLOCK INSERTION FAIL: $message"
  exit 2
}

foreach name {INSERTION_CORNER INSERTION_LIBS INSERTION_DB INSERTION_SDC INSERTION_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_measure "$name is not set"
  }
}
foreach file [concat $::env(INSERTION_LIBS) $::env(INSERTION_DB) $::env(INSERTION_SDC) $::env(INSERTION_SPEF)] {
  if {![file readable $file]} {
    cannot_measure "$file not found"
  }
}
set corner $::env(INSERTION_CORNER)

if {[catch {
  foreach lib $::env(INSERTION_LIBS) {
    read_liberty $lib
  }
  read_db $::env(INSERTION_DB)
  set ::clock_tree_built 1
  read_sdc $::env(INSERTION_SDC)
} message]} {
  cannot_measure "design not read: $message"
}

# Sign-off writes its extraction with its own hierarchy divider, so the divider is taken from
# the file's header for the read.
set spef $::env(INSERTION_SPEF)
set channel [open $spef]
set header [read $channel 2000]
close $channel
if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
  cannot_measure "$spef names no hierarchy divider"
}
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} {
  cannot_measure "$spef not read: $message"
}
sta::set_path_divider /

# every clock net with loads must carry the extraction
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated_report [sta::redirect_string_end]
if {[regexp -all {Found [0-9]+} $unannotated_report] != 2} {
  cannot_measure "cannot read the parasitic annotation report"
}
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set bare_clock_nets 0
foreach line [lrange [split $unannotated_report \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    if {$name in $clock_ports} {
      incr bare_clock_nets
    }
  } elseif {[sta::is_clock $pin] && [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] ne ""} {
    incr bare_clock_nets
  }
}
if {$bare_clock_nets > 0} {
  cannot_measure "$bare_clock_nets clock nets with loads have no parasitics in $spef"
}

# delays as extracted, without the 5% derate that the constraints set for OCV
unset_timing_derate

set block [ord::get_db_block]
set clocks_seen 0
set registers_seen 0
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set source [lindex [get_property $clock sources] 0]
  if {$source eq "" || [$block findBTerm [get_full_name $source]] eq "NULL"} {
    continue
  }
  incr clocks_seen

  # clock pins reached by this clock: registers, and the pins of macros and hardened blocks
  set registers {}
  set blocks [dict create]
  set unread {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set is_block [expr {[$master getType] eq "BLOCK"}]
    if {!$is_block && ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![sta::is_clock $pin] || $clock_name ni [lmap found [get_property $pin clocks] {get_property $found name}]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        lappend unread [get_full_name $pin]
        continue
      }
      if {$is_block} {
        dict lappend blocks "[$master getName]/[[$iterm getMTerm] getName]" $arrival
      } else {
        lappend registers $arrival
        incr registers_seen
      }
    }
  }
  if {$unread ne {}} {
    cannot_measure "clock $clock_name: no arrival at [llength $unread] clock pins, [lindex $unread 0] first"
  }
  if {$registers eq {} && [dict size $blocks] == 0} {
    cannot_measure "clock $clock_name reaches no clock pin"
  }

  puts "\n$clock_name from port [get_full_name $source], $corner corner, rising edge, no derate (ns)"
  puts [format "%-48s %6s %8s %8s %8s %8s" "clock pins" "count" "min" "mean" "max" "spread"]
  dict for {name values} [dict merge [dict create registers $registers] $blocks] {
    if {$values eq {}} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-48s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
if {$clocks_seen == 0} {
  cannot_measure "no clock enters at a port"
}

# a register that no port clock reaches would be left out of the figures
set register_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    incr register_count
  }
}
if {$registers_seen != $register_count} {
  cannot_measure "[expr {$register_count - $registers_seen}] of $register_count registers are reached by no clock from a port"
}
puts "\nCLOCK INSERTION DONE $corner"
