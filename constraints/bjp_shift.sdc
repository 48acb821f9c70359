# Scan shift mode: both clocks at 100 MHz from the tester, scan enabled (ps, fF)

source [file join [file dirname [info script]] bjp_grade.sdc]
set core_period 10000
set reg_period 10000
source [file join [file dirname [info script]] bjp_common.sdc]

# Every clock gate is opened through its test pin and every flop shifts.
set_case_analysis 1 [get_ports scan_en]

# port budgets from the mean clock arrival at the registers, 30% of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]
set core_budget [expr {0.3 * $core_period}]
set reg_budget [expr {0.3 * $reg_period}]

# core_clk ports
set core_inputs [get_ports {csr_valid csr_value[*] csr_column[*] csr_tag[*] residual_valid residual_data[*] result_ready pass_in_data[*] pass_in_sideband[*] scan_en scan_in[*]}]
set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {csr_ready residual_ready result_valid result_data[*] pass_out_data[*] pass_out_sideband[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# reg_clk ports, with scan_out[7] behind the reg_clk end of chain 7
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max $reg_budget $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$reg -max $reg_budget $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# resets
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$reg 0 [get_ports reg_rst_n]

# Both resets are asynchronous at the pins and enter through three-flop synchronisers.
# Only the wire to the first stage is bounded, to one functional core period of the grade,
# and hold is not checked.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Register port crossings with the same bounds as in functional mode, here at the
# shift period. The lockup latch's crossing is not among them: it carries the chain.
source [file join [file dirname [info script]] bjp_crossings.sdc]
