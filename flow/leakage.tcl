# Leakage ECO on the closed database: Vt swaps in place, by slack

read_db $::env(FLOW_BUILD)/final.odb
source flow/setup.tcl
source flow/checks.tcl
source flow/clock_report.tcl
source $platform_dir/setRC.tcl
set leakage_dir $::env(LEAKAGE_BUILD)
file mkdir $leakage_dir
set started [clock seconds]
set db [ord::get_db]
set block [ord::get_db_block]

set report [open $leakage_dir/leakage.rpt w]
proc record {line} {
  puts $::report $line
  flush $::report
  puts $line
}

# Margins
# Setup keeps 10 ps at every corner. This session reads the sign-off command's slacks on register
# paths exactly, and on port paths within 3 ps because it picks one reference register for all three
# corners. The rest is left for the chip top's flat timing. Hold keeps 6 ps, the hold margin of the
# timing ECO, because the chip top reads hold inside the block a few ps worse than the block alone.
# An endpoint that starts below a margin may not get worse.
set setup_margin 10.0
set hold_margin 6.0
set tolerance 0.01
record "FIGURE margins setup $setup_margin ps, hold $hold_margin ps, at SS, TT and FF"

# Vt twins
# A swap keeps the cell, its place and its wires, so every twin in use must have the same outline,
# site, pins, pin shapes and obstructions as the master it replaces. Obstructions on the Vt implant
# layers (LVTN, SLVTP and so on) may differ in their layer only.
proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [$master getType]]
  set terms {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set terms [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
  }
  foreach name [lsort [dict keys $terms]] {
    lappend shape $name [dict get $terms $name]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set layer_name [expr {[$layer getType] eq "IMPLANT" ? "IMPLANT" : [$layer getName]}]
    lappend obstructions $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  lappend shape [lsort $obstructions]
  return $shape
}

set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] 1
}
set compared 0
foreach master_name [dict keys $used] {
  set parts [flavour_of $master_name]
  if {![llength $parts]} continue
  lassign $parts base flavour
  set master [$db findMaster $master_name]
  foreach twin_flavour {SL L R} {
    set twin [$db findMaster ${base}_ASAP7_75t_$twin_flavour]
    if {$twin eq "NULL" || $twin_flavour eq $flavour} continue
    if {[footprint $twin] ne [footprint $master]} {
      error "[$twin getName] differs from $master_name in outline, pins or obstructions"
    }
    incr compared
  }
}
record "FIGURE twins $compared Vt twins of the masters in use have the same outline, pins and obstructions"

# Vt mix by cell count
# Macros, fillers, decaps and taps are left out, tie cells count.
proc vt_mix {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set parts [flavour_of [$master getName]]
    if {![llength $parts]} { error "no Vt flavour for [$master getName]" }
    dict incr counts [lindex $parts 1]
  }
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set line "$cells standard cells:"
  foreach {flavour label} {L LVT R RVT SL SLVT} {
    append line [format " %s %d (%.2f%%)," $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
  }
  return [string trimright $line ,]
}
record "FIGURE vt_mix_before [vt_mix]"

# Parasitics and constraints
# The closed database's own extraction serves, since no swap changes a wire or a pin shape. It is
# not repeated here because extract_parasitics rewrites the wires of the database in memory and
# drops the router's patches, which the ECO database must keep. The constraints pick the port
# budgets' reference register from the clock arrivals, so the parasitics are read before them, as
# in sign-off, and again after them.
set closed_spef $build_dir/final.spef
read_parasitics $closed_spef
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics $closed_spef

# Candidates
# Every cell with a pin on a clock net keeps its master: clock buffers, clock gates, cells that read
# a clock as data, and the flops. An RVT flop loads its clock pin 0.014 fF less, which moved the
# clock arrivals, and with them the port budgets' reference register, by fractions of a ps on a
# trial, enough to worsen the open hold endpoint. The 9,331 LVT flops leak about 12 uW at TT.
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
if {![dict size $clock_nets]} { error "no clock nets found" }
set candidates {}
set kept_clock 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set parts [flavour_of [$master getName]]
  if {[lindex $parts 1] ni {SL L}} continue
  if {[$inst isDoNotTouch]} continue
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} { set on_clock 1 }
  }
  if {$on_clock} {
    incr kept_clock
    continue
  }
  dict set candidates [$inst getName] [list $inst {*}$parts]
}
record "FIGURE candidates [dict size $candidates] SLVT and LVT cells, $kept_clock kept on clock nets"

