# the packer group of partition 3 moved three partitions west, over
# partition 0; the floorplan check must fail on this copy
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set pitch [expr {[[[$block findInst u_partition3] getBBox] xMin] - [[[$block findInst u_partition0] getBBox] xMin]}]
set moved 0
foreach inst [$block getInsts] {
  if {[string first {u_packer/gen_group\[3\].} [$inst getName]] == 0 && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $pitch}] $y
    incr moved
  }
}
if {$moved == 0} {
  error "no packer group cells of partition 3"
}
write_db $::env(BAD_DB)
