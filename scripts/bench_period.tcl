# The core period of the power runs against the constraints that time them, for
# scripts/power_ratios.tcl and scripts/handoff_power.tcl: each run's gate-level log must
# state the testbench's core period, and it must be that of core_clk in the constraints
# read, within 0.5 ps, or the power figures would mix two clocks.

# Returns the period of core_clk in ps; stops on a log without the line or with another period.
proc check_bench_period {runs activity_dir constraints} {
    set period [get_property [get_clocks core_clk] period]
    foreach run $runs {
        set log $activity_dir/$run.gate.log
        set in [open $log]
        set found [regexp -line {core period ([0-9.]+) ns} [read $in] -> bench_period]
        close $in
        if {!$found || abs($bench_period * 1000 - $period) > 0.5} {
            error "$log: the testbench's core period is not the [format %.0f $period] ps of $constraints"
        }
    }
    return $period
}
