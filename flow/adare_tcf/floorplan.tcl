set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_centre [expr {[[$block getDieArea] xCenter] / double($dbu)}]

set partition_master [[ord::get_db] findMaster tcf_partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set derand_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set derand_width [expr {[$derand_master getWidth] / double($dbu)}]
set derand_height [expr {[$derand_master getHeight] / double($dbu)}]

# channels of whole sites within the 40 um limit, and five rows under the
# partitions for the ADC port buffers
set site_width 0.48
set row_height 3.78
set channel_width [expr {$site_width * floor(40.0 / $site_width)}]
set south_band [expr {5 * $row_height}]
set derand_gap 40.0
set derand_halo 10.0

# partitions in channel order along the south edge, each on the site grid so
# that its pins line up with the top's tracks
set row_width [expr {4 * $partition_width + 3 * $channel_width}]
set row_left [expr {$site_width * round(($core_left + $core_right - $row_width) / 2 / $site_width)}]
set row_bottom [expr {$core_bottom + $south_band}]
if {$row_left < $core_left || $row_bottom + $partition_height > $core_top - $derand_halo - $derand_height} {
  error "the partitions do not fit under the top strip"
}
for {set index 0} {$index < 4} {incr index} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $partition_master && [string match *u_partition$index [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one partition u_partition$index, found [llength $found]"
  }
  set partition($index) [lindex $found 0]
  set x [expr {$row_left + $index * ($partition_width + $channel_width)}]
  $partition($index) setOrient R0
  $partition($index) setLocation [expr {round($x * $dbu)}] [expr {round($row_bottom * $dbu)}]
  $partition($index) setPlacementStatus FIRM
}

# The channels and side margins carry routing only. Their rows are removed, so that
# placement cannot spill top logic down them; the ADC port buffers keep the rows under
# the partitions, and repeaters stand there or in the strip. The placement improver's own
# site check assumes rows without gaps, so it counts every strip cell (DPL-0314) and warns
# DPL-0201; check_placement finds no violation.
set partition_bottom [expr {round($row_bottom * $dbu)}]
set partition_top [expr {round(($row_bottom + $partition_height) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $partition_bottom && [$box yMax] <= $partition_top} {
    odb::dbRow_destroy $row
  }
}

# derandomizer macros side by side at the strip's east end against the north
# edge of the core, pins facing south, entries 0 to 255 on the west
# With the macros in the strip's centre, 630 to 690 nets crossed under them against
# about 850 tracks, and global route overflowed by 19,310.
set derand_insts {}
foreach pattern {*derand_lo* *derand_hi*} {
  set found {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $derand_master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one derandomizer macro $pattern, found [llength $found]"
  }
  lappend derand_insts [lindex $found 0]
}
set derand_bottom [expr {$core_top - $derand_height}]
set derand_left [expr {$site_width * floor(($core_right - $derand_gap - 2 * $derand_width) / $site_width)}]
foreach inst $derand_insts {
  $inst setOrient R0
  $inst setLocation [expr {round($derand_left * $dbu)}] [expr {round($derand_bottom * $dbu)}]
  $inst setPlacementStatus FIRM
  set derand_left [expr {$derand_left + $derand_width + $derand_gap}]
}

source [file join [file dirname [info script]] pins.tcl]
