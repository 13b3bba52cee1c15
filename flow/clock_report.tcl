# Clock arrival at the registers, the SRAM clock pins and the port registers

# Arrival properties are the worst over the loaded corners, so the late arrival is the one at SS
# and the early arrival the one at FF. Both carry the 5% derate of the constraints.
proc clock_arrival {pin side} {
  return [get_property $pin [dict get {late arrival_max_rise early arrival_min_rise} $side]]
}

proc clock_statistics {times} {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set mean [expr {$sum / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Registers at the start or end of a port path. Clock ports and the inputs held by case analysis
# are left out.
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set names [get_full_name [get_cells -of_objects $pin]] 1
  }
  return $names
}

# Window for the port registers around the mean: 5% of the period or 30 ps, whichever is less
proc report_clock_arrivals {} {
  report_worst_slack -max > /dev/null
  set port_names [port_register_names]
  set outside 0

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set window [expr {min(30.0, 0.05 * [get_property $clock period])}]
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[string match ICG* $master]} continue
      if {[string match fakeram* $master]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    if {![llength $registers]} {
      error "clock report: no registers on $clock_name"
    }

    foreach side {late early} corner {ss ff} {
      set times {}
      foreach pin $registers {
        lappend times [clock_arrival $pin $side]
      }
      lassign [clock_statistics $times] first mean last
      utl::report [format "clock %s %s: %d registers, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" \
        $clock_name $corner [llength $registers] $first $last $mean [expr {$last - $first}]]

      foreach pin $macros {
        set time [clock_arrival $pin $side]
        utl::report [format "clock %s %s: SRAM %s at %.1f ps, %+.1f from the mean" \
          $clock_name $corner [get_full_name $pin] $time [expr {$time - $mean}]]
      }

      set offsets {}
      set worst_offset 0.0
      set worst_pin ""
      set port_outside 0
      foreach pin $registers time $times {
        if {![dict exists $port_names [get_full_name [get_cells -of_objects $pin]]]} continue
        set offset [expr {$time - $mean}]
        lappend offsets $offset
        if {abs($offset) > abs($worst_offset)} {
          set worst_offset $offset
          set worst_pin [get_full_name $pin]
        }
        if {abs($offset) > $window} {
          incr port_outside
        }
      }
      if {![llength $offsets]} {
        error "clock report: no port registers on $clock_name"
      }
      lassign [clock_statistics $offsets] first_offset mean_offset last_offset
      utl::report [format "clock %s %s: %d port registers, %+.1f to %+.1f ps from the mean, %d outside %.0f ps, worst %s" \
        $clock_name $corner [llength $offsets] $first_offset $last_offset $port_outside $window $worst_pin]
      incr outside $port_outside
    }
  }
  return $outside
}
