# Release 1.4, route: new nets and branches on M2 to M4, with every start wire held
#
# This scratch session reads the trimmed DEF (prune_def.py). Every routed net is held as a special net
# whose shapes are special wires, so the router neither moves nor reroutes it. Only the branches and the new
# nets are spliced into the trimmed DEF afterwards.

set ::env(RAB_CORNERS) ss
source flow/common.tcl

read_technology
read_def $build/metal2_pruned.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set kinds [dict create]
foreach line [split [string trim [read [set file [open $build/metal2_nets.txt]]]] \n] {
  if {[string index $line 0] ne "#"} {
    dict set kinds [lindex $line 0] [lindex $line 1]
  }
}
close $file

# New pins of each start net, with their shapes
set added [dict create]
foreach line [split [string trim [read [set file [open $build/metal2_pins.txt]]]] \n] {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line net inst pin state layer x0 y0 x1 y1
  if {$state eq "added" && [dict get $kinds $net] in {tap}} {
    dict lappend added $net [list $inst $pin $x0 $y0 $x1 $y1]
  }
}
close $file

# A net's wire as special wire of a held net, leaving out the pieces on the given layers and the vias that
# reach them
proc hold_wire {net holder {skip_layers {}}} {
  set special [odb::dbSWire_create $holder ROUTED]
  set shape [odb::new_dbShape]
  set walker [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $walker [$net getWire]
  while {[odb::dbWireShapeItr_next $walker $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        error "metal2 route: [$net getName] has a block via, which is not held"
      }
      if {[$via getBottomLayer] ne "NULL" && [[$via getBottomLayer] getName] in $skip_layers} {
        continue
      }
      lassign [odb::dbShape_getViaXY $shape] x y
      odb::dbSBox_create $special $via $x $y NONE
    } elseif {[[odb::dbShape_getTechLayer $shape] getName] ni $skip_layers} {
      odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
          [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  $holder setSpecial
}

# Branches
# A start net that gains a pin is routed as a branch: a scratch net that holds the new pins, and whose own pin is
# the start wire's straight pieces on M2 to M4 near them (within 2 um of the new pins, or as far as it takes to
# reach one). The rest of the start wire is held on a shadow net, and its vias and M1 near the new pins are left
# out, so that the new pins keep their access points. The splice joins each branch to the wire at a path's end.
set dbu [$block getDefUnits]
set pin_layers {M1 V1 M2 V2 M3 V3 M4}

proc box_near {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [expr {$x0 <= $wx1 && $wx0 <= $x1 && $y0 <= $wy1 && $wy0 <= $y1}]
}

# Each shape of a net's wire as {kind layer box via x y}, kind piece or via
proc wire_shapes {net} {
  set shapes {}
  set shape [odb::new_dbShape]
  set walker [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $walker [$net getWire]
  while {[odb::dbWireShapeItr_next $walker $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        error "metal2 route: [$net getName] has a block via"
      }
      lassign [odb::dbShape_getViaXY $shape] x y
      set box [list [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]]
      lappend shapes [list via [[$via getBottomLayer] getName] $box $via $x $y]
    } else {
      lappend shapes [list piece [[odb::dbShape_getTechLayer $shape] getName] \
          [list [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]] \
          NULL 0 0]
    }
  }
  return $shapes
}

set branches {}
set index 0
dict for {name pins} $added {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal2 route: $name has no wire to branch from"
  }
  set px0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]]
  set py0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 3}]]
  set px1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 4}]]
  set py1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 5}]]
  set shapes [wire_shapes $net]
  set reach 2000
  while 1 {
    set window [list [expr {$px0 - $reach}] [expr {$py0 - $reach}] [expr {$px1 + $reach}] [expr {$py1 + $reach}]]
    set near [lmap item $shapes {expr {[box_near [lindex $item 2] $window] && [lindex $item 1] in $pin_layers ? $item : [continue]}}]
    if {[llength [lmap item $near {expr {[lindex $item 0] eq "piece" && [lindex $item 1] in {M2 M3 M4} ? 1 : [continue]}}]]} {
      break
    }
    if {$reach > 64000} {
      error "metal2 route: $name has no piece on M2 to M4 near its new pins"
    }
    set reach [expr {$reach * 2}]
  }

  set branch [odb::dbNet_create $block m2_branch_$index]
  set anchor [odb::dbBTerm_create $branch m2_anchor_$index]
  $anchor setIoType INOUT
  set anchor_pin [odb::dbBPin_create $anchor]
  set shadow [odb::dbSWire_create [odb::dbNet_create $block m2_shadow_$index] ROUTED]
  set count 0
  foreach item $shapes {
    lassign $item kind layer box via x y
    set is_near [expr {$item in $near}]
    if {$is_near && !($kind eq "piece" && $layer in {M2 M3 M4})} {
      continue
    }
    if {$kind eq "piece"} {
      if {$is_near} {
        odb::dbBox_create $anchor_pin [$tech findLayer $layer] {*}$box
        incr count
      } else {
        odb::dbSBox_create $shadow [$tech findLayer $layer] {*}$box NONE
      }
    } elseif {$is_near} {
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] in $pin_layers} {
          odb::dbBox_create $anchor_pin [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] \
              [expr {$y + [$via_box yMin]}] [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
        }
      }
      incr count
    } else {
      odb::dbSBox_create $shadow $via $x $y NONE
    }
  }
  $anchor_pin setPlacementStatus PLACED
  [$shadow getNet] setSpecial
  odb::dbWire_destroy [$net getWire]
  $net setSpecial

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
  lappend branches [list [$branch getName] $name]
  puts "metal2 route: $name branches to [join $seen {, }], anchor of $count shapes within [expr {$reach / 1000}] um"
  incr index
}

# Held nets
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  hold_wire $net $net
  incr held
}

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed [$net getName]
  }
}
puts "metal2 route: $held nets held, [llength $routed] nets to route: [join $routed {, }]"

set report [open $build/metal2_branches.txt w]
foreach branch $branches {
  puts $report [join $branch]
}
close $report

# New wire on M2 to M4 only, so that every mask above M4 stays as it is
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 $routing_adjustment
global_route -verbose
detailed_route -output_drc $build/reports/metal2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
write_def $build/metal2_route.def
