# Worst setup slack by path class, one line a class: the worst slack, its endpoint, and
# how many endpoints miss or lie within 50 ps. Classes go by the path's ends:
#   ports        from a streaming input or to a streaming output (csr_, residual_, result_)
#   pass         from or to a pass-through port, or ending in the pass-through stages
#   gating       ending at a clock gate's enable
#   crossings    register-port paths under a max-delay bound, and reg_clk paths
#   lanes, pivot, reciprocal, apply, extract, queue, store, sequencer, other
#                by the unit of the endpoint; pivot is the inverter outside the reciprocal

proc path_class {path} {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    set start_clock [$path startpoint_clock]
    set end_clock [$path endpoint_clock]
    if {[string match pass_* $start] || [string match pass_* $end] || [string match u_pass.* $end]} {
        return pass
    }
    if {[regexp {^(csr_|residual_|result_)} $start] || [regexp {^(csr_|residual_|result_)} $end]} {
        return ports
    }
    set end_pin [$path endpoint]
    if {![$end_pin is_top_level_port]} {
        set master [get_property [get_cells -of_objects [get_pins $end]] ref_name]
        if {[string match ICG* $master]} {
            return gating
        }
    }
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        return crossings
    }
    if {($end_clock ne "" && [get_name $end_clock] eq "reg_clk") || [string match u_reg_port.* $end]} {
        return crossings
    }
    foreach {pattern class} {
        u_lanes.* lanes u_invert.u_reciprocal.* reciprocal u_invert.* pivot u_apply.* apply
        u_extract.* extract u_work_queue.* queue u_inverse_store.* store u_sequencer.* sequencer
    } {
        if {[string match $pattern $end]} {
            return $class
        }
    }
    return other
}

# report_path_classes FILE: one line a class into FILE and to the log
proc report_path_classes {file} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst [dict create]
    foreach path $paths {
        set class [path_class $path]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $class]} {
            dict set worst $class [list $slack [get_full_name [$path startpoint]] [get_full_name [$path endpoint]] 0 0 0]
        }
        lassign [dict get $worst $class] first from to endpoints missing near
        incr endpoints
        if {$slack < 0} { incr missing }
        if {$slack < 50} { incr near }
        dict set worst $class [list $first $from $to $endpoints $missing $near]
    }
    set out [open $file w]
    puts $out [format "%-11s %9s %9s %8s %8s  %s" class "worst ps" endpoints "missing" "<50 ps" "worst path"]
    foreach class {lanes pivot reciprocal gating ports pass crossings apply extract queue store sequencer other} {
        if {![dict exists $worst $class]} {
            puts $out [format "%-11s %9s" $class "none"]
            continue
        }
        lassign [dict get $worst $class] slack from to endpoints missing near
        puts $out [format "%-11s %9.1f %9d %8d %8d  %s -> %s" $class $slack $endpoints $missing $near $from $to]
    }
    close $out
    puts [read [open $file]]
}
