# Scan insertion on the database: flop swap and stitching by placement

# DFFHQN and SDFH share the inverted output, so the swap keeps the function.
# The flow's scan_replace does not work on ASAP7, so we rebuild each flop here.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable == "NULL"} {
    error "scan: no net scan_en"
  }
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavour]} {
      continue
    }
    set scan_drive [dict get {1 1 2 2 3 3} $drive]
    set scan_master [$db findMaster SDFHx${scan_drive}_ASAP7_75t_${flavour}]
    if {$scan_master == "NULL"} {
      error "scan: no SDFHx${scan_drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set module [$inst getModule]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$module != "NULL"} {
      $module addInst $scan_inst
    }
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # Until the chains are stitched, each flop shifts its own output, so that
    # no scan input floats and every endpoint stays constrained.
    set output [dict get $nets QN]
    if {$output != "NULL"} {
      [$scan_inst findITerm SI] connect $output
    }
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    if {$status != "NONE"} {
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }

  set left [scan_plain_flops]
  if {[llength $left] > 0} {
    error "scan: flops without a scan twin: [lrange $left 0 9]"
  }
  utl::report "scan: swapped $swapped flops"
  return $swapped
}

proc scan_plain_flops {} {
  set plain {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![regexp {^(SDFH|ICG)} [$master getName]] && [$inst findITerm SI] == "NULL"} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  return $plain
}

# Clock port that a flop's clock pin comes from, through clock gates and buffers
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input == "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops along a serpentine: bands of band_height from north to south, x rising then falling.
# The chain ends in the southern band, near its scan_out pin on the south edge.
proc scan_serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Order flops branch by branch: the flops on one clock net (a clock gate's output, or the ungated
# clock) stay together in serpentine order, and the branches follow each other by their mean place
# along the serpentine. Shift paths then cross the skew between branches once per branch instead of
# at almost every step, which would otherwise take a hold buffer each.
proc scan_by_branch {flops band_height} {
  set rank [dict create]
  set position 0
  foreach inst [scan_serpentine $flops $band_height] {
    dict set rank [$inst getName] $position
    incr position
  }

  set branches [dict create]
  foreach inst $flops {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $branches {
    set sum 0
    foreach inst $members {
      incr sum [dict get $rank [$inst getName]]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] [scan_serpentine $members $band_height]]
  }

  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $item 1]
  }
  return $ordered
}

# Ungated flop nearest a scan port, to start or end its chain
proc scan_end_flop {flops port_net} {
  set bterm [lindex [$port_net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach inst $flops {
    if {![llength [[[$inst findITerm CLK] getNet] getBTerms]] || [string match "*sync_stage1*" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Tie-off or constant that drives a scan output before stitching
proc scan_free_output {port_net} {
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] != "NULL" && [$other isSignal]} {
            incr used
          }
        }
        if {$used == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
}

# Stitch chains by location. Chain 7 takes the cfg_clk flops, chains 0 to 6
# split the core_clk flops into equal vertical strips.
proc scan_stitch {band_height} {
  set block [ord::get_db_block]
  set domains [dict create core_clk {} cfg_clk {}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] == "NULL"} {
      continue
    }
    set root [scan_clock_root $inst]
    if {![dict exists $domains $root]} {
      error "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
  }

  set core [dict get $domains core_clk]
  set keyed {}
  foreach inst $core {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }
  set count [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < 7} {incr chain} {
    set first [expr {($chain * $count) / 7}]
    set last [expr {(($chain + 1) * $count) / 7 - 1}]
    lappend chains [scan_by_branch [lrange $by_x $first $last] $band_height]
  }
  lappend chains [scan_by_branch [dict get $domains cfg_clk] $band_height]

  for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set input_net [$block findNet "scan_in\[$chain\]"]
    set output_net [$block findNet "scan_out\[$chain\]"]
    if {$input_net == "NULL" || $output_net == "NULL"} {
      error "scan: no net for scan_in or scan_out $chain"
    }

    # Each chain starts and ends on an ungated flop near its pins. The scan ports make these two
    # port registers, and on the ungated tree the clock tree stage can still move them toward the
    # mean arrival.
    set first_flop [scan_end_flop $flops $input_net]
    if {$first_flop ne ""} {
      set index [lsearch -exact $flops $first_flop]
      set flops [linsert [lreplace $flops $index $index] 0 $first_flop]
    }
    set last_flop [scan_end_flop [lrange $flops 1 end] $output_net]
    if {$last_flop ne ""} {
      set index [lsearch -exact $flops $last_flop]
      set flops [linsert [lreplace $flops $index $index] end $last_flop]
    }

    # A chain must not end on a synchronizer's first stage, which may feed
    # nothing but the second stage.
    while {[llength $flops] > 1 && [string match "*sync_stage1*" [[lindex $flops end] getName]]} {
      set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }
    if {[llength $flops] == 0} {
      error "scan: chain $chain is empty"
    }

    set previous $input_net
    foreach inst $flops {
      set si [$inst findITerm SI]
      if {[$si getNet] != "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The chain's last flop drives the scan output through a buffer, so the
    # functional net and the output port stay apart.
    scan_free_output $output_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::report "scan: chain $chain has [llength $flops] flops"
  }
}
