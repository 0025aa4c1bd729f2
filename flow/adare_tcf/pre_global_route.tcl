source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
if {[env_var_equals TOP_CLOCK_SPACING 1]} {
  source [file join [file dirname [info script]] .. common clock_tree_spacing.tcl]
}

source [file join [file dirname [info script]] .. common allow_congestion.tcl]
