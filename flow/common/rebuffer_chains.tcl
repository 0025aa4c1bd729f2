# rebuffer chains
# Setup repair can string buffers one behind the other on a path, each driving only the next:
# top-22's first ECO round left 47 buf_1 in series beside one nor3 of the zero suppression,
# about 5 ns of delay within 40 um, and the path through them was the flat timing's worst
# (-0.052 ns at the slow corner). Every buffer that this round added and that drives nothing
# but another buffer added by it is removed; the last buffer before the real load stays.
# Sourced after repair_timing by eco.tcl, which holds the cells before the round in 'before'.
proc new_rebuffer {inst before} {
  if {[dict exists $before [$inst getName]] || ![string match *rebuffer* [$inst getName]]} {
    return 0
  }
  return [get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]
}
set chain_buffers {}
foreach cell [get_cells -quiet *rebuffer*] {
  set inst [sta::sta_to_db_inst $cell]
  if {![new_rebuffer $inst $before]} {
    continue
  }
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [$load getInst]
        }
      }
    }
  }
  if {[llength $sinks] != 1} {
    continue
  }
  if {[new_rebuffer [lindex $sinks 0] $before]} {
    lappend chain_buffers $cell
  }
}
puts "eco: [llength $chain_buffers] chained buffers of this round removed"
# remove_buffers without an argument removes every buffer, the clock tree's too
if {$chain_buffers ne {}} {
  remove_buffers {*}$chain_buffers
  report_worst_slack -max -digits 3
}
