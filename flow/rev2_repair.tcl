# Revision 2 ECO, second step: repair on the extracted parasitics of the routed change with the
# release's margins, new cells in filler gaps, routing of the changed nets and fill

set rev2_dir $::env(REV2_BUILD)
read_db $rev2_dir/rev2_route.odb
source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
source flow/rev2_place.tcl
source flow/rev2_route.tcl
source $platform_dir/setRC.tcl

# Parasitics of the routed change, extracted by flow/rev2_extract.tcl. The constraints pick the
# port budgets' reference register from the clock arrivals, so the parasitics are read before them,
# as in sign-off and in the leakage stage, and again after them. Read after them, the budgets came
# from arrivals without wires, and the encoder ports' paths read 24 ps worse.
read_parasitics $rev2_dir/rev2_route.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics $rev2_dir/rev2_route.spef
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/layer_adjustments.tcl
set block [ord::get_db_block]
set report [open $rev2_dir/rev2_repair.txt w]
proc record {line} {
  puts $line
  puts $::report $line
  flush $::report
}

proc timing_summary {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  unset_case_analysis [get_ports scan_en]
  set shift_hold [sta::worst_slack_cmd min]
  set_case_analysis 0 [get_ports scan_en]
  return [format "setup %+.2f ps, hold %+.2f ps, hold with scan_en free %+.2f ps" \
    [expr {1e12 * $setup}] [expr {1e12 * $hold}] [expr {1e12 * $shift_hold}]]
}

# Timing of the routed change
report_stage_timing
report_check_types -max_slew -max_capacitance -violators
report_clock_arrivals
record "FIGURE timing_routed [timing_summary]"

# Margins that the change took
# The repair keeps the release's slew margin on the nets that the change touched or made worse, and
# leaves the margins that the leakage database already lacked as release 1.0 signed them off: on
# its own parasitics it has 1,298 pins over 80% of the slew limit and none over the limit, and a
# repair over the whole tile buffered 223 nets, most of them untouched by the change. Every other
# signal net is locked (dont-touch) for the slew repair, so that it is not buffered; its driver may
# still be resized. A pin counts as made worse when it is over the margin on the
# routed change and was not, or was by at least 1 ps less, on the leakage database.
# A pin of a timing report, found in the database, whose names escape the brackets of instances
proc report_pin_net {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    return [$bterm getNet]
  }
  set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name for pin $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "no pin $name" }
  return [$iterm getNet]
}

set leakage_slews [read_slews $rev2_dir/leakage_slews.rpt]
set routed_slews [read_slews $rev2_dir/rev2_route_slews.rpt]
set free [dict create]
set stream [open $rev2_dir/rev2_edit_nets_changed.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "changed net $name is not found" }
  dict set free $name $net
}
close $stream
set changed_count [dict size $free]
set worse 0
dict for {pin slew} $routed_slews {
  if {[dict exists $leakage_slews $pin] && $slew < [dict get $leakage_slews $pin] + 1.0} continue
  incr worse
  set net [report_pin_net $pin]
  if {$net ne "NULL"} { dict set free [$net getName] $net }
}
set locked {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $free [$net getName]] || [$net isDoNotTouch]} continue
  lappend locked $net
}
proc lock_nets {on} {
  foreach net $::locked {
    $net setDoNotTouch $on
  }
}
record "FIGURE slew_margin pins over 80% of the limit: leakage [dict size $leakage_slews], routed [dict size $routed_slews], made worse $worse"
record "FIGURE repair_nets free [dict size $free] ($changed_count changed), locked [llength $locked]"

# Repair
# Existing cells are locked to their footprints at first, so that no cell but a new one needs a new
# place, RVT is the only flavour offered, and no existing buffer is removed. Each limit is lifted
# only if misses remain: first the footprints, then LVT and SLVT. A dont-touch lock on the cells was
# tried first, and repair_design stopped on it (RSZ-3006) as soon as a net's load was locked.
# The wires go back on their nets. A net that the repair gave a wire of its own would be a change
# this stage did not make, and a net that is gone takes its wire with it.
proc attach_wires {detached} {
  set block [ord::get_db_block]
  set rewired 0
  set gone 0
  set own {}
  dict for {name wire} $detached {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      odb::dbWire_destroy $wire
      incr gone
      continue
    }
    if {[$net getWire] ne "NULL"} {
      lappend own $name
      continue
    }
    $wire attach $net
    incr rewired
  }
  if {[llength $own]} { error "[llength $own] nets got wires during the repair: [lrange $own 0 9]" }
  record "FIGURE repair_wires_attached $rewired, nets gone $gone"
}

