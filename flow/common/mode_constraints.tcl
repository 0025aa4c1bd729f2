define_corners {*}$::env(MODE_CORNERS)
foreach corner $::env(MODE_CORNERS) {
  foreach lib $::env(MODE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(MODE_DB)
foreach corner $::env(MODE_CORNERS) {
  read_spef -corner $corner $::env(MODE_SPEF_$corner)
}

# the SDC of the mode in SIGNOFF_MODE, read as sign-off reads it on the built trees, so that
# every port budget counts from the register nearest the mean arrival at all corners at once
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_OUTPUT)
