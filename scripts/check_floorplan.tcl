read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {item passed detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# area of the union of rectangles {xl yl xh yh}, by columns between edges
proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -real -unique $edges]
  set area 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect xl yl xh yh
      if {$xl <= $left && $xh >= $right} {
        lappend spans [list $yl $yh]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span yl yh
      if {$yh > $top} {
        set covered [expr {$covered + $yh - max($yl, $top)}]
        set top $yh
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

proc pin_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

# side of the placed macro that holds its pins, for masters with every
# signal pin on the bottom edge, as the kit's SRAMs have
proc pin_face {inst} {
  return [dict get {R0 south MY south R180 north MX north R90 east MYR90 east R270 west MXR90 west} [$inst getOrient]]
}

proc bterms_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

# bus bits in index order
proc bus_bits {base} {
  set bits {}
  foreach bterm [bterms_matching "$base\\\[*\\\]"] {
    regexp {\[([0-9]+)\]$} [$bterm getName] match index
    lappend bits [list $index $bterm]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc check_edges {patterns side} {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [bterms_matching $pattern] {
      incr count
      if {[pin_side $bterm] ne $side} {
        lappend wrong [$bterm getName]
      }
    }
  }
  verdict "pins $patterns" [expr {$count > 0 && $wrong eq {}}] \
    "$count pins, [llength $wrong] off the $side edge [lrange $wrong 0 4]"
}

proc check_centre {names side} {
  set centre [um [[$::block getDieArea] xCenter]]
  foreach name $names {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      verdict "pin $name" 0 "missing"
      continue
    }
    set offset [expr {[um [[$bterm getBBox] xCenter]] - $centre}]
    verdict "pin $name" [expr {[pin_side $bterm] eq $side && abs($offset) <= 10.0}] \
      "[pin_side $bterm] edge, [format %.1f $offset] um from the centre"
  }
}

proc check_order {bterms item} {
  set previous -1
  set ordered [expr {[llength $bterms] > 0}]
  foreach bterm $bterms {
    set x [[$bterm getBBox] xCenter]
    if {$x <= $previous} {
      set ordered 0
    }
    set previous $x
  }
  verdict $item $ordered "[llength $bterms] pins, west to east in index order"
}

proc check_layers {top_signal_layer supply_layers} {
  set top_level [[$::tech findLayer $top_signal_layer] getRoutingLevel]
  set max_level [$::block getMaxRoutingLayer]
  set die [$::block getDieArea]
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  set open {}
  for {set level [expr {$top_level + 1}]} {$level <= $max_level} {incr level} {
    set layer [$::tech findRoutingLayer $level]
    set covered {}
    foreach obstruction [$::block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer} {
        lappend covered [list [um [expr {max([$box xMin], [$die xMin])}]] [um [expr {max([$box yMin], [$die yMin])}]] \
          [um [expr {min([$box xMax], [$die xMax])}]] [um [expr {min([$box yMax], [$die yMax])}]]]
      }
    }
    if {[union_area $covered] < $die_area - 0.01} {
      lappend open [$layer getName]
    }
  }
  verdict "routing layers" [expr {$max_level >= $top_level && $open eq {}}] \
    "router range up to level $max_level, plan $top_signal_layer (level $top_level), open above it: [expr {$open eq {} ? "none" : $open}]"
  set wrong {}
  foreach bterm [$::block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$supply} {
          set legal [expr {[$layer getName] in $supply_layers}]
        } else {
          set legal [expr {[$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= $top_level}]
        }
        if {!$legal} {
          lappend wrong "[$bterm getName]:[$layer getName]"
        }
      }
    }
  }
  verdict "pin layers" [expr {$wrong eq {}}] \
    "signals on Metal2 to $top_signal_layer, supplies on $supply_layers, [llength $wrong] off [lrange $wrong 0 4]"
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "design [$block getName], die [format %.2f $die_width] x [format %.2f $die_height] um"

