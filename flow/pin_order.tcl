# Pin order for hand-off, one line a pin, edge by edge, from south to north on the
# west and east edges and from west to east on the south and north edges

set block [ord::get_db_block]
set die [$block getDieArea]
set pin_dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $pin_dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $pin_dbu}]
      if {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } else {
        set edge north
      }
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

set pin_file [open $build/pin_order.txt w]
puts $pin_file "# edge pin layer x_um y_um"
foreach pin [lsort -index 0 [lsort -real -index 1 $pins]] {
  lassign $pin edge along name layer x y
  puts $pin_file [format "%-5s %-14s %s %9.3f %9.3f" $edge $name $layer $x $y]
}
close $pin_file
