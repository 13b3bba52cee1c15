# Revision 2 ECO, third step: the last violations of the repaired database, fixed on the routed
# and filled database with no cell added or moved
#
# Routing: the repair's last route may leave violations. In run rev2-regular it left one M2 short:
# a net that the repair had given back was routed on the track of a kept net's unchanged wire, in a
# crowded part of the transpose block, and stayed there through two more regular rounds. The nets
# that the markers name go back to the router alone, with every other net held for one global route
# that gives them guides, and are routed with every net regular. Where violations remain, every
# signal net with a wire near a marker goes back as well.
#
# Setup: Vt twins have the outline, pins and pin shapes of the cell that they replace, and differ
# only in the implant layers of their obstructions, so a swap changes no wire. Cells on the worst
# setup path go one Vt faster, RVT to LVT before LVT to SLVT, until every endpoint has the target.

set rev2_dir $::env(REV2_BUILD)
read_db $rev2_dir/rev2_repair.odb
source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
source flow/rev2_route.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/layer_adjustments.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $rev2_dir/rev2_fix.txt w]
proc record {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Targets
# Setup: 5 ps at SS, TT and FF, the leakage database's own worst figure (+4.8 ps at SS by the
# sign-off command), so that no endpoint ends below what release 1.0 signed off. Hold: a swap may
# not take the worst hold slack, with scan_en held or free, below 6 ps (the release's hold margin)
# or below its figure before the swaps, whichever is lower.
set setup_target 5.0
set hold_floor 6.0
set swap_limit 40
set route_rounds 2

# Routing
# The boxes of a detailed-route report's violations, in database units
proc marker_boxes {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::units)}}]
  }
  return $boxes
}

# Signal nets with a wire shape within margin of a box. A net's wire is looked at only if the cells
# and ports of its pins come within 5 um more of the box.
proc nets_near {boxes margin} {
  set found [dict create]
  set reach [expr {$margin + 5 * $::units}]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set boxes_reached {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set inside 0
      foreach object [concat [lmap iterm [$net getITerms] {$iterm getInst}] [$net getBTerms]] {
        set bbox [$object getBBox]
        if {[$bbox xMax] >= $x0 - $reach && [$bbox xMin] <= $x1 + $reach \
            && [$bbox yMax] >= $y0 - $reach && [$bbox yMin] <= $y1 + $reach} {
          set inside 1
          break
        }
      }
      if {$inside} { lappend boxes_reached $box }
    }
    if {![llength $boxes_reached]} continue
    $itr begin [$net getWire]
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [[$path_shape cget -shape] getBox]
        foreach box $boxes_reached {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] >= $x0 - $margin && [$shape xMin] <= $x1 + $margin \
              && [$shape yMax] >= $y0 - $margin && [$shape yMin] <= $y1 + $margin} {
            set hit 1
            break
          }
        }
      }
    }
    if {$hit} { dict set found [$net getName] $net }
  }
  return $found
}

# The given nets lose their wires and get guides from one global route with every other net held;
# then every net is regular again and the given nets, which alone have guides, are routed.
proc route_given {given drc} {
  dict for {name net} $given {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set ::route_held [dict create]
  set ::route_held_wires [dict create]
  set shapes 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net clearGuides
    if {[dict exists $given [$net getName]] || [$net getWire] eq "NULL"} continue
    incr shapes [hold_net $net]
    dict set ::route_held [$net getName] $net
  }
  record "ROUTE [dict size $given] nets given to the router, [dict size $::route_held] held with $shapes shapes"
  clear_access_points
  pin_access
  global_route
  dict for {name net} $::route_held {
    release_net $net
  }
  set unguided {}
  dict for {name net} $given {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { lappend unguided $name }
  }
  if {[llength $unguided]} { error "[llength $unguided] given nets have no guides: [lrange $unguided 0 9]" }
  clear_access_points
  pin_access
  detailed_route -output_drc $drc -droute_end_iter 20 -verbose 1
  return [report_violations $drc]
}

