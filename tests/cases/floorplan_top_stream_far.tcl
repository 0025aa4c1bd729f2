# the stream pins moved to the west end of the north edge, far from the
# derandomizer macros; the floorplan check must fail on this copy
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x [expr {[$die xMin] / double($dbu) + 200.0}]
foreach bterm [$block getBTerms] {
  if {![string match link_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  place_pin -pin_name [$bterm getName] -layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] \
    -location [list $x [expr {[$die yMax] / double($dbu)}]] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + 1.44}]
}
write_db $::env(BAD_DB)
