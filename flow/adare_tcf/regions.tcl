set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set derand_halo [expr {round(10.0 * $dbu)}]

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  return $area
}

proc fence {block name box members} {
  if {$members eq {}} {
    error "no cells for the fence $name"
  }
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst $member
  }
  lassign $box xl yl xh yh
  puts [format "fence %s: %d cells, %.1f%% of %.2f x %.2f um" $name [llength $members] \
    [expr {100.0 * [cell_area $members] / (double($xh - $xl) * ($yh - $yl))}] \
    [expr {($xh - $xl) / double([$block getDbUnitsPerMicron])}] [expr {($yh - $yl) / double([$block getDbUnitsPerMicron])}]]
}

# column of a cell by its name, empty where the name does not give one; the
# names keep the escaped brackets of the generate blocks
proc named_column {name} {
  if {[regexp {^(gen_suppress|u_packer/gen_group|u_top_regs/gen_column|u_frame_counter/gen_column|gen_column_reset)\\?\[([0-9])\\?\]\.} \
      $name -> unit column]} {
    return $column
  }
  return {}
}

# Synthesis names the packer's and the top registers' gates by number, so their
# column is found from what they drive: the set of columns, or central, that
# their combinational fanout reaches. Hook scripts run inside a procedure, so
# the table is global.
proc driven_columns {inst} {
  if {[info exists ::column_fanout($inst)]} {
    return $::column_fanout($inst)
  }
  set ::column_fanout($inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found central
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      set master [$other getMaster]
      set column [named_column [$other getName]]
      if {$column ne {}} {
        lappend found $column
      } elseif {[$master getType] ne "CORE" || [$master isSequential]} {
        lappend found central
      } else {
        lappend found {*}[driven_columns $other]
      }
    }
  }
  set ::column_fanout($inst) [lsort -unique $found]
  return $::column_fanout($inst)
}

set partition_master [[ord::get_db] findMaster tcf_partition]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition_master && [regexp {u_partition([0-3])$} [$inst getName] -> index]} {
    set partition($index) $inst
  }
}
if {[array size partition] != 4} {
  error "expected partitions u_partition0 to u_partition3, found [array names partition]"
}
set strip_bottom [[$partition(0) getBBox] yMax]
set derand_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set derand_bottom [expr {min($derand_bottom, [[$inst getBBox] yMin])}]
  }
}

# strip cells by place: a column above each partition, the packer's central part
# and the FIFO write side under the derandomizer, the bridge and the top
# registers' central part at the west end
foreach name {column0 column1 column2 column3 centre fifo west} {
  set members($name) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set column [named_column $name]
  if {$column eq {} && [regexp {^(u_packer|u_top_regs|u_frame_counter)/} $name] &&
      ![[$inst getMaster] isSequential]} {
    set reached [driven_columns $inst]
    if {[llength $reached] == 1 && $reached ne "central"} {
      set column $reached
    }
  }
  if {$column ne {}} {
    lappend members(column$column) $inst
  } elseif {[regexp {^(u_fifo_write|u_hold_sync|u_write_reset_sync)/} $name]} {
    lappend members(fifo) $inst
  } elseif {[regexp {^(u_packer|u_frame_counter)/} $name]} {
    lappend members(centre) $inst
  } elseif {[regexp {^(u_bridge|u_top_regs)/} $name]} {
    lappend members(west) $inst
  }
}

# fences
# The placer counts every placement blockage of the die into each fence's own area and
# then diverges, so the fences stand without blockages, and the derandomizer halos are
# drawn after global placement.

# the columns fill the strip under the derandomizer halo along each partition's north
# edge, so that zero suppression's filtered inputs stay short and each packer group
# and register column sits beside the channels that it serves
set band_top [expr {$strip_bottom + ($derand_bottom - $derand_halo - $strip_bottom) / $row_height * $row_height}]
set band_height [expr {$band_top - $strip_bottom}]