set drc $rev2_dir/rev2_repair_regular_drc.rpt
set violations [report_violations $drc]
record "FIGURE fix_route_violations_before $violations (the repair's last route)"
set rerouted [dict create]
set round 0
if {$violations} {
  # Round 1: the nets that the markers name, routed alone with every net regular. In run
  # rev2-regular the repair's regular rounds kept one M2 short of a rerouted net on the track of a
  # kept net's unchanged wire, and regular rounds that gave back the nets within 1, 2 and 3 um
  # ended with 1, 9 and more violations. The same nets routed alone against held wires ended with
  # no violation, but the sign-off command found 19 corner-spacing violations on them, which the
  # held route does not see (run rev2-fix); routed alone with every net regular they ended clean.
  incr round
  foreach net [marker_nets $drc 0] {
    if {![is_clock_net $net]} { dict set rerouted [$net getName] $net }
  }
  record "ROUTE round 1: [dict size $rerouted] nets named in the markers, routed alone"
  set violations [route_given $rerouted $rev2_dir/rev2_fix_drc.rpt]
  record "ROUTE round 1: $violations violations"
}
while {$violations && $round < $route_rounds} {
  # Further rounds: every signal net with a wire within the window of a marker, routed with every
  # net regular; the window grows by 1 um a round
  incr round
  set margin [expr {($round - 1) * $units}]
  set given [dict create]
  foreach net [marker_nets $drc $margin] {
    dict set given [$net getName] $net
  }
  set given [dict merge $given [nets_near [marker_boxes $drc] $margin]]
  set clock 0
  dict for {name net} $given {
    if {[is_clock_net $net]} {
      dict unset given $name
      incr clock
    }
  }
  set rerouted [dict merge $rerouted $given]
  record "ROUTE round $round: window [expr {$round - 1}] um, [dict size $given] signal nets ($clock clock nets kept),\
    [dict size $rerouted] in all"
  set drc $rev2_dir/rev2_fix_drc.rpt
  set violations [route_given $rerouted $drc]
  record "ROUTE round $round: $violations violations"
}
check_wired
set names [open $rev2_dir/rev2_fix_nets_rerouted.txt w]
puts $names [join [lsort [dict keys $rerouted]] "\n"]
close $names
record "FIGURE fix_route rounds $round, rerouted [dict size $rerouted] nets, violations $violations"
check_placement -verbose
check_antennas -report_file $rev2_dir/rev2_antennas.rpt
# The routed database is written before the extraction, which rewrites the wires in memory: written
# after it, the database and its DEF had short path segments that the GDS stream-out joined, and
# the sign-off's layout check found 10 M2 wires of the database missing from the GDS (run
# rev2-fix). flow/rev2_fix_write.tcl applies the swaps below to this database.
write_db $rev2_dir/rev2_fix_route.odb

# Parasitics and constraints, in the order of the repair step
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $rev2_dir/rev2.spef
read_parasitics $rev2_dir/rev2.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics $rev2_dir/rev2.spef

# Timing queries, in ps
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc worst_slack {side {corner ""}} {
  set options [list -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {$corner ne ""} { lappend options -corner $corner }
  set worst Inf
  foreach end [find_timing_paths {*}$options] {
    set worst [expr {min($worst, [ps [$end slack]])}]
  }
  return $worst
}

# Worst hold slack with scan_en held at 0 and free
proc worst_hold {} {
  set held [worst_slack min]
  unset_case_analysis [get_ports scan_en]
  set free [worst_slack min]
  set_case_analysis 0 [get_ports scan_en]
  return [expr {min($held, $free)}]
}

proc timing_summary {} {
  set line ""
  foreach side {max min} label {setup hold} {
    foreach corner {ss tt ff} {
      append line [format "%s %s %+.2f, " $label $corner [worst_slack $side $corner]]
    }
  }
  return [format "%shold with scan_en free %+.2f" $line [worst_hold]]
}

set_case_analysis 0 [get_ports scan_en]
report_stage_timing
record "FIGURE timing_routed [timing_summary]"

# Vt swaps on the worst setup paths
# Delay ratios at SS of each step (NAND2x1 at a middle slew and load), for the estimate of a swap's
# gain only: the slower flavour's delay over the faster one's
set slowdown {R 1.25 L 1.18}
set faster {R L L SL}

proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} { return [list $base $flavour] }
  return {}
}

