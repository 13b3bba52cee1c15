# Revision 2 ECO, third step, last session: the Vt swaps of flow/rev2_fix.tcl applied to the routed
# database that it wrote before its extraction, and the hand-off files. A swap keeps the cell's
# outline, pins and wires, so the SPEF of the extraction stays that of this database.

set rev2_dir $::env(REV2_BUILD)
read_db $rev2_dir/rev2_fix_route.odb
source flow/setup.tcl
source flow/checks.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set stream [open $rev2_dir/rev2_fix_swaps.txt]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set swapped 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} { error "rev2_fix_swaps.txt: unparsed line '$line'" }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "swap: no instance $name" }
  if {[[$inst getMaster] getName] ne $from} { error "swap: $name is [[$inst getMaster] getName], not $from" }
  set master [$db findMaster $to]
  if {$master eq "NULL"} { error "swap: no master $to" }
  if {![$inst swapMaster $master]} { error "swap of $name to $to refused" }
  incr swapped
}
puts "FIGURE fix_swaps_applied $swapped"

check_placement -verbose
check_supplies
write_db $rev2_dir/rev2.odb
set fill_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAPx|FILLER)} [$master getName]]} { lappend fill_masters [$master getName] }
  }
}
write_verilog $rev2_dir/rev2.v -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_R]
write_def $rev2_dir/rev2.def
