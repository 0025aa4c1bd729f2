# slow stages on paths within the setup margin
# Sizing stops at a cell's largest size: on top-21 an a21oi_2 and a nand2_2 drove 200 to 240 fF
# at 1.2 to 1.7 ns a stage after the sizing round. Each driver on such a path whose stage takes
# longer than ECO_SLOW_STAGE_NS gets a buf_8 beside it that takes over its loads. The new cells
# and nets are timed again only by the next extraction.
# A path's points begin at the launching register's output, so that register's own stage is
# counted from the arrival at its clock pin: on top-31 a mask_open register of the packer drove
# 225 fF at 0.89 ns, first on a path 0.27 ns short, and was never buffered.
proc launch_clock_arrival {pin} {
  if {[get_property $pin is_port] || [catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    return ""
  }
  # a macro's or partition's output counts its own clock-to-output, which no buffer shortens
  if {[[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE"} {
    return ""
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input is_register_clock]} {
      set arrival [get_property $input arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
        return $arrival
      }
    }
  }
  return ""
}

# The points are read for every path first: an arrival asked of a pin afterwards may time the
# design again, which frees the path ends.
set paths {}
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) \
  -group_path_count 1000 -endpoint_path_count 1] {
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    lappend points [list $pin [get_property $pin direction] [get_property $point arrival]]
  }
  lappend paths $points
}
set slow_pins [dict create]
foreach points $paths {
  set previous_arrival [launch_clock_arrival [lindex $points 0 0]]
  foreach point $points {
    lassign $point pin direction arrival
    if {$previous_arrival ne "" && $direction eq "output" && $arrival - $previous_arrival > $::env(ECO_SLOW_STAGE_NS)} {
      dict set slow_pins [get_full_name $pin] [expr {$arrival - $previous_arrival}]
    }
    set previous_arrival $arrival
  }
}

set slow_buffers 0
source [file join [file dirname [info script]] buffer_beside.tcl]
dict for {pin_name delay} $slow_pins {
  incr slow_buffers
  puts "eco: $pin_name ([format %.3f $delay] ns) takes slow_stage$slow_buffers"
  buffer_beside $pin_name slow_stage$slow_buffers slow_stage_net$slow_buffers
}
puts "eco: $slow_buffers slow stages buffered"
