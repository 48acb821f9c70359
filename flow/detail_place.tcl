# Port buffers, electrical repair and legal placement

source flow/setup.tcl
source flow/checks.tcl

read_db $::env(PREVIOUS)
read_constraints $::env(SDC_FILE)
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Every switching port gets a buffer; repair then gives scan_en and the other wide
# nets their trees and mends slew and load. scan_en is held at 0 in functional mode,
# and under the case the timer gives its nets ideal edges (224 ps at a clock gate's SE
# pin that sign-off reads at 384 ps), and the port buffer is skipped. The case is
# lifted for both steps, because scan_en switches in shift mode.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

check_constraints
check_macros
check_supplies

check_vt_share "detail place"

write_db $::env(STAGE_DIR)/bjp.odb
write_def $::env(STAGE_DIR)/bjp.def
write_verilog $::env(STAGE_DIR)/bjp.v
