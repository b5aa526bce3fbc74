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
# Each new pin of a start net is joined to that net's own wire near it. A branch is a scratch net that holds one
# new pin, or several where they share the nearest piece of wire, and whose own pin is the start wire's straight
# pieces on M2 to M4 nearest to them (within 2 um of a new pin, or as far as it takes to reach one). Each such piece
# serves the one branch whose new pin is nearest, so that branches of one net neither share a piece nor meet: the
# router then draws a short tree from each new pin to its own wire, with no path through another part of the net.
# The rest of the start wire is held on a shadow net, and its vias and M1 near the new pins are left out, so that
# the new pins keep their access points; the cuts of those vias stay as blockages. The splice joins each branch to
# the wire at a path's end and leaves out the stretches that run along the wire.
# (A single branch for all 40 new pins of u_cfg_if._008_ drew a tree across them that ran along and across the
# start wire in many places; sign-off's extraction then read part of the net as apart from its driver.)
set dbu [$block getDefUnits]
set pin_layers {M1 V1 M2 V2 M3 V3 M4}

proc box_near {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  return [expr {$x0 <= $wx1 && $wx0 <= $x1 && $y0 <= $wy1 && $wy0 <= $y1}]
}

# Distance between two boxes, 0 where they touch or overlap
proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {hypot($dx, $dy)}]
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

# A straight piece on M2 to M4 at least ::min_piece long. Shorter ones (a via's landing) may give the router no
# access: 90 nm is asked for first, and any length where a net has no such piece within 16 um of a new pin.
proc is_anchor_piece {item} {
  lassign [lindex $item 2] x0 y0 x1 y1
  return [expr {[lindex $item 0] eq "piece" && [lindex $item 1] in {M2 M3 M4} && max($x1 - $x0, $y1 - $y0) >= $::min_piece}]
}

# Any straight piece on M2 to M4: each near a new pin joins the anchor of the branch whose new pin is nearest
proc is_piece {item} {
  return [expr {[lindex $item 0] eq "piece" && [lindex $item 1] in {M2 M3 M4}}]
}

set branches {}
set index 0
dict for {name pins} $added {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal2 route: $name has no wire to branch from"
  }
  set shapes [wire_shapes $net]

  # The new pins, once each, with the shapes of the start wire near each
  set ::min_piece 90
  foreach pin $pins {
    lassign $pin inst_name pin_name x0 y0 x1 y1
    set window [list [expr {$x0 - 16000}] [expr {$y0 - 16000}] [expr {$x1 + 16000}] [expr {$y1 + 16000}]]
    if {![llength [lmap item $shapes {expr {[box_near [lindex $item 2] $window] && [is_anchor_piece $item] ? 1 : [continue]}}]]} {
      set ::min_piece 0
    }
  }
  set news {}
  set near_of [dict create]
  set box_of [dict create]
  set reach_of [dict create]
  foreach pin $pins {
    lassign $pin inst_name pin_name x0 y0 x1 y1
    set key "$inst_name/$pin_name"
    if {[dict exists $near_of $key]} {
      continue
    }
    lappend news $key
    dict set box_of $key [list $x0 $y0 $x1 $y1]
    set reach 2000
    while 1 {
      set window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
      set near {}
      for {set i 0} {$i < [llength $shapes]} {incr i} {
        set item [lindex $shapes $i]
        if {[box_near [lindex $item 2] $window] && [lindex $item 1] in $pin_layers} {
          lappend near $i
        }
      }
      if {[llength [lmap i $near {expr {[is_anchor_piece [lindex $shapes $i]] ? 1 : [continue]}}]]} {
        break
      }
      if {$reach > 64000} {
        error "metal2 route: $name has no piece on M2 to M4 near $key"
      }
      set reach [expr {$reach * 2}]
    }
    dict set near_of $key $near
    dict set reach_of $key $reach
  }

  # Each piece near a new pin serves the nearest new pin; a new pin joins the branch of the pin that its nearest
  # long piece serves, so that each branch's anchor holds at least one long piece
  set owner [dict create]
  foreach key $news {
    foreach i [dict get $near_of $key] {
      if {![is_piece [lindex $shapes $i]]} {
        continue
      }
      set distance [box_distance [lindex $shapes $i 2] [dict get $box_of $key]]
      if {![dict exists $owner $i] || $distance < [lindex [dict get $owner $i] 1]} {
        dict set owner $i [list $key $distance]
      }
    }
  }
  set group_of [dict create]
  foreach key $news {
    set best {}
    foreach i [dict get $near_of $key] {
      if {![is_anchor_piece [lindex $shapes $i]]} {
        continue
      }
      set distance [box_distance [lindex $shapes $i 2] [dict get $box_of $key]]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $i $distance]
      }
    }
    dict set group_of $key [lindex [dict get $owner [lindex $best 0]] 0]
  }
  # Follow the chain to a pin that owns a piece
  foreach key $news {
    set head [dict get $group_of $key]
    set steps 0
    while {[dict get $group_of $head] ne $head} {
      set head [dict get $group_of $head]
      if {[incr steps] > [llength $news]} {
        error "metal2 route: $name: the branches of its new pins do not settle"
      }
    }
    dict set group_of $key $head
  }
  set omitted {}
  foreach key $news {
    foreach i [dict get $near_of $key] {
      if {![is_piece [lindex $shapes $i]]} {
        lappend omitted $i
      }
    }
  }

  set shadow [odb::dbSWire_create [odb::dbNet_create $block m2_shadow_$index] ROUTED]
  set heads [lsort -unique [dict values $group_of]]
  foreach head $heads {
    set branch [odb::dbNet_create $block m2_branch_$index]
    set anchor [odb::dbBTerm_create $branch m2_anchor_$index]
    $anchor setIoType INOUT
    set anchor_pin [odb::dbBPin_create $anchor]
    set count 0
    dict for {i own} $owner {
      if {[dict get $group_of [lindex $own 0]] eq $head} {
        lassign [lindex $shapes $i] kind layer box
        odb::dbBox_create $anchor_pin [$tech findLayer $layer] {*}$box
        incr count
      }
    }
    $anchor_pin setPlacementStatus PLACED
    set members [lmap key $news {expr {[dict get $group_of $key] eq $head ? $key : [continue]}}]
    foreach key $members {
      lassign [split $key /] inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      $iterm disconnect
      $iterm connect $branch
    }
    lappend branches [list [$branch getName] $name]
    puts "metal2 route: $name branches to [join $members {, }], anchor of $count pieces within\
        [expr {[dict get $reach_of $head] / 1000}] um"
    incr index
  }
  # A via left out still holds its cuts as blockages, so that a new cut keeps its spacing to them
  foreach i [lsort -unique $omitted] {
    lassign [lindex $shapes $i] kind layer box via x y
    if {$kind ne "via"} {
      continue
    }
    foreach via_box [$via getBoxes] {
      set cut_layer [$via_box getTechLayer]
      if {$cut_layer ne "NULL" && [$cut_layer getType] eq "CUT"} {
        odb::dbObstruction_create $block $cut_layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
      }
    }
  }
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    if {[dict exists $owner $i] || $i in $omitted} {
      continue
    }
    lassign [lindex $shapes $i] kind layer box via x y
    if {$kind eq "piece"} {
      odb::dbSBox_create $shadow [$tech findLayer $layer] {*}$box NONE
    } else {
      odb::dbSBox_create $shadow $via $x $y NONE
    }
  }
  [$shadow getNet] setSpecial
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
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
