# Placement of revision 2 cells in the gaps that filler and decap cells hold
#
# The leakage database has no free site, since every gap holds a filler or a decap cell. A new cell
# takes the nearest run of abutting fillers that is wide enough, those fillers are removed, and every
# other cell stays where it is. The final step fills what is left of each run again.

proc gap_is_filler {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

# Rows by their y, each with its cells sorted by x: {x_min x_max inst}
proc gap_index {} {
  set block [ord::get_db_block]
  set ::gap_rows [dict create]
  set ::gap_row_orient [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set ::gap_row_orient $y [$row getOrient]
    dict set ::gap_rows $y {}
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $::gap_rows $y]} continue
    dict lappend cells $y [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y list} $cells {
    dict set ::gap_rows $y [lsort -integer -index 0 $list]
  }
  set ::gap_removed {}
}

# Best run of fillers for a cell of the given width near (x, y): {cost row_y first last x}. Rows are
# searched outward from y, and each row outward from x, until no nearer run can be found.
proc gap_run {cells first width} {
  set count [llength $cells]
  lassign [lindex $cells $first] start end inst
  if {![gap_is_filler $inst]} { return -1 }
  set last $first
  while {$end - $start < $width} {
    incr last
    if {$last >= $count} { return -1 }
    lassign [lindex $cells $last] cell_start cell_end inst
    if {$cell_start != $end || ![gap_is_filler $inst]} { return -1 }
    set end $cell_end
  }
  return $last
}

proc gap_find {width x y} {
  set best {}
  set rows [lsort -integer -index 1 [lmap row_y [dict keys $::gap_rows] { list $row_y [expr {abs($row_y - $y)}] }]]
  foreach item $rows {
    lassign $item row_y row_cost
    if {[llength $best] && $row_cost >= [lindex $best 0]} break
    set cells [dict get $::gap_rows $row_y]
    set count [llength $cells]
    if {!$count} continue

    # First cell at or right of x
    set low 0
    set high $count
    while {$low < $high} {
      set middle [expr {($low + $high) / 2}]
      if {[lindex $cells $middle 0] < $x} { set low [expr {$middle + 1}] } else { set high $middle }
    }

    foreach {first step} [list $low 1 [expr {$low - 1}] -1] {
      for {set index $first} {$index >= 0 && $index < $count} {incr index $step} {
        set start [lindex $cells $index 0]
        set cost [expr {$row_cost + abs($start - $x)}]
        if {[llength $best] && $cost >= [lindex $best 0]} break
        set last [gap_run $cells $index $width]
        if {$last < 0} continue
        set best [list $cost $row_y $index $last $start]
      }
    }
  }
  return $best
}

# Put a cell into the best run near (x, y), removing that run's fillers
proc gap_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set found [gap_find $width $x $y]
  if {![llength $found]} {
    error "no run of fillers fits [$inst getName] near ($x, $y)"
  }
  lassign $found cost row_y first last start
  set cells [dict get $::gap_rows $row_y]
  foreach item [lrange $cells $first $last] {
    set filler [lindex $item 2]
    lappend ::gap_removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient [dict get $::gap_row_orient $row_y]
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set cells [lreplace $cells $first $last [list [$box xMin] [$box xMax] $inst]]
  dict set ::gap_rows $row_y $cells
  return [list $start $row_y $cost]
}
