# port budgets count from the clock arrival at the registers once the tree is built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
