# Boxes of the die, cells, macros and pins of a database, for the layout picture
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc write_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Cells that an ECO's reports place (their PLACE lines) are drawn as new cells
set new_cells [dict create]
if {[info exists ::env(LAYOUT_NEW)]} {
  foreach report $::env(LAYOUT_NEW) {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^PLACE (\S+) } $line -> name]} { dict set new_cells $name 1 }
    }
    close $file
  }
  if {![dict size $new_cells]} { error "no PLACE lines in $::env(LAYOUT_NEW)" }
}

write_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  if {[dict exists $new_cells [$inst getName]]} {
    set kind new
    dict unset new_cells [$inst getName]
  }
  write_box $out $kind [$inst getBBox]
}
if {[dict size $new_cells]} { error "[dict size $new_cells] new cells are not in the database, first [lindex [dict keys $new_cells] 0]" }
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
