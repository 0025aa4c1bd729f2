# the derandomizer macros moved side by side to the middle of the north edge, where
# every east-west wire of the strip passes under them; the floorplan check must fail
# on this copy
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend macros [list [lindex [$inst getLocation] 0] $inst]
  }
}
if {[llength $macros] != 2} {
  error "expected two derandomizer macros, found [llength $macros]"
}
set width [[[lindex $macros 0 1] getMaster] getWidth]
set gap [expr {40 * [$block getDbUnitsPerMicron]}]
set x [expr {[[$block getDieArea] xCenter] - $width - $gap / 2}]
foreach entry [lsort -integer -index 0 $macros] {
  set inst [lindex $entry 1]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [lindex [$inst getLocation] 1]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $gap}]
}
write_db $::env(BAD_DB)
