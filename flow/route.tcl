# Detailed route stage

read_db $::env(FLOW_BUILD)/5_grt.odb
source flow/setup.tcl
source flow/checks.tcl

# Detailed route
# Signals stay on M2 to M7, as in global routing; M1 serves only the pins.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/5_route_antennas.rpt

write_db $build_dir/5_route.odb
