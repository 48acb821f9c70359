# Placed timing at the slow corner, with the derates and uncertainty of the constraints

source flow/setup.tcl
source flow/checks.tcl
source flow/path_classes.tcl

read_db $::env(PREVIOUS)
# a routed stage with SPEF from its extraction, else placement's estimate with ideal clocks
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    read_constraints $::env(SDC_FILE)
    estimate_parasitics -placement
}

set report $::env(STAGE_DIR)/timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $::env(STAGE_DIR)/summary.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps (ideal clocks)" [sta::worst_slack -min] [sta::total_negative_slack -min]]
foreach group {core_clk reg_clk} {
    set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $summary [format "%s worst: %.1f ps from %s to %s" $group [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
}
report_path_classes $::env(STAGE_DIR)/classes.txt

dict for {name share} [region_utilisation] {
    puts $summary [format "region %-5s %5.1f %%" $name $share]
}
close $summary
puts [read [open $::env(STAGE_DIR)/summary.txt]]
