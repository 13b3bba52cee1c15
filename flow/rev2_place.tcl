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
  set ::gap_skip [dict create]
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

# Kept wires over the gaps
# A new cell must not stand under a kept wire on the layers of its own shapes: a kept clock wire on
# M2 ran through a new flop, which its gap had been chosen for without looking, and the sign-off's
# layout check found the short. The wires on M1 and M2, and the vias that land on them, are indexed
# by row and by 1 um of x, with the name of their net, since the nets that a step reroutes do not
# count. A kept wire on M2 over a cell that has no M2 shape of its own is allowed but costs, since
# it takes a track that the cell's pins would reach.
set ::gap_obstacle_layers {M1 M2}
set ::gap_bucket 1000
set ::gap_clearance 20
set ::gap_track_cost 400

proc gap_obstacles {wires} {
  set block [ord::get_db_block]
  set ::gap_shapes [dict create]
  set rows [lsort -integer [dict keys $::gap_rows]]
  set ::gap_row_first [lindex $rows 0]
  set ::gap_row_height [expr {[lindex $rows 1] - [lindex $rows 0]}]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  dict for {name wire} $wires {
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set box [$shape getBox]
        foreach layer $layers {
          if {$layer ni $::gap_obstacle_layers} continue
          gap_add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
          incr count
        }
      }
    }
  }
  return $count
}

proc gap_add_shape {layer x0 y0 x1 y1 name} {
  set row0 [expr {($y0 - $::gap_row_first) / $::gap_row_height}]
  set row1 [expr {($y1 - 1 - $::gap_row_first) / $::gap_row_height}]
  for {set row $row0} {$row <= $row1} {incr row} {
    for {set i [expr {$x0 / $::gap_bucket}]} {$i <= ($x1 - 1) / $::gap_bucket} {incr i} {
      dict lappend ::gap_shapes "$row,$i" [list $layer $x0 $y0 $x1 $y1 $name]
    }
  }
}

# The layers that a master has shapes on, of those indexed
proc gap_master_layers {master} {
  set layers [dict create]
  foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} { dict set layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  return [lmap layer $::gap_obstacle_layers { expr {[dict exists $layers $layer] ? $layer : [continue]} }]
}

# Extra cost of a cell with shapes on the given layers at x0..x1 of a row, or -1 where a kept wire
# on one of those layers comes within the clearance. Wires of nets in ::gap_skip do not count.
proc gap_penalty {layers x0 x1 row_y} {
  if {![info exists ::gap_shapes]} { return 0 }
  set row [expr {($row_y - $::gap_row_first) / $::gap_row_height}]
  set y0 $row_y
  set y1 [expr {$row_y + $::gap_row_height}]
  set x0 [expr {$x0 - $::gap_clearance}]
  set x1 [expr {$x1 + $::gap_clearance}]
  set tracks [dict create]
  for {set i [expr {$x0 / $::gap_bucket}]} {$i <= ($x1 - 1) / $::gap_bucket} {incr i} {
    if {![dict exists $::gap_shapes "$row,$i"]} continue
    foreach item [dict get $::gap_shapes "$row,$i"] {
      lassign $item layer sx0 sy0 sx1 sy1 name
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
      if {[dict exists $::gap_skip $name]} continue
      if {$layer in $layers} { return -1 }
      dict set tracks "$layer,$sy0,$sy1,$name" 1
    }
  }
  return [expr {$::gap_track_cost * [dict size $tracks]}]
}

proc gap_find {width x y {layers {M1}}} {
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
        set penalty [gap_penalty $layers $start [expr {$start + $width}] $row_y]
        if {$penalty < 0} continue
        set cost [expr {$cost + $penalty}]
        if {[llength $best] && $cost >= [lindex $best 0]} continue
        set best [list $cost $row_y $index $last $start]
      }
    }
  }
  return $best
}

# Put a cell into the best run near (x, y), removing that run's fillers
proc gap_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set found [gap_find $width $x $y [gap_master_layers [$inst getMaster]]]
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
