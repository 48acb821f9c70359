# Timing-driven global route, then repair on global-route parasitics

source flow/setup.tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(PREVIOUS)
read_fast_corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# Capacity held back for the detailed router, by layer. M2 holds the cells' pin
# access and the followpins' vias. Over the macro field M6 is the only horizontal
# layer left to the pass-through band, and with a quarter held back there nearly
# all the overflow sat on it, so M6 keeps 90%.
set adjustments {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.10 M7 0.20}
dict for {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set report_dir $::env(STAGE_DIR)
global_route -critical_nets_percentage 10 -congestion_iterations 50 \
    -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing

# slack on the first routes
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Repair on global-route parasitics. The routes of every net that repair touches
# are redone at the end of the incremental session.
set setup_margin 10
set hold_margin 5
global_route -start_incremental
# scan_en switches in shift mode, so its tree is repaired without the case
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
align_fast_port_reference
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

# The incremental route moves wires of nets that repair did not touch, round the
# congestion that the new cells bring. On the first layout with the thinned store
# stacks this left one endpoint at -53 ps that had +49 ps before, so setup is
# repaired once more on the new routes.
if {[sta::worst_slack -max] < 0} {
    report_worst_slack -max
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired_again.rpt
    estimate_parasitics -global_routing
}

check_placement
check_constraints
check_macros
check_supplies
check_antennas

report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3
report_checks -path_delay min -scenes fast -group_path_count 3
report_design_area

# The detailed router starts only from routes that nearly meet timing: setup within
# 2% of the core period, hold met. Setup usually ends a little better after routing.
set setup_floor [expr {-0.02 * [get_property [get_clocks core_clk] period]}]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $setup_floor || $hold < 0} {
    write_db $::env(STAGE_DIR)/unfinished.odb
    error [format "global route ends at %.1f ps setup and %.1f ps hold, short of %.1f and 0" $setup $hold $setup_floor]
}

check_vt_share "global route"

write_db $::env(STAGE_DIR)/bjp.odb
write_def $::env(STAGE_DIR)/bjp.def
write_guides $::env(STAGE_DIR)/bjp.guide
