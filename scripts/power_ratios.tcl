# Standard-cell power of the idle, quarter-rate and workload runs of one grade, and their ratios

set platform $::env(PLATFORM_DIR)
set runs {idle quarter workload}
set limits {idle 0.15 quarter 0.40}

source [file join [file dirname [info script]] bench_period.tcl]
source [file join [file dirname [info script]] power_common.tcl]

# typical corner
set liberty_files {}
foreach vt $::env(VT_FLAVOURS) {
    foreach group {INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz AO_%s_TT_nldm_211120.lib.gz OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
        lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $::env(MACROS) {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
}
read_design $liberty_files
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# The constraints take their period from BJP_GRADE, and the runs in ACTIVITY_DIR must have
# been simulated at that period, or the ratios would mix two clocks.
set grade $::env(BJP_GRADE)
set period [check_bench_period $runs $::env(ACTIVITY_DIR) "grade $grade"]
puts "grade $grade, core period [format %.0f $period] ps"

set left_out [pass_through]
set flops [llength [lsearch -all [dict values $left_out] flop]]
set buffers [llength [lsearch -all [dict values $left_out] buffer]]
puts "left out: $flops pass-through flops and $buffers of their clock buffers"

# Standard cells only, macros aside. Every standard cell, the pass-through included, also
# goes into the leakage table of its flavour.
set flavours {R RVT L LVT SL SLVT}
set standard {}
set counted 0
foreach flavour [dict values $flavours] {
    dict set flavour_cells $flavour 0
}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(\w+)$} $master -> suffix]} {
        continue
    }
    if {![dict exists $flavours $suffix]} {
        error "[get_full_name $cell] is a $master, of no known threshold-voltage flavour"
    }
    set is_counted [expr {![dict exists $left_out [get_full_name $cell]]}]
    lappend standard [list $cell [dict get $flavours $suffix] $is_counted]
    dict incr flavour_cells [dict get $flavours $suffix]
    incr counted $is_counted
}
puts "counted: $counted standard cells"

set scene [sta::cmd_scene]
foreach run $runs {
    read_activity $::env(ACTIVITY_DIR) $run $period $::env(ACTIVITY_DIR)

    set total 0.0
    foreach flavour [dict values $flavours] {
        dict set leakage $run $flavour 0.0
    }
    foreach entry $standard {
        lassign $entry cell flavour is_counted
        lassign [sta::instance_power $cell $scene] internal switching cell_leakage cell_total
        dict set leakage $run $flavour [expr {[dict get $leakage $run $flavour] + $cell_leakage}]
        if {$is_counted} {
            set total [expr {$total + $cell_total}]
        }
    }
    dict set power $run $total
}

# leakage by flavour
puts ""
puts "leakage of every standard cell by threshold-voltage flavour (uW)"
puts [format "%-10s %8s %10s %10s %10s" flavour cells {*}$runs]
foreach flavour [concat [dict values $flavours] total] {
    set row {}
    foreach run $runs {
        if {$flavour eq "total"} {
            set watts [tcl::mathop::+ {*}[dict values [dict get $leakage $run]]]
        } else {
            set watts [dict get $leakage $run $flavour]
        }
        lappend row [format %.3f [expr {$watts * 1e6}]]
    }
    set count [expr {$flavour eq "total" ? [llength $standard] : [dict get $flavour_cells $flavour]}]
    puts [format "%-10s %8d %10s %10s %10s" $flavour $count {*}$row]
}

puts ""
puts [format "%-10s %12s %8s %8s" run "power (mW)" ratio limit]
set faults 0
foreach run $runs {
    set watts [dict get $power $run]
    if {$run eq "workload"} {
        puts [format "%-10s %12.3f" $run [expr {$watts * 1e3}]]
        continue
    }
    set ratio [expr {$watts / [dict get $power workload]}]
    set limit [dict get $limits $run]
    puts [format "%-10s %12.3f %7.1f%% %7.0f%%" $run [expr {$watts * 1e3}] [expr {$ratio * 100}] [expr {$limit * 100}]]
    if {$ratio > $limit} {
        incr faults
    }
}
if {$faults} {
    puts "POWER RATIOS FAIL at grade $grade"
    exit 1
}
puts "POWER RATIOS PASS at grade $grade"
