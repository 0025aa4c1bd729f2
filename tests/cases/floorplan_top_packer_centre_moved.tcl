# the packer's central registers moved 1,000 um east, away from the middle of the strip;
# the floorplan check must fail on this copy
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set shift [expr {1000 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first u_packer/ $name] == 0 && [string first u_packer/gen_group $name] != 0 &&
      [[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    incr moved
  }
}
if {$moved == 0} {
  error "no packer centre registers"
}
write_db $::env(BAD_DB)