# Timing queries, in ps
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc path_ends {side limit} {
  return [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
}

proc worst_slack {side corner} {
  set worst Inf
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [ps [$end slack]])}]
  }
  return $worst
}

proc timing_summary {} {
  set line ""
  foreach side {max min} label {setup hold} {
    foreach corner {ss tt ff} {
      append line [format "%s %s %+.2f, " $label $corner [worst_slack $side $corner]]
    }
  }
  return [string trimright $line ", "]
}

# Slew and capacitance checks: {check pin} -> slack
proc electrical_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set found {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> name]} {
      set check $name
    } elseif {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      if {$check eq ""} { error "electrical report: violation outside a section: $line" }
      set key [list $check $pin]
      if {![dict exists $found $key] || $slack < [dict get $found $key]} {
        dict set found $key $slack
      }
    }
  }
  return $found
}

proc endpoint_slacks {side limit} {
  set found {}
  foreach end [path_ends $side $limit] {
    set name [get_full_name [$end pin]]
    set slack [ps [$end slack]]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# Start
set setup_start [endpoint_slacks max $setup_margin]
set hold_start [endpoint_slacks min $hold_margin]
set electrical_start [electrical_violations]
record "FIGURE timing_before [timing_summary]"
record "FIGURE below_margin_before [dict size $setup_start] setup and [dict size $hold_start] hold endpoints,\
  [dict size $electrical_start] slew and capacitance violations"
unset_case_analysis [get_ports scan_en]
record [format "FIGURE hold_scan_en_free_before %+.2f ps" [worst_slack min ff]]
set_case_analysis 0 [get_ports scan_en]
report_clock_arrivals
record "FIGURE start_time [expr {[clock seconds] - $started}] s to read, time and check the closed database"

# Swaps
# Delay ratios at SS of each step (NAND2x1 at a middle slew and load), for estimates only
set slowdown {SL,L 1.18 SL,R 1.47 L,R 1.25}
set current {}
dict for {name entry} $candidates {
  dict set current $name [lindex $entry 2]
}

proc set_flavour {name flavour} {
  lassign [dict get $::candidates $name] inst base
  set master [$::db findMaster ${base}_ASAP7_75t_$flavour]
  if {![$inst swapMaster $master]} { error "swap of $name to [$master getName] refused" }
  dict set ::current $name $flavour
}

# Instances go by their database names, in which brackets are escaped.
proc instance_name {pin} {
  if {[$pin is_top_level_port]} { return "" }
  return [[[sta::sta_to_db_pin $pin] getInst] getName]
}

proc arrival {pin} {
  set time -Inf
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value] && abs($value) < 1e20} { set time [expr {max($time, $value)}] }
  }
  return $time
}

# Worst slack of the paths through the cell
proc cell_slack {name} {
  set inst [lindex [dict get $::candidates $name] 0]
  set worst Inf
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Delay of the cell from its latest input to its latest output
proc cell_delay {name} {
  set inst [lindex [dict get $::candidates $name] 0]
  set latest_in 0.0
  set latest_out 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL"} continue
    set time [arrival $pin]
    if {$time == -Inf} continue
    if {[$iterm isOutputSignal]} {
      set latest_out [expr {max($latest_out, $time)}]
    } else {
      set latest_in [expr {max($latest_in, $time)}]
    }
  }
  return [expr {max(0.0, $latest_out - $latest_in)}]
}

# Cells that a path passes, from its pins, endpoint first: {name stage_delay}
proc path_cells {pins} {
  set found {}
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    set name [instance_name $pin]
    if {$name eq ""} continue
    set delay 0.0
    if {[sta::pin_direction $pin] eq "output" && $i + 1 < [llength $pins]} {
      set before [lindex $pins $i+1]
      if {[instance_name $before] eq $name && [arrival $pin] > -Inf && [arrival $before] > -Inf} {
        set delay [expr {[arrival $pin] - [arrival $before]}]
      }
    }
    if {![dict exists $found $name] || $delay > [dict get $found $name]} {
      dict set found $name $delay
    }
  }
  return $found
}

