source [file join [file dirname [info script]] .. common pre_resize.tcl]

# The fences steer global placement only. They are removed here, so that port buffers,
# repeaters and the clock tree can stand anywhere in the strip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# derandomizer halos, kept out of global placement for the fences' sake
set halo [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [$box yMax]
  }
}

# derandomizer inputs
# Each write-data bit drives both derandomizer macros, about 740 um apart, and repair_design
# leaves such a net alone (top-8: 3.4 ns of slew at A_DIN against the macro's 0.60 ns). Every
# macro input on a net with other loads gets a buffer of its own beside the macro edge, so
# that the repair below sees standard-cell loads only.
set derand_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {$macro_bottom / double($dbu) - 6.0}]
    # named here, since the tool's own naming crashes inside a hierarchical netlist
    incr derand_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin_name]] \
      -load_pins [get_pins $pin_name] -location [list $x $y] \
      -buffer_name derand_input$derand_buffers -net_name derand_input_net$derand_buffers
  }
}
puts "derandomizer input buffers: $derand_buffers"

# derandomizer write-data trunks
# Synthesis leaves some write-data bits constant, a nor2b_1 against a tie cell, and
# repair_design skips a constant net: on top-20 such a gate drove both macros' input buffers
# over 1,230 um at 4.43 ns of slew in sign-off. Every net into more than one of those buffers
# gets a buf_4 beside its driver, which takes over the buffers.
set trunk_loads [dict create]
foreach inst [$block getInsts] {
  if {![string match *derand_input* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict lappend trunk_loads [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set trunk_buffers 0
dict for {net_name loads} $trunk_loads {
  if {[llength $loads] < 2} {
    continue
  }
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_box [[$driver getInst] getBBox]
  incr trunk_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins [lindex $loads 0]]] \
    -load_pins [get_pins $loads] -location [list [expr {[$driver_box xMin] / double($dbu)}] [expr {[$driver_box yMin] / double($dbu)}]] \
    -buffer_name derand_trunk$trunk_buffers -net_name derand_trunk_net$trunk_buffers
}
puts "derandomizer write-data trunk buffers: $trunk_buffers"

# derandomizer outputs
# The macros' read-data pins allow 64 fF, and repair_design leaves a macro's own net alone
# (top-20: B_DOUT nets up to 85 fF toward the FIFO read side). Each output gets a buffer
# beside the macro edge.
set output_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || ![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set y [expr {$macro_bottom / double($dbu) - 6.0}]
    incr output_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]] \
      -location [list $x $y] -buffer_name derand_output$output_buffers -net_name derand_output_net$output_buffers
  }
}
puts "derandomizer output buffers: $output_buffers"

# scan outputs held low in mission mode
source [file join [file dirname [info script]] .. common scan_out_gate.tcl]
detailed_placement
