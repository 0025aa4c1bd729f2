# link and APB clocks below their root gates
# Both root gates of each clock stand beside its pin and drive one buffer each, and the trees
# below them are built here, so the tree builder only joins the pin to the two gates. Given the
# gates' output nets, the builder would build a tree below each gate with no balance against
# the other gate's, and could give a gate several buffers. Each tree takes exactly the gates
# that the RTL put below its root gate, so a register of the always-on branch never ends up
# below the main gate, which the domain's reset state may hold closed.
foreach clock {link_clk apb_clk} {
  set domain [string map {_clk ""} $clock]
  set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set clock_net [$clock_port getNet]
  lassign [$clock_port getFirstPinLocation] - pin_x pin_y
  set margin [expr {2 * $row_height}]
  set gate_point [list [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}] \
    [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]]
  lassign [root_gates $clock_net] main_gate always_on_gate
  if {[llength [net_loads $clock_net]] != 2} {
    error "$clock drives [llength [net_loads $clock_net]] loads besides its root gates"
  }

  set branch_nets {}
  foreach gate [list $main_gate $always_on_gate] branch {main always_on} {
    place_at $gate $gate_point
    set gate_net [[$gate findITerm GCLK] getNet]
    set loads [net_loads $gate_net]
    foreach iterm $loads {
      $iterm disconnect
    }
    set buffer_net [new_buffer $block $root_gate_master clock_${domain}_$branch $gate_point $gate_net]
    foreach iterm $loads {
      $iterm connect $buffer_net
    }
    lassign [gate_tree $block $tree_master $buffer_net $gate_point $loads $repeater_spacing clock_${domain}_${branch}_tree] \
      - levels taps_used spilled
    puts [format "clock tree %s %s: %d gates, %d levels, %d taps, %d gates moved to a neighbouring tap" \
      $domain $branch [llength $loads] $levels $taps_used $spilled]
    lappend branch_nets $buffer_net
  }
  balance_branches $block $chain_master $gate_point $domain {*}$branch_nets
}
