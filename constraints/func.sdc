# mlp_tile functional mode (ps, fF)

# core_clk, 850 MHz
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk, 100 MHz, asynchronous to core_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Test pins
# Scan is off in this mode, so every scan flop takes its functional input and every clock gate its functional enable.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in this mode, not bypassed.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] crossings.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set core_half [expr {0.5 * [get_property [get_clocks core_clk] period]}]
set cfg_half [expr {0.5 * [get_property [get_clocks cfg_clk] period]}]

# Encoder link, west
set encoder_inputs [get_ports {enc_feat_valid enc_feat_data[*] enc_feat_last enc_err_ready}]
set encoder_outputs [get_ports {enc_feat_ready enc_err_valid enc_err_data[*] enc_err_last enc_tile_reset}]
set_input_delay {*}$core_outside -max 765 $encoder_inputs
set_input_delay {*}$core_outside -min 0 $encoder_inputs
set_output_delay {*}$core_outside -max 765 $encoder_outputs
set_output_delay {*}$core_outside -min 0 $encoder_outputs

# Loss link, east
set loss_inputs [get_ports {loss_out_ready loss_err_valid loss_err_data[*] loss_err_last}]
set loss_outputs [get_ports {loss_out_valid loss_out_data[*] loss_out_last loss_err_ready loss_tile_reset}]
set_input_delay {*}$core_outside -max 530 $loss_inputs
set_input_delay {*}$core_outside -min 0 $loss_inputs
set_output_delay {*}$core_outside -max 530 $loss_outputs
set_output_delay {*}$core_outside -min 0 $loss_outputs

# Optimizer link, north
set optimizer_inputs [get_ports {opt_w_valid opt_w_data[*] opt_w_addr[*] opt_grad_ready}]
set optimizer_outputs [get_ports {opt_w_ready opt_grad_valid opt_grad_data[*] opt_grad_last opt_tile_reset}]
set_input_delay {*}$core_outside -max 470 $optimizer_inputs
set_input_delay {*}$core_outside -min 0 $optimizer_inputs
set_output_delay {*}$core_outside -max 470 $optimizer_outputs
set_output_delay {*}$core_outside -min 0 $optimizer_outputs

# Register port, south
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 5000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 5000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# Scan pins, south
# Chain 7 runs on cfg_clk and chains 0 to 6 on core_clk. scan_en and scan_mode count from core_clk, which
# only matters where the flow leaves them free.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en scan_mode}]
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
