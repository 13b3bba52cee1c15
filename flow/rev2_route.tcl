# Routing of an ECO's changed nets, for both steps of the revision 2 stage
#
# In the signals mode every signal net loses its wires and is routed again from its guides, as in
# the release's timing ECO stage, but the clock nets that the change does not touch keep their wires,
# so that the clock arrivals and the port budgets that count from them stay as they were. The full
# mode reroutes the clock nets too, as that stage does. The incremental mode reroutes only the
# changed nets and the signal nets of the cells within the window of a change, and keeps every other
# wire. Either way the incremental global route, started by the caller before its edits, gives the
# changed nets their guides, and a kept net loses its guides, so that the detailed router leaves it.

# A clock net feeds or drives a clock pin: those of the flops, clock gates and SRAMs
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK clk}} { return 1 }
  }
  return 0
}

proc route_changes {cells mode window prefix} {
  set block [ord::get_db_block]
  if {$mode ni {incremental signals full}} {
    error "REV2_ROUTE is '$mode', not incremental, signals or full"
  }

  set changed [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set changed [$net getName] $net
    }
  }

  # Neighbours: cells whose box comes within the window of a changed cell, found through 10 um buckets
  set rerouted $changed
  if {$mode in {signals full}} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {$mode eq "signals" && [is_clock_net $net]} continue
      dict set rerouted [$net getName] $net
    }
  } else {
    set bucket 10000
    set boxes [dict create]
    foreach inst $cells {
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - $window}]
      set y0 [expr {[$box yMin] - $window}]
      set x1 [expr {[$box xMax] + $window}]
      set y1 [expr {[$box yMax] + $window}]
      for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
          dict lappend boxes "$i,$j" [list $x0 $y0 $x1 $y1]
        }
      }
    }
    set neighbours 0
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
      if {![dict exists $boxes $key]} continue
      set near 0
      foreach area [dict get $boxes $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} continue
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set rerouted [$net getName] $net
      }
    }
    record "FIGURE ${prefix}_neighbour_cells $neighbours within [expr {$window / 1000.0}] um"
  }
  record "FIGURE ${prefix}_nets_changed [dict size $changed], rerouted [dict size $rerouted]"
  set names [open $::rev2_dir/${prefix}_nets_changed.txt w]
  puts $names [join [lsort [dict keys $changed]] "\n"]
  close $names

  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $rerouted [$net getName]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental -congestion_report_file $::rev2_dir/${prefix}_congestion.rpt

  # The kept nets' guides are saved, so that a net can be given back to the router later
  set saved [dict create]
  if {$mode ne "full"} {
    foreach net [$block getNets] {
      if {[dict exists $rerouted [$net getName]]} continue
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
      }
      dict set saved [$net getName] $guides
      $net clearGuides
    }
  }

  # A kept wire can leave a rerouted pin without an access point (DRT-1231). The router then stops,
  # and the nets of every cell within 3 um of that pin's cell are given back to it, with their old
  # guides and without their wires, before it starts again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::rev2_dir/${prefix}_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    if {$mode eq "full" || $attempt >= 4
        || ![regexp {DRT-1231\] Pin (\S+)/[^/ ]+ does not have access point} $text -> name]} {
      error $message
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "DRT-1231 names $name, which is not found: $message" }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 3000}]
    set y0 [expr {[$box yMin] - 3000}]
    set x1 [expr {[$box xMax] + 3000}]
    set y1 [expr {[$box yMax] + 3000}]
    set added 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $saved [$net getName]]} continue
        foreach guide [dict get $saved [$net getName]] {
          lassign $guide layer via_layer guide_box congested
          odb::dbGuide_create $net $layer $via_layer $guide_box $congested
        }
        dict unset saved [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set rerouted [$net getName] $net
        incr added
      }
    }
    record "ROUTE attempt $attempt stopped at $name (DRT-1231), $added nets near it given back to the router"
  }
  record "FIGURE ${prefix}_route_attempts $attempt, rerouted [dict size $rerouted] nets"
  set report [open $::rev2_dir/${prefix}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  record "FIGURE ${prefix}_route_violations $violations"
}
