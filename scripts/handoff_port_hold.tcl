# Hold at the pass-through inputs as the tile reads it, at one corner, from the hand-off's
# functional constraints: each input's minimum delay of 0 counts from the clock arrival at
# the reference register, and the tile drives the input either from an ideal source or
# from the contracted driving cell (the constraints' set_driving_cell) with 4 fF on the
# port. The clock port is ideal on both sides, since the tile's own tree drives it.
#
# SIDE=flat times the final netlist with the corner's SPEF and writes the reference
# register's early clock arrival beside its figures; SIDE=model times the corner's late
# and early models read with -max and -min in the wrapper of the Liberty check, with the
# minimum input delay set to that arrival.
#
# env: SIDE LIBERTY_FILES SDC_FILE (the hand-off's functional constraints of the corner)
#      NETLIST SPEF (flat) MODEL_LATE MODEL_EARLY WRAPPER (model) REFERENCE (model: the flat
#      side's output) OUT

suppress_msg 1212
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
# commands of the constraints, continuation lines joined
set commands [lsearch -all -inline -not -regexp [split [string map [list "\\\n" " "] $text] "\n"] {^\s*(#|$)}]
set drivers [lsearch -all -inline -regexp $commands {^set_driving_cell\M}]
if {![regexp {\-lib_cell (\S+) -pin \{?(\w+)\}?} [lindex $drivers 0] -> driver_cell driver_pin]} {
    error "$::env(SDC_FILE): no set_driving_cell to take the contracted driver from"
}
set references [lsort -unique [regexp -all -inline {\-min -add_delay -reference_pin \[get_pins \{[^\}]+\}\] \[get_ports \{pass_in_[^\}]+\}\]} $text]]
set reference_pins [lsort -unique [lmap line $references {lindex [regexp -inline {get_pins \{([^\}]+)\}} $line] 1}]]
if {[llength $reference_pins] != 1} {
    error "$::env(SDC_FILE): the pass-through inputs count from [llength $reference_pins] reference pins, not one"
}
set reference_pin [lindex $reference_pins 0]

proc ps {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# worst hold slack over the pass-through inputs and its port
proc worst_hold {} {
    set end [lindex [find_timing_paths -from [get_ports pass_in_*] -path_delay min -group_path_count 1] 0]
    if {$end eq "" || [$end is_unconstrained]} {
        error "no constrained hold path from the pass-through inputs"
    }
    return [list [ps [$end slack]] [get_full_name [get_property $end startpoint]]]
}

set out [open $::env(OUT) w]
puts $out [join {side source worst_hold_slack port reference_arrival} "\t"]
if {$::env(SIDE) eq "flat"} {
    read_verilog $::env(NETLIST)
    link_design bjp
    set copy $::env(OUT).sdc
    set file [open $copy w]
    puts $file [join [lsearch -all -inline -not -regexp $commands {^set_driving_cell\M}] "\n"]
    close $file
    read_sdc $copy
    read_spef $::env(SPEF)
    # the reference register's early clock arrival: the capture clock of a setup check at it
    set capture [lindex [find_timing_paths -to [get_pins [file dirname $reference_pin]/D] -path_delay max] 0]
    if {$capture eq ""} {
        error "no setup check at [file dirname $reference_pin]/D"
    }
    set reference [ps [$capture target_clk_delay]]
} else {
    read_liberty -max $::env(MODEL_LATE)
    read_liberty -min $::env(MODEL_EARLY)
    read_verilog $::env(WRAPPER)
    link_design bjp_wrapper
    foreach command $commands {
        if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_case_analysis|set_load)\M} $command]} {
            eval $command
        }
    }
    set in [open $::env(REFERENCE)]
    set reference [lindex [split [lindex [split [string trim [read $in]] "\n"] end] "\t"] 4]
    close $in
    set_input_delay -min $reference -clock core_clk [get_ports pass_in_*]
    set_input_delay -max $reference -clock core_clk [get_ports pass_in_*]
}
lassign [worst_hold] slack port
puts $out [join [list $::env(SIDE) ideal $slack $port $reference] "\t"]
set_driving_cell -lib_cell $driver_cell -pin $driver_pin -input_transition_rise 0 -input_transition_fall 0 [get_ports pass_in_*]
lassign [worst_hold] slack port
puts $out [join [list $::env(SIDE) $driver_cell $slack $port $reference] "\t"]
close $out
puts "wrote $::env(OUT)"
