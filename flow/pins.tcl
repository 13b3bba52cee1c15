# Pins by interface
# Each link enters on the edge that faces its neighbour in the tile array, one bus after the other in
# bit order. Positions along an edge are fractions of the die, so they follow the outline.

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary -unique $names]
}

proc edge_span {edge from to} {
  global die_width die_height
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  return [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# Edge, span as fractions of the edge, ports
set pin_plan {
  left   0.05 0.45 enc_feat_*
  left   0.55 0.95 enc_err_*
  left   0.47 0.53 enc_tile_reset
  right  0.05 0.45 loss_err_*
  right  0.55 0.95 loss_out_*
  right  0.47 0.53 loss_tile_reset
  top    0.15 0.48 opt_w_*
  top    0.52 0.70 opt_grad_*
  top    0.49 0.51 opt_tile_reset
  bottom 0.20 0.40 {cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
  bottom 0.42 0.44 cfg_clk
  bottom 0.44 0.46 cfg_rst_n
  bottom 0.60 0.62 core_clk
  bottom 0.62 0.64 core_rst_n
  bottom 0.64 0.74 scan_*
}
foreach {edge from to patterns} $pin_plan {
  set names [ports_matching $patterns]
  if {![llength $names]} { error "no port matches $patterns" }
  set_io_pin_constraint -region [edge_span $edge $from $to] -pin_names $names
  if {[llength $names] > 1} {
    set_io_pin_constraint -group -order -pin_names $names
  }
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.4
