# Release 1.3, route: new nets and branches on M2 to M4, with every start wire held
#
# This scratch session reads the trimmed DEF (prune_def.py). Every routed net is held as a special net
# whose shapes are special wires, so the router neither moves nor reroutes it. A start
# net that gains a pin is routed as a branch: a scratch net joins the new pin to a pin
# made of the start wire's M2 to M4 pieces nearest to it. Only the branches and the
# new nets are spliced into the trimmed DEF afterwards.

set ::env(RAB_CORNERS) ss
source flow/common.tcl

read_technology
read_def $build/metal1_pruned.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set kinds [dict create]
foreach line [split [string trim [read [set file [open $build/metal1_nets.txt]]]] \n] {
  if {[string index $line 0] ne "#"} {
    dict set kinds [lindex $line 0] [lindex $line 1]
  }
}
close $file

# New pins of each start net, with their shapes
set added [dict create]
foreach line [split [string trim [read [set file [open $build/metal1_pins.txt]]]] \n] {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line net inst pin state layer x0 y0 x1 y1
  if {$state eq "added" && [dict get $kinds $net] in {tap cut}} {
    dict lappend added $net [list $inst $pin $x0 $y0 $x1 $y1]
  }
}
close $file

# The piece of each cut net where prune_def.py cut it
set cut_pieces [dict create]
foreach line [split [string trim [read [set file [open $build/metal1_cuts.txt]]]] \n] {
  if {[string index $line 0] ne "#"} {
    dict set cut_pieces [lindex $line 0] [lrange $line 1 end]
  }
}
close $file

# Straight pieces of a net's wire on M2 to M4, as {layer x0 y0 x1 y1}. Vias are left
# out, since a pin of several layers has no cuts to join them, and the ones at cell
# pins lie on the cells' own pin shapes.
set branch_layers {M2 M3 M4}
proc wire_pieces {net} {
  global branch_layers
  set pieces {}
  set shape [odb::new_dbShape]
  set walker [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $walker [$net getWire]
  while {[odb::dbWireShapeItr_next $walker $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      continue
    }
    set layer [[odb::dbShape_getTechLayer $shape] getName]
    set x0 [odb::dbShape_xMin $shape]
    set y0 [odb::dbShape_yMin $shape]
    set x1 [odb::dbShape_xMax $shape]
    set y1 [odb::dbShape_yMax $shape]
    if {$layer in $branch_layers} {
      lappend pieces [list $layer $x0 $y0 $x1 $y1]
    }
  }
  set long [lmap piece $pieces {
    lassign $piece layer x0 y0 x1 y1
    expr {max($x1 - $x0, $y1 - $y0) >= 200 ? [list $piece] : [continue]}
  }]
  return [expr {$long ne {} ? [lmap piece $long {lindex $piece 0}] : $pieces}]
}

proc gap {piece x y} {
  lassign $piece layer x0 y0 x1 y1
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# Branches
# The anchor pin is the start wire's straight piece on M2 to M4 (of 0.2 um or more
# where the net has one) that lies nearest to the new pin, or a cut net's cut piece, so that the branch lands on the wire where it passes.
set dbu [$block getDefUnits]
set branches {}
set index 0
dict for {name pins} $added {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal1 route: $name has no wire to branch from"
  }
  set x [expr {([lindex $pins 0 2] + [lindex $pins 0 4]) / 2}]
  set y [expr {([lindex $pins 0 3] + [lindex $pins 0 5]) / 2}]
  set pieces [wire_pieces $net]
  if {$pieces eq {}} {
    error "metal1 route: $name has no straight wire on M2 to M4"
  }
  set nearest [lindex [lsort -real -index 0 [lmap piece $pieces {list [gap $piece $x $y] $piece}]] 0 1]
  if {[dict exists $cut_pieces $name]} {
    set nearest [dict get $cut_pieces $name]
  }
  lassign $nearest near_layer nx0 ny0 nx1 ny1

  # The wire's own vias sit at the ends of its pieces, so the branch lands clear of them
  set inset 60
  if {$nx1 - $nx0 >= $ny1 - $ny0 && $nx1 - $nx0 >= 2 * $inset + 40} {
    set nx0 [expr {$nx0 + $inset}]
    set nx1 [expr {$nx1 - $inset}]
  } elseif {$ny1 - $ny0 > $nx1 - $nx0 && $ny1 - $ny0 >= 2 * $inset + 40} {
    set ny0 [expr {$ny0 + $inset}]
    set ny1 [expr {$ny1 - $inset}]
  }

  set branch [odb::dbNet_create $block m1_branch_$index]
  set anchor [odb::dbBTerm_create $branch m1_anchor_$index]
  $anchor setIoType INOUT
  set anchor_pin [odb::dbBPin_create $anchor]
  odb::dbBox_create $anchor_pin [$tech findLayer $near_layer] $nx0 $ny0 $nx1 $ny1
  $anchor_pin setPlacementStatus PLACED
  set count 1

  set seen {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    if {"$inst_name/$pin_name" in $seen} {
      continue
    }
    lappend seen "$inst_name/$pin_name"
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $branch
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  lappend branches [list [$branch getName] $name]
  puts "metal1 route: $name branches from $near_layer at [format %.3f [expr {$nx0 / double($dbu)}]]\
        [format %.3f [expr {$ny0 / double($dbu)}]] to [join $seen {, }], anchor of $count pieces"
  incr index
}

# Held nets
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $walker $wire
  while {[odb::dbWireShapeItr_next $walker $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        error "metal1 route: [$net getName] has a block via, which is not held"
      }
      lassign [odb::dbShape_getViaXY $shape] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
          [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed [$net getName]
  }
}
puts "metal1 route: $held nets held, [llength $routed] nets to route: [join $routed {, }]"

set report [open $build/metal1_branches.txt w]
foreach branch $branches {
  puts $report [join $branch]
}
close $report

# New wire on M2 to M4 only, so that every mask above M4 stays as it is
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 $routing_adjustment
global_route -verbose
detailed_route -output_drc $build/reports/metal1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $build/metal1_route.def
