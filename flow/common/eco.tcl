source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# routed database of the base run, with its own extraction
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# extraction
# A round on sign-off's own extraction of the base reads it one file a corner, since the
# flow's extraction read partition-36's ECO result at +0.07 ns where sign-off read -0.232 ns,
# and top-20 at -1.41 ns where sign-off read -2.03 ns.
set extracted [env_var_exists_and_non_empty ECO_SPEF_DIR]
set sizing [env_var_equals ECO_SIZING_ONLY 1]
proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    set spef [lindex [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef] 0]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
}
if {$extracted} {
  read_extraction
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
  }
}

# port budgets
# The base's SDC names the register that stood nearest the mean clock arrival when the tree was
# built, on placement wires (partition-44: u_output_align/filt_data[23] in every round), while
# sign-off picks the register nearest the mean of the routed tree. Partition-44's first round
# repaired port hold against the base's register, and sign-off then read the ADC inputs at
# -0.026 ns and the filtered-sample outputs at -0.017 ns of hold. The project's SDC is read on
# this extraction instead, so that the budgets count from the routed tree's mean.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# metal fill off
# The base's metal fill stays in the database, and the router does not see it as an obstacle:
# partition-36's second ECO routed 140 wires through it (shorts in sign-off's routing check).
# The fill is taken off here and drawn again once the routing is done.
set block [ord::get_db_block]
set fills [$block getFills]
puts "eco: [llength $fills] metal fill shapes removed"
foreach fill $fills {
  odb::dbFill_destroy $fill
}

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# clock pin slew
# Sign-off bounds clock pin slew at 150 ps at the typical corner, and repair leaves clock nets
# alone. On partition-36's routed clock nets the slow corner's slew was 1.51 times the typical
# one, so 0.21 ns at the slow corner stands for about 140 ps at typical. A clock buffer above
# the gates whose loads see more than that is made one size larger. Leaf buffers below a gate
# are sized for slew when the tree is built and are only counted here: made larger, they
# change their gate's delay, and a buf_8 below a gate breaks the plan (partition-39: 58 of them).
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_resized 0
set slow_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set size [lsearch $clock_sizes [[$inst getMaster] getName]]
  if {$size < 0} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= 0.21} {
    continue
  }
  set above [[[$inst findITerm A] getNet] getFirstOutput]
  if {$above ne "NULL" && [[$above getMTerm] getName] eq "GCLK"} {
    incr slow_leaves
  } elseif {$size < [llength $clock_sizes] - 1} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    incr clock_resized
  }
}
puts "eco: $clock_resized clock buffers above the gates made one size larger, $slow_leaves leaf buffers over 0.21 ns left as built"

# global routes for every net
# With only the base's extraction read, repair timed the nets that it created on no wire at
# all: the ECO on partition-36 reached +0.194 ns that way, and -1.33 ns once routed, behind new
# buf_1 fanout buffers driving 0.29 pF. The design is routed globally again, and every net
# is timed on its global route while repair edits it. A round on sign-off's extraction then
# reads that extraction over the estimate, so that only the nets that repair makes or changes
# are timed on their global routes (top-20: -2.145 ns read, +0.003 ns after repair, with new
# nets of 17 to 245 fF). A sizing round makes no net and routes nothing globally.
remove_fillers
foreach hook {FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL} {
  if {[env_var_exists_and_non_empty $hook]} {
    source $::env($hook)
  }
}
if {!$sizing} {
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  if {$extracted} {
    read_extraction
  }
  report_worst_slack -max -digits 3
}
global_route -start_incremental

# global routes after each repair step
# On the Release 1.2 run's top (990434e), the first round's repair held every step's new nets
# in one incremental global route, which ended in GRT-0228: a horizontal edge at a usage of
# 65535, a count run below zero. Run again on that database it failed the same way at the same
# edge, as run (8 and 4 threads), without the chain removal (4 threads) and with the four
# clock nets' non-default rules taken off (2 threads). With the session closed and opened again
# after repair_design, setup repair, the chain removal and hold repair (4 threads), it routed
# through. The router's fault itself was not traced. The top's rounds set ECO_ROUTE_EACH_STEP;
# the partition's rounds have not met the fault and keep one session.
proc route_step {step} {
  if {[env_var_equals ECO_ROUTE_EACH_STEP 1]} {
    global_route -end_incremental -allow_congestion
    puts "eco: nets of $step routed globally"
    global_route -start_incremental
  }
}

# repair
# The base's SDC holds scan_mode low, and repair_design skips a constant net, so the case
# analysis is lifted for this repair, as after the tree (partition-36's ECO left 33 test-enable
# pins of gate clones at 2.63 ns of slew). A sizing round only swaps cells, so that every net
# keeps its extracted wire and repair times what sign-off times.
if {$sizing} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_last_gasp -verbose
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  # Hold on sign-off's extraction: the first round's repair worked on the flow's estimates, and
  # the sizing rounds after it change delays on the paths that they speed up.
  if {[env_var_equals ECO_HOLD_REPAIR 1]} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
  }
  if {[env_var_exists_and_non_empty ECO_SLOW_STAGE_NS]} {
    source [file join [file dirname [info script]] slow_stages.tcl]
  }
  if {[env_var_equals ECO_CAP_REPAIR 1]} {
    source [file join [file dirname [info script]] cap_repair.tcl]
  }
} else {
  foreach port [get_ports -quiet {scan_mode scan_en}] {
    unset_case_analysis $port
  }
  repair_design_helper
  route_step repair_design
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  repair_timing_helper -setup
  route_step setup_repair
  source [file join [file dirname [info script]] rebuffer_chains.tcl]
  route_step chain_removal
  repair_timing_helper -hold
  route_step hold_repair
}

# antenna diodes beside the blocks' pins on the repaired nets (edge_diodes.tcl)
source [file join [file dirname [info script]] edge_diodes.tcl]
place_edge_diodes antenna_repaired_$::env(FLOW_VARIANT)

# fixed registers keep their cells
# The capture registers stand fixed at the snapshot macros' output pins. Resized, three of them
# left their rows and legalization stopped (DPL-0004); marked dont_touch, they stopped repair
# on their nets (RSZ-3006). They get their own cells back after the repair.
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [dict exists $before $name]} {
    set master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
}
puts "eco: $restored fixed cells given their own cells back"

# only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells"

# new routes for every net at a changed cell
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion

set droute_args {}
append_env_var droute_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 {*}$droute_args

# antenna repair
# Rerouted nets can break the antenna rule again after a round of diodes: partition-36's ECO
# ended with 2 nets over it after one round, so repair and routing repeat until none is left.
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    if {![check_antennas]} {
      break
    }
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 {*}$droute_args
  }
  check_antennas
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
# the final report writes no SDC of its own here, and a second round and the hand-off read it
orfs_write_sdc $::env(RESULTS_DIR)/6_final.sdc
