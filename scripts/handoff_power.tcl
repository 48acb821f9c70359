# Power report of the hand-off for one grade: the idle, quarter-rate and full-load runs of the
# testbench at the grade's core period on the final netlist with its parasitics at the
# typical corner, each split into internal, switching and leakage power and into clock tree,
# registers, logic and macros, with the pass-through apart, and the two ratios of
# scripts/power_ratios.tcl at the end.
#
# The ratios count what check-power counts: the standard cells without the pass-through
# flops (u_pass.*) and the clock buffers that drive only them; the macros stand aside,
# since their power is only what their Liberty states.
#
# env: LIBERTY_FILES (typical corner) NETLIST SPEF SDC_FILE (the hand-off's own of the grade)
#      MACROS BJP_GRADE ACTIVITY_DIR (RUN.saif, RUN.window and RUN.gate.log of each run)
#      WORK_DIR OUT

suppress_msg 1212
set runs {idle quarter workload}
set titles {idle "idle" quarter "quarter rate" workload "full load"}
set limits {idle 0.15 quarter 0.40}

source [file join [file dirname [info script]] bench_period.tcl]
source [file join [file dirname [info script]] power_common.tcl]
read_design $::env(LIBERTY_FILES)
read_spef $::env(SPEF)

# The runs must have been simulated at the period of the grade's constraints.
set grade $::env(BJP_GRADE)
set period [check_bench_period $runs $::env(ACTIVITY_DIR) [file tail $::env(SDC_FILE)]]
set left_out [pass_through]

# Group of each instance: macros by their library cell; among the standard cells, the
# clock tree is every cell whose outputs all carry a clock (buffers, inverters and clock
# gates), registers are the other cells with state (flops and the lockup latch), logic
# the rest.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set groups {}
set counts {}
foreach group {clock registers logic macros pass_flops pass_clock} {
    dict set groups $group {}
    dict set counts $group 0
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $left_out $name]} {
        set group [expr {[dict get $left_out $name] eq "flop" ? "pass_flops" : "pass_clock"}]
    } elseif {$master in $::env(MACROS)} {
        set group macros
    } elseif {![string match *_ASAP7_75t_* $master]} {
        error "$name is a $master, neither a standard cell nor a macro"
    } else {
        if {[carries_clock $cell]} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group registers
        } else {
            set group logic
        }
    }
    dict lappend groups $group $cell
    dict incr counts $group
}
set group_names {clock "clock tree" registers registers logic logic macros macros
    pass_flops "pass-through flops" pass_clock "pass-through clock buffers"}
set counted_groups {clock registers logic}

proc mw {watts} {
    return [format %.4f [expr {$watts * 1e3}]]
}

set scene [sta::cmd_scene]
set report {}
foreach run $runs {
    lassign [read_activity $::env(ACTIVITY_DIR) $run $period $::env(WORK_DIR)] from to

    # internal, switching, leakage and total of each group
    set sums {}
    dict for {group cells} $groups {
        set sum {0.0 0.0 0.0 0.0}
        foreach cell $cells {
            set cell_power [sta::instance_power $cell $scene]
            set sum [lmap a $sum b $cell_power {expr {$a + $b}}]
        }
        dict set sums $group $sum
    }
    dict set counted_power $run [tcl::mathop::+ {*}[lmap group $counted_groups {lindex [dict get $sums $group] 3}]]

    lappend report "== [dict get $titles $run] ($run run, window [format %.3f [expr {$from / 1000.0}]] to [format %.3f [expr {$to / 1000.0}]] ns of the gate-level run)"
    lappend report [format "%-28s %6s %14s %14s %14s %14s" group cells "internal mW" "switching mW" "leakage mW" "total mW"]
    set all {0.0 0.0 0.0 0.0}
    set counted {0.0 0.0 0.0 0.0}
    foreach group {clock registers logic macros} {
        set sum [dict get $sums $group]
        lappend report [format "%-28s %6d %14s %14s %14s %14s" [dict get $group_names $group] [dict get $counts $group] {*}[lmap value $sum {mw $value}]]
        set all [lmap a $all b $sum {expr {$a + $b}}]
        if {$group in $counted_groups} {
            set counted [lmap a $counted b $sum {expr {$a + $b}}]
        }
    }
    lappend report [format "%-28s %6d %14s %14s %14s %14s" "block without pass-through" [tcl::mathop::+ {*}[lmap group {clock registers logic macros} {dict get $counts $group}]] {*}[lmap value $all {mw $value}]]
    lappend report "  pass-through, apart and left out of the ratios:"
    foreach group {pass_flops pass_clock} {
        set sum [dict get $sums $group]
        lappend report [format "%-28s %6d %14s %14s %14s %14s" [dict get $group_names $group] [dict get $counts $group] {*}[lmap value $sum {mw $value}]]
        set all [lmap a $all b $sum {expr {$a + $b}}]
    }
    lappend report [format "%-28s %6d %14s %14s %14s %14s" "whole block" [llength [get_cells *]] {*}[lmap value $all {mw $value}]]
    lappend report [format "%-28s %6s %14s %14s %14s %14s" "counted in the ratios" "" {*}[lmap value $counted {mw $value}]]
    set design_total [check_total $run [lindex $all 3]]
    lappend report "  (the groups add up to report_power's total of [mw $design_total] mW)"
    lappend report ""
}

lappend report "== ratios: standard cells without the pass-through, macros aside, as check-power counts them"
lappend report [format "%-18s %14s %8s %8s  %s" run "counted mW" ratio limit verdict]
set faults 0
foreach run $runs {
    set watts [dict get $counted_power $run]
    if {$run eq "workload"} {
        lappend report [format "%-18s %14s" [dict get $titles $run] [mw $watts]]
        continue
    }
    set ratio [expr {$watts / [dict get $counted_power workload]}]
    set limit [dict get $limits $run]
    set verdict [expr {$ratio <= $limit ? "met" : "MISSED"}]
    if {$ratio > $limit} {
        incr faults
    }
    lappend report [format "%-18s %14s %7.1f%% %7.0f%%  %s" "[dict get $titles $run]/full" [mw $watts] [expr {$ratio * 100}] [expr {$limit * 100}] $verdict]
}
lappend report [expr {$faults ? "POWER RATIOS FAIL" : "POWER RATIOS PASS"}]

set header [list \
    "# Power of bjp at grade $grade (core clock [format %.0f $period] ps) at the typical corner" \
    "# (TT Liberty of the cells, the macros' typical view)" \
    "# netlist [file tail $::env(NETLIST)], parasitics [file tail $::env(SPEF)], constraints [file tail $::env(SDC_FILE)]" \
    "# activity: SAIF of bjp_tb.dut from the gate-level runs of check-power (no cell delays," \
    "# so glitch power is left out), over each run's window; every pin annotated." \
    "# Groups: clock tree = cells whose outputs all carry a clock (buffers, inverters, clock" \
    "# gates); registers = the other cells with state; logic = the rest; macros = the SRAMs," \
    "# whose figures are only what their typical Liberty states." \
    "# Pass-through: [dict get $counts pass_flops] flops u_pass.* and [dict get $counts pass_clock] clock buffers that drive only them." \
    ""]
set file [open $::env(OUT) w]
puts $file [join [concat $header $report] "\n"]
close $file
puts [join $report "\n"]
