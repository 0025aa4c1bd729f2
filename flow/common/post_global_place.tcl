# chains ordered again on the final global placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# the buffers that placement added join the supplies before the checks
global_connect

source [file join [file dirname [info script]] checks.tcl]
