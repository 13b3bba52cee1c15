# Revision 2 ECO: every pin over 80% of the slew limit, for the repair step
#
# The repair keeps the release's margin of 20% of the slew limit on the nets that the change made
# worse. This lists the pins over the margin on one database with its parasitics: the leakage
# database with the closed database's SPEF, and the routed change with its own. SLEWS_DB,
# SLEWS_SPEF and SLEWS_OUT name the database, the SPEF and the report.

read_db $::env(SLEWS_DB)
source flow/setup.tcl
source flow/checks.tcl
source $platform_dir/setRC.tcl
read_parasitics $::env(SLEWS_SPEF)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics $::env(SLEWS_SPEF)

# The library's slew limit is 320 ps on every pin, so the margin is 256 ps.
set_max_transition 256 [current_design]
report_check_types -max_slew -violators -digits 2 > $::env(SLEWS_OUT)
puts "slews: [sta::max_slew_violation_count] pins over 256 ps in $::env(SLEWS_OUT)"
