# Hand-off views of one corner: Liberty timing model and SPEF, and from the slow
# session also the abstract LEF and the constraints as the timer read them

source flow/setup.tcl
source flow/checks.tcl
source tools/view_hooks.tcl

set corner $::env(CORNER)
set out $::env(STAGE_DIR)
read_db $::env(PREVIOUS)

# Each corner has a session of its own, with only its libraries read, because with
# several corners loaded the fast view can take the slow corner's clock-to-output and
# hide hold misses at the top. The model is timed from a copy of the constraints
# without set_driving_cell, or the port driver is counted into every arc.
set copies $out/sdc_$corner
file mkdir $copies
foreach file [glob constraints/*.sdc] {
    set source [open $file]
    set lines [split [read $source] "\n"]
    close $source
    set copy [open $copies/[file tail $file] w]
    puts -nonewline $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
    close $copy
}
set ::clock_tree_built 1
read_constraints $copies/[file tail $::env(SDC_FILE)]
check_constraints

# The model times as sign-off's timer and the tile's do: inputs of a gate that carry one
# signal switch one by one (tools/view_hooks.tcl).
timing_model_settings

# parasitics, with the rules' resistance on M8 and M9, which the platform leaves at 0
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/bjp_$corner.spef
read_spef $out/bjp_$corner.spef

write_timing_model -library_name bjp_$corner -cell_name bjp $out/bjp_$corner.lib
report_worst_slack -max
report_worst_slack -min

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/bjp.lef
    write_sdc $out/bjp_func.sdc
}
