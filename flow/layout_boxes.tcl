# Boxes of the die, cells, macros and pins of a database, for the layout picture
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc write_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

write_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  write_box $out [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in {M4 M5}} {
        write_box $out pin $box
      }
    }
  }
}
close $out
