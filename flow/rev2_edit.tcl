# Revision 2 ECO, first step: the new logic goes into the leakage database, in filler gaps next to
# its fan-in, on ungated clock leaves and in the scan chains

package require json

set rev2_dir $::env(REV2_BUILD)
read_db $::env(LEAKAGE_BUILD)/leakage.odb
source flow/setup.tcl
source flow/checks.tcl
source flow/rev2_place.tcl
source flow/rev2_route.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Timing of the leakage database, on the closed database's parasitics (the leakage ECO changed no
# wire), read before and after the constraints as in the repair step. The taps are judged on it.
read_parasitics $::env(FLOW_BUILD)/final.spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics $::env(FLOW_BUILD)/final.spef

# The global router records every change from here on, and routes the changed nets at the end.
set_routing_layers -signal M2-M7 -clock M4-M7
source flow/layer_adjustments.tcl
global_route -start_incremental
set report [open $rev2_dir/rev2_edit.txt w]
proc record {line} {
  puts $line
  puts $::report $line
  flush $::report
}

# Lookups by name
proc find_flop {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] flops match $pattern" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "net [$net getName] has no driving cell"
}

# A port's logic side: the output of the buffer that the port drives
proc port_input {name} {
  set net [[$::block findBTerm $name] getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] != 1} { error "port $name drives [llength $sinks] pins" }
  set buffer [[lindex $sinks 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "port $name drives [$buffer getName]" }
  return [pin_net $buffer Y]
}

# Taps
set taps [dict create]
for {set unit 0} {$unit < 2} {incr unit} {
  for {set bit 15} {$bit <= 30} {incr bit} {
    set flop [find_flop [string map [list UNIT $unit BIT $bit] {^gen_unit\\\[UNIT\\\]\.u_unit/u_accumulator/result\\\[BIT\\\]\$}]]
    dict set taps unit${unit}_result_n\[[expr {$bit - 15}]\] [pin_net $flop QN]
  }
}
dict set taps result_valid_n [pin_net [find_flop {^gen_unit\\\[0\\\]\.u_unit/result_valid\$}] QN]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set taps pass_n\[$bit\] [pin_net [find_flop [string map [list BIT $bit] {^u_pass_seq/pass\\\[BIT\\\]\$}]] QN]
}
dict set taps gradient_end [named_net x_restart]
set batch_flop [find_flop {^u_pass_seq/batch_count\\\[0\\\]\$}]
dict set taps batch_next [pin_net $batch_flop D]
dict set taps batch_n [pin_net $batch_flop QN]
dict set taps core_rst [named_net core_rst]

# The status copy's load enables are shared with the new bits. On the core side the data input of
# status_hold[57] is A1 & A2 | B, with A1 the pass bit and A2 the enable. On the register side that
# of status_shadow[57] is ~(A1 & A2 | B), with A1 the flop's own QN and A2 the inverted enable.
set hold_flop [find_flop {^u_cfg_regs/status_hold\\\[57\\\]\$}]
set hold_mux [driver_of [pin_net $hold_flop D]]
if {![string match AO21* [[$hold_mux getMaster] getName]] || [[pin_net $hold_mux A1] getName] ne "core_status\\\[9\\\]"} {
  error "status_hold\[57\] is loaded by [$hold_mux getName] ([[$hold_mux getMaster] getName]), not the expected AO21"
}
dict set taps status_load [pin_net $hold_mux A2]
set shadow_flop [find_flop {^u_cfg_regs/status_shadow\\\[57\\\]\$}]
set shadow_mux [driver_of [pin_net $shadow_flop D]]
if {![string match AOI21* [[$shadow_mux getMaster] getName]] || [pin_net $shadow_mux A1] ne [pin_net $shadow_flop QN]} {
  error "status_shadow\[57\] is loaded by [$shadow_mux getName] ([[$shadow_mux getMaster] getName]), not the expected AOI21"
}
dict set taps status_take_n [pin_net $shadow_mux A2]

