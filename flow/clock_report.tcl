# Clock trees of the final database by part, with the extracted parasitics of the slow corner

source flow/setup.tcl
source flow/checks.tcl
source flow/clock_figures.tcl

read_db $::env(PREVIOUS)
read_fast_corner
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(SPEF)

with_output_to_variable figures {clock_tree_figures final}
set file [open $::env(OUT) w]
puts $file $figures
close $file
puts $figures
