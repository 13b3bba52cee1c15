# Faulty copy of a clock tree database, on which every bar of flow/measure.tcl must fail

read_db $::env(MEASURE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc buffer_chain {name count net x y} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master ${name}_$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net_$i]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# Square die and core
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dx]}]]

# RVT cells to SLVT
foreach inst [$block getInsts] {
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
    $inst swapMaster [$db findMaster $twin]
  }
}

# Late clock root
set port [$block findBTerm core_clk]
set root [$port getNet]
set sinks [$root getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set pin_box [$port getBBox]
set late [buffer_chain measure_fault_root 24 $root [$pin_box xMin] [$pin_box yMin]]
foreach iterm $sinks {
  $iterm connect $late
}

# Late port registers
# The flop behind each of these outputs, past any output buffer, gets its clock through 12 more
# buffers.
foreach output {enc_feat_ready cfg_ack} {
  set net [[$block findBTerm $output] getNet]
  set flop ""
  while {$flop eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "no register found behind $output" }
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      set flop $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  set clock_pin [$flop findITerm CLK]
  set clock_net [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$flop getLocation] x y
  $clock_pin connect [buffer_chain measure_fault_$output 12 $clock_net $x $y]
  puts "late port register [$flop getName]"
}

write_db $::env(MEASURE_FAULTS_DB)
