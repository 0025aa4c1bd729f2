foreach lib $::env(SUMMARY_LIBS) {
  read_liberty $lib
}
read_db $::env(SUMMARY_DB)
if {[info exists ::env(SUMMARY_CLOCK_TREE)] && $::env(SUMMARY_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SUMMARY_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SUMMARY_SPEF)]} {
  read_spef $::env(SUMMARY_SPEF)
} else {
  estimate_parasitics -placement
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 25 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 3
