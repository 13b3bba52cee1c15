# Timing ECO on the routed database: repair on extracted parasitics, then route the tile again on its guides

read_db $::env(FLOW_BUILD)/5_route.odb
source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/layer_adjustments.tcl

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_worst_slack -max
report_tns
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]
report_clock_arrivals

# Repair
# The router must see every change from here on, so the incremental mode starts first. A fresh
# global route of the whole tile after the repair was tried instead, and it lost 55 ps of setup
# and 35 ps of hold against these guides, to which the earlier repairs were tuned.
global_route -start_incremental
set block [ord::get_db_block]

# SRAM clock gates
# Each SRAM's clock gate drives the macro's clock pin alone, and at x1 its output slewed 390 to 530 ps
# at SS against the limit of 320. They take the x4 size of the same flavour.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICGx1_* $master]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      replace_cell [$inst getName] [string map {ICGx1_ ICGx4_} $master]
      break
    }
  }
}

# No buffering moves: rebuffering reads the global routes, and after the clock repeaters one of
# them (an input buffer's net) no longer reached both pins (RSZ-0074). The hold margin covers the
# 3 ps by which the sign-off extraction read hold worse than ours.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -skip_buffering
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Every signal net loses its wires and is routed again from its guides. The router rerouted all
# guides even with the unchanged nets' wires in place, broke 10,814 of them and crashed.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/5_eco_congestion.rpt
detailed_route -output_drc $build_dir/5_eco_drc.rpt -droute_end_iter 64 -verbose 1

# The kit's technology LEF has no antenna rules, so this check has nothing to find and there is no
# diode cell to repair with.
check_antennas -report_file $build_dir/5_eco_antennas.rpt
check_placement -verbose
global_connect

# The database is written ahead of the extraction, which drops the router's patches.
write_db $build_dir/5_eco.odb

# Timing after the round, on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_tns
report_checks -path_delay max -corner ss -group_path_count 20 -format end
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
report_checks -path_delay min -corner ff -group_path_count 20 -format end
set_case_analysis 0 [get_ports scan_en]