dict set taps cfg_req [port_input cfg_req]
dict set taps cfg_we [port_input cfg_we]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set taps cfg_addr\[$bit\] [port_input cfg_addr\[$bit\]]
}
dict set taps cfg_ack_n [pin_net [find_flop {^u_cfg_regs/cfg_ack\$}] QN]
dict set taps status_valid_n [pin_net [find_flop {^u_cfg_regs/status_valid\$}] QN]
dict set taps core_in_reset [named_net u_cfg_regs/core_in_reset]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set taps count_shadow_n\[$bit\] [pin_net [find_flop [string map [list BIT $bit] {^u_cfg_regs/status_shadow\\\[BIT\\\]\$}]] QN]
}

# Changed read bits: each cfg_rdata flop's old data net becomes an input of the new logic
set read_bits {8 9 11 12 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31}
set read_flops {}
foreach bit $read_bits {
  set index [llength $read_flops]
  set flop [find_flop [string map [list BIT $bit] {^u_cfg_regs/cfg_rdata\\\[BIT\\\]\$}]]
  dict set taps rdata_next\[$index\] [pin_net $flop D]
  lappend read_flops $flop
}
dict for {name net} $taps {
  record "TAP $name [$net getName]"
}

# Tap buffers
# A tap adds the new logic's pins and a new branch of wire to a net of the release. Where the new
# logic loads a tapped net with more than one pin, and the net's driver has less than 40 ps of setup
# slack on the leakage database or one of its pins is over 80% of the slew limit there, the new
# pins hang on a buffer of their own beside the driver. Unbuffered, the three loads on
# u_pass_seq/pass[2] took its net from 3.13 to 5.41 fF and cost the release's worst path 27 ps.
set tap_slack_limit 40.0
set slew_pins [read_slews $rev2_dir/leakage_slews.rpt]
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet [string map {\\ {}} $name]]
  if {[llength $pins] != 1} { error "[llength $pins] timing pins match $name" }
  return $pins
}
# Each tap's driver slack and slews, before any cell is added
set tap_slack [dict create]
set tap_over_slew [dict create]
dict for {key net} $taps {
  dict set tap_over_slew $key 0
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    if {[dict exists $slew_pins [get_full_name $pin]]} { dict set tap_over_slew $key 1 }
    if {[$iterm isOutputSignal]} { dict set tap_slack $key [get_property $pin slack_max] }
  }
}

# Mapped logic
# Flops take the names that synthesis gives the revision 2 registers.
set flop_names {
  gradient_running {u_status_flags/gradient_running$_SDFF_PP0_}
  error_running {u_status_flags/error_running$_SDFF_PP0_}
  gradient_flag {u_status_flags/gradient_flag$_SDFFE_PP0P_}
  error_flag {u_status_flags/error_flag$_SDFFE_PP0P_}
  status_hold_58 {u_cfg_regs/status_hold\[58\]$_DFFE_PP_}
  status_hold_59 {u_cfg_regs/status_hold\[59\]$_DFFE_PP_}
  status_shadow_58 {u_cfg_regs/status_shadow\[58\]$_DFFE_PP_}
  status_shadow_59 {u_cfg_regs/status_shadow\[59\]$_DFFE_PP_}
}
set flop_clocks {
  gradient_running core_clk gradient_running core_clk error_running core_clk gradient_flag core_clk
  error_flag core_clk status_hold_58 core_clk status_hold_59 core_clk status_shadow_58 cfg_clk status_shadow_59 cfg_clk
}

set file [open $::env(REV2_MAP_OUT)/rev2_logic.json]
set module [dict get [json::json2dict [read $file]] modules rev2_logic]
close $file

