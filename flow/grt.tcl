# Trial global route: congestion, and timing on global-route parasitics

read_db $::env(FLOW_BUILD)/4_cts.odb
source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer adjustments
# M2 carries the rail vias and most pin access, and M3 the escapes from the rows, so they keep more
# spare tracks for detailed routing than the layers above, which the power straps thin out already.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Global route
# Congestion is allowed so that an overflowing trial still saves its database and report. Each extra
# iteration takes over a minute at this size. When overflow is left after them, the router takes the
# non-default rule off one clock net and runs the iterations again, about eight minutes a net.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $build_dir/5_grt_congestion.rpt

# Timing on routed estimates
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -corner ss -group_path_count 20 -format end
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_checks -path_delay min -corner ff -group_path_count 20 -format end
set_case_analysis 0 [get_ports scan_en]
report_clock_arrivals
report_design_area

check_constraints
write_db $build_dir/5_grt.odb