# The twin one Vt faster, if it has the same outline and pins
proc faster_twin {master} {
  set parts [flavour_of [$master getName]]
  if {![llength $parts]} { return "" }
  lassign $parts base flavour
  if {![dict exists $::faster $flavour]} { return "" }
  set twin [$::db findMaster ${base}_ASAP7_75t_[dict get $::faster $flavour]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
  if {[lsort [lmap m [$twin getMTerms] {$m getName}]] ne [lsort [lmap m [$master getMTerms] {$m getName}]]} { return "" }
  return $twin
}

# Arrivals in the libraries' time unit, ps
proc latest_arrival {pin} {
  set time -Inf
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} { set time [expr {max($time, $value)}] }
  }
  return $time
}

# Candidates on a path: {instance twin estimated_gain}, for combinational cells off the clock
# network, with the gain estimated from the cell's stage delay on the path
proc path_candidates {end tried} {
  # A path's pins run from its endpoint back to the clock source
  set pins [[$end path] pins]
  set found {}
  for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    set before [lindex $pins [expr {$i + 1}]]
    if {[$pin is_top_level_port] || [$before is_top_level_port]} continue
    if {[sta::pin_direction $pin] ne "output"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[sta::sta_to_db_pin $before] getInst] ne $inst} continue
    if {[[$inst getMaster] isSequential] || [dict exists $tried [$inst getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [is_clock_net $net]} continue
    set twin [faster_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set flavour [lindex [flavour_of [[$inst getMaster] getName]] 1]
    set delay [expr {[latest_arrival $pin] - [latest_arrival $before]}]
    lappend found [list $inst $twin [expr {$delay * (1.0 - 1.0 / [dict get $::slowdown $flavour])}]]
  }
  return [lsort -real -decreasing -index 2 $found]
}

set hold_start [worst_hold]
set hold_limit [expr {min($hold_floor, $hold_start)}]
set tried [dict create]
set swaps {}
set undone 0
while {[llength $swaps] < $swap_limit} {
  set end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} { error "no setup path found" }
  # A path end lasts only until the next timing query
  set slack [ps [$end slack]]
  set endpoint [get_full_name [$end pin]]
  if {$slack >= $setup_target} break
  set candidates [path_candidates $end $tried]
  if {![llength $candidates]} {
    record [format "SWAP no candidate left on the path to %s at %+.2f ps" $endpoint $slack]
    break
  }
  lassign [lindex $candidates 0] inst twin gain
  set master [$inst getMaster]
  dict set tried [$inst getName] 1
  if {![$inst swapMaster $twin]} { error "swap of [$inst getName] to [$twin getName] refused" }
  set hold [worst_hold]
  if {$hold < $hold_limit} {
    if {![$inst swapMaster $master]} { error "swap of [$inst getName] back to [$master getName] refused" }
    incr undone
    record [format "SWAP %s %s to %s undone: hold %+.2f ps" [$inst getName] [$master getName] [$twin getName] $hold]
    continue
  }
  lappend swaps [list [$inst getName] [$master getName] [$twin getName]]
  record [format "SWAP %s %s to %s on the path to %s at %+.2f ps (estimated gain %.1f ps), setup now %+.2f ps" \
    [$inst getName] [$master getName] [$twin getName] $endpoint $slack $gain [worst_slack max]]
}
record "FIGURE fix_swaps [llength $swaps] cells one Vt faster, $undone undone for hold"
set worst [worst_slack max]
if {$worst < $setup_target} {
  record [format "FIGURE fix_setup_target not met: %+.2f ps, target %+.2f ps" $worst $setup_target]
}

# Hand-off files
report_stage_timing
report_check_types -max_slew -max_capacitance -violators
report_clock_arrivals
record "FIGURE timing_final [timing_summary]"
set stream [open $rev2_dir/rev2_fix_swaps.txt w]
# One Tcl list a line, so that escaped names read back as they were written
foreach swap $swaps {
  puts $stream $swap
}
close $stream
close $report
