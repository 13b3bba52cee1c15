# Bad inputs for the revision 2 fix step's own checks, on the routed database that the step wrote
# before its extraction. Each check must stop the step:
#   wire   check_wired, after one routed signal net has lost its wire
# The swap list's checks are run by make rev2-fix-fails, which gives flow/rev2_fix_write.tcl a bad
# list in a folder of its own. This script exits with an error unless check_wired fails.

set rev2_dir $::env(REV2_BUILD)
read_db $rev2_dir/rev2_fix_route.odb
source flow/setup.tcl
source flow/checks.tcl
source flow/rev2_route.tcl
set block [ord::get_db_block]

set victim ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
if {$victim eq ""} { error "rev2-fix-fails: no routed signal net found to break" }
odb::dbWire_destroy [$victim getWire]
puts "FIGURE fault wire of [$victim getName] destroyed"
if {![catch {check_wired} message]} { error "rev2-fix-fails: check_wired passed with the wire of [$victim getName] gone" }
if {![string match "*have no wire after the route*" $message]} { error "rev2-fix-fails: check_wired failed otherwise: $message" }
puts "rev2-fix-fails: check_wired failed as it must: $message"
