# Design read, pass-through and activity of the power runs

proc read_design {liberty_files} {
    foreach file $liberty_files {
        read_liberty $file
    }
    read_verilog $::env(NETLIST)
    link_design bjp
    read_sdc $::env(SDC_FILE)
}

# Returns the pass-through cells left out of the ratios, each as flop or buffer. Walking up
# the clock tree from the u_pass flops, a buffer or inverter is left out once every load of
# its output is left out, so a buffer shared with other logic stays in.
proc pass_through {} {
    set left_out {}
    foreach cell [get_cells u_pass.*] {
        dict set left_out [get_full_name $cell] flop
    }
    if {[dict size $left_out] == 0} {
        error "no pass-through flops under u_pass"
    }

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
    return $left_out
}

# Annotates the activity of one run and returns its window {from to} in ps.
proc read_activity {activity_dir run period work_dir} {
    # The reader takes a backslash only before a bus bracket, so the simulator's other
    # escapes in instance names are dropped from a copy first.
    set saif $activity_dir/$run.saif
    set in [open $saif]
    set text [read $in]
    close $in
    regsub -all {\\([^][])} $text {\1} text
    set copy $work_dir/$run.sta.saif
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    read_saif -scope bjp_tb/dut $copy
    file delete $copy

    # The activity must reach every pin and span the run's window, which ends at the
    # simulator's last event before the window's end, so within one core cycle.
    set in [open $activity_dir/$run.window]
    lassign [string trim [read $in]] from to
    close $in
    if {![regexp {\(TIMESCALE\s+(\d+)\s*ps\)} $text -> tick] || ![regexp {\(DURATION\s+(\d+)\)} $text -> duration]
        || abs($duration * $tick - ($to - $from)) > $period} {
        error "$saif does not span the $run window of [expr {$to - $from}] ps"
    }
    with_output_to_variable annotation {report_activity_annotation}
    if {![regexp {unannotated\s+(\d+)} $annotation -> missing] || $missing != 0} {
        error "$run: pins without activity\n$annotation"
    }
    return [list $from $to]
}

# A cell is on a clock tree when it has outputs and every one of them carries a clock.
proc carries_clock {cell} {
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 0} {
        return 0
    }
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

# Returns the timer's total power of the design and stops unless the cells summed one by one
# come to the same. The timer keeps each cell's power and its own total in single precision,
# so over some 50,000 cells the two sums part by about 1e-5 of the total.
proc check_total {run watts} {
    with_output_to_variable design_report {report_power -digits 10}
    set total_line [lsearch -inline -regexp [split $design_report "\n"] {^Total\s}]
    set design_total [lindex $total_line 4]
    if {abs($watts - $design_total) > 1e-4 * abs($design_total) + 1e-12} {
        error "$run: the cells add up to $watts W, report_power gives $design_total W"
    }
    return $design_total
}