# Bits of the module's ports: existing nets for the taps, new nets for the read outputs. Clock,
# scan and flop outputs are wired by the steps below.
set bit_nets [dict create]
set skipped_ports {core_clk cfg_clk scan_en scan_in scan_out}
dict for {port info} [dict get $module ports] {
  if {$port in $skipped_ports} continue
  set bits [dict get $info bits]
  for {set index 0} {$index < [llength $bits]} {incr index} {
    set key [expr {[llength $bits] > 1 ? "$port\[$index\]" : $port}]
    if {$port eq "rdata_d"} {
      set net [odb::dbNet_create $block "rev2_rdata_d_$index"]
      [[lindex $read_flops $index] findITerm D] disconnect
      [[lindex $read_flops $index] findITerm D] connect $net
    } elseif {[dict exists $taps $key]} {
      set net [dict get $taps $key]
    } else {
      error "no net for port bit $key"
    }
    dict set bit_nets [lindex $bits $index] $net
  }
}

set new_cells {}
set flops [dict create]
dict for {name cell} [dict get $module cells] {
  set type [dict get $cell type]
  set master [$db findMaster $type]
  if {$master eq "NULL"} { error "no master $type" }
  if {[dict exists $flop_names $name]} {
    set inst_name [dict get $flop_names $name]
    dict set flops $name [odb::dbInst_create $block $master $inst_name]
    set inst [dict get $flops $name]
  } else {
    set inst [odb::dbInst_create $block $master "rev2_[llength $new_cells]"]
  }
  if {$inst eq "NULL"} { error "could not create $name" }
  lappend new_cells $inst
  dict for {pin bits} [dict get $cell connections] {
    if {[llength $bits] != 1} { error "$name/$pin has [llength $bits] bits" }
    set bit [lindex $bits 0]
    if {[dict exists $flop_names $name] && $pin in {CLK SE SI}} continue
    if {![string is integer $bit]} { error "$name/$pin is tied to $bit" }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block "rev2_net_$bit"]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
}
if {[dict size $flops] != 8} { error "[dict size $flops] flops in the mapped logic" }

set tap_buffers {}
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {key net} $taps {
  set new_loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[llength $new_loads] < 2 || $driver eq ""} continue
  set slack [dict get $tap_slack $key]
  set over_slew [dict get $tap_over_slew $key]
  if {$slack >= $tap_slack_limit && !$over_slew} continue
  set index [llength $tap_buffers]
  set buffer [odb::dbInst_create $block $tap_master "rev2_tap_$index"]
  set buffered [odb::dbNet_create $block "rev2_tap_net_$index"]
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  lappend tap_buffers [list $buffer [$driver getInst]]
  lappend new_cells $buffer
  record [format "TAPBUFFER %s on %s for %d new loads: driver slack %.1f ps%s" [$buffer getName] $key \
    [llength $new_loads] $slack [expr {$over_slew ? ", a pin over 80% of the slew limit" : ""}]]
}
record "FIGURE tap_buffers [llength $tap_buffers]"
record "FIGURE cells_new [llength $new_cells] (8 flops)"

# Placement next to the fan-in
# A cell goes to the middle of the cells that it connects to outside the clock and scan nets,
# counting placed new cells, and cells with no placed neighbour wait for the next round.
gap_index
set kept_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  dict set kept_wires [$net getName] [$net getWire]
}
record "FIGURE gap_obstacles [gap_obstacles $kept_wires] shapes on [join $::gap_obstacle_layers {, }]"
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set ::gap_skip [[$iterm getNet] getName] 1 }
  }
}
set placed [dict create]
foreach item $tap_buffers {
  lassign $item buffer driver
  lassign [$driver getLocation] x y
  lassign [gap_place $buffer $x $y] px py cost
  dict set placed $buffer 1
  record [format "PLACE %s %s at (%.3f, %.3f), %.2f um from its driver %s" [$buffer getName] \
    [[$buffer getMaster] getName] [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {$cost / 1000.0}] [$driver getName]]
}
set waiting [lmap inst $new_cells { expr {[dict exists $placed $inst] ? [continue] : $inst} }]
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ([lsearch -exact $new_cells $cell] >= 0 && ![dict exists $placed $cell])} continue
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend next $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [gap_place $inst $x $y] px py cost
    dict set placed $inst 1
    record [format "PLACE %s %s at (%.3f, %.3f), %.2f um from its fan-in" [$inst getName] \
      [[$inst getMaster] getName] [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {$cost / 1000.0}]]
  }
  if {[llength $next] == [llength $waiting]} { error "[llength $next] new cells connect to nothing placed" }
  set waiting $next
}

