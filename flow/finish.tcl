# Fill, then the final database, DEF and netlist, and timing on extracted wires

source flow/setup.tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(PREVIOUS)
read_fast_corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_constraints

set block [ord::get_db_block]

# Every gap in the rows gets a filler or decap cell of the platform, taps stay.
# The fill next to a cell must share its threshold implant, so each flavour brings its own.
set fill_cells {}
foreach vt $::env(VT_FLAVOURS) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
filler_placement $fill_cells
global_connect
check_placement

# No site of any row may stay empty. Rows cut by the macros come in pieces at one height.
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_end [$box xMax]
    set x [$box xMin]
    set here [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $here] {
        lassign $span left right
        if {$right <= $x || $left >= $row_end} continue
        if {$left > $x} {
            incr gaps
        }
        set x $right
    }
    if {$x < $row_end} {
        incr gaps
    }
}
if {$gaps} {
    error "$gaps gaps are left in the rows after fill"
}

check_supplies

# The DEF is what sign-off reads. Both are written before extraction, which drops
# the router's patches.
check_vt_share "finish"

write_db $::env(STAGE_DIR)/bjp.odb
write_def $::env(STAGE_DIR)/bjp.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_*] $::env(STAGE_DIR)/bjp.v

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/bjp.spef
read_spef $::env(STAGE_DIR)/bjp.spef

report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 3
report_checks -path_delay min -scenes fast -group_path_count 3

# limits with scan_en switching, as in shift mode
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports scan_en]
report_design_area
