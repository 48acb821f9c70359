# Port timing of one corner for the Liberty check of the hand-off (scripts/handoff_liberty_check.py):
# for each edge of the data, the worst setup and hold path from each input port and the latest
# and earliest path to each output port, with every port delay at 0 against its clock: slack,
# the endpoint's check margin and the data arrival. The edges are timed apart because a model
# holds a rise and a fall table for each arc.
#
# SIDE=flat times the final netlist with the corner's SPEF, as the model was made from it;
# SIDE=model times the corner's Liberty model of the block inside a wrapper with the same ports,
# either one model (MODEL) or a late and early pair (MODEL_LATE, MODEL_EARLY) read with -max
# and -min. Both read the constraints that handoff_liberty_check.py prepare wrote for their side.
#
# env: SIDE LIBERTY_FILES NETLIST (flat) SPEF (flat) MODEL or MODEL_LATE and MODEL_EARLY (model:
#      Liberty) WRAPPER (model: Verilog) SDC_FILE PORTS (port, direction, clock, group per line) OUT

suppress_msg 1212
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
if {$::env(SIDE) eq "flat"} {
    read_verilog $::env(NETLIST)
    link_design bjp
} elseif {[info exists ::env(MODEL_LATE)]} {
    read_liberty -max $::env(MODEL_LATE)
    read_liberty -min $::env(MODEL_EARLY)
    read_verilog $::env(WRAPPER)
    link_design bjp_wrapper
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design bjp_wrapper
}
with_output_to_variable text [list read_sdc $::env(SDC_FILE)]
if {[regexp -nocase {warning|error} $text]} {
    error "constraints $::env(SDC_FILE): $text"
}
if {$::env(SIDE) eq "flat"} {
    read_spef $::env(SPEF)
}

proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

set in [open $::env(PORTS)]
set lines [split [string trim [read $in]] "\n"]
close $in

set out [open $::env(OUT) w]
puts $out [join {port direction group clock side edge slack margin arrival endpoint target_clock} "\t"]
foreach line $lines {
    lassign [split $line "\t"] name direction clock group
    set port [get_ports $name]
    foreach side {max min} {
        foreach edge {rise fall} {
            # the edge of the data at the input, or at the output
            if {$direction eq "input"} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            }
            set end [lindex $ends 0]
            if {$end eq "" || [$end is_unconstrained]} {
                puts $out [join [list $name $direction $group $clock $side $edge none none none none none] "\t"]
                continue
            }
            # The margin is the library's setup or hold time at the endpoint: in the model, the
            # block's own setup or hold arc at the port. The arrival at an output counts from the
            # clock's edge at its source pin.
            set target [$end target_clk]
            set target [expr {$target eq "NULL" ? "none" : [get_name $target]}]
            set endpoint [get_full_name [$end pin]]
            puts $out [join [list $name $direction $group $clock $side $edge [ps [$end slack]] [ps [$end margin]] \
                [ps [$end data_arrival_time]] $endpoint $target] "\t"]
        }
    }
}
close $out
puts "wrote $::env(OUT)"
