source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
source [file join [file dirname [info script]] .. common clock_tree_spacing.tcl]
