# mlp_tile scan shift mode (ps, fF)

# core_clk, 100 MHz while shifting
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, 100 MHz while shifting
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test pins
# Shifting: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the tester drives the domain resets from the pins.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] crossings.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set core_half [expr {0.5 * [get_property [get_clocks core_clk] period]}]
set cfg_half [expr {0.5 * [get_property [get_clocks cfg_clk] period]}]

# Stream ports, west, east and north
set stream_inputs [get_ports -filter "direction == input" {enc_* loss_* opt_*}]
set stream_outputs [get_ports -filter "direction == output" {enc_* loss_* opt_*}]
set_input_delay {*}$core_outside -max $core_half $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max $core_half $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Register port, south
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 5000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 5000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Scan chains, south
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_half $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_half $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $cfg_half [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max $cfg_half [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[7]}]

# Resets, south
# The pins are asynchronous and bounded in crossings.sdc. These delays only give their paths a start.
set_input_delay {*}$core_outside -max $core_half [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max $cfg_half [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
