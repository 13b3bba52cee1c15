# Hand-off views of the tile for the chip top

# Corner all extracts the parasitics and writes the abstract and the netlist. Corner ss, tt or ff
# writes that corner's late and early Liberty views, from the functional constraints that
# flow/views_sdc.tcl resolves on the same parasitics.
set corner $::env(VIEWS_CORNER)
set out_dir $::env(VIEWS_OUT)
set work_dir $out_dir/work
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set spef_file $work_dir/mlp_tile.spef
set processes {ss SS tt TT ff FF}
if {$corner ne "all" && ![dict exists $processes $corner]} {
  error "VIEWS_CORNER is '$corner', not one of all [dict keys $processes]"
}
file mkdir $work_dir

read_db $::env(VIEWS_DB)
source flow/checks.tcl

# Libraries of one corner
# A timing view written with several corners loaded takes the slow corner's clock-to-output at
# every corner. The extraction needs only the units, which it takes from the SS libraries.
set lib_corner [expr {$corner eq "all" ? "ss" : $corner}]
set lib_dir $platform_dir/lib/NLDM
set process [dict get $processes $lib_corner]
suppress_message STA 1212
suppress_message STA 1140
define_corners $lib_corner
foreach vt {LVT RVT SLVT} {
  read_liberty -corner $lib_corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty -corner $lib_corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty -corner $lib_corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty -corner $lib_corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty -corner $lib_corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach master {fakeram7_256x256 fakeram_256x128} {
  read_liberty -corner $lib_corner $lib_dir/$master.lib
}

if {$corner eq "all"} {
  # Parasitics, extracted as in the final stage
  # The kit has one set of extraction rules, so one extraction serves every corner.
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef_file
  write_spef $spef_file

  # Abstract
  write_abstract_lef $out_dir/mlp_tile.lef

  # Netlist without filler, decap and tap cells
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out_dir/mlp_tile.v
  puts "views: parasitics, abstract and netlist in $out_dir"
  exit
}

# Functional constraints, outputs unloaded
# write_timing_model counts the constraints' output load into every clock-to-output arc, and then
# adds the load axis of its own tables on top (27 ps at SS for 10 fF). A load set after the SPEF is
# timed wrongly, so the SPEF comes after it.
set sdc_file $out_dir/mlp_tile_func.sdc
read_constraints $sdc_file
set_load 0 [all_outputs]
read_spef $spef_file

# Derates of the clock tree
# The clock tree paths hold cells and wires only, so their derated delays are the plain ones times
# the global early and late factors.
set source [open $sdc_file]
set global_derates [regexp -all -inline -line {^set_timing_derate [^\[]*$} [read $source]]
close $source
set tree_factors {}
foreach line $global_derates {
  if {![regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side factor]} {
    error "$sdc_file: $line splits the global derate, which the clock tree paths can't follow"
  }
  dict set tree_factors $side $factor
}
if {[dict size $tree_factors] != 2} { error "$sdc_file sets no global early and late derate" }

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# {clock {setup|hold {rise|fall ps}}}: the input's setup and hold constraints as write_timing_model
# forms them, the data delay from the port, less the capture clock's latency, plus the register's
# own check, worst over the registers that the port reaches.
proc input_checks {port} {
  set checks {}
  foreach rf {rise fall} {
    foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max] {
      set clock [$path_end target_clk]
      if {$clock eq "NULL"} continue
      set path [$path_end path]
      set data [expr {[$path arrival] - [[$path start_path] arrival]}]
      set latency [$path_end target_clk_delay]
      if {[$path_end min_max] eq "max"} {
        set kind setup
        set margin [ps [expr {$data - $latency + [$path_end margin]}]]
      } else {
        set kind hold
        set margin [ps [expr {$latency - $data + [$path_end margin]}]]
      }
      set key [list [get_name $clock] $kind $rf]
      if {[dict exists $checks {*}$key]} { set margin [expr {max($margin, [dict get $checks {*}$key])}] }
      dict set checks {*}$key $margin
    }
  }
  return $checks
}

# {clock edge {rise|fall ps}}: the latest (max) or earliest (min) arrival at the output after each
# launching clock edge, over all paths, as write_timing_model takes the latest
proc output_arrivals {port side} {
  set arrivals {}
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set key [list $clock [dict get {rise rising_edge fall falling_edge} $edge] $rf]
      set time [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      if {[dict exists $arrivals {*}$key]} { set time [tcl::mathfunc::$side $time [dict get $arrivals {*}$key]] }
      dict set arrivals {*}$key $time
    }
    $paths finish
  }
  return $arrivals
}

