# the register column of partition 0 moved one partition east, over
# partition 1; the floorplan check must fail on this copy
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set pitch [expr {[[[$block findInst u_partition1] getBBox] xMin] - [[[$block findInst u_partition0] getBBox] xMin]}]
set moved 0
foreach inst [$block getInsts] {
  if {[string first {u_top_regs/gen_column\[0\].} [$inst getName]] == 0 && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $pitch}] $y
    incr moved
  }
}
if {$moved == 0} {
  error "no register column cells of partition 0"
}
write_db $::env(BAD_DB)
