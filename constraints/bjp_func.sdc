# Functional mode: core_clk at the grade's period (1 GHz or 850 MHz), reg_clk at 200 MHz,
# scan idle (ps, fF)

source [file join [file dirname [info script]] bjp_grade.sdc]
set core_period $func_period
set reg_period $func_reg_period
source [file join [file dirname [info script]] bjp_common.sdc]

# Scan is idle in functional mode.
set_case_analysis 0 [get_ports scan_en]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# CSR, residual and result streams
set stream_inputs [get_ports {csr_valid csr_value[*] csr_column[*] csr_tag[*] residual_valid residual_data[*] result_ready}]
set_input_delay {*}$core -max $stream_input_budget $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set stream_outputs [get_ports {csr_ready residual_ready result_valid result_data[*]}]
set_output_delay {*}$core -max $stream_output_budget $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# pass-through bus
set pass_inputs [get_ports {pass_in_data[*] pass_in_sideband[*]}]
set_input_delay {*}$core -max $pass_budget $pass_inputs
set_input_delay {*}$core -min 0 $pass_inputs
set pass_outputs [get_ports {pass_out_data[*] pass_out_sideband[*]}]
set_output_delay {*}$core -max $pass_budget $pass_outputs
set_output_delay {*}$core -min 0 $pass_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max $reg_budget_func $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max $reg_budget_func $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# scan ports, 30% of the period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# The reg_clk flops close chain 7 behind a lockup latch, so scan_out[7] leaves on reg_clk.
set_output_delay {*}$reg -max [expr {0.3 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$reg 0 [get_ports reg_rst_n]

# Both resets are asynchronous at the pins and enter through three-flop synchronisers.
# Only the wire to the first stage is bounded, to one core period, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register port crossings
source [file join [file dirname [info script]] bjp_crossings.sdc]

# Once the chains are stitched, the lockup latch hands chain 7 from core_clk to the
# reg_clk flops. In functional mode scan_en is 0, so this path carries no data.
# It keeps a bound all the same, so that the shift path stays short. In shift mode
# the path is timed in full, hold included.
if {[llength [get_cells -quiet scan_lockup]]} {
    set_max_delay $core_period -ignore_clock_latency -from [get_cells scan_lockup] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_cells scan_lockup] -to [get_clocks reg_clk]
}
