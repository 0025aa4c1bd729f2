# channel fences off
# The fences kept other logic out of the pin channels during placement. The tree builder
# and timing repair add buffers that join no group, and the legalizer would push them out
# of the channels, away from the macro pins they serve.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
