# usage: FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... FLAT_PARTITION_NETLIST=... FLAT_PARTITION_SPEF=... \
#   FLAT_CORNER=slow|fast sta -no_init -exit scripts/flat_timing.tcl, from the project's root
# exit 1 on a negative slack, 2 when the timing could not be judged

proc cannot_judge {text} {
    puts "FLAT TIMING FAIL: $text"
    exit 2
}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_judge "$name is not set"
    }
    if {![file readable $::env($name)]} {
        cannot_judge "$name: $::env($name) not found"
    }
    return $::env($name)
}

set top_netlist [input_file FLAT_TOP_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set partition_spef [input_file FLAT_PARTITION_SPEF]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    cannot_judge "FLAT_CORNER must be slow or fast, not $corner"
}

# liberty of one corner
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
if {![info exists ::env(PDK_ROOT)]} {
    cannot_judge "PDK_ROOT is not set"
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [glob -nocomplain $kit_dir/sg13g2_stdcell_${corner}_*.lib]
if {[llength $libraries] != 1} {
    cannot_judge "expected one $corner Liberty of the kit in $kit_dir, found [llength $libraries]"
}
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    set found [glob -nocomplain $sram_dir/${macro}_${corner}_*.lib]
    if {[llength $found] != 1} {
        cannot_judge "expected one $corner Liberty of $macro in $sram_dir, found [llength $found]"
    }
    lappend libraries {*}$found
}
foreach library $libraries {
    read_liberty $library
}

# both levels' netlists, linked flat
read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design adare_tcf} message] || [catch {current_design}]} {
    cannot_judge "the top did not link: $message"
}
set partitions [lsort [lmap cell [get_cells -quiet u_partition*] {get_full_name $cell}]]
if {$partitions ne {u_partition0 u_partition1 u_partition2 u_partition3}} {
    cannot_judge "expected u_partition0 to u_partition3 at the top, found: $partitions"
}
foreach partition $partitions {
    if {[get_property [get_cells $partition] is_hierarchical] != 1} {
        cannot_judge "$partition is a leaf cell, not the partition's netlist"
    }
}

# The SDC's set_load is timed wrongly until the parasitics are read again, so they are read
# before the SDC, for its mean clock arrival, and once more after it.
proc read_parasitics {top_spef partition_spef partitions} {
    read_spef $top_spef
    foreach partition $partitions {
        read_spef -path $partition $partition_spef
    }
}

read_parasitics $top_spef $partition_spef $partitions
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/adare_tcf.sdc
read_parasitics $top_spef $partition_spef $partitions
set_propagated_clock [all_clocks]

# every driver of a loaded net annotated, or the slack is not the layout's
# Outputs that drive no net, such as the tree's dummy loads and unused SRAM outputs, have
# nothing to annotate and are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    cannot_judge "cannot read the parasitic annotation report"
}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
        cannot_judge "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        incr unloaded
    } else {
        lappend missing [get_full_name $pin]
    }
}
if {$unloaded + [llength $missing] != $unannotated} {
    cannot_judge "read [expr {$unloaded + [llength $missing]}] of $unannotated unannotated drivers"
}
puts "unannotated drivers: $unannotated, of which $unloaded drive no load"
if {[llength $missing] > 0} {
    cannot_judge "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]"
}

# recovery and removal count with setup and hold
set sta_recovery_removal_checks_enabled 1

# worst setup and hold, overall and across the partition boundary
set groups [dict create \
    all {} \
    adc [get_pins -quiet {u_partition*/adc_data[*] u_partition*/adc_valid}] \
    cfg_in [get_pins -quiet {u_partition*/cfg_req u_partition*/cfg_write u_partition*/cfg_addr[*] u_partition*/cfg_wdata[*]}] \
    cfg_out [get_pins -quiet {u_partition*/cfg_ack u_partition*/cfg_err u_partition*/cfg_rdata[*]}] \
    filt [get_pins -quiet {u_partition*/filt_data[*] u_partition*/filt_valid}] \
    reset [get_pins -quiet {u_partition*/core_rst_n}]]

set failed 0
set summary {}
dict for {group pins} $groups {
    if {$group ne "all" && [llength $pins] == 0} {
        cannot_judge "no partition pins found for $group"
    }
    foreach {check delay} {setup max hold min} {
        set through [expr {$group eq "all" ? {} : [list -through $pins]}]
        set worst [lindex [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} {
            cannot_judge "no $check path through $group"
        }
        set slack [get_property $worst slack]
        if {![string is double -strict $slack]} {
            cannot_judge "$check slack through $group is unknown ($slack)"
        }
        puts "\n$check, $group"
        sta::report_path_ends [list $worst]
        lappend summary [format "%-8s %-6s %8.3f ns" $group $check $slack]
        if {$slack < 0} {
            set failed 1
        }
    }
}

puts "\nworst slack, $corner corner"
foreach line $summary {
    puts $line
}
if {$failed} {
    puts "FLAT TIMING FAIL: negative slack at the $corner corner"
    exit 1
}
puts "FLAT TIMING PASS: no negative slack at the $corner corner"
exit 0