# Input constraints with the derates
# write_timing_model sets the derates aside, so its arcs are put right afterwards from these.
set inputs {}
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  dict set inputs [get_full_name $port] [input_checks $port]
}

# Timing model without the derates
set model_file $work_dir/mlp_tile_${corner}_model.lib
write_timing_model -library_name mlp_tile_$corner -cell_name mlp_tile $model_file

# Supply pins
# write_timing_model lists the supply nets as plain inputs without arcs. The netlist has no
# supply ports, and neither the kit's cells nor the SRAMs carry supply pins in their Liberty
# views, so we take them out.
set source [open $model_file]
set model [read $source]
close $source
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern [format {\n *pin\("%s"\) \{[^{}]*\}} $name]
  if {[regsub $pattern $model "" model] != 1} {
    error "supply pin $name is not a plain pin in $model_file"
  }
}

# Load axes of the clock-to-output tables
set output_names [lmap port [all_outputs] { get_full_name $port }]
set axes {}
set pin ""
foreach line [split $model "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} continue
  if {$pin ni $output_names || ![regexp {^\s*index_1\("([^"]*)"\);$} $line -> values]} continue
  set axis [lmap value [split $values ","] { string trim $value }]
  if {[dict exists $axes $pin] && [dict get $axes $pin] ne $axis} { error "$pin has tables on different load axes" }
  dict set axes $pin $axis
}

# Clock-to-output with the derates, at every load of the axis
# The model gives each output pin the tile's own load on its driver as capacitance and adds the
# driver's load curve to the arrival without load, which leaves out the resistance of the port
# wire. Instead we time each output at every load of its table, and the views give the output pins
# no capacitance, so that the axis is the chip top's load alone. Loads set after the SPEF are left
# out of the timing, so the SPEF is read again after each step.
set outputs {}
set slews {}
set points [tcl::mathfunc::max {*}[lmap axis [dict values $axes] { llength $axis }]]
for {set index 0} {$index < $points} {incr index} {
  dict for {name axis} $axes {
    if {$index < [llength $axis]} { set_load -pin_load [lindex $axis $index] [get_ports $name] }
  }
  read_spef $spef_file
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  dict for {name axis} $axes {
    if {$index >= [llength $axis]} continue
    set port [get_ports $name]
    dict set outputs $name late $index [output_arrivals $port max]
    dict set outputs $name early $index [output_arrivals $port min]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      dict set slews $name late $index $rf [ps [$vertex slew $rf max]]
      dict set slews $name early $index $rf [ps [$vertex slew $rf min]]
    }
  }
}

# Late and early views
# Both views hold the same arcs. Setup and hold carry the derated constraints in both. The late
# view's clock-to-output is the latest derated arrival and the early view's the earliest. The chip
# top reads the late view for max and the early view for min delays.
proc write_view {model kind file} {
  global corner inputs outputs slews tree_factors
  set lines {}
  set used {}
  set adjustments {}
  set pin ""
  set timing_type ""
  set related ""
  set table ""
  foreach line [split $model "\n"] {
    if {[regexp {^library \((\S+)\) \{$} $line -> name]} {
      set line "library (${name}_$kind) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set timing_type ""
    } elseif {[regexp {^\s*bus\("[^"]+"\) \{$} $line]} {
      set pin ""
    } elseif {[regexp {^(\s*capacitance : )\S+;$} $line -> head] && [dict exists $outputs $pin] && $timing_type eq ""} {
      set line "${head}0.0000;"
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set timing_type ""
      set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> timing_type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[string match {*values(*} $line]} {
      if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} { error "unparsed table at pin $pin: $line" }
      if {$timing_type eq ""} { error "values outside a timing group at pin $pin" }
      set rf [expr {[string match rise_* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
      if {[regexp {^(setup|hold)_(rising|falling)$} $timing_type -> check]} {
        set key [list $pin $related $check $rf]
        if {![dict exists $inputs {*}$key]} { error "no derated $check figure for $pin $rf against $related" }
        if {[llength [split $values ","]] != 1} { error "$pin $timing_type $table is not a scalar" }
        set value [dict get $inputs {*}$key]
        dict lappend adjustments $check [expr {$value - $values}]
        set values [format %.5f $value]
        dict set used $key 1
      } elseif {$timing_type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
        set key [list $related $timing_type $rf]
        set old_values [split $values ","]
        if {![dict exists $outputs $pin] || [llength $old_values] != [dict size [dict get $outputs $pin $kind]]} {
          error "$pin $table does not follow the load axis"
        }
        set values {}
        foreach index [dict keys [dict get $outputs $pin $kind]] old $old_values {
          if {![dict exists $outputs $pin $kind $index {*}$key]} { error "no $kind arrival at $pin $rf after $related" }
          set value [dict get $outputs $pin $kind $index {*}$key]
          dict lappend adjustments $kind [expr {$value - $old}]
          lappend values [format %.5f $value]
        }
        set values [join $values ","]
        dict set used [list $pin $kind {*}$key] 1
      } elseif {$timing_type in {rising_edge falling_edge}} {
        set old_values [split $values ","]
        if {[llength $old_values] != [dict size [dict get $slews $pin $kind]]} { error "$pin $table does not follow the load axis" }
        set values [join [lmap index [dict keys [dict get $slews $pin $kind]] { format %.5f [dict get $slews $pin $kind $index $rf] }] ","]
      } elseif {[regexp {^(min|max)_clock_tree_path$} $timing_type -> side]} {
        set factor [dict get $tree_factors [expr {$side eq "min" ? "early" : "late"}]]
        set values [join [lmap value [split $values ","] { format %.5f [expr {$value * $factor}] }] ","]
      } else {
        error "timing type $timing_type at pin $pin is not handled"
      }
      set line "$head$values$tail"
    }
    lappend lines $line
  }

  # Every figure must have found its arc
  dict for {port clocks} $inputs {
    dict for {clock checks} $clocks {
      dict for {check edges} $checks {
        foreach rf [dict keys $edges] {
          if {![dict exists $used [list $port $clock $check $rf]]} { error "the model has no $check arc for $port $rf against $clock" }
        }
      }
    }
  }
  dict for {port sides} $outputs {
    dict for {clock edges} [dict get $sides $kind 0] {
      dict for {edge times} $edges {
        foreach rf [dict keys $times] {
          if {![dict exists $used [list $port $kind $clock $edge $rf]]} { error "the model has no arc for $port $rf after $clock" }
        }
      }
    }
  }

  set target [open $file w]
  puts -nonewline $target [join $lines "\n"]
  close $target
  set labels {setup "setup" hold "hold" late "late clock-to-output" early "early clock-to-output"}
  dict for {name values} $adjustments {
    puts [format "views: %s %s view, %s %+.1f to %+.1f ps from the model's, %d values" $corner $kind \
      [dict get $labels $name] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

write_view $model late $out_dir/mlp_tile_${corner}_late.lib
write_view $model early $out_dir/mlp_tile_${corner}_early.lib
puts "views: late and early Liberty at $corner in $out_dir"
