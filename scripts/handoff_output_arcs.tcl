# Clock-to-output arcs of the hand-off's timing models at one corner, timed flat by the timer
# that the tile reads the models with (scripts/handoff_models.py writes them into the pair).
#
# The back end's model writer gave each output a table along the load with fewer points than
# the driving cell's own, and on the 2.1 layout at SS its late tables stood up to 1.15 ps
# after flat timing of the same netlist, parasitics and constraints at the contracted load of
# 4 fF, and 1.2 ps after it at each point of the table of result_data[47], falling.
# Here every point of each table is timed instead: the final netlist with the corner's
# parasitics, the hand-off's functional constraints with their derates and without the input
# driving cells (as when the models are written), each external load on every output at once,
# and each transition on the clock ports. For each output and the clock that launches its
# paths: the latest and earliest arrival at the port after the clock's rising edge at its pin,
# for a rising and a falling edge of the data, and the port's transitions.
#
# The parasitics are read again after each change of load, since a load that is set after
# they are read does not reach the driver's reduced load model in this timer.
#
# env: LIBERTY_FILES NETLIST SPEF SDC_FILE (hand-off functional constraints of this corner)
#      LOADS (external loads in fF) SLEWS (clock transitions in ps) OUT (table to write)

suppress_msg 1212
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design bjp

# the constraints without their set_driving_cell commands
set in [open $::env(SDC_FILE)]
set lines [split [read $in] "\n"]
close $in
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] == [llength $lines]} {
    error "$::env(SDC_FILE) has no set_driving_cell to take out"
}
set copy $::env(OUT).sdc
set out [open $copy w]
puts -nonewline $out [join $kept "\n"]
close $out
with_output_to_variable text [list read_sdc $copy]
if {[regexp -nocase {warning|error} $text]} {
    error "constraints $copy: $text"
}

proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

set clocks [get_clocks *]
set clock_ports {}
foreach clock $clocks {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set outputs [all_outputs]

set table [open $::env(OUT) w]
puts $table [join {port clock load slew side edge arrival transition} "\t"]
set launch [dict create]
set first 1
foreach load $::env(LOADS) {
    set_load -pin_load $load $outputs
    read_spef $::env(SPEF)
    foreach slew $::env(SLEWS) {
        set_input_transition $slew [get_ports $clock_ports]
        if {$first} {
            # the clock that launches each output's paths; outputs that no clocked path
            # reaches (the scan outputs while scan_en is held at 0) have no arc
            foreach port $outputs {
                set name [get_full_name $port]
                foreach clock $clocks {
                    set ends [find_timing_paths -from $clock -to $port -path_delay max]
                    if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
                        dict lappend launch $name [get_full_name $clock]
                    }
                }
            }
            set first 0
            puts "[dict size $launch] of [llength $outputs] outputs have a clocked path"
        }
        dict for {name clock_names} $launch {
            set port [get_ports $name]
            foreach clock_name $clock_names {
                set clock [get_clocks $clock_name]
                foreach side {max min} {
                    foreach edge {rise fall} {
                        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $side \
                            -group_path_count 1 -endpoint_path_count 1]
                        set end [lindex $ends 0]
                        if {$end eq "" || [$end is_unconstrained]} {
                            error "$name: no $side path for a $edge edge from $clock_name at load $load, slew $slew"
                        }
                        set transition [get_property $port slew_${side}_$edge]
                        puts $table [join [list $name $clock_name $load $slew $side $edge \
                            [ps [$end data_arrival_time]] [format %.3f $transition]] "\t"]
                    }
                }
            }
        }
    }
}
close $table
puts "wrote $::env(OUT)"
