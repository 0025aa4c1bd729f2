# leaf buffers split rather than made buf_8
# The specification gives every gate one to four leaf buffers and never buf_8, since a gate's
# delay moves with its load. The clock-slew step of the rounds makes a leaf buffer one size
# larger where its pins see more than 0.21 ns at the slow corner, and so left 58 buf_8 leaves
# below gates in partition-39. Here each buf_8 below a gate that drives fewer than four leaf
# buffers goes back to buf_4 and hands half of its clock pins, the half on one side of their
# median along the wider axis, to a new buf_4 beside it on the gate's net. A gate that already
# drives four keeps its buf_8, and the count is reported. Sourced by eco.tcl after the
# clock-slew step.
set split_master [[ord::get_db] findMaster sg13g2_buf_4]
set strong_master [[ord::get_db] findMaster sg13g2_buf_8]
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $strong_master} {
    continue
  }
  set input [$inst findITerm A]
  set gate_net [$input getNet]
  if {$gate_net eq "NULL" || [$gate_net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$gate_net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
    lappend candidates $inst
  }
}
set leaves_split 0
set leaves_kept 0
foreach inst $candidates {
  set gate_net [[$inst findITerm A] getNet]
  set leaves 0
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      incr leaves
    }
  }
  set leaf_net [[$inst findITerm X] getNet]
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {$leaves >= 4 || [llength $sinks] < 2} {
    incr leaves_kept
    continue
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sinks [lsort -integer -index $axis $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  incr leaves_split
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $split_master "${name}_split"]
  set net [odb::dbNet_create $block "[$leaf_net getName]_split"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  foreach sink $moved {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  $inst swapMaster $split_master
  $buffer setLocation {*}[$inst getLocation]
  $buffer setOrient [$inst getOrient]
  $buffer setPlacementStatus PLACED
}
puts "eco: $leaves_split buf_8 leaf buffers split into two buf_4, $leaves_kept kept"
