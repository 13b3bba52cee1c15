# Read-back of the hand-off views

# Step flat times the tile's netlist on the database's own SPEF at one corner and writes the
# figures of the named ports. Step model reads the abstract and that corner's late and early
# Liberty views around one instance of the tile in a small top, and holds their arcs to those
# figures. Step sdc_source reads one mode's own constraints onto the netlist and keeps what
# check_setup says of them, and step sdc reads that mode's stand-alone constraints onto the
# netlist in a fresh session and checks them.
set step $::env(VIEWS_CHECK_STEP)
set scope [expr {$step in {sdc sdc_source} ? $::env(VIEWS_CHECK_MODE) : $::env(VIEWS_CHECK_CORNER)}]
set views_dir $::env(VIEWS_OUT)
set check_dir $::env(VIEWS_CHECK_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $check_dir

# Named ports, each stream port group, the register port and the tile-reset notices
set named_ports {
  enc_feat_valid enc_feat_data[127] enc_feat_last enc_err_ready
  loss_out_ready loss_err_valid loss_err_data[0] loss_err_last
  opt_w_valid opt_w_data[64] opt_w_addr[10] opt_grad_ready
  cfg_req cfg_we cfg_addr[7] cfg_wdata[1]
  enc_feat_ready enc_err_valid enc_err_data[0] enc_err_last enc_tile_reset
  loss_out_valid loss_out_data[127] loss_out_last loss_err_ready loss_tile_reset
  opt_w_ready opt_grad_valid opt_grad_data[63] opt_grad_last opt_tile_reset
  cfg_ack cfg_rdata[0] cfg_rdata[31]
}

# Tolerance
# The Liberty views are the same timer's account of the same netlist and wires with the same
# derates, so setup and hold agree to rounding. Their output tables hold flat arrivals at the loads
# of their axis, so clock-to-output differs only by the interpolation between two loads. 5 ps still
# rejects an early arc 10 ps late, an output load or a driving cell counted into the arcs (25 ps or
# more), and at SS a view without the derate at every named port (7 ps or more).
set tolerance 5.0

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc missing_from {names others} {
  set missing {}
  foreach name $names {
    if {$name ni $others} { lappend missing $name }
  }
  return $missing
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Output of a command, which fails on any warning or error
proc quiet {label script} {
  utl::teeStringBegin
  set code [catch {uplevel 1 $script} message]
  set messages [utl::teeStringEnd]
  set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR) .*$} $messages]
  if {$code} { lappend complaints $message }
  if {[llength $complaints]} { error "$label: [join $complaints {, }]" }
  return $messages
}

# Setup and hold of an input as write_timing_model forms them: the data delay from the port, less
# the capture clock's latency, plus the register's own check. For an output, the latest and
# earliest arrival at the port after the launching edge. Each search deletes the path ends of the
# one before, so every figure is taken before the next search.
proc port_figures {port} {
  set direction [get_property [get_ports $port] direction]
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set figures [list direction $direction]
  set sram 0
  foreach side {max min} input_name {setup hold} output_name {late early} sign {1 -1} {
    set path_end [lindex [find_timing_paths $from_to [get_ports $port] -path_delay $side -sort_by_slack] 0]
    if {$path_end eq ""} { error "no $side path through port $port" }
    set path [$path_end path]
    if {$direction eq "input"} {
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      lappend figures $input_name [ps [expr {$sign * ($data - [$path_end target_clk_delay]) + [$path_end margin]}]]
    } else {
      lappend figures $output_name [ps [$path_end data_arrival_time]]
    }
    if {$side eq "max"} { lappend figures clock [get_name [$path_end target_clk]] }
    foreach pin [$path pins] {
      if {[string match fakeram* [[[$pin instance] cell] name]]} { set sram 1 }
    }
  }
  return [concat $figures [list sram $sram]]
}

