source [file join [file dirname [info script]] plan.tcl]

# register columns
# Each group's address, enable, write data and mask registers and their tie
# cells are fenced into a column along the pin faces of its two macros; the
# clock pin is left to the clock tree. A_DOUT drives 64 fF at most, and in
# the fence the placer moved the capture registers about 350 um along the
# column towards the lanes, so each is fixed level with its pin instead.
# Segmented fences stopped the placer's timing repair (RSZ-2008 on the reset
# net) and a fenced band for the ADC capture registers made it diverge
# (GPL-0307).
set fence_width [expr {63 * $site_width}]
foreach group {0 1} upper {a0 a1} lower {b0 b1} {
  set upper_macro [snapshot_macro $snapshot_master $upper]
  set lower_macro [snapshot_macro $snapshot_master $lower]
  set members {}
  set captures {}
  foreach inst [list $upper_macro $lower_macro] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$iterm isClocked]} {
        continue
      }
      foreach other [$net getITerms] {
        set member [$other getInst]
        if {[[$member getMaster] getType] eq "BLOCK"} {
          continue
        }
        if {[$iterm isInputSignal] && [$other isOutputSignal]} {
          lappend members $member
        } elseif {[$iterm isOutputSignal] && [$other isInputSignal] && [[$member getMaster] isSequential]} {
          lappend captures [list $member [lindex [$iterm getAvgXY] 2]]
        }
      }
    }
  }
  # in name order: the text of an instance handle holds its address, so sorting the handles
  # ordered the fence's members anew in every run, and the placement with them (partition-44
  # and a second build of the same netlist differed from this step on)
  set by_name [dict create]
  foreach member $members {
    dict set by_name [$member getName] $member
  }
  set members [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]

  if {$group == 0} {
    set left $inner_left
  } else {
    set left [expr {$inner_right - $fence_width}]
  }
  set region [odb::dbRegion_create $block register_column_$group]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [[$lower_macro getBBox] yMin] \
    [expr {round(($left + $fence_width) * $dbu)}] [[$upper_macro getBBox] yMax]
  $region setRegionType EXCLUSIVE
  set fence [odb::dbGroup_create $region register_column_$group]
  set area 0.0
  foreach member $members {
    $fence addInst $member
    set master [$member getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  # capture registers on the row of their pin, against the halo
  foreach capture $captures {
    lassign $capture member pin_y
    set width [[$member getMaster] getWidth]
    if {$group == 0} {
      set x [expr {round($inner_left * $dbu)}]
    } else {
      set x [expr {round($inner_right * $dbu) - $width}]
    }
    set y [expr {[$core yMin] + round($row_height * $dbu) * (($pin_y - [$core yMin]) / round($row_height * $dbu))}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
        $member setOrient [$row getOrient]
      }
    }
    $member setLocation $x $y
    $member setPlacementStatus FIRM
  }
  puts [format "register column %d: %d instances, %.0f um2 of cells in %.2f um by %.2f um, %d capture registers fixed" \
    $group [llength $members] $area $fence_width \
    [expr {([[$upper_macro getBBox] yMax] - [[$lower_macro getBBox] yMin]) / double($dbu)}] [llength $captures]]
}

# always-on set at the clock pin
# The root gates, the always-on branch's gates and its registers are fenced into a box below
# the clock pin at the north centre, so that the branch stays short and the main root gate's
# enable is launched beside the gate that captures it. The box holds them at about half
# density, twice as wide as tall.
proc is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc output_loads {inst} {
  set net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set clock_net [[$block findBTerm core_clk] getNet]
set root_gates {}
set always_on_members {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![is_gate $inst]} {
    continue
  }
  lappend root_gates $inst
  set enable_driver [[[$inst findITerm GATE] getNet] getFirstOutput]
  if {$enable_driver eq "NULL" || ![string match *tiehi* [[[$enable_driver getInst] getMaster] getName]]} {
    continue
  }
  foreach load [output_loads $inst] {
    lappend always_on_members $load
    if {[is_gate $load]} {
      set always_on_members [concat $always_on_members [output_loads $load]]
    }
  }
}
if {[llength $root_gates] != 2 || $always_on_members eq {}} {
  error "expected a main and an always-on root gate on core_clk, found [llength $root_gates] root gates"
}
set members [concat $root_gates $always_on_members]

# logic that forms the always-on registers' inputs
# The cells inside a register's own module that form its data input are placed with it.
# Left outside the box, the main enable's last nand3_1 was placed among its other inputs
# at the centre and drove a 900 um wire to the register at 2.2 ns of slew. The kit has no
# stronger nand3, and repair_timing buffers no net with a single load, so this path stayed
# at -0.78 ns at global route.
proc module_prefix {inst} {
  set name [$inst getName]
  return [string range $name 0 [string last / $name]]
}

set placed_with [dict create]
foreach member $members {
  dict set placed_with [$member getName] 1
}
set pending {}
foreach member $members {
  if {![[$member getMaster] isSequential]} {
    continue
  }
  foreach iterm [$member getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] [module_prefix $member]]
    }
  }
}
set input_cells 0
while {$pending ne {}} {
  lassign [lindex $pending end] net module
  set pending [lrange $pending 0 end-1]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dict exists $placed_with [$inst getName]] || [$master isSequential] ||
      [$master getType] ne "CORE" || [module_prefix $inst] ne $module} {
    continue
  }
  dict set placed_with [$inst getName] 1
  lappend members $inst
  incr input_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] $module]
    }
  }
}

set area 0.0
foreach member $members {
  set master [$member getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set box_rows [expr {max(4, int(ceil(sqrt($area / 0.5 / 2.0) / $row_height)))}]
set box_sites [expr {2 * int(ceil($area / 0.5 / ($box_rows * $row_height) / $site_width / 2.0))}]
set box_left [expr {$core_left + $site_width * round(($die_centre - $core_left) / $site_width - $box_sites / 2)}]
set box_bottom [expr {$core_bottom + $row_height * (round(($core_top - $core_bottom) / $row_height) - $box_rows)}]
set region [odb::dbRegion_create $block always_on]
odb::dbBox_create $region [expr {round($box_left * $dbu)}] [expr {round($box_bottom * $dbu)}] \
  [expr {round(($box_left + $box_sites * $site_width) * $dbu)}] [$core yMax]
$region setRegionType EXCLUSIVE
set fence [odb::dbGroup_create $region always_on]
foreach member $members {
  $fence addInst $member
}
puts [format "always-on set: %d instances (%d forming inputs), %.0f um2 of cells in %.2f um by %.2f um at the clock pin" \
  [llength $members] $input_cells $area [expr {$box_sites * $site_width}] [expr {$box_rows * $row_height}]]