# the packer's central part and the FIFO write side in the strip's full height directly
# west of the derandomizer macros, wide enough for half use
set span_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set span_left [expr {min($span_left, [[$inst getBBox] xMin])}]
  }
}
# The FIFO write side stands beside the derandomizer's macros. The packer's shared part stands
# at the strip's middle, so that no group's round trip through it (from its column's plan to
# the pick logic and back to its own head registers, in one cycle) crosses more than half the
# strip: west of the derandomizer, top-31's group 0 ran about 2.6 mm each way.
set fifo_sites [expr {int(ceil([cell_area $members(fifo)] / 0.5 / ([$core yMax] - $strip_bottom) / $site_width))}]
set fifo_right [expr {$span_left - $derand_halo}]
set fifo_left [expr {$fifo_right - $fifo_sites * $site_width}]
fence $block fifo [list $fifo_left $strip_bottom $fifo_right [$core yMax]] $members(fifo)
set centre_sites [expr {int(ceil([cell_area $members(centre)] / 0.5 / ([$core yMax] - $strip_bottom) / $site_width))}]
set centre_left [expr {(([$core xMin] + [$core xMax]) / 2 - $centre_sites * $site_width / 2) / $site_width * $site_width}]
set centre_right [expr {$centre_left + $centre_sites * $site_width}]
fence $block centre [list $centre_left $strip_bottom $centre_right [$core yMax]] $members(centre)

# register bridge, APB slave and the top registers' central part at the west end of
# the strip above the columns, beside the APB pins, wide enough for half use
set west_sites [expr {int(ceil([cell_area $members(west)] / 0.5 / ([$core yMax] - $band_top) / $site_width))}]
set west_right [expr {[$core xMin] + $west_sites * $site_width}]
fence $block bridge [list [$core xMin] $band_top $west_right [$core yMax]] $members(west)
set core_xmin_west $west_right

# a column reaches to the middle of the channels beside its partition, or to the core's
# edge, and stops at the centre fence; it takes the strip's full height where neither the
# macros nor the bridge stand above it
set channel_middle [list [$core xMin]]
for {set index 1} {$index < 4} {incr index} {
  set west [expr {[[$partition([expr {$index - 1}]) getBBox] xMax]}]
  set east [expr {[[$partition($index) getBBox] xMin]}]
  lappend channel_middle [expr {($west + $east) / 2 / $site_width * $site_width}]
}
lappend channel_middle [$core xMax]

# The core root enable's registers join the column under the core_clk pin, beside the root
# gates that the clock tree places at the pin. Unfenced, they went to the bridge's side of the
# strip (x about 960 um) and drew the stream enable's last gate with them, so that the enable
# crossed the strip three times between the bridge, the centre and packer group 0 (-1.32 ns at
# u_packer/gen_group[0].u_head_gate after the tree, against -0.024 ns on Release 1.1's top).
set clock_x [lindex [[$block findBTerm core_clk] getFirstPinLocation] 1]
for {set index 0} {$index < 4} {incr index} {
  if {$clock_x >= [lindex $channel_middle $index] && $clock_x < [lindex $channel_middle [expr {$index + 1}]]} {
    set root_column $index
  }
}
foreach inst [$block getInsts] {
  if {[string match u_core_enable/* [$inst getName]]} {
    lappend members(column$root_column) $inst
  }
}

for {set index 0} {$index < 4} {incr index} {
  set left [lindex $channel_middle $index]
  set right [lindex $channel_middle [expr {$index + 1}]]
  foreach cut [list [list $centre_left $centre_right] [list $fifo_left $fifo_right]] {
    lassign $cut cut_left cut_right
    if {$left >= $cut_left && $left < $cut_right} { set left $cut_right }
    if {$right > $cut_left && $right <= $cut_right} { set right $cut_left }
    if {$cut_left > $left && $cut_left < $right} { set right $cut_left }
  }
  set top $band_top
  if {$right <= $span_left - $derand_halo && $left >= $core_xmin_west} { set top [$core yMax] }
  fence $block column$index [list $left $strip_bottom $right $top] $members(column$index)
}