# {warning {names}}: check_setup's complaints, each with the objects listed under it
proc setup_complaints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
  set messages [utl::teeStringEnd]
  set complaints {}
  set warning ""
  foreach line [split $messages "\n"] {
    if {[regexp {^(Warning|Error|WARNING|ERROR)} $line]} {
      set warning [regsub {\d+} $line N]
      dict set complaints $warning {}
    } elseif {$warning ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
      dict lappend complaints $warning $name
    } elseif {[string trim $line] ne ""} {
      set warning ""
    }
  }
  return $complaints
}

# The tile's netlist on the kit's libraries of one corner
proc read_tile {corner} {
  global platform_dir views_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  set sram_masters {fakeram7_256x256 fakeram_256x128}
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  set lib_dir $platform_dir/lib/NLDM
  set process [string toupper $corner]
  suppress_message STA 1212
  suppress_message STA 1140
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
  }
  read_verilog $views_dir/mlp_tile.v
  link_design mlp_tile
}

if {[catch {
  if {$step eq "flat"} {
    # Flat timing of the tile
    set corner $scope
    set figures_file $check_dir/flat_$corner.txt
    file delete $figures_file
    source flow/checks.tcl
    read_tile $corner
    set physical 0
    foreach instance [[ord::get_db_block] getInsts] {
      if {[[$instance getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { incr physical }
    }
    if {$physical} { error "the netlist holds $physical filler, decap or tap cells" }

    # The loads go in ahead of the SPEF, which would otherwise time them wrongly.
    read_constraints $views_dir/mlp_tile_func.sdc
    quiet "SPEF $::env(VIEWS_SPEF)" { read_spef $::env(VIEWS_SPEF) }
    report_worst_slack -max
    report_worst_slack -min

    # Loads on the named outputs, as the constraints give them
    set source [open $views_dir/mlp_tile_func.sdc]
    set constraints [read $source]
    close $source
    set loads {}
    foreach {line load port} [regexp -all -inline -line {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $constraints] {
      dict set loads $port $load
    }

    # Port figures with the constraints' derates
    set figures [open $figures_file w]
    puts $figures [list ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]]
    foreach port $named_ports {
      set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : ""}]
      puts $figures [list port $port figures [port_figures $port] load $load]
    }
    close $figures
    puts "views check: flat figures at $corner in $figures_file"
  } elseif {$step eq "model"} {
    # Flat figures
    set corner $scope
    set figures_file $check_dir/flat_$corner.txt
    if {![file isfile $figures_file]} { error "no flat figures at $figures_file" }
    set source [open $figures_file]
    set flat {}
    set netlist_ports {}
    foreach line [split [read $source] "\n"] {
      if {$line eq ""} continue
      switch -- [lindex $line 0] {
        ports { set netlist_ports [lindex $line 1] }
        port { dict set flat [lindex $line 1] [lrange $line 2 end] }
        default { error "unparsed line in $figures_file: $line" }
      }
    }
    close $source
    if {![llength $netlist_ports]} { error "no netlist ports in $figures_file" }

    # Kit, abstract and Liberty
    # The late view times max paths and setup, the early view min paths and hold.
    set views [dict create late $views_dir/mlp_tile_${corner}_late.lib early $views_dir/mlp_tile_${corner}_early.lib]
    foreach kind {late early} {
      set variable VIEWS_CHECK_[string toupper $kind]
      if {[info exists ::env($variable)]} { dict set views $kind $::env($variable) }
      if {![file isfile [dict get $views $kind]]} { error "no $kind Liberty view at [dict get $views $kind]" }
    }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $views_dir/mlp_tile.lef
    define_corners $corner
    quiet "late view" { read_liberty -corner $corner -max [dict get $views late] }
    quiet "early view" { read_liberty -corner $corner -min [dict get $views early] }
    puts "views check: [file normalize $views_dir/mlp_tile.lef], [file normalize [dict get $views late]] (max)\
      and [file normalize [dict get $views early]] (min)"

    # Abstract pins and supply straps
    set master [[ord::get_db] findMaster mlp_tile]
    if {$master eq "NULL" || ![$master isBlock]} { error "the abstract holds no block mlp_tile" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "abstract: %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    set signal_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        set straps 0
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M9" && [$box getDY] > $height / 2} { incr straps }
          }
        }
        dict set supplies $type [$mterm getName] $straps
      } else {
        lappend signal_pins [$mterm getName]
      }
    }
    foreach type {POWER GROUND} {
      if {![dict exists $supplies $type]} {
        fail "abstract has no $type pin"
        continue
      }
      dict for {name straps} [dict get $supplies $type] {
        puts "abstract: $type pin $name on $straps M9 straps"
        if {$straps < 2} { fail "abstract $type pin $name has $straps M9 straps" }
      }
    }
    set m8_straps 0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M8" && [$box getDX] > $width / 2} { incr m8_straps }
    }
    puts "abstract: $m8_straps M8 obstructions across the tile, the strap pairs"
    if {$m8_straps < 2} { fail "abstract shows $m8_straps M8 obstructions across the tile" }
    set missing [missing_from $netlist_ports $signal_pins]
    set extra [missing_from $signal_pins $netlist_ports]
    if {[llength $missing] || [llength $extra]} {
      fail "abstract pins differ from the netlist: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
    }

    # Liberty pins of both views
    foreach library [get_libs *] {
      set cell [$library find_liberty_cell mlp_tile]
      if {$cell eq "NULL" || $cell eq ""} { error "library [get_name $library] holds no cell mlp_tile" }
      set liberty_pins {}
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
          set bits [$port member_iterator]
          while {[$bits has_next]} { lappend liberty_pins [[$bits next] bus_name] }
          $bits finish
        } else {
          lappend liberty_pins [$port bus_name]
        }
      }
      $ports finish
      set missing [missing_from $netlist_ports $liberty_pins]
      set extra [missing_from $liberty_pins $netlist_ports]
      if {[llength $missing] || [llength $extra]} {
        fail "Liberty pins of [get_name $library] differ from the netlist: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
      }
    }

    # Top with one instance of the tile
    set directions {}
    set bits {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set bit ""
      regexp {^(.+)\[(\d+)\]$} $name -> name bit
      dict set directions $name [string tolower [$mterm getIoType]]
      if {$bit ne ""} { dict lappend bits $name $bit }
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
      set range ""
      if {[dict exists $bits $name]} {
        set range [format {[%d:%d] } [tcl::mathfunc::max {*}[dict get $bits $name]] [tcl::mathfunc::min {*}[dict get $bits $name]]]
      }
      lappend declarations "  $direction $range$name;"
      lappend connections "    .$name\($name\)"
    }
    set top_file $check_dir/chip_top_$corner.v
    set netlist [open $top_file w]
    puts $netlist "module chip_top ([join [dict keys $directions] {, }]);"
    puts $netlist [join $declarations "\n"]
    puts $netlist "  mlp_tile u_tile (\n[join $connections ",\n"]\n  );"
    puts $netlist "endmodule"
    close $netlist
    quiet "top netlist $top_file" {
      read_verilog $top_file
      link_design chip_top
    }

    set margin 10.0
    set die_width [expr {double($width) / $dbu + 2 * $margin}]
    set die_height [expr {double($height) / $dbu + 2 * $margin}]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
      -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
    place_inst -name u_tile -origin [list $margin $margin] -orientation R0 -status FIRM
    set instance [[ord::get_db_block] findInst u_tile]
    if {![$instance isPlaced] || [[$instance getBBox] xMax] > [[[ord::get_db_block] getDieArea] xMax]} {
      fail "u_tile is not placed inside the die"
    }

    # Clocks of the stand-alone constraints, on the top's own ports
    set source [open $views_dir/mlp_tile_func.sdc]
    set text [read $source]
    close $source
    set clocks [regexp -all -inline -line {^create_clock .*$} $text]
    if {![llength $clocks]} { error "no clocks in $views_dir/mlp_tile_func.sdc" }
    foreach line $clocks {
      eval $line
    }
    # With ideal clocks OpenSTA takes the tile's own insertion delay, which the view gives as a clock
    # tree path, off every clock-to-output. Propagated clocks keep the arcs as written.
    set_propagated_clock [all_clocks]

    # Derates of a chip top
    # The views carry the tile's derates, so a top that derates its own cells and wires must leave
    # the tile's arcs at 1.0. The check does as such a top would.
    set derates [regexp -all -inline -line {^set_timing_derate [^\[]*$} $text]
    if {![llength $derates]} { error "no global derate in $views_dir/mlp_tile_func.sdc" }
    foreach line $derates {
      eval $line
    }
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */mlp_tile]
    set_timing_derate -cell_delay -late 1.0 [get_lib_cells */mlp_tile]

    # Liberty arcs against flat timing
    set report [open $check_dir/check_$corner.txt w]
    foreach port $named_ports {
      if {![dict exists $flat $port]} { error "no flat figures for $port" }
      set reference [dict get $flat $port figures]
      set clock [dict get $reference clock]
      if {[dict get $reference direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
        set arcs {setup setup hold hold}
      } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set load [dict get $flat $port load]
        if {$load ne ""} { set_load -pin_load $load [get_ports $port] }
        set arcs {late "late clock-to-output" early "early clock-to-output"}
      }
      if {[catch {port_figures $port} model]} {
        fail "$corner $port has no arc in the Liberty views: $model"
        continue
      }
      set note [expr {[dict get $reference sram] ? ", estimate: the path crosses an SRAM's typical-only view" : ""}]
      foreach {key arc} $arcs {
        set liberty [dict get $model $key]
        set flat_value [dict get $reference $key]
        set difference [expr {$liberty - $flat_value}]
        set line [format "%s %-17s %-21s Liberty %7.1f ps, flat %7.1f ps, difference %+5.1f ps%s" \
          $corner $port $arc $liberty $flat_value $difference $note]
        puts $report $line
        if {abs($difference) > $tolerance} {
          fail "$line, over $tolerance ps"
        } else {
          puts "PASS $line"
        }
      }
    }
    close $report
  } elseif {$step eq "sdc_source"} {
    # The mode's own constraints on the netlist, with ideal clocks
    set mode $scope
    source flow/checks.tcl
    read_tile ss
    read_constraints constraints/$mode.sdc
    set source_file $check_dir/setup_$mode.txt
    set target [open $source_file w]
    dict for {warning names} [setup_complaints] {
      puts $target [list $warning [lsort $names]]
    }
    close $target
    puts "views check: check_setup on constraints/$mode.sdc in $source_file"
  } elseif {$step eq "sdc"} {
    set mode $scope
    set sdc_file $views_dir/mlp_tile_$mode.sdc
    if {[info exists ::env(VIEWS_CHECK_SDC)]} { set sdc_file $::env(VIEWS_CHECK_SDC) }
    set label "$mode constraints"
    if {![file isfile $sdc_file]} { error "no constraints at $sdc_file" }

    # Clocks and constant pins of the mode's own constraints
    set source [open constraints/$mode.sdc]
    set text [read $source]
    close $source
    set expected_clocks {}
    foreach {line name period port} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$} $text] {
      dict set expected_clocks $name [list [format %.3f $period] $port]
    }
    set expected_constants [lsort [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \S+\]$} $text]]
    if {![dict size $expected_clocks]} { error "no clocks found in constraints/$mode.sdc" }

    # Fresh session with the netlist
    source flow/checks.tcl
    read_tile ss
    quiet "$label $sdc_file" { read_sdc $sdc_file }

    # check_setup as on the mode's own constraints
    # In the shift mode the scan flops' functional inputs are left untimed, so check_setup is not
    # clean there. Its complaints must be the same as with the mode's own constraints.
    set source_file $check_dir/setup_$mode.txt
    if {![file isfile $source_file]} { error "no check_setup result of constraints/$mode.sdc at $source_file" }
    set source [open $source_file]
    set expected {}
    foreach line [split [read $source] "\n"] {
      if {$line ne ""} { dict set expected {*}$line }
    }
    close $source
    set complaints [dict map {warning names} [setup_complaints] { lsort $names }]
    set same 1
    foreach warning [lsort -unique [concat [dict keys $complaints] [dict keys $expected]]] {
      set names [expr {[dict exists $complaints $warning] ? [dict get $complaints $warning] : "none"}]
      set reference [expr {[dict exists $expected $warning] ? [dict get $expected $warning] : "none"}]
      if {$names ne $reference} {
        fail "$label: check_setup '$warning' differs from constraints/$mode.sdc, first [lindex [concat [missing_from $names $reference] [missing_from $reference $names]] 0]"
        set same 0
      }
    }
    if {$same} {
      set summary [lmap {warning names} $complaints { format "%s (%d)" $warning [llength $names] }]
      puts "PASS $label: check_setup as on constraints/$mode.sdc: [expr {[llength $summary] ? [join $summary {, }] : {clean}}]"
    }

    # The constraints as the session holds them
    set written $check_dir/sdc_$mode.sdc
    write_sdc -no_timestamp -digits 3 $written
    set source [open $written]
    set text [read $source]
    close $source
    set clocks {}
    foreach {line name period port} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $text] {
      dict set clocks $name [list $period $port]
    }
    set constants [lsort [lmap {line value port} [regexp -all -inline -line {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $text] {
      format "set_case_analysis %s \[get_ports %s\]" $value $port
    }]]
    set delays {}
    foreach {line direction flags port} [regexp -all -inline -line {^set_(input|output)_delay \S+ -clock \[get_clocks \{\S+\}\]((?: -(?:rise|fall|min|max))*) .*\[get_ports \{(\S+)\}\]$} $text] {
      set edges [regexp -all -inline {rise|fall} $flags]
      set sides [regexp -all -inline {min|max} $flags]
      foreach side [expr {[llength $sides] ? $sides : {min max}}] {
        foreach rf [expr {[llength $edges] ? $edges : {rise fall}}] {
          dict set delays $port $direction $side $rf 1
        }
      }
    }

    # Clocks
    if {[lsort -stride 2 $clocks] ne [lsort -stride 2 $expected_clocks]} {
      fail "$label: clocks are {$clocks}, constraints/$mode.sdc has {$expected_clocks}"
    } else {
      puts "PASS $label: clocks [join [lmap {name figures} $clocks { format "%s %s ps" $name [lindex $figures 0] }] {, }]"
    }

    # Constant pins
    if {$constants ne $expected_constants} {
      fail "$label: case analysis is {$constants}, constraints/$mode.sdc has {$expected_constants}"
    } else {
      puts "PASS $label: [llength $constants] pins held by case analysis as in constraints/$mode.sdc"
    }

    # Port delays
    set held [lmap constant $constants { lindex [regexp -inline {get_ports (\S+)\]} $constant] 1 }]
    set clock_ports [lmap {name figures} $clocks { lindex $figures 1 }]
    set counts {input 0 output 0}
    set missing 0
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$direction ni {input output} || $name in $clock_ports} continue
      if {$direction eq "input" && $name in $held && ![dict exists $delays $name]} continue
      foreach side {max min} {
        set edges [expr {[dict exists $delays $name $direction $side] ? [dict keys [dict get $delays $name $direction $side]] : {}}]
        if {![llength $edges]} {
          fail "$label: $name has no $direction delay -$side"
          incr missing
        } elseif {[llength $edges] < 2} {
          fail "$label: $name has a $direction delay -$side for the [lindex $edges 0] edge alone"
          incr missing
        }
      }
      dict incr counts $direction
    }
    if {!$missing} {
      puts "PASS $label: [dict get $counts input] inputs and [dict get $counts output] outputs with -max and -min delays"
    }
  } else {
    error "VIEWS_CHECK_STEP is '$step', not flat, model, sdc_source or sdc"
  }
} message]} {
  fail "$scope $step: $message"
}

if {$failures} {
  puts "views check: $failures failed at $scope"
  exit 1
}
puts "views check: pass at $scope"
