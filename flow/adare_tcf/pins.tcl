source [file join [file dirname [info script]] .. common pin_rows.tcl]

# south: each ADC pin right under the partition pin that it feeds
set adc_bits [concat [bus_bits $block adc_data] [bus_bits $block adc_valid]]
foreach name $adc_bits {
  set bterm [$block findBTerm $name]
  set target {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $partition_master} {
      set target $iterm
    }
  }
  if {$target eq {}} {
    error "$name drives no partition pin directly"
  }
  set x [expr {[[$target getBBox] xCenter] / double($dbu)}]
  place_pin -pin_name $name -layer Metal4 -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
}

# north: clock and reset at the die's centre, the stream just west of the
# derandomizer macros
place_pin_row {core_clk core_rst_n} Metal4 north [expr {$die_centre - 2.4}] [expr {$die_centre + 2.4}] 0.48
set stream [concat link_clk link_rst_n link_ready link_valid [bus_bits $block link_data]]
set stream_left [expr {[[[lindex $derand_insts 0] getBBox] xMin] / double($dbu) - $derand_halo - 1.2 * [llength $stream]}]
place_pin_row $stream Metal4 north $stream_left [expr {$stream_left + 1.2 * [llength $stream]}] 0.48

# west: scan in the strip's lower half, APB above it, beside the logic that they serve; the
# margin beside the partitions has no rows
set strip_bottom [expr {$row_bottom + $partition_height}]
set strip_middle [expr {($strip_bottom + $core_top) / 2}]
set scan [concat scan_mode scan_en [bus_bits $block scan_in] [bus_bits $block scan_out]]
place_pin_row $scan Metal3 west [expr {$strip_bottom + 20.0}] $strip_middle 0.42
set apb [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [bus_bits $block apb_paddr] \
  [bus_bits $block apb_pwdata] [bus_bits $block apb_prdata] apb_pready apb_pslverr]
place_pin_row $apb Metal3 west $strip_middle $core_top 0.42
