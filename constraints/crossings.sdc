# Clock crossing and asynchronous reset pins, shared by every mode

set crossing_bound [get_property [get_clocks core_clk] period]

# The register handshake holds its data until the synchronized request or acknowledge has passed two
# flops, so paths between the clocks are bounded by one core_clk period instead of being timed as synchronous.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same bound on the acknowledge and status side of the handshake.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# The receiving flops of a crossing are synchronizers or hold stable data, so there is no hold check between the clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# No hold check from core_clk to cfg_clk, for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Each reset pin is asynchronous to its clock and enters through a two-flop reset_sync, so its paths are
# bounded by one period of that clock.
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from [get_ports core_rst_n]
# Same for the register port reset, in cfg_clk.
set_max_delay [get_property [get_clocks cfg_clk] period] -ignore_clock_latency -from [get_ports cfg_rst_n]
# No hold check on the reset pins, whose first flops are synchronizers.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
