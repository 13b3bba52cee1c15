# Floorplan stage: outline, macros, pins, keep-outs, taps and power grid

source flow/setup.tcl
source flow/checks.tcl

read_verilog $build_dir/1_synth.v
link_design mlp_tile
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
read_constraints constraints/func.sdc

# Outline
source flow/outline.tcl
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Tie cells
# Synthesis leaves one tie cell per constant, which can drive hundreds of pins across the die.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Scan flops
# Every flop becomes its scan twin here, so that placement and repair see the final cells. The
# chains are stitched by location after global placement.
source flow/scan.tcl
scan_swap_flops

# Macros
source flow/macros.tcl
check_macros

# Keep-outs
# Rows stop 2 um short of every macro. In front of each pin edge a soft blockage keeps global
# placement out of the pin escapes, while buffers and legalization may still use it. A partial
# blockage would not serve, since the detailed placer treats it as hard and then fails on the taps
# inside it.
set macro_halo 2.0
set escape_width 8.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {[$inst getOrient] in {MY R180}} {
    set edge [microns [$box xMax]]
    create_blockage -region [list $edge $bottom [expr {$edge + $escape_width}] $top] -soft
  } else {
    set edge [microns [$box xMin]]
    create_blockage -region [list [expr {$edge - $escape_width}] $bottom $edge $top] -soft
  }
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source flow/pins.tcl

# Power grid
# The grid is checked here, where it is built. The check takes about a minute a net.
source flow/pdn.tcl
check_supplies
check_power_grids -floorplanning

check_constraints
write_db $build_dir/2_floorplan.odb