switch [$block getName] {
  tcf_partition {
    set snapshot_master RM_IHPSG13_1P_256x64_c2_bm_bist
    set halo 10.0
    set site_width 0.48
    set row_height 3.78
    set macros {}
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] bxl byl bxh byh
      foreach rect $rows {
        lassign $rect xl yl xh yh
        if {$bxl < $xh && $bxh > $xl && $byl < $yh && $byh > $yl} {
          lappend blocked [list [expr {max($xl, $bxl)}] [expr {max($yl, $byl)}] [expr {min($xh, $bxh)}] [expr {min($yh, $byh)}]]
        }
      }
    }

    # utilization: standard cells over the placement rows, which the
    # macros and their halos leave free, less any hard blockage over them
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
      } elseif {![$master isFiller] && ![string match *decap* [$master getName]] &&
                [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set free_area [expr {[union_area $rows] - [union_area $blocked]}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    verdict utilization [expr {abs($utilization - 52.0) <= 3.0}] \
      "[format %.1f $utilization]% ([format %.0f $cell_area] um2 of cells over [format %.0f $free_area] um2), target 52 +- 3"

    # snapshot macros: group 0 on the west core edge and group 1 on the
    # east, A above B, pins facing the core
    set core_xl [um [$core xMin]]
    set core_xh [um [$core xMax]]
    set centre [expr {($core_xl + $core_xh) / 2}]
    foreach role {a0 b0 a1 b1} edge {west west east east} {
      set face [expr {$edge eq "west" ? "east" : "west"}]
      set found {}
      foreach inst $macros {
        if {[[$inst getMaster] getName] eq $snapshot_master && [string match *snapshot_$role* [$inst getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        verdict "macro $role" 0 "[llength $found] instances of $snapshot_master match *snapshot_$role*"
        continue
      }
      set inst [lindex $found 0]
      set macro($role) $inst
      set box [$inst getBBox]
      set toward [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] < $centre ? "east" : "west"}]
      if {$edge eq "west"} {
        set gap [expr {[um [$box xMin]] - $core_xl}]
      } else {
        set gap [expr {$core_xh - [um [$box xMax]]}]
      }
      verdict "macro $role" [expr {[pin_face $inst] eq $face && $toward eq $face && $gap >= 0.0 && $gap <= $site_width}] \
        "[$inst getOrient], pins face [pin_face $inst] (plan $face, the core lies $toward), [format %.2f $gap] um from the $edge core edge"
    }
    foreach group {0 1} upper {a0 a1} lower {b0 b1} {
      if {[info exists macro($upper)] && [info exists macro($lower)]} {
        set gap [um [expr {[[$macro($upper) getBBox] yMin] - [[$macro($lower) getBBox] yMax]}]]
        verdict "macro stack $group" [expr {$gap >= 0.0 && $gap <= 2 * $halo}] \
          "[string toupper $upper] above [string toupper $lower], [format %.2f $gap] um apart"
      }
    }

    # halos: no row within the halo of a macro, and rows again within one
    # site or one row beyond it wherever there is room for them
    foreach inst $macros {
      set box [$inst getBBox]
      lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] xl yl xh yh
      set overlapped 0
      foreach side {west east south north} {
        set depth($side) 1e30
        set room($side) [dict get [list west [expr {$xl - $core_xl}] east [expr {$core_xh - $xh}] \
          south [expr {$yl - [um [$core yMin]]}] north [expr {[um [$core yMax]] - $yh}]] $side]
      }
      foreach other $macros {
        if {$other eq $inst} {
          continue
        }
        set other_box [$other getBBox]
        lassign [list [um [$other_box xMin]] [um [$other_box yMin]] [um [$other_box xMax]] [um [$other_box yMax]]] oxl oyl oxh oyh
        if {$oyl < $yh && $oyh > $yl && $oxl >= $xh} {
          set room(east) [expr {min($room(east), $oxl - $xh)}]
        }
        if {$oyl < $yh && $oyh > $yl && $oxh <= $xl} {
          set room(west) [expr {min($room(west), $xl - $oxh)}]
        }
        if {$oxl < $xh && $oxh > $xl && $oyl >= $yh} {
          set room(north) [expr {min($room(north), $oyl - $yh)}]
        }
        if {$oxl < $xh && $oxh > $xl && $oyh <= $yl} {
          set room(south) [expr {min($room(south), $yl - $oyh)}]
        }
      }
      foreach rect $rows {
        lassign $rect rxl ryl rxh ryh
        if {$ryl < $yh && $ryh > $yl} {
          if {$rxl >= $xh} {
            set depth(east) [expr {min($depth(east), $rxl - $xh)}]
          } elseif {$rxh <= $xl} {
            set depth(west) [expr {min($depth(west), $xl - $rxh)}]
          } else {
            incr overlapped
          }
        }
        if {$rxl < $xh && $rxh > $xl} {
          if {$ryl >= $yh} {
            set depth(north) [expr {min($depth(north), $ryl - $yh)}]
          } elseif {$ryh <= $yl} {
            set depth(south) [expr {min($depth(south), $yl - $ryh)}]
          }
        }
      }
      set passed [expr {$overlapped == 0}]
      set words {}
      foreach side {west east south north} step [list $site_width $site_width $row_height $row_height] {
        if {$room($side) <= 2 * $halo + $step} {
          lappend words "$side closed"
          if {$depth($side) < $room($side) - 0.01} {
            set passed 0
          }
          continue
        }
        lappend words [format "%s %.2f um" $side $depth($side)]
        if {$depth($side) < $halo - 0.01 || $depth($side) > $halo + $step + 0.01} {
          set passed 0
        }
      }
      verdict "halo [$inst getName]" $passed \
        "nearest rows [join $words {, }] (plan 10 to 10.48 um at the sides, 10 to 13.78 um at the ends), $overlapped rows under the macro"
    }

    # pins
    check_edges {adc_data* adc_valid} south
    check_edges {filt_* cfg_* scan_*} north
    check_order [bus_bits adc_data] "adc channel order"
    check_centre {core_clk core_rst_n} north
    check_layers Metal5 TopMetal1
  }

  adare_tcf {
    set aspect [expr {$die_width / $die_height}]
    verdict "aspect ratio" [expr {abs($aspect - 2.5) <= 0.1}] "[format %.3f $aspect]:1, plan 2.5:1 within 0.1"

    # partitions in a row along the south edge, in channel order
    set partitions {}
    set derandomizers {}
    foreach inst [$block getInsts] {
      switch [[$inst getMaster] getName] {
        tcf_partition {lappend partitions $inst}
        RM_IHPSG13_2P_256x32_c2_bm_bist {lappend derandomizers $inst}
      }
    }
    set by_x [lmap pair [lsort -integer -index 0 [lmap inst $partitions {list [[$inst getBBox] xMin] $inst}]] {lindex $pair 1}]
    set in_order [expr {[llength $by_x] == 4}]
    set names {}
    set channels {}
    set previous {}
    foreach inst $by_x {
      if {![string match *u_partition[llength $names] [$inst getName]]} {
        set in_order 0
      }
      lappend names [$inst getName]
      if {$previous ne {}} {
        set channel [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        lappend channels [format %.2f $channel]
        if {$channel < 0.0 || $channel > 40.0} {
          set in_order 0
        }
      }
      set previous $inst
    }
    verdict "partition row" $in_order "$names west to east, channels $channels um, at most 40"
    if {[llength $by_x] != 4} {
      puts "floorplan check: [llength $by_x] partitions, the top checks below need four"
      exit 1
    }
    set lowest [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
    set highest [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
    verdict "partitions on the south edge" [expr {$lowest == $highest && [um [expr {$lowest - [$core yMin]}]] <= 60.0}] \
      "bottoms [format %.1f [um $lowest]] to [format %.1f [um $highest]] um, core from [format %.1f [um [$core yMin]]]"

    # strip above the partitions, as tall as its east-west wiring needs and no taller
    set strip_bottom [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
    set strip_height [um [expr {[$core yMax] - $strip_bottom}]]
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $strip_bottom} {
        lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    set blocked {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set box [$blockage getBBox]
      lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] bxl byl bxh byh
      foreach rect $rows {
        lassign $rect xl yl xh yh
        if {$bxl < $xh && $bxh > $xl && $byl < $yh && $byh > $yl} {
          lappend blocked [list [expr {max($xl, $bxl)}] [expr {max($yl, $byl)}] [expr {min($xh, $bxh)}] [expr {min($yh, $byh)}]]
        }
      }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE" && ![$master isFiller] && [lindex [$inst getLocation] 1] >= $strip_bottom} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set free_area [expr {[union_area $rows] - [union_area $blocked]}]

    # below the strip, the south rows, margins and channels take port buffers
    # and repeaters only
    set below {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set box [$inst getBBox]
      if {[$master getType] eq "CORE" && ![$master isFiller] && ([$box yMin] + [$box yMax]) / 2 < $strip_bottom &&
          ![regexp {^sg13g2_(buf|inv|antenna)} [$master getName]]} {
        lappend below [$inst getName]
      }
    }
    verdict "logic below the strip" [expr {$below eq {}}] "[llength $below] cells other than buffers [lrange $below 0 2]"
    verdict "strip" [expr {$strip_height >= 315.0 && $strip_height <= 325.0 && $free_area > 0.0}] \
      [format "%.2f um above the partitions (plan 315 to 325), %.1f%% used (%.0f um2 of cells over %.0f um2)" \
        $strip_height [expr {$free_area > 0.0 ? 100.0 * $cell_area / $free_area : 0.0}] $cell_area $free_area]

    # derandomizer macros side by side at the east end of the north edge, pins facing south
    set faces [lmap inst $derandomizers {pin_face $inst}]
    set left [tcl::mathfunc::min {*}[lmap inst $derandomizers {[$inst getBBox] xMin}]]
    set right [tcl::mathfunc::max {*}[lmap inst $derandomizers {[$inst getBBox] xMax}]]
    set top [tcl::mathfunc::max {*}[lmap inst $derandomizers {[$inst getBBox] yMax}]]
    set east_gap [um [expr {[$core xMax] - $right}]]
    set north_gap [um [expr {[$core yMax] - $top}]]
    verdict "derandomizer macros" \
      [expr {[llength $derandomizers] == 2 && [lsort -unique $faces] eq "south" && $east_gap <= 20.0 && $north_gap <= 20.0}] \
      [format "%d macros, pins face %s, %.1f um from the core's east edge and %.1f um from its north edge" \
        [llength $derandomizers] $faces $east_gap $north_gap]

    # zero suppression, packer group and register column above their own partition,
    # bridge and APB slave at the west end of the strip, judged by cell centres, since
    # global placement leaves cells overlapping a fence edge; the cell names keep the
    # generate blocks' escapes
    # Repair names its repeaters after the driving unit, and those on the register bus run
    # the length of the strip, so buffers are left out of the count.
    # A column may reach into the channels beside its partition.
    set units {}
    for {set index 0} {$index < 4} {incr index} {
      set box [[lindex $by_x $index] getBBox]
      set xl [expr {$index == 0 ? [$core xMin] : [[[lindex $by_x [expr {$index - 1}]] getBBox] xMax]}]
      set xh [expr {$index == 3 ? [$core xMax] : [[[lindex $by_x [expr {$index + 1}]] getBBox] xMin]}]
      foreach unit {gen_suppress u_packer/gen_group u_top_regs/gen_column} {
        lappend units [format {%s\[%d\].} $unit $index] $xl $xh "above u_partition$index"
      }
    }
    lappend units u_bridge/ [$core xMin] [[[lindex $by_x 0] getBBox] xMax] "at the west end, above u_partition0"
    foreach {prefix xl xh where} $units {
      set count 0
      set outside 0
      foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] getType] ne "CORE" ||
            [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        incr count
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $xl || $x > $xh || ([$box yMin] + [$box yMax]) / 2 < $strip_bottom} {
          incr outside
        }
      }
      verdict "unit $prefix" [expr {$count > 0 && $outside == 0}] "$count cells, $outside outside the strip $where"
    }

    # the FIFO write side in the strip within 300 um west of the derandomizer macros, and the
    # packer's central registers in the strip within 300 um of the core's middle
    set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set fifo_count 0
    set fifo_outside {}
    set centre_count 0
    set centre_outside {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [string match sg13g2_buf_* [$master getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string first u_fifo_write/ $name] == 0} {
        incr fifo_count
        if {$x > $left || [um [expr {$left - $x}]] > 300.0 || $y < $strip_bottom} {
          lappend fifo_outside $name
        }
      } elseif {[string first u_packer/ $name] == 0 && [string first u_packer/gen_group $name] != 0 &&
                [$master isSequential]} {
        incr centre_count
        if {abs([um [expr {$x - $core_middle}]]) > 300.0 || $y < $strip_bottom} {
          lappend centre_outside $name
        }
      }
    }
    verdict "FIFO write side" [expr {$fifo_count > 0 && $fifo_outside eq {}}] \
      "$fifo_count cells, [llength $fifo_outside] away from the strip within 300 um west of the derandomizer [lrange $fifo_outside 0 2]"
    verdict "packer centre" [expr {$centre_count > 0 && $centre_outside eq {}}] \
      "$centre_count registers, [llength $centre_outside] away from the strip within 300 um of the core's middle [lrange $centre_outside 0 2]"

    # pins
    check_edges {adc_data* adc_valid*} south
    check_edges {link_*} north
    check_edges {apb_* scan_*} west
    check_centre {core_clk core_rst_n} north
    check_order [bus_bits adc_data] "adc channel order"

    # each ADC pin straight under the partition pin that it feeds
    set misplaced {}
    set count 0
    foreach bterm [concat [bus_bits adc_data] [bus_bits adc_valid]] {
      regexp {^(adc_data|adc_valid)\[([0-9]+)\]$} [$bterm getName] -> bus index
      if {$bus eq "adc_data"} {
        set target [[lindex $by_x [expr {$index / 80}]] findITerm "adc_data\[[expr {$index % 80}]\]"]
      } else {
        set target [[lindex $by_x $index] findITerm adc_valid]
      }
      incr count
      if {$target eq "NULL" || abs([um [expr {[[$bterm getBBox] xCenter] - [[$target getBBox] xCenter]}]]) > 0.5} {
        lappend misplaced [$bterm getName]
      }
    }
    verdict "adc under partition pins" [expr {$count == 324 && $misplaced eq {}}] \
      "$count pins, [llength $misplaced] more than 0.5 um off their partition pin [lrange $misplaced 0 4]"

    # APB and scan pins beside the strip, stream pins beside the derandomizer
    set low {}
    set count 0
    foreach bterm [concat [bterms_matching apb_*] [bterms_matching scan_*]] {
      incr count
      if {[[$bterm getBBox] yMin] < $strip_bottom} {
        lappend low [$bterm getName]
      }
    }
    verdict "west pins beside the strip" [expr {$count > 0 && $low eq {}}] \
      "$count pins, [llength $low] below the strip [lrange $low 0 4]"
    set far {}
    set count 0
    foreach bterm [bterms_matching link_*] {
      incr count
      set x [[$bterm getBBox] xCenter]
      if {[um [expr {max($left - $x, $x - $right, 0)}]] > 100.0} {
        lappend far [$bterm getName]
      }
    }
    verdict "stream pins beside the derandomizer" [expr {$count > 0 && $far eq {}}] \
      "$count pins, [llength $far] more than 100 um from the macros [lrange $far 0 4]"

    check_layers TopMetal1 TopMetal2
  }

  default {
    verdict design 0 "no floorplan targets for [$block getName]"
  }
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
