# Repeaters on long clock wires
# The tree builder judges its wires with the clock RC of the estimate, but on global-route parasitics
# the nets from the last upper buffers out to the leaf buffers along the east edge take 60 to 100 ps
# of wire, which leaves the loss port registers 60 ps late. Each buffer whose leaf loads lie that far
# gets a repeater halfway to them, which drives those leaves alone.

proc insert_clock_repeaters {threshold} {
  report_worst_slack -max > /dev/null
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set plans {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    set start [clock_arrival [get_pins "[$inst getName]/Y"] late]
    set net [[$inst findITerm Y] getNet]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {![string match clkbuf_leaf_* [$load getName]]} continue
      if {[clock_arrival [get_pins "[$load getName]/A"] late] - $start > $threshold} {
        lappend far $load
      }
    }
    if {[llength $far]} {
      lappend plans [list $inst $net $far]
    }
  }

  set count 0
  foreach plan $plans {
    lassign $plan inst net far
    lassign [$inst getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $far {
      lassign [$load getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins "[$load getName]/A"]
    }
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / [llength $far]) / 2.0 / $units}]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] -load_pins $pins -location [list $x $y] \
      -buffer_name clock_repeater_$count -net_name clock_repeater_$count
    utl::report [format "clock repeater %d: %d leaves of %s, at (%.1f, %.1f)" $count [llength $far] [$inst getName] $x $y]
    incr count
  }
  utl::report "clock repeaters: $count inserted for leaf wires over $threshold ps"
}
