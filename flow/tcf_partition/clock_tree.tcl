# tree from the trunk to the gates
# Each level halves its regions across their longer side, so every path from the root to a
# tap has the same buffers and the same wire lengths. The first level and every second level
# up from the taps get a buffer at the centre of each half; below the others the wire runs on
# to the next level, so a buffer drives two or four branches. A tap drives the gates of its
# region, at most eight, and a gate over that limit goes to the nearest tap with room.
# Subtrees without gates are left out.
set tree_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_limit 8
set tap_mean 5
set levels [expr {max(1, int(ceil(log(double([llength $tree_gates]) / $tap_mean) / log(2))))}]

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# regions by path, one binary digit a level
set region_box [dict create "" $tree_box]
set paths [list ""]
for {set level 0} {$level < $levels} {incr level} {
  set next {}
  foreach path $paths {
    lassign [dict get $region_box $path] x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set middle [expr {($x0 + $x1) / 2}]
      dict set region_box ${path}0 [list $x0 $y0 $middle $y1]
      dict set region_box ${path}1 [list $middle $y0 $x1 $y1]
    } else {
      set middle [expr {($y0 + $y1) / 2}]
      dict set region_box ${path}0 [list $x0 $y0 $x1 $middle]
      dict set region_box ${path}1 [list $x0 $middle $x1 $y1]
    }
    lappend next ${path}0 ${path}1
  }
  set paths $next
}

# gates to taps
set tap_gates [dict create]
foreach path $paths {
  dict set tap_gates $path {}
}
foreach iterm $tree_gates {
  lassign [pin_centre $iterm] x y
  foreach path $paths {
    lassign [dict get $region_box $path] x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      dict lappend tap_gates $path $iterm
      break
    }
  }
}
set spilled {}
foreach path $paths {
  set tap_point [box_centre [dict get $region_box $path]]
  set gates {}
  foreach iterm [dict get $tap_gates $path] {
    lappend gates [list [distance [pin_centre $iterm] $tap_point] $iterm]
  }
  set gates [lsort -real -index 0 $gates]
  dict set tap_gates $path {}
  foreach entry [lrange $gates 0 [expr {$tap_limit - 1}]] {
    dict lappend tap_gates $path [lindex $entry 1]
  }
  foreach entry [lrange $gates $tap_limit end] {
    lappend spilled [lindex $entry 1]
  }
}
foreach iterm $spilled {
  set point [pin_centre $iterm]
  set best ""
  foreach path $paths {
    if {[llength [dict get $tap_gates $path]] >= $tap_limit} {
      continue
    }
    set length [distance $point [box_centre [dict get $region_box $path]]]
    if {$best eq "" || $length < $best_length} {
      set best $path
      set best_length $length
    }
  }
  dict lappend tap_gates $best $iterm
}

# buffers down to every tap that has gates
set tree_nets [dict create "" $trunk_net]
set tree_buffers 0
set taps_used 0
foreach path $paths {
  set gates [dict get $tap_gates $path]
  if {$gates eq {}} {
    continue
  }
  incr taps_used
  for {set level 1} {$level <= $levels} {incr level} {
    set prefix [string range $path 0 [expr {$level - 1}]]
    if {[dict exists $tree_nets $prefix]} {
      continue
    }
    set above [dict get $tree_nets [string range $prefix 0 end-1]]
    if {$level > 1 && ($levels - $level) % 2 != 0} {
      dict set tree_nets $prefix $above
      continue
    }
    incr tree_buffers
    set buffer [odb::dbInst_create $block $tree_master "clock_tree_$prefix"]
    place_at $buffer [box_centre [dict get $region_box $prefix]]
    [$buffer findITerm A] connect $above
    set net [odb::dbNet_create $block "clock_tree_net_$prefix"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    dict set tree_nets $prefix $net
  }
  foreach iterm $gates {
    $iterm disconnect
    $iterm connect [dict get $tree_nets $path]
  }
}
puts [format "clock tree: %d levels, %d buffers, %d taps, %d gates moved to a neighbouring tap" \
  $levels $tree_buffers $taps_used [llength $spilled]]

# The tree is complete before the tree builder runs. It is given the main root gate's output,
# which drives only the first trunk buffer, so it skips that net and adds no buffer.
set ::env(CTS_ARGS) [list -clk_nets [[[$main_root findITerm GCLK] getNet] getName]]
