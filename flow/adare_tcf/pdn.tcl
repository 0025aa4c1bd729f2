add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 carries power only, over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# each partition's TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells tcf_partition
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The derandomizer macros keep their supplies upright on Metal4, so Metal5 straps
# cross them and climb to the TopMetal1 straps. The straps stand 30.24 um apart,
# because each one takes Metal5 tracks from the strip's east-west wiring past the macros.
define_pdn_grid -name derandomizer -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist
add_pdn_stripe -grid derandomizer -layer Metal5 -width 1.2 -pitch 30.24 -offset 5.0
add_pdn_connect -grid derandomizer -layers {Metal4 Metal5}
add_pdn_connect -grid derandomizer -layers {Metal5 TopMetal1}