# Clock leaves
# A leaf is ungated when its drivers back to the clock port are buffers and inverters only. Each
# new flop takes the nearest such leaf of its clock that already clocks flops, and the port
# registers' own delay branches are left alone.
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set net [pin_net $driver A]
  }
  return ""
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  if {[string match *port_clock_delay* [$net getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} { incr sinks }
  }
  if {!$sinks} continue
  set root [leaf_root $net]
  if {$root ni {core_clk cfg_clk}} continue
  dict lappend leaves $root $net
}
foreach root {core_clk cfg_clk} {
  if {![dict exists $leaves $root]} { error "no ungated leaf of $root" }
  record "FIGURE ungated_leaves $root [llength [dict get $leaves $root]]"
}

proc net_centre {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Scan
# The new flop goes into the chain just ahead of a flop on its own leaf whose scan input comes,
# through any hold buffers, from a flop on the same leaf.
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver [driver_of $net]
    if {[$driver findITerm SI] ne "NULL"} { return $driver }
    if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [pin_net $driver A]
  }
  return ""
}

dict for {name flop} $flops {
  set root [dict get $flop_clocks $name]
  lassign [$flop getLocation] fx fy
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign [net_centre $leaf ""] lx ly
    set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best

  set after ""
  set after_distance 0
  foreach iterm [$best getITerms] {
    set other [$iterm getInst]
    if {$other eq $flop || [[$iterm getMTerm] getName] ne "CLK" || [$other findITerm SI] eq "NULL"} continue
    set source [scan_source [pin_net $other SI]]
    if {$source eq "" || [pin_net $source CLK] ne $best} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $fx) + abs($oy - $fy)}]
    if {$after eq "" || $distance < $after_distance} {
      set after $other
      set after_distance $distance
    }
  }
  if {$after eq ""} { error "no chain flop on [$best getName] for $name" }
  set chain_net [pin_net $after SI]
  [$after findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_net
  [$after findITerm SI] connect [pin_net $flop QN]
  [$flop findITerm SE] connect [pin_net $after SE]
  record [format "SCAN %s on %s (%.1f um), ahead of %s" [$flop getName] [$best getName] \
    [expr {$best_distance / 1000.0}] [$after getName]]
}

# Chain lengths, traced from each scan output back to its input
proc chain_length {chain} {
  set net [$::block findNet "scan_out\[$chain\]"]
  set count 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      if {[$net getName] eq "scan_in\[$chain\]"} { return $count }
      error "chain $chain stops at net [$net getName]"
    }
    if {[$driver findITerm SI] ne "NULL"} {
      incr count
      set net [pin_net $driver SI]
    } else {
      set net [pin_net $driver A]
    }
    if {$count > 5000} { error "chain $chain loops" }
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  record "scan: chain $chain has [chain_length $chain] flops"
}

global_connect
record "FIGURE fillers_removed [llength $::gap_removed]"
set removed [open $rev2_dir/rev2_fillers_removed.txt w]
puts $removed [join [lsort $::gap_removed] "\n"]
close $removed
check_placement -verbose
write_db $rev2_dir/rev2_edit.odb

# Routing
# Every change touches a new cell, so the changed nets are those of the new cells. The unchanged nets
# must have guides, which the router takes where it reroutes them.
set new_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set new_nets [[$iterm getNet] getName] 1 }
  }
}
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $new_nets [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} { incr unguided }
}
if {$unguided} { error "$unguided nets have no guides to route from" }
route_changes $new_cells $::env(REV2_ROUTE) 5000 rev2_edit
check_antennas -report_file $rev2_dir/rev2_route_antennas.rpt
write_db $rev2_dir/rev2_route.odb
close $report
