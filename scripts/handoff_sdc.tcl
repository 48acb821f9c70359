# Constraints of one mode at one corner as the timer reads them, written out to stand alone.
#
# The session reads the hand-off netlist and parasitics, then the committed SDC with the
# tree built and every clock propagated, as sign-off does. The port budgets, which the
# SDC sets against the mean clock arrival through the sign-off helper, come out as numbers
# against the reference pin that the helper picked at this corner.
#
# With CHECK=1 the session reads the written file instead and compares the timing with the
# summary that the writing session left, so the file is proven to stand alone.
#
# env: LIBERTY_FILES NETLIST SPEF SDC_FILE (the committed mode file) OUT (the file to write)
#      SUMMARY (the timing summary of the writing session) CHECK (0 or 1)
#      BJP_GRADE (the grade whose period the committed file takes, when CHECK=0)

suppress_msg 1212
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design bjp

set out $::env(OUT)
set check [expr {[info exists ::env(CHECK)] && $::env(CHECK)}]

# every warning while the constraints are read is an object that matched nothing
proc read_constraints {file} {
    with_output_to_variable text [list read_sdc $file]
    puts -nonewline $text
    set faults [lsearch -all -inline -regexp [split $text "\n"] {(?i)warning|error}]
    if {[llength $faults]} {
        error "constraints $file: [llength $faults] warnings, first: [lindex $faults 0]"
    }
}

# A written file must name nothing outside itself: no source, no absolute path, no variable.
proc check_standing_alone {file} {
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set faults {}
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {^\s*(source|include|read_sdc)\M} $line]
            || [regexp {(^|[\s\{\"\[])/[A-Za-z]} $line]
            || [regexp {(^|[^\{\w.\[])\$[A-Za-z_:]} [regsub -all {\{[^\}]*\}} $line {}]]} {
            lappend faults "$number: $line"
        }
    }
    if {[llength $faults]} {
        error "$file does not stand alone: [llength $faults] lines, first [lindex $faults 0]"
    }
}

# Worst slack, total negative slack and the sum of all endpoints' slacks of each path
# group, setup and hold, and what check_setup reports
proc timing_summary {} {
    set lines {}
    foreach side {max min} {
        foreach group [sta::path_group_names] {
            set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
            set worst ""
            set total 0.0
            set sum 0.0
            foreach end $ends {
                set slack [get_property $end slack]
                set sum [expr {$sum + $slack}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            lappend lines [format "%s {%s} endpoints %d worst %s tns %.3f sum %.3f" $side $group [llength $ends] \
                [expr {$worst eq "" ? "none" : [format %.3f $worst]}] $total $sum]
        }
    }
    with_output_to_variable setup {check_setup -verbose}
    lappend lines "check_setup [llength [lsearch -all -inline -not [split [string trim $setup] "\n"] {}]] lines"
    return [join $lines "\n"]
}

# The timer keeps slacks in single precision, so two sessions can round an endpoint's
# slack apart in its last place, and the sum over tens of thousands of endpoints with it.
# Everything else must match to the digit, and each sum within 0.001 ps an endpoint.
proc summaries_agree {summary expected} {
    set lines [split $summary "\n"]
    set others [split $expected "\n"]
    if {[llength $lines] != [llength $others]} {
        return 0
    }
    foreach line $lines other $others {
        set pattern {^(.* endpoints (\d+) .*) sum (\S+)$}
        if {[regexp $pattern $line -> head count sum] && [regexp $pattern $other -> other_head other_count other_sum]} {
            if {$head ne $other_head || abs($sum - $other_sum) > 0.001 * $count} {
                return 0
            }
        } elseif {$line ne $other} {
            return 0
        }
    }
    return 1
}

if {!$check} {
    # The SPEF comes before the constraints, so the helper measures the clock arrival on the
    # routed wires, and again after them, since the timer keeps the wire models it reduced
    # while the constraints asked for arrivals, which a later set_load does not reach.
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    read_spef $::env(SPEF)
    write_sdc -no_timestamp -digits 6 $out
    check_standing_alone $out
    set summary [timing_summary]
    set file [open $::env(SUMMARY) w]
    puts $file $summary
    close $file
    puts $summary
    puts "wrote $out"
} else {
    check_standing_alone $out
    read_constraints $out
    read_spef $::env(SPEF)
    set summary [timing_summary]
    set file [open $::env(SUMMARY)]
    set expected [string trim [read $file]]
    close $file
    puts $summary
    if {![summaries_agree $summary $expected]} {
        puts "written by the mode's own session:\n$expected"
        error "$out times differently alone than the constraints it was written from"
    }
    puts "$out stands alone and times as the constraints it was written from"
}
