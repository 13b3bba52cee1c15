# Routing of an ECO's changed nets, for both steps of the revision 2 stage
#
# In the signals mode every signal net loses its wires and is routed again from its guides, as in
# the release's timing ECO stage, but the clock nets that the change does not touch keep their wires,
# so that the clock arrivals and the port budgets that count from them stay as they were. The full
# mode reroutes the clock nets too, as that stage does. The incremental mode reroutes only the
# changed nets and the signal nets of the cells within the window of a change, and keeps every other
# wire. Either way the incremental global route, started by the caller before its edits, gives the
# changed nets their guides, and a kept net loses its guides, so that the detailed router leaves it.
#
# The held mode routes the changed nets alone and keeps every other wire exactly. The detailed
# router moves the wires of regular nets that stand in its way, whatever their wire type, so each
# kept net is made special for the route, with its wire's shapes copied as special wires, which the
# router only avoids. The copies are removed after the route and the net's own wire, untouched, is
# regular again. Where violations remain, the kept signal nets named in them or with a pin within
# 1 um are given back to the router, and it routes again; clock nets stay held.

# Pins over a slew limit, as report_check_types -max_slew -violators lists them: pin and slew
proc read_slews {file} {
  set slews [dict create]
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      dict set slews $pin $slew
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} [string trim $line]]} {
      error "unparsed line in $file: $line"
    }
  }
  return $slews
}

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
  if {$mode ni {held incremental signals full}} {
    error "REV2_ROUTE is '$mode', not held, incremental, signals or full"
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
  } elseif {$mode eq "incremental"} {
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
  set unguided {}
  dict for {name net} $rerouted {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} { error "[llength $unguided] rerouted nets have no guides: [lrange $unguided 0 9]" }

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
  if {$mode eq "held"} {
    set ::route_held [dict create]
    set ::route_held_wires [dict create]
    set shapes 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
      if {[$net getWire] eq "NULL"} continue
      incr shapes [hold_net $net]
      dict set ::route_held [$net getName] $net
    }
    record "FIGURE ${prefix}_held_nets [dict size $::route_held] with $shapes shapes"
  }

  # A kept wire can leave a rerouted pin without an access point (DRT-1231). The router then stops,
  # and the nets of every cell within 3 um of that pin's cell are given back to it, with their old
  # guides and without their wires, before it starts again.
  for {set attempt 1} {1} {incr attempt} {
    if {$mode eq "held" && $attempt == 1} { clear_access_points }
    utl::teeStringBegin
    set end_iteration [expr {$mode eq "held" ? 10 : 64}]
    set failed [catch {detailed_route -output_drc $::rev2_dir/${prefix}_drc.rpt -droute_end_iter $end_iteration -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      if {$mode ne "held" || $attempt >= 6} break
      set nets [marker_nets $::rev2_dir/${prefix}_drc.rpt 1000]
      if {![llength $nets]} break
      set given {}
      foreach net $nets {
        if {![dict exists $saved [$net getName]] || [is_clock_net $net]} continue
        lappend given $net
        dict set rerouted [$net getName] $net
      }
      set added [llength $given]
      if {!$added} break
      give_back $given saved $mode
      record "ROUTE attempt $attempt left violations, $added kept nets named in them or near them given back to the router"
      continue
    }
    if {$mode eq "full" || $attempt >= 6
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
    set given [dict create]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $saved [$net getName]]} continue
        dict set given [$net getName] $net
        dict set rerouted [$net getName] $net
      }
    }
    set added [dict size $given]
    give_back [dict values $given] saved $mode
    record "ROUTE attempt $attempt stopped at $name (DRT-1231), $added nets near it given back to the router"
  }
  if {$mode eq "held"} {
    set released [dict size $::route_held]
    dict for {name net} $::route_held {
      release_net $net
    }
    record "FIGURE ${prefix}_nets_released $released"
    record "FIGURE ${prefix}_held_route_violations [report_violations $::rev2_dir/${prefix}_drc.rpt]"
    route_regular rerouted saved $prefix
    check_wired
  }
  record "FIGURE ${prefix}_route_attempts $attempt, rerouted [dict size $rerouted] nets"
  set drc [expr {$mode eq "held" ? "${prefix}_regular_drc.rpt" : "${prefix}_drc.rpt"}]
  record "FIGURE ${prefix}_route_violations [report_violations $::rev2_dir/$drc]"
}

proc report_violations {file} {
  set report [open $file]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $violations
}

# The stage fails if a net with two pins or more is left without a wire
proc check_wired {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} { error "[llength $unwired] nets have no wire after the route: [lrange $unwired 0 9]" }
}