# Cells on the nets that a path drives
proc net_loads {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      dict set found [[$iterm getInst] getName] 1
    }
  }
  return [dict keys $found]
}

# Cells on the signal nets of a cell
proc neighbours {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      lappend names [[$other getInst] getName]
    }
  }
  return $names
}

# Drivers of a cell's inputs, and of theirs, to a depth
proc fanin {inst depth} {
  set names {}
  set front [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          lappend next [$driver getInst]
          lappend names [[$driver getInst] getName]
        }
      }
    }
    set front $next
  }
  return $names
}

# Violations of the margins, or of the electrical limits: {kind item slack floor}. A path's item is
# its endpoint, its cells with their stage delays and the cells on its nets. The paths' pins are
# taken first, because reading an arrival frees the search's paths.
proc violations {} {
  set found {}
  foreach {side margin start kind} [list max $::setup_margin $::setup_start setup min $::hold_margin $::hold_start hold] {
    set paths {}
    foreach end [path_ends $side $margin] {
      set name [get_full_name [$end pin]]
      set slack [ps [$end slack]]
      set floor [expr {[dict exists $start $name] ? min($margin, [dict get $start $name]) : $margin}]
      if {$slack < $floor - $::tolerance} {
        lappend paths [list $name [[$end path] pins] $slack $floor]
      }
    }
    foreach path $paths {
      lassign $path name pins slack floor
      lappend found [list $kind [list $name [path_cells $pins] [net_loads $pins]] $slack $floor]
    }
  }
  # A slew already over its limit may drift by 0.1 ps: its slew follows every cell upstream, and on
  # a trial 0.01 ps came from no cell within three stages.
  dict for {key slack} [electrical_violations] {
    set floor [expr {[dict exists $::electrical_start $key] ? [dict get $::electrical_start $key] - 0.1 : 0.0}]
    if {$slack < min(0.0, $floor) - $::tolerance} {
      lappend found [list electrical $key $slack $floor]
    }
  }
  return $found
}

# The batch members that a violation is blamed on. A setup path gives back its slowest swapped
# stages first, until their estimated gain covers the deficit, or all of them once partial undos
# have failed. Hold and electrical violations take back every swapped cell on or beside the path.
proc offenders {violation batch all} {
  lassign $violation kind item slack floor
  if {$kind eq "electrical"} {
    # Every cell on the nets of the pin's cell, and its fan-in three stages back, through which a
    # weaker driver's slew reaches the pin
    set pin [sta::find_pin [lindex $item 1]]
    if {$pin eq "NULL"} {
      error "electrical violation on [lindex $item 1], which is not found"
    } elseif {[$pin is_top_level_port]} {
      set cells {}
      foreach iterm [[[$::block findBTerm [get_full_name $pin]] getNet] getITerms] {
        lappend cells [$iterm getInst]
      }
    } else {
      set cells [list [[sta::sta_to_db_pin $pin] getInst]]
    }
    set names {}
    foreach cell $cells {
      lappend names {*}[neighbours $cell] {*}[fanin $cell 3]
    }
    return [lsort -unique [lmap name $names { if {![dict exists $batch $name]} continue; set name }]]
  }
  lassign $item endpoint stages loads
  set beside [lsort -unique [lmap name [concat [dict keys $stages] $loads] { if {![dict exists $batch $name]} continue; set name }]]
  if {$kind eq "hold"} {
    return $beside
  }
  set gains {}
  dict for {name delay} $stages {
    if {![dict exists $batch $name]} continue
    set ratio [dict get $::slowdown [dict get $batch $name],[dict get $::current $name]]
    lappend gains [list $name [expr {$delay * (1.0 - 1.0 / $ratio)}]]
  }

  # A setup path with no swapped stage was slowed beside it: by a load, or by a slower slew on a
  # side input, which the timer carries on as the worst slew of the output.
  if {![llength $gains]} {
    set side {}
    foreach name [dict keys $stages] {
      lappend side {*}[fanin [$::block findInst $name] 2]
    }
    return [lsort -unique [concat $beside [lmap name $side { if {![dict exists $batch $name]} continue; set name }]]]
  }
  if {$all} {
    return [lmap entry $gains { lindex $entry 0 }]
  }
  set needed [expr {1.25 * ($floor - $slack)}]
  set names {}
  foreach entry [lsort -real -decreasing -index 1 $gains] {
    lassign $entry name gain
    lappend names $name
    set needed [expr {$needed - $gain}]
    if {$needed <= 0} break
  }
  return $names
}

