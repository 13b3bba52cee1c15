# Revision 2 ECO: parasitics of the routed change for the repair step
#
# They are extracted in a session of their own, since extract_parasitics rewrites the wires of the
# database in memory and drops the router's patches, which the repair step's database must keep
# (as in the leakage stage, which reads the closed database's SPEF for the same reason).

read_db $::env(REV2_BUILD)/rev2_route.odb
source flow/setup.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(REV2_BUILD)/rev2_route.spef
