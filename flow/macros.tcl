# Macro placement
# The SRAMs stand upright in five columns, with the pin edge of each (all pins lie on the left edge of
# the master, on M4) facing the logic. Upper macros are flipped about x, so that the address, enable
# and clock pins of both macros in a column meet at its middle.

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, one expected"
  }
  return [lindex $found 0]
}

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_middle [expr {($core_left + $core_right) / 2}]
set weight_width [microns [[[ord::get_db] findMaster fakeram7_256x256] getWidth]]
set activation_width [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set macro_height [microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]

# Channel widths
# The edge channels hold the encoder and loss port registers in front of the X and dY pins. The A
# macros share one channel between their pin edges.
set edge_channel 30.0
set activation_channel 20.0

# Columns, west to east
# The X, W1, W2 and dY columns stand on the south edge of the core, two macros high. The A pair stands
# against the north edge instead, on the top row that it fits, so that the logic between the weight
# columns is one open block below it. With the A pair on the south edge, the nets between the logic on
# either side of it crossed over the macros on M6 alone, and global routing overflowed by about 1,100.
# The optimizer pins above the A pair reach down over the macros on M5 and M7, which the SRAMs leave
# free. Each entry gives the x of the column's left edge and the master, then pattern, orientation and y
# of the lower and upper macro.
set row_height 0.27
set upper_row [expr {$core_bottom + $macro_height}]
set north_row [expr {$core_bottom + floor(([microns [$core yMax]] - $core_bottom - $macro_height) / $row_height) * $row_height}]
set columns [list \
  $core_left fakeram_256x128 \
    [list */u_x_fm/* MY $core_bottom */u_x_sm/* R180 $upper_row] \
  [expr {$core_left + $activation_width + $edge_channel}] fakeram7_256x256 \
    [list */u_w1_col/* MY $core_bottom */u_w1_row/* R180 $upper_row] \
  [expr {$core_middle - $activation_channel / 2 - $activation_width}] fakeram_256x128 \
    [list */u_a_sm/* MY $north_row] \
  [expr {$core_middle + $activation_channel / 2}] fakeram_256x128 \
    [list */u_a_fm/* R0 $north_row] \
  [expr {$core_right - $activation_width - $edge_channel - $weight_width}] fakeram7_256x256 \
    [list */u_w2_col/* R0 $core_bottom */u_w2_row/* MX $upper_row] \
  [expr {$core_right - $activation_width}] fakeram_256x128 \
    [list */u_dy_fm/* R0 $core_bottom */u_dy_sm/* MX $upper_row] \
]

foreach {x master macros} $columns {
  foreach {pattern orientation y} $macros {
    set inst [find_macro $master $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}