# Passes and bands
# The first pass offers RVT to every SLVT and LVT cell, the second LVT to the SLVT cells left. Each
# pass works down from the cells with the most slack in bands (ps above the setup margin). A band's
# cells are swapped together, timed, and the offenders are undone until no margin is broken.
set bands {400 200 120 80 55 40 30 22 15 9 4 0}

# Fault run
# With LEAKAGE_FAULT set the bands are skipped, and every SLVT and LVT candidate on the worst setup
# path goes to RVT instead, so the margin check after the last band must fail. The check errors
# before any view is written.
if {[info exists ::env(LEAKAGE_FAULT)]} {
  set bands {}
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$worst eq ""} { error "fault run: no setup path found" }
  set endpoint [get_full_name [$worst pin]]
  set slack [ps [$worst slack]]
  set slowed 0
  foreach name [dict keys [path_cells [[$worst path] pins]]] {
    if {![dict exists $current $name] || [dict get $current $name] eq "R"} continue
    set_flavour $name R
    incr slowed
  }
  if {!$slowed} { error "fault run: no SLVT or LVT candidate on the worst setup path to $endpoint" }
  record [format "FIGURE fault %d cells to RVT on the worst setup path, %+.2f ps to %s" $slowed $slack $endpoint]
}

foreach {target sources} {R {SL L} L {SL}} {
  set done {}
  set returns {}
  foreach band $bands {
    set band_started [clock seconds]
    set batch {}
    dict for {name flavour} $current {
      if {$flavour ni $sources || [dict exists $done $name]} continue
      if {[dict exists $returns $name] && [dict get $returns $name] >= 2} continue
      set slack [cell_slack $name]
      if {$slack < $setup_margin + $band} continue
      set ratio [dict get $slowdown $flavour,$target]
      if {$slack ne "Inf" && [cell_delay $name] * ($ratio - 1.0) > $slack - $setup_margin} continue
      dict set batch $name $flavour
    }
    if {![dict size $batch]} continue
    dict for {name flavour} $batch {
      set_flavour $name $target
    }

    # A violation that no cell on or beside its path explains takes back half of the batch at a
    # time, and those cells go back to the pool for the next band.
    set undone 0
    set returned 0
    for {set round 1} {1} {incr round} {
      set found [violations]
      if {![llength $found]} break
      set blamed {}
      foreach violation $found {
        foreach name [offenders $violation $batch [expr {$round > 3}]] {
          dict set blamed $name 1
        }
      }
      if {![dict size $blamed]} {
        lassign [lindex $found 0] kind item slack floor
        record [format "band %s %d: %s at %s, %.2f against %.2f, explained by no swap" $target $band $kind \
          [lindex $item [expr {$kind eq "electrical"}]] $slack $floor]
        if {![dict size $batch]} {
          error "[llength $found] violations that no swap explains, first [lindex $found 0 0] at [lindex $found 0 1 0]"
        }
        set names [lsort [dict keys $batch]]
        foreach name [lrange $names 0 [expr {([llength $names] - 1) / 2}]] {
          set_flavour $name [dict get $batch $name]
          dict unset batch $name
          dict incr returns $name
          incr returned
        }
        continue
      }
      foreach name [dict keys $blamed] {
        set_flavour $name [dict get $batch $name]
        dict unset batch $name
        dict set done $name 1
        incr undone
      }
    }
    foreach name [dict keys $batch] {
      dict set done $name 1
    }
    record [format "band %s %3d ps: %5d swapped, %4d undone, %4d returned, %3d s" $target $band [dict size $batch] \
      $undone $returned [expr {[clock seconds] - $band_started}]]
  }
}

