# drivers at or near their capacitance limit
# Sizing for setup leaves a driver over its limit where timing asked for no larger cell: after
# partition-38's sizing round sign-off read a buf_1 at 333 fF and capture registers of a snapshot
# macro at up to 311 fF, against 300 fF. The round's own routing and antenna repair and the
# diodes placed after this repair add load afterwards: partition-53's last round left a capture
# register under its limit on the sized round's extraction, and sign-off read it at 302.6 fF
# once its net had been routed again with a repair diode on it. A driver counts here from
# ECO_CAP_REPAIR_MARGIN percent below its limit. A driver that has a larger size is made one size
# larger. A fixed driver (the capture registers stand at the macros' output pins) or one at its
# largest size gets a buf_8 beside it that takes over its loads. New cells and nets are timed
# again only by the next extraction.
proc capacitance_violators {} {
  set keep [expr {1.0 - $::env(ECO_CAP_REPAIR_MARGIN) / 100.0}]
  set count 5000
  while {1} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_count $count -digits 4
    set report [sta::redirect_string_end]
    set pins {}
    set rows 0
    set last_slack ""
    set largest_limit 0.0
    foreach line [split $report "\n"] {
      if {[regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name limit cap slack]} {
        incr rows
        set last_slack $slack
        set largest_limit [expr {max($largest_limit, $limit)}]
        if {$cap <= $keep * $limit} {
          continue
        }
        # a port or a clock net's driver is left to its own limit
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          puts "eco: $name at [format %.1f [expr {1000 * $cap}]] fF of [format %.0f [expr {1000 * $limit}]] fF is no cell's pin, left"
          continue
        }
        set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$db_net getSigType] eq "CLOCK"} {
          puts "eco: $name at [format %.1f [expr {1000 * $cap}]] fF of [format %.0f [expr {1000 * $limit}]] fF drives a clock net, left"
          continue
        }
        lappend pins $name
      } elseif {[string match "*VIOLATED*" $line] || [string match "*(MET)*" $line]} {
        error "cap_repair: unparsed line in the capacitance report: $line"
      }
    }
    if {$rows == 0} {
      error "cap_repair: the capacitance report lists no driver"
    }
    # the report runs from the smallest slack up; while its last row could still lie within the
    # margin of a limit, a longer report is read
    if {$rows < $count || $last_slack > (1.0 - $keep) * $largest_limit} {
      return [lsort -unique $pins]
    }
    set count [expr {2 * $count}]
  }
}
set cap_db [ord::get_db]
set cap_resized 0
foreach name [capacitance_violators] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
      || ![regexp {^(.*_)(\d+)$} $master -> family size]} {
    continue
  }
  set larger [$cap_db findMaster $family[expr {2 * $size}]]
  if {$larger ne "NULL" && [lsearch -exact $::env(DONT_USE_CELLS) [$larger getName]] < 0} {
    $inst swapMaster $larger
    incr cap_resized
  }
}
puts "eco: $cap_resized drivers at or near their capacitance limit made one size larger"

set cap_buffers 0
source [file join [file dirname [info script]] buffer_beside.tcl]
foreach name [capacitance_violators] {
  incr cap_buffers
  puts "eco: $name takes load_buffer$cap_buffers"
  buffer_beside $name load_buffer$cap_buffers load_buffer_net$cap_buffers
}
puts "eco: $cap_buffers drivers at or near their capacitance limit buffered"
