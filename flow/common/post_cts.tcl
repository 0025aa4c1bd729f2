# macro clock gates moved up the tree, at the level that asks for it
if {[info exists ::env(CLOCK_MACRO_TCL)]} {
  source $::env(CLOCK_MACRO_TCL)
}

# clock nets over the fanout limit
# The tree builder can leave a root buffer that drives more sinks than the library's fanout
# limit of 8 (top-8: 16 at two of the packer's gated clocks; partition-29: 16 at the lanes'
# previous_gated_clk roots). Its loads are split by position among new buffers of the same
# cell, eight at most each, so that every sink of the net keeps the same number of stages.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_splits 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [expr {[$box xMin] + [$box yMin]}] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -real -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    set x 0.0
    set y 0.0
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      set iterm [lindex $load 1]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    incr clock_splits
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
      -buffer_name clock_split$clock_splits -net_name clock_split_net$clock_splits
  }
}
puts "clock split buffers: $clock_splits"

# port budgets count from the clock arrival at the registers once the tree is built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# test enable nets
# The flow's SDC holds scan_mode low, and repair_design skips a constant net, but the clock
# gate clones added with the tree load the scan_mode net that placement buffered for the
# root gates alone (partition-33: one buf_1 driving about a hundred SCE pins, 8.99 ns of
# slew). The case analysis is lifted for one repair of the design and set again by the SDC.
foreach port [get_ports -quiet {scan_mode scan_en}] {
  unset_case_analysis $port
}
repair_design_helper
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