# Result
set moves {}
dict for {name entry} $candidates {
  set from [lindex $entry 2]
  set to [dict get $current $name]
  if {$from ne $to} { dict incr moves "$from to $to" }
}
record "FIGURE swaps [join [lmap {move count} $moves { format "%d %s" $count $move }] {, }]"
record "FIGURE vt_mix_after [vt_mix]"
record "FIGURE timing_after [timing_summary]"
set left [violations]
if {[llength $left]} {
  error "[llength $left] violations of the margins after the last band"
}
record "FIGURE below_margin_after [dict size [endpoint_slacks max $setup_margin]] setup and\
  [dict size [endpoint_slacks min $hold_margin]] hold endpoints, [dict size [electrical_violations]]\
  slew and capacitance violations"
unset_case_analysis [get_ports scan_en]
record [format "FIGURE hold_scan_en_free_after %+.2f ps" [worst_slack min ff]]
set_case_analysis 0 [get_ports scan_en]

# Paths that keep SLVT
# Each SLVT cell is charged to the worst near-critical path through it, and paths are grouped by
# start and end with bit and instance numbers taken out.
proc path_group {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub -all {_[0-9]+_} $name {_*_} name
  return $name
}
set slvt_left {}
dict for {name flavour} $current {
  if {$flavour eq "SL"} { dict set slvt_left $name 1 }
}
set charged {}
set groups {}
set paths {}
foreach end [path_ends max [expr {$setup_margin + 60.0}]] {
  set key "[path_group [get_full_name [get_property $end startpoint]]] -> [path_group [get_full_name [$end pin]]]"
  lappend paths [list $key [ps [$end slack]] [[$end path] pins]]
}
foreach path $paths {
  lassign $path key slack pins
  foreach name [dict keys [path_cells $pins]] {
    if {![dict exists $slvt_left $name] || [dict exists $charged $name]} continue
    dict set charged $name 1
    dict lappend groups $key $slack
  }
}
set ranked {}
dict for {key slacks} $groups {
  lappend ranked [list [llength $slacks] [tcl::mathfunc::min {*}$slacks] $key]
}
record "FIGURE slvt_kept [dict size $slvt_left] SLVT cells, [dict size $charged] of them on paths within\
  [expr {$setup_margin + 60.0}] ps of setup"
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 19] {
  lassign $entry count worst key
  record [format "FIGURE slvt_path %5d cells, worst slack %+.2f ps: %s" $count $worst $key]
}

# Clock arrivals, which the swaps must leave as they were
report_clock_arrivals

# Hand-off views
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_masters [$master getName] }
  }
}
write_db $leakage_dir/leakage.odb
write_verilog $leakage_dir/leakage.v -remove_cells $physical_masters
write_def $leakage_dir/leakage.def

# Parasitics of the ECO database, extracted as in the final stage once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $leakage_dir/leakage.spef

# Leakage at TT, after and then before
# The TT views go into a scene of their own once the hand-off views are written. The swaps are then
# undone in memory to read the closed database's leakage on the same views.
set typical_files {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE INVBUF SEQ} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} { error "[llength $found] TT libraries for $group $vt in $lib_dir" }
    lappend typical_files [lindex $found 0]
  }
}
foreach master $sram_masters {
  lappend typical_files $lib_dir/$master.lib
}
define_scene leakage_tt -liberty {}
foreach file $typical_files {
  read_liberty -corner leakage_tt $file
}
set scene [sta::find_scene leakage_tt]
proc typical_leakage {scene} {
  set total [lindex [sta::design_power $scene] 2]
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macros [expr {$macros + [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 2]}]
  }
  return [format "%.4f mW: standard cells %.4f mW, SRAMs %.4f mW" [expr {1e3 * $total}] \
    [expr {1e3 * ($total - $macros)}] [expr {1e3 * $macros}]]
}
set after [typical_leakage $scene]
dict for {name entry} $candidates {
  if {[dict get $current $name] ne [lindex $entry 2]} { set_flavour $name [lindex $entry 2] }
}
record "FIGURE leakage_tt_before [typical_leakage $scene]"
record "FIGURE leakage_tt_after $after"
record "FIGURE runtime [expr {[clock seconds] - $started}] s"
close $report