# The routed wires are detached from their nets for the repair and attached again afterwards: in a
# run without this, every kept net had lost its wire by the time the changed nets were routed,
# through the global router (below), so no command before the route may touch a kept wire.
# The kept wires over the filler gaps are indexed for the placement of the repair's cells first.
gap_index
set kept_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set kept_wires [$net getName] [$net getWire]
}
record "FIGURE gap_obstacles [gap_obstacles $kept_wires] shapes on [join $::gap_obstacle_layers {, }]"

set detached [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  dict set detached [$net getName] $wire
}
record "FIGURE repair_wires_detached [dict size $detached]"

global_route -start_incremental
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}
set_dont_use [concat $dont_use_cells *_ASAP7_75t_L *_ASAP7_75t_SL]

# The setup repair swaps no pins: a swap changes a kept cell's connections without a new master,
# so the stage did not route its nets again, and the sign-off's layout-versus-netlist check found
# the swapped nets open and shorted to each other.
# The lock holds for the slew repair only: the setup repair stopped on it (ODB-0372) when it moved
# a pin of a locked net, and the timing margins are missed at a few endpoints only.
# The slew repair runs with scan_en free: held at 0, the scan enable nets had no slew in the
# repair's timing, and the one that took the new flops' scan enables reached 352.9 ps at a clock
# gate's SE pin in the sign-off.
proc repair_round {args} {
  lock_nets 1
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 {*}$args
  lock_nets 0
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -repair_tns 100 -setup_margin 10 -skip_buffer_removal -skip_pin_swap {*}$args
  unset_case_analysis [get_ports scan_en]
  set_input_hold_margin 15
  repair_timing -hold -hold_margin 6 -skip_buffer_removal {*}$args
  set_input_hold_margin 0
  set_case_analysis 0 [get_ports scan_en]
}

proc misses {} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  unset_case_analysis [get_ports scan_en]
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set slews [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return [expr {$setup < 0.0 || $hold < 0.0 || $slews > 0}]
}

repair_round -match_cell_footprint
record "FIGURE timing_after_footprint_repair [timing_summary]"
if {[misses]} {
  repair_round
  record "FIGURE timing_after_free_repair [timing_summary]"
}
if {[misses]} {
  set_dont_use $dont_use_cells
  repair_round
  record "FIGURE timing_after_all_flavours [timing_summary]"
}

# Repair cells into filler gaps
# New cells stand where the repair put them. Each takes the nearest run of fillers, and a resized
# cell that has grown must still fit between its neighbours.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    lappend added $inst
  } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
record "FIGURE repair_cells added [llength $added], resized [llength $resized]"
foreach inst $added {
  $inst setPlacementStatus NONE
}

# A resized cell that has grown takes the fillers beside it. Where it would overlap another cell,
# the resize is undone, since that cell may not move. So is the resize of a cell on a clock net,
# whose wires the first step kept without their guides: the router stopped on 15 such nets
# (DRT-0206) when their flops had changed size.
gap_index
set undone 0
set kept_resizes {}
foreach inst $resized {
  set box [$inst getBBox]
  set overlapped {}
  set blocked ""
  foreach item [dict get $::gap_rows [$box yMin]] {
    lassign $item start end other
    if {$other eq $inst || $end <= [$box xMin] || $start >= [$box xMax]} continue
    if {[gap_is_filler $other]} {
      lappend overlapped $other
    } else {
      set blocked $other
    }
  }
  set from [dict get $existing [$inst getName]]
  set clocked ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [is_clock_net [$iterm getNet]]} { set clocked [[$iterm getNet] getName] }
  }
  if {$clocked ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $from]
    record "RESIZE undone [$inst getName] $from, which is on the kept clock net $clocked"
    incr undone
    continue
  }
  if {$blocked ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $from]
    record "RESIZE undone [$inst getName] $from, which would overlap [$blocked getName]"
    incr undone
    continue
  }
  # Nor may its new shapes come under a kept wire of another net
  set ::gap_skip [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set ::gap_skip [[$iterm getNet] getName] 1 }
  }
  if {[gap_penalty [gap_master_layers [$inst getMaster]] [$box xMin] [$box xMax] [$box yMin]] < 0} {
    $inst swapMaster [[ord::get_db] findMaster $from]
    record "RESIZE undone [$inst getName] $from, whose shapes would come under a kept wire"
    incr undone
    continue
  }
  foreach filler $overlapped {
    lappend ::gap_removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  record "RESIZE [$inst getName] $from to [[$inst getMaster] getName]"
  lappend kept_resizes $inst
}
record "FIGURE resizes_undone $undone"

