# port buffer and root gates at the clock pin
# The clock pin drives one buffer in the top row below it, since sign-off asks for a buffer at
# every port that switches (partition-44 had the two root gates on the pin itself). That buffer
# drives only the two root gates, which stand side by side in the row below it, the main gate to
# the west. Each gate drives exactly one buffer in the row below it, so that the gate's delay is
# fixed: the main gate's buffer is the first of the trunk, the always-on gate's buffer the
# first of the always-on branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set trunk_spacing [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_point [lrange [$clock_port getFirstPinLocation] 1 2]
set top_row [expr {[$core yMax] - $row_height}]
set pin_x [lindex $pin_point 0]

set port_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffer [odb::dbInst_create $block $port_master clock_port_buffer]
set port_buffer_net [odb::dbNet_create $block clock_port_net]
$port_buffer_net setSigType CLOCK
foreach gate $root_gates {
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $port_buffer_net
}
[$port_buffer findITerm A] connect [$clock_port getNet]
[$port_buffer findITerm X] connect $port_buffer_net
$port_buffer setLocation [expr {$pin_x - [$port_master getWidth] / 2}] $top_row
$port_buffer setPlacementStatus PLACED

set main_clock_net [[$main_root findITerm GCLK] getNet]
set always_on_net [[$always_on_root findITerm GCLK] getNet]
set gate_width [[$main_root getMaster] getWidth]
set gate_row [expr {$top_row - $row_height}]
$main_root setLocation [expr {$pin_x - $gate_width}] $gate_row
$always_on_root setLocation $pin_x $gate_row
foreach gate $root_gates {
  $gate setPlacementStatus PLACED
}

proc root_buffer {block master name gate net_name} {
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$gate getLocation] x y
  $buffer setLocation $x [expr {$y - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  set output [$gate findITerm GCLK]
  set loads [$output getNet]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads
  return $buffer
}

# always-on branch
# Its group gates and registers stand beside the clock pin, so the branch is short and far
# ahead of the main branch. It is balanced once the tree is built, by buffers inserted behind
# this one.
set always_on_master [[ord::get_db] findMaster sg13g2_buf_4]
set always_on_buffer [root_buffer $block $always_on_master clock_always_on_root $always_on_root clock_always_on_root_net]

# gates of the tree and their extent
set tree_gates {}
set macro_gates {}
set xs {}
set ys {}
foreach iterm [$main_clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set output [[$iterm getInst] findITerm GCLK]
  set macro_gate 0
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK"} {
        set macro_gate 1
      }
    }
  }
  if {$macro_gate} {
    lappend macro_gates $iterm
    continue
  }
  lappend tree_gates $iterm
  set box [$iterm getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set tree_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set root_point [list [expr {([lindex $tree_box 0] + [lindex $tree_box 2]) / 2}] \
  [expr {([lindex $tree_box 1] + [lindex $tree_box 3]) / 2}]]

# trunk from the main root gate to the centre of the gates
# The first buffer is the main gate's only load. The others stand evenly on a straight line
# down to the centre of the gates, where the last one drives the tree. The macro gates stand
# at the core's west and east edges, and on the trunk's last net their wires made the whole
# tree 0.13 ns slower while it was balanced than once they were tapped. They are left
# unclocked until the macro taps are placed after the tree.
set first_buffer [root_buffer $block $trunk_master clock_trunk0 $main_root clock_main_root_net]
set net $main_clock_net
foreach iterm [concat $tree_gates $macro_gates] {
  $iterm disconnect
}
set start [$first_buffer getLocation]
set dx [expr {[lindex $root_point 0] - [lindex $start 0]}]
set dy [expr {[lindex $root_point 1] - [lindex $start 1]}]
set length [expr {hypot($dx, $dy)}]
set stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set x [expr {int([lindex $start 0] + $dx * $stage / $stages)}]
  set y [expr {int([lindex $start 1] + $dy * $stage / $stages)}]
  set buffer [odb::dbInst_create $block $trunk_master "clock_trunk$stage"]
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_trunk_net$stage"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
set trunk_net $net
foreach iterm $tree_gates {
  $iterm connect $trunk_net
}
set ::clock_macro_net [$trunk_net getName]
puts [format "clock trunk: %d buffers over %.0f um to (%.0f, %.0f), %d gates, %d macro gates" \
  [expr {$stages + 1}] [expr {$length / $dbu}] [expr {[lindex $root_point 0] / double($dbu)}] \
  [expr {[lindex $root_point 1] / double($dbu)}] [llength $tree_gates] [llength $macro_gates]]