# The held route's result under every rule
# The detailed router applies only part of its rules against special wires. The held route of the
# first step ended with no violation by its own report, but the router's check with every net
# regular (drt::check_drc) found 354 over the tile: corner spacing, end-of-line keep-out and
# spacing, metal spacing and shorts, which the sign-off's layout checks found too. Once every net
# is regular again, the rerouted nets, which alone have guides, are routed once more, so that the
# router judges them against the kept wires under every rule; it leaves the kept nets, which have
# none. Where violations remain, the kept signal nets named in them or with a cell within 1 um are
# given back: every other kept net is held for one global route, which gives them guides, and the
# rerouted nets are routed again, at most three times in all. Each round runs ten iterations: the
# repair's first round was at 4 violations from its eighth to its twentieth.
proc route_regular {rerouted_name saved_name prefix} {
  upvar $rerouted_name rerouted
  upvar $saved_name saved
  set block [ord::get_db_block]
  for {set round 1} {1} {incr round} {
    dict for {name net} $rerouted {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    clear_access_points
    pin_access
    detailed_route -output_drc $::rev2_dir/${prefix}_regular_drc.rpt -droute_end_iter 10 -verbose 1
    set violations [report_violations $::rev2_dir/${prefix}_regular_drc.rpt]
    record "ROUTE regular round $round: [dict size $rerouted] nets routed with every net regular, $violations violations"
    if {!$violations || $round >= 3} break
    set given {}
    foreach net [marker_nets $::rev2_dir/${prefix}_regular_drc.rpt 1000] {
      if {![dict exists $saved [$net getName]] || [is_clock_net $net]} continue
      lappend given $net
    }
    if {![llength $given]} break
    foreach net $given {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set rerouted [$net getName] $net
      dict unset saved [$net getName]
    }
    set ::route_held [dict create]
    set ::route_held_wires [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
      if {[$net getWire] eq "NULL"} continue
      hold_net $net
      dict set ::route_held [$net getName] $net
    }
    clear_access_points
    pin_access
    global_route
    dict for {name net} $::route_held {
      release_net $net
    }
    record "ROUTE regular round $round left violations, [llength $given] kept nets named in them or near them given back to the router"
  }
  return $violations
}

# A kept net's wire, copied as special wires: its segments as boxes on their layers and its vias at
# their origins. Returns the number of shapes.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  set count 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  $net setSpecial
  # The router destroys the wire of every net when it writes its result, special ones too, so the
  # wire is detached from the net for the route and attached again afterwards
  set wire [$net getWire]
  $wire detach
  dict set ::route_held_wires [$net getName] $wire
  return $count
}

# A held net after the route: its copies removed, regular again, with its own wire back
proc release_net {net} {
  $net destroySWires
  $net clearSpecial
  set name [$net getName]
  [dict get $::route_held_wires $name] attach $net
  dict unset ::route_held_wires $name
  dict unset ::route_held $name
}

# Kept nets go back to the router, regular again and without their wires. In the held mode their
# pins get access points first, since a held net's pins got none in the route before, and the
# global router places a pin by its access point: without them it chose other cells of its grid
# than the detailed router, which stopped on pins outside their guides (DRT-0215, DRT-0218). The
# global router then routes every regular net again; the held ones are special. The other modes
# give the nets their old guides.
proc give_back {nets saved_name mode} {
  upvar $saved_name saved
  foreach net $nets {
    if {[info exists ::route_held] && [dict exists $::route_held [$net getName]]} {
      release_net $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {$mode ne "held"} {
      foreach guide [dict get $saved [$net getName]] {
        lassign $guide layer via_layer guide_box congested
        odb::dbGuide_create $net $layer $via_layer $guide_box $congested
      }
    }
    dict unset saved [$net getName]
  }
  if {$mode eq "held"} {
    clear_access_points
    pin_access
    global_route
  }
}

# The nets that a detailed-route report's violations name, and the signal nets of the cells within
# margin (in database units) of each violation's box
proc marker_nets {file margin} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set stream [open $file]
  set text [read $stream]
  close $stream
  set nets [dict create]
  set areas {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Names keep their backslashes, so the line is split on blanks, not read as a list
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          set net [$block findNet $name]
          if {$net eq "NULL"} { error "$file names net $name, which is not found" }
          dict set nets $name $net
        }
      }
    } elseif {[regexp {^\s*bbox = \( *([-0-9.e]+), *([-0-9.e]+) *\) - \( *([-0-9.e]+), *([-0-9.e]+) *\) on Layer} $line -> x0 y0 x1 y1]} {
      lappend areas [list [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
        [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*violation type:} $line]} {
      error "unparsed line in $file: $line"
    }
  }
  if {[llength $areas]} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
        }
        break
      }
    }
  }
  return [dict values $nets]
}

# The database keeps the access points that the release's route chose, while new and resized cells
# have none, and the router then stopped with a segmentation fault while writing them back
# (dbITerm::setAccessPoint) after a held route. Every access point is therefore cleared before the
# first held route, and before the access points are computed again for nets given back, so that
# they are all computed afresh; no shape changes.
proc clear_access_points {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set slots 0
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} { $mpin clearPinAccess $slot }
        incr pins
      }
    }
  }
  set destroyed 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr destroyed
  }
  record "ROUTE access points cleared: $slots slots on $pins pins of [dict size $masters] masters, $destroyed block access points"
}
