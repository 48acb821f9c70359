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

foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design bjp
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# The runs must have been simulated at the period of the grade's constraints.
source [file join [file dirname [info script]] bench_period.tcl]
set grade $::env(BJP_GRADE)
set period [check_bench_period $runs $::env(ACTIVITY_DIR) [file tail $::env(SDC_FILE)]]

# pass-through flops
set left_out {}
foreach cell [get_cells u_pass.*] {
    dict set left_out [get_full_name $cell] flop
}
if {[dict size $left_out] == 0} {
    error "no pass-through flops under u_pass"
}

# Walk up the clock tree from those flops, as scripts/power_ratios.tcl does: a buffer or
# inverter is left out once every load of its output is left out.
set pins [get_pins u_pass.*/CLK]
while {[llength $pins]} {
    set next {}
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[dict exists $left_out $name] || ![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
            continue
        }
        set shared 0
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            if {![dict exists $left_out [get_full_name [get_cells -of_objects $load]]]} {
                set shared 1
                break
            }
        }
        if {!$shared} {
            dict set left_out $name buffer
            lappend next {*}[get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    set pins $next
}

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
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set clock [expr {[llength $outputs] > 0}]
        foreach pin $outputs {
            if {![sta::is_clock $pin]} {
                set clock 0
            }
        }
        if {$clock} {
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

proc read_window {file} {
    set in [open $file]
    set window [string trim [read $in]]
    close $in
    return $window
}

proc mw {watts} {
    return [format %.4f [expr {$watts * 1e3}]]
}

set scene [sta::cmd_scene]
set report {}
foreach run $runs {
    # The reader takes a backslash only before a bus bracket, so the simulator's other
    # escapes in instance names are dropped from a copy first.
    set saif $::env(ACTIVITY_DIR)/$run.saif
    set in [open $saif]
    set text [read $in]
    close $in
    regsub -all {\\([^][])} $text {\1} text
    set copy $::env(WORK_DIR)/$run.sta.saif
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    with_output_to_variable read_log [list read_saif -scope bjp_tb/dut $copy]
    file delete $copy

    # The activity must reach every pin and span the run's window, which ends at the
    # simulator's last event before the window's end, so within one core cycle.
    lassign [read_window $::env(ACTIVITY_DIR)/$run.window] from to
    if {![regexp {\(TIMESCALE\s+(\d+)\s*ps\)} $text -> tick] || ![regexp {\(DURATION\s+(\d+)\)} $text -> duration]
        || abs($duration * $tick - ($to - $from)) > $period} {
        error "$saif does not span the $run window of [expr {$to - $from}] ps"
    }
    unset text
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp {unannotated\s+(\d+)} $annotation -> missing] || $missing != 0} {
        error "$run: pins without activity\n$annotation"
    }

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

    # the timer's own total, to check that the groups add up
    with_output_to_variable design_report {report_power -digits 10}
    set total_line [lsearch -inline -regexp [split $design_report "\n"] {^Total\s}]
    set design_total [lindex $total_line 4]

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
    # The timer keeps each cell's power and its own total in single precision, so over
    # some 50,000 cells the two sums part by about 1e-5 of the total.
    if {abs([lindex $all 3] - $design_total) > 1e-4 * abs($design_total) + 1e-12} {
        error "$run: the groups add up to [lindex $all 3] W, report_power gives $design_total W"
    }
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
