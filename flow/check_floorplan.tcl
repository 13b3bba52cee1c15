# Floorplan targets on a placed database: utilization, keep-outs, pin sides, macro orientation and layers

read_db $::env(FLOORPLAN_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc area_um2 {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

# Utilization
# Cells, taps and macros over the core. The outline is sized for 54% on the synthesized netlist, and
# placement adds its buffers on top, hence the wider window above the target.
set utilization_target 54.0
set utilization_floor 50.0
set utilization_ceiling 62.0
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
  set used [expr {$used + [area_um2 [$inst getBBox]]}]
}
set utilization [expr {100.0 * $used / [area_um2 [$block getCoreArea]]}]
puts [format "utilization %.1f%% (target %.0f%%, window %.0f to %.0f%%)" $utilization $utilization_target $utilization_floor $utilization_ceiling]
if {$utilization < $utilization_floor || $utilization > $utilization_ceiling} {
  fail [format "utilization %.1f%% is outside %.0f to %.0f%%" $utilization $utilization_floor $utilization_ceiling]
}

# Macro orientation and columns
# Pattern, column from the west (0 to 4), row (lower, upper, or north against the core's north edge),
# orientation. Pins lie on the master's left edge, so MY and R180 face them east and R0 and MX west.
set plan {
  */u_x_fm/*   0 lower MY
  */u_x_sm/*   0 upper R180
  */u_w1_col/* 1 lower MY
  */u_w1_row/* 1 upper R180
  */u_a_sm/*   2 north MY
  */u_a_fm/*   2 north R0
  */u_w2_col/* 3 lower R0
  */u_w2_row/* 3 upper MX
  */u_dy_fm/*  4 lower R0
  */u_dy_sm/*  4 upper MX
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} { fail "[llength $macros] macros, 10 expected" }
set lowest [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]
set column_x {}
foreach {pattern column row orientation} $plan {
  set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  if {[$inst getOrient] ne $orientation} {
    fail "[$inst getName] is [$inst getOrient], $orientation planned"
  }
  set box [$inst getBBox]
  set core_top [[$block getCoreArea] yMax]
  set at_north [expr {$core_top - [$box yMax] >= 0 && $core_top - [$box yMax] < 0.27 * $dbu}]
  if {($row eq "lower") != ([$box yMin] == $lowest) || ($row eq "north") != $at_north} {
    fail "[$inst getName] is not in the $row row"
  }
  dict lappend column_x $column [$box xMin]
}
for {set column 1} {$column < 5} {incr column} {
  if {[dict exists $column_x $column] && [dict exists $column_x [expr {$column - 1}]] &&
      [tcl::mathfunc::min {*}[dict get $column_x $column]] <= [tcl::mathfunc::max {*}[dict get $column_x [expr {$column - 1}]]]} {
    fail "macro column $column is not east of column [expr {$column - 1}]"
  }
}

# Keep-outs
# No cell within 2 um of a macro, and a soft blockage in front of each pin edge.
set halo [expr {round(2.0 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      fail "[$inst getName] lies within 2 um of [$macro getName]"
      break
    }
  }
  set pin_edge [expr {[$macro getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  set guarded 0
  foreach blockage [$block getBlockages] {
    set region [$blockage getBBox]
    if {([$region xMin] == $pin_edge || [$region xMax] == $pin_edge) && [$region yMin] <= [$box yMin] &&
        [$region yMax] >= [$box yMax] && [$blockage isSoft]} {
      set guarded 1
    }
  }
  if {!$guarded} { fail "no blockage in front of the pin edge of [$macro getName]" }
}

# Pin sides
set die [$block getDieArea]
set sides {
  enc_* west loss_* east opt_* north
  cfg_* south scan_* south core_clk south cfg_clk south core_rst_n south cfg_rst_n south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} {
    fail "port $name has no planned side"
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set on_side [dict get [dict create \
      west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $side]
    if {!$on_side} { fail "port $name is not on the $side edge" }
  }
}

# Routing layers
# Signals on M1 to M7 (the router's setting and the ports), supply straps on M8 and M9 with the
# block's supply pins on M9. Routed signal wires are judged by sign-off on the routed database.
set top_signal [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_signal} {
  fail "the routing layers reach above M7"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not M9" }
      } elseif {$level > $top_signal} {
        fail "port [$bterm getName] is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
      }
    }
    foreach layer {M8 M9} {
      if {![dict exists $layers $layer]} { fail "[$net getName] has no straps on $layer" }
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