set removed_so_far $::gap_removed
gap_index
set ::gap_removed $removed_so_far
foreach inst [concat $added $kept_resizes] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set ::gap_skip [[$iterm getNet] getName] 1 }
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [gap_place $inst $x $y] px py cost
  record [format "PLACE %s %s at (%.3f, %.3f), %.2f um from the repair's place" [$inst getName] \
    [[$inst getMaster] getName] [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {$cost / 1000.0}]]
}
set removed [open $rev2_dir/rev2_repair_fillers_removed.txt w]
puts $removed [join [lsort $::gap_removed] "\n"]
close $removed
record "FIGURE repair_fillers_removed [llength $::gap_removed]"

# Routing of the nets that the repair changed
# The held route of the first step, in another order. The detailed router reads the design once,
# at the first of pin_access and detailed_route in a session, and pin_access reads it again: a
# pin_access before the nets were held left the router with every net regular and wired, and it
# started on 36,480 violations. So the kept nets are held first; then the access points of the
# changed nets' pins are computed (the global router places a pin by its access point, and pins of
# nets held in the first step have none), and one full global route, which leaves special nets
# alone, gives the changed nets their guides: the incremental global route left 97 nets of resized
# cells without guides, and ending it after pin_access destroyed the wire of every net.
proc route_repair_held {cells prefix} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] $net
    }
  }
  set names [open $::rev2_dir/${prefix}_nets_changed.txt w]
  puts $names [join [lsort [dict keys $changed]] "\n"]
  close $names
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set ::route_held [dict create]
  set ::route_held_wires [dict create]
  set saved [dict create]
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    $net clearGuides
    dict set saved [$net getName] {}
    if {[$net getWire] eq "NULL"} continue
    incr shapes [hold_net $net]
    dict set ::route_held [$net getName] $net
  }
  record "FIGURE ${prefix}_nets_changed [dict size $changed], held [dict size $::route_held] with $shapes shapes"
  clear_access_points
  pin_access
  global_route
  set unguided {}
  dict for {name net} $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { lappend unguided $name }
  }
  if {[llength $unguided]} { error "[llength $unguided] changed nets have no guides: [lrange $unguided 0 9]" }

  set rerouted $changed
  for {set attempt 1} {1} {incr attempt} {
    detailed_route -output_drc $::rev2_dir/${prefix}_drc.rpt -droute_end_iter 10 -verbose 1
    if {$attempt >= 6} break
    set given {}
    foreach net [marker_nets $::rev2_dir/${prefix}_drc.rpt 1000] {
      if {![dict exists $saved [$net getName]] || [is_clock_net $net]} continue
      lappend given $net
      dict set rerouted [$net getName] $net
    }
    if {![llength $given]} break
    give_back $given saved held
    record "ROUTE attempt $attempt left violations, [llength $given] kept nets named in them or near them given back to the router"
  }
  set released [dict size $::route_held]
  dict for {name net} $::route_held {
    release_net $net
  }
  record "FIGURE ${prefix}_held_route_violations [report_violations $::rev2_dir/${prefix}_drc.rpt]"
  set violations [route_regular rerouted saved $prefix]
  check_wired
  record "FIGURE ${prefix}_route attempts $attempt, rerouted [dict size $rerouted] nets, released $released, violations $violations"
}

global_route -end_incremental
attach_wires $detached
if {[llength $added] + [llength $kept_resizes]} {
  route_repair_held [concat $added $kept_resizes] rev2_repair
}
check_antennas -report_file $rev2_dir/rev2_repair_antennas.rpt

# Fill, as in the final stage
set fill_masters {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach flavour {L R SL} {
    lappend fill_masters ${size}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
check_supplies
write_db $rev2_dir/rev2_repair.odb

# Timing on the extracted parasitics of the repaired database; the third step (flow/rev2_fix.tcl)
# fixes what the route and the repair left and writes the hand-off files
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $rev2_dir/rev2_repair.spef
read_parasitics $rev2_dir/rev2_repair.spef
report_stage_timing
report_check_types -max_slew -max_capacitance -violators
report_clock_arrivals
record "FIGURE timing_final [timing_summary]"
close $report
