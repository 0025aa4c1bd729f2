source [file join [file dirname [info script]] fastroute.tcl]
source [file join [file dirname [info script]] antenna_diodes.tcl]
