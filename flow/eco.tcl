# ECO on the routed database: the last setup, hold and slew misses on extracted
# parasitics, then an incremental route of the nets that changed

source flow/setup.tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(PREVIOUS)
read_fast_corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set out $::env(STAGE_DIR)

# Parasitics of sign-off (SS.spef and FF.spef in ECO_SPEF_DIR), or our own extraction.
# The platform gives M8 and M9 no resistance, so they take the rules' values first.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    foreach {scene corner} {slow SS fast FF} {
        if {![file exists $spef_dir/$corner.spef]} {
            error "no $corner.spef in $spef_dir"
        }
        read_spef -corner $scene $spef_dir/$corner.spef
    }
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/before.spef
    read_spef $out/before.spef
}
align_fast_port_reference

# Limits are judged with scan_en switching, as in shift mode.
proc limit_faults {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set_case_analysis 0 [get_ports scan_en]
    return [string trim $text]
}

# Extracted parasitics of the database as it now stands, for the next round.
proc extract_own {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(STAGE_DIR)/$name.spef
    read_spef $::env(STAGE_DIR)/$name.spef
}

# Hold is judged against a floor. On the first layout with the thinned store stacks,
# our extraction read +2.5 ps at the fast corner where sign-off read -2.9 ps on five
# scan-input paths, so the ECO keeps 8 ps in hand and repairs to 12.
set ::hold_floor 8
set ::eco_hold_margin 12

proc report_state {} {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    set faults [limit_faults]
    puts $faults
    return [expr {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= $::hold_floor && $faults eq ""}]
}

# One round: repair on the parasitics read, then route again every net whose pins
# changed or moved. The buffers that repair inserts get estimated wires, and a long
# one can come out slower once routed (a pass-through bit across the field read
# 446 ps of slew at SS after one round), so the result is extracted and judged again.
proc eco_round {round} {
    set block [ord::get_db_block]
    set out $::env(STAGE_DIR)

    # Each cell's master and place before the repair, to find the nets whose pins change.
    set before {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    set setup_margin 5
    set hold_margin $::eco_hold_margin
    remove_fillers
    global_route -start_incremental
    # scan_en switches in shift mode, so its tree is repaired without the case
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
    detailed_placement
    check_placement

    set touched {}
    dict for {name facts} $before {
        lassign $facts master place nets
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $place} {
            foreach net $nets {
                dict set touched $net 1
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }

    # Supply nets keep their special wires; every other net that changed is routed again.
    set rerouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco round $round: [llength [dict keys $touched]] nets changed, $rerouted wires taken up"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $out/route_drc_$round.rpt -droute_end_iter 64 -verbose 1

    set antennas [check_antennas -report_file $out/antenna_$round.rpt]
    if {$antennas > 0} {
        error "$antennas antenna violations, listed in $out/antenna_$round.rpt"
    }
    set violations [detailed_route_num_drvs]
    puts "router violations: $violations"
    if {$violations > 0} {
        write_db $out/unclean.odb
        write_def $out/unclean.def
        error "$violations violations left after ECO round $round, listed in $out/route_drc_$round.rpt"
    }
    global_connect
    check_placement
    check_supplies
}

# before the ECO
set clean [report_state]
set rounds 3
for {set round 1} {!$clean && $round <= $rounds} {incr round} {
    eco_round $round
    puts "after ECO round $round, on our own extraction"
    extract_own after_$round
    set clean [report_state]
}
if {$clean} {
    puts "eco: setup, hold and design rules met"
} else {
    puts "eco: misses left after $rounds rounds, listed above"
}
check_vt_share "eco"

write_db $out/bjp.odb
write_def $out/bjp.def
