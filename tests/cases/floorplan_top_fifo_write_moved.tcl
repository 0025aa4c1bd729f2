# the FIFO write side moved 1,000 um west, away from the derandomizer macros;
# the floorplan check must fail on this copy
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set shift [expr {-1000 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {[string first u_fifo_write/ [$inst getName]] == 0 && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    incr moved
  }
}
if {$moved == 0} {
  error "no FIFO write side cells"
}
write_db $::env(BAD_DB)
