set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 1000

# chains of each clock domain, as in "core_clk:32-36 apb_clk:37"
if {![info exists ::env(SCAN_CHAINS)] || [string trim $::env(SCAN_CHAINS)] eq ""} {
  error "scan_stitch: SCAN_CHAINS is not set"
}
set chains_of [dict create]
set owner [dict create]
foreach entry $::env(SCAN_CHAINS) {
  if {![regexp {^([^:]+):([0-9]+)(?:-([0-9]+))?$} $entry -> domain first last]} {
    error "scan_stitch: cannot read '$entry' in SCAN_CHAINS"
  }
  if {$last eq ""} {
    set last $first
  }
  for {set k $first} {$k <= $last} {incr k} {
    if {[dict exists $owner $k]} {
      error "scan_stitch: chain $k is given to [dict get $owner $k] and $domain"
    }
    dict set owner $k $domain
    dict lappend chains_of $domain $k
  }
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {$flops eq {}} {
  error "scan_stitch: no scan flops, scan_replace.tcl has not run"
}

# The flow skips its placement without pins when every pin is placed, so the
# chains are then ordered on a placement of their own.
set unplaced 0
foreach inst $flops {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "scan_stitch: $unplaced scan flops are not placed, placing without pins"
  set density [expr {[info procs place_density_with_lb_addon] ne "" ? [place_density_with_lb_addon] : $::env(PLACE_DENSITY)}]
  set padding [expr {[info exists ::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) : 0}]
  global_placement -skip_io -density $density -pad_left $padding -pad_right $padding
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the one signal input of a buffer or inverter, or NULL for other cells
proc scan_single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    return NULL
  }
  return [lindex $inputs 0]
}

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A clock domain is the clock port behind buffers, inverters and clock gates.
# An inverted clock is a domain of its own (~name), since its flops shift on
# the other edge.
proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~" : ""}][$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set next [$inst findITerm CLK]
    } else {
      set next [scan_single_input $inst]
      if {$next eq "NULL"} {
        return ""
      }
      if {[string match *inv* [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set members [dict create]
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  if {![info exists root($clock_net)]} {
    set root($clock_net) [scan_clock_root $clock_net]
  }
  if {$root($clock_net) eq ""} {
    error "scan_stitch: the clock of [$inst getName] ([$clock_net getName]) reaches no clock port"
  }
  set box [$inst getBBox]
  dict lappend members $root($clock_net) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {domain indices} $chains_of {
  if {![dict exists $members $domain]} {
    error "scan_stitch: SCAN_CHAINS names $domain, which clocks no scan flop"
  }
}
dict for {domain entries} $members {
  if {![dict exists $chains_of $domain]} {
    error "scan_stitch: [llength $entries] scan flops on clock $domain, which SCAN_CHAINS gives no chain"
  }
}
dict for {k domain} $owner {
  if {[$block findBTerm "scan_in\[$k\]"] eq "NULL" || [$block findBTerm "scan_out\[$k\]"] eq "NULL"} {
    error "scan_stitch: chain $k has no scan_in\[$k\] or scan_out\[$k\] port"
  }
}

# a flop that may not end a chain: a synchronizer's first stage, or one whose
# output is a functional port
proc scan_unfit_last {inst} {
  set name [$inst getName]
  set leaf [string range $name [expr {[string last / $name] + 1}] end]
  if {[regexp {^stage1(\\?\[[0-9]+\\?\])?\$} $leaf]} {
    return 1
  }
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_port_center {port} {
  set box [$port getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chains that an earlier hook stitched are taken apart and ordered again on the
# present placement. The net after scan_in and its port buffer becomes the new
# head, the pin that leads to scan_out moves to the new last flop, and repair
# buffers that fed only scan inputs are removed.
set head [dict create]
set tail [dict create]
set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched > 0} {
  dict for {k domain} $owner {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
      set next NULL
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          dict set head $k $net
        } elseif {[$iterm isInputSignal] && [scan_single_input [$iterm getInst]] ne "NULL"} {
          set next [[scan_output [$iterm getInst]] getNet]
        }
      }
      if {[dict exists $head $k]} {
        break
      }
      set net $next
    }
    if {![dict exists $head $k]} {
      error "scan_stitch: scan_in\[$k\] reaches no scan flop, so the chains cannot be ordered again"
    }

    set connector [list port [$block findBTerm "scan_out\[$k\]"]]
    set net [[lindex $connector 1] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver [expr {$net eq "NULL" ? "NULL" : [scan_driver $net]}]
      if {$driver eq "NULL"} {
        error "scan_stitch: scan_out\[$k\] has no driver, so the chains cannot be ordered again"
      }
      if {[[$driver getMTerm] getName] eq "Q"} {
        break
      }

      # A buffer that also feeds logic is no part of the chain's tail: the connector
      # stays below it, or the move to the new last flop would rewire that logic.
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 1} {
        break
      }
      set input [scan_single_input [$driver getInst]]
      if {$input eq "NULL"} {
        error "scan_stitch: scan_out\[$k\] is driven by [[$driver getInst] getName], which is no buffer"
      }
      set connector [list pin $input]
      set net [$input getNet]
    }
    dict set tail $k $connector
  }

  set buffers {}
  foreach inst $flops {
    set data [$inst findITerm SCD]
    set net [$data getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [scan_driver $net]
    if {$net ni [dict values $head] && $driver ne "NULL" && [[$driver getMTerm] getName] ne "Q"} {
      if {[scan_single_input [$driver getInst]] eq "NULL"} {
        error "scan_stitch: the scan input of [$inst getName] comes from [[$driver getInst] getName], which is no buffer"
      }
      lappend buffers [[$driver getInst] getName]
    }
    $data disconnect
  }

  # unloaded buffers
  set removed 0
  set buffers [lsort -unique $buffers]
  while {$buffers ne {}} {
    set inst [$block findInst [lindex $buffers 0]]
    set buffers [lrange $buffers 1 end]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[scan_output $inst] getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set upstream [[scan_single_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      set driver [scan_driver $upstream]
      if {$driver ne "NULL" && [scan_single_input [$driver getInst]] ne "NULL"} {
        lappend buffers [[$driver getInst] getName]
      }
    }
  }
  puts "scan_stitch: $stitched scan flops taken off their chains, $removed buffers removed"
}

# order: strips of equal count from west to east, and in each strip a
# serpentine over bands whose height suits the strip's flop density
set total 0
dict for {domain entries} $members {
  set indices [lsort -integer [dict get $chains_of $domain]]
  set count [llength $entries]
  set chain_count [llength $indices]
  if {$count > $chain_count * $chain_limit} {
    error "scan_stitch: $count flops on $domain need more than $chain_count chains of $chain_limit"
  }
  if {$count < $chain_count} {
    error "scan_stitch: $count flops on $domain cannot fill $chain_count chains"
  }
  set entries [lsort -integer -index 1 $entries]
  set start 0
  for {set i 0} {$i < $chain_count} {incr i} {
    set k [lindex $indices $i]
    set length [expr {$count / $chain_count + ($i < $count % $chain_count ? 1 : 0)}]
    set strip [lrange $entries $start [expr {$start + $length - 1}]]
    incr start $length

    set xs [lmap entry $strip {lindex $entry 1}]
    set ys [lmap entry $strip {lindex $entry 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $dbu)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
    set band [expr {max(sqrt(3.0 * $width * $height / $length), 4.0 * $dbu)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set keyed {}
    foreach entry $strip {
      lassign $entry inst x y
      set row [expr {int(($y - $bottom) / $band)}]
      lappend keyed [list $inst $x $y $row [expr {$row % 2 ? -$x : $x}]]
    }
    set chain [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]

    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]

    # direction: the end nearer to scan_in starts the chain
    if {[llength [$in_port getBPins]] > 0 && [llength [$out_port getBPins]] > 0} {
      set in_point [scan_port_center $in_port]
      set out_point [scan_port_center $out_port]
      set first_point [lrange [lindex $chain 0] 1 2]
      set last_point [lrange [lindex $chain end] 1 2]
      if {[scan_distance $in_point $last_point] + [scan_distance $first_point $out_point] <
          [scan_distance $in_point $first_point] + [scan_distance $last_point $out_point]} {
        set chain [lreverse $chain]
      }
    }

    # an unfit last flop trades places with the nearest fit one before it
    set position [expr {[llength $chain] - 1}]
    while {$position >= 0 && [scan_unfit_last [lindex $chain $position 0]]} {
      incr position -1
    }
    if {$position < 0} {
      error "scan_stitch: chain $k has no flop that may end it"
    }
    if {$position < [llength $chain] - 1} {
      set fit [lindex $chain $position]
      set chain [lreplace $chain $position $position [lindex $chain end]]
      set chain [lreplace $chain end end $fit]
    }

    # stitch
    if {[dict exists $head $k]} {
      set previous [dict get $head $k]
    } else {
      set previous [$in_port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $in_port connect $previous
      }
      if {[llength [$previous getITerms]] > 0} {
        error "scan_stitch: scan_in\[$k\] drives logic already"
      }
    }
    set wire 0
    set point {}
    foreach entry $chain {
      set inst [lindex $entry 0]
      set data [$inst findITerm SCD]
      if {[$data getNet] ne "NULL"} {
        error "scan_stitch: [$inst getName] is stitched already"
      }
      $data connect $previous
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${k}_[$inst getId]"]
        $output connect $previous
      }
      if {$point ne {}} {
        set wire [expr {$wire + [scan_distance $point [lrange $entry 1 2]]}]
      }
      set point [lrange $entry 1 2]
    }

    # scan_out, or the pin that leads to it, moves to the last flop, and a
    # tie left without loads goes
    if {[dict exists $tail $k]} {
      lassign [dict get $tail $k] kind connector
      if {$kind eq "pin"} {
        $connector disconnect
      }
      $connector connect $previous
      set tie_net NULL
    } else {
      set tie_net [$out_port getNet]
      $out_port connect $previous
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          set inputs 0
          foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              incr inputs
            }
          }
          if {$inputs == 0} {
            odb::dbInst_destroy $driver
          }
        }
        if {[llength [$tie_net getITerms]] == 0} {
          odb::dbNet_destroy $tie_net
        }
      }
    }

    incr total [llength $chain]
    puts [format "scan_stitch: chain %d on %s, %d flops, %.1f mm between flops, ends at %s" \
      $k $domain [llength $chain] [expr {$wire / 1000.0 / $dbu}] [[lindex $chain end 0] getName]]
  }
}
puts "scan_stitch: $total scan flops on [dict size $owner] chains"
