# Spare cell clusters for metal-only ECOs, added after global placement and before legalization

# Grid and cluster contents
# A placement stage may set its own spare_register_pitch before sourcing this script.
set spare_pitch 30.0
if {![info exists spare_register_pitch]} {
  set spare_register_pitch 12.0
}
set spare_register_min_cells 10
set spare_room_window 5.0
set spare_candidates 200
# A placement stage may also set its own spare_cells.
if {![info exists spare_cells]} {
  set spare_cells {
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    INVx1_ASAP7_75t_R   2
    AO21x1_ASAP7_75t_R  1
    OA21x2_ASAP7_75t_R  1
    BUFx2_ASAP7_75t_R   1
    SDFHx1_ASAP7_75t_R  1
  }
}

# Every input is tied low, the flop clock included, so the flop is no clock sink. The OA21
# has B tied high, so that it stands as an OR2 of A1 and A2, as the AO21 stands as an AND2.
set spare_high_pins {OA21x2_ASAP7_75t_R/B}

# The clock tree stages of release 1.0 and of the grade ran through with the spare flops
# under dont_touch and kept every one, so the flops are protected like the gates.
set spare_flop_dont_touch 1

set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]

# Standard cells by grid tile
array set tile_count {}
array set tile_cells {}
set register_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  if {![info exists tile_count($key)]} {
    set tile_count($key) 0
    set tile_x($key) 0
    set tile_y($key) 0
  }
  incr tile_count($key)
  incr tile_x($key) $x
  incr tile_y($key) $y
  lappend tile_cells($key) [list $x $y [expr {[$box dx] * [$box dy]}]]
  if {[string match u_regs.* [$inst getName]]} {
    lappend register_cells [list $x $y]
  }
}
if {[llength $register_cells] == 0} {
  error "spares: no u_regs cells in the design"
}

# Keep-out of the macros and hard blockages
# Soft blockages and the density caps of the channel slots are left open. The slots'
# cells crowd the rows beside the header pins and leave the rest of the slot empty.
set halo [ord::microns_to_dbu $macro_halo]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc kept_out {x y} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Free row area about a point: the open part of every row in the window, less the cells
# of the tile whose centres lie in it
proc free_room {x y half cells} {
  set area 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set left [expr {max([$box xMin], $x - $half)}]
    set right [expr {min([$box xMax], $x + $half)}]
    if {abs($middle - $y) > $half || $right <= $left} {
      continue
    }
    set open [expr {$right - $left}]
    foreach keep $::keep_out {
      lassign $keep x0 y0 x1 y1
      if {$middle >= $y0 && $middle <= $y1} {
        set open [expr {$open - max(0, min($right, $x1) - max($left, $x0))}]
      }
    }
    incr area [expr {max(0, $open) * [$box dy]}]
  }
  foreach cell $cells {
    lassign $cell cx cy cell_area
    if {abs($cx - $x) <= $half && abs($cy - $y) <= $half} {
      set area [expr {$area - $cell_area}]
    }
  }
  return $area
}

set cluster_area 0
foreach {cell count} [concat TIELOx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1 $spare_cells] {
  set master [[ord::get_db] findMaster $cell]
  incr cluster_area [expr {$count * [$master getWidth] * [$master getHeight]}]
}

# Slot clusters
# The floorplan keeps a spot free in each channel slot under a hard blockage. It is
# opened here, and its cluster comes first, so the slot's tile gets no other.
set centres {}
set spots {}
set spot_source [open $build/spare_spots.txt]
foreach line [split [string trim [read $spot_source]] \n] {
  lassign [lmap value $line {ord::microns_to_dbu $value}] x0 y0 x1 y1
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [$box xMin] == $x0 && [$box yMin] == $y0 \
        && [$box xMax] == $x1 && [$box yMax] == $y1} {
      odb::dbBlockage_destroy $blockage
      set opened 1
      break
    }
  }
  if {!$opened} {
    error "spares: no blockage holds the spot $line"
  }
  lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend spots [list $x0 $y0 $x1 $y1]
}
close $spot_source
set spot_count [llength $centres]

# Base grid
# A tile without standard cells gets no cluster. Where the tile centre is kept out, the
# cluster goes to the mean of the tile's cells instead, if there is room for four times
# its area about that point. The channel mouths under the header SRAMs have too little,
# and a cluster there pushed their own cells 40 um down to the foot of the channel.
set room_window [ord::microns_to_dbu $spare_room_window]
foreach key [lsort -dictionary [array names tile_count]] {
  lassign $key column row
  set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
  set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
  set has_spot 0
  foreach centre [lrange $centres 0 [expr {$spot_count - 1}]] {
    lassign $centre cx cy
    if {($cx - [$core xMin]) / $pitch == $column && ($cy - [$core yMin]) / $pitch == $row} {
      set has_spot 1
    }
  }
  if {$has_spot} {
    continue
  }
  if {[kept_out $x $y]} {
    set x [expr {$tile_x($key) / $tile_count($key)}]
    set y [expr {$tile_y($key) / $tile_count($key)}]
    if {[kept_out $x $y] || [free_room $x $y $room_window $tile_cells($key)] < 4 * $cluster_area} {
      # In the channel slots the mean falls on the partial blockage, while the cells stand along its edges and
      # in the rows above it. The cluster then goes to the nearest of the tile's own cells that has room.
      set mean_x $x
      set mean_y $y
      set candidates [lsort -real -index 2 [lmap cell $tile_cells($key) {
        lassign $cell cx cy
        list $cx $cy [expr {hypot($cx - $mean_x, $cy - $mean_y)}]
      }]]
      set found 0
      foreach candidate [lrange $candidates 0 $spare_candidates] {
        lassign $candidate cx cy
        if {![kept_out $cx $cy] && [free_room $cx $cy $room_window $tile_cells($key)] >= 4 * $cluster_area} {
          set x $cx
          set y $cy
          set found 1
          break
        }
      }
      if {!$found} {
        puts [format "spares: no room for a cluster at %.2f %.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        continue
      }
    }
  }
  set x [expr {min($x, [$core xMax])}]
  set y [expr {min($y, [$core yMax])}]
  lappend centres [list $x $y]
}
set base_count [llength $centres]

# Register block clusters
# A finer grid over the u_regs cells. A point gets a cluster where its square holds
# enough register cells and no base cluster, since a few strays stretch the box.
set step [ord::microns_to_dbu $spare_register_pitch]
set x0 [tcl::mathfunc::min {*}[lmap cell $register_cells {lindex $cell 0}]]
set x1 [tcl::mathfunc::max {*}[lmap cell $register_cells {lindex $cell 0}]]
set y0 [tcl::mathfunc::min {*}[lmap cell $register_cells {lindex $cell 1}]]
set y1 [tcl::mathfunc::max {*}[lmap cell $register_cells {lindex $cell 1}]]
for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    set taken 0
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($cx - $x) < $step / 2 && abs($cy - $y) < $step / 2} {
        set taken 1
      }
    }
    set count 0
    foreach cell $register_cells {
      lassign $cell cx cy
      if {abs($cx - $x) < $step / 2 && abs($cy - $y) < $step / 2} {
        incr count
      }
    }
    if {!$taken && $count >= $spare_register_min_cells} {
      lappend centres [list $x $y]
    }
  }
}

# Clusters
# Cells are set in one line about the centre and legalized with the rest of the design.
proc add_cluster {index x y} {
  global spare_cells spare_high_pins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tag [format %02d $index]
  set low [odb::dbNet_create $block spare_net_${tag}_lo]
  set high [odb::dbNet_create $block spare_net_${tag}_hi]
  set insts {}
  set lo_tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] spare_${tag}_tielo]
  [$lo_tie findITerm L] connect $low
  set hi_tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] spare_${tag}_tiehi]
  [$hi_tie findITerm H] connect $high
  lappend insts $lo_tie $hi_tie
  foreach {cell count} $spare_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell"
    }
    set short [string tolower [lindex [split $cell _] 0]]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${tag}_${short}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set pin $cell/[[$iterm getMTerm] getName]
          $iterm connect [expr {$pin in $spare_high_pins ? $high : $low}]
        }
      }
      lappend insts $inst
    }
  }
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {$x - $width / 2}]
  foreach inst $insts {
    $inst setLocation $left [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
  return $insts
}

# A slot cluster is set into the rows of its spot by hand and kept FIRM, because the
# legalizer moved most of it out of the spot, to the rows beside the header pins and
# to the channel mouth, 40 um away.
proc place_in_spot {insts box tag} {
  global tap_cell
  lassign $box x0 y0 x1 y1
  set queue $insts
  set tap_master [[ord::get_db] findMaster $tap_cell]
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
      [[ord::get_db_block] getRows]] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMin] > $x0 || [$row_box xMax] < $x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + (($x0 - [$row_box xMin] + $site - 1) / $site) * $site}]

    # The cap around the spot takes no fill, so each row of the spot, with spares or with fill, is a well of
    # its own and gets a tap.
    set tap [odb::dbInst_create [ord::get_db_block] $tap_master spare_tap_${tag}_[$row getName]]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$row_box yMin]
    $tap setPlacementStatus FIRM
    incr x [$tap_master getWidth]
    while {[llength $queue] > 0} {
      set inst [lindex $queue 0]
      set width [[$inst getMaster] getWidth]
      if {$x + $width > $x1} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr x $width
      set queue [lrange $queue 1 end]
    }
  }
  if {[llength $queue] > 0} {
    error "spares: [llength $queue] cells of a slot cluster do not fit its spot"
  }
}

set report [open $build/reports/spares.txt w]
puts $report "# cluster x_um y_um cells"
set spares {}
set index 0
foreach centre $centres {
  lassign $centre x y
  set insts [add_cluster $index $x $y]
  if {$index < $spot_count} {
    place_in_spot $insts [lindex $spots $index] [format %02d $index]
  }
  lappend spares {*}$insts
  puts $report [format "%d %.2f %.2f %s" $index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [join [lmap inst $insts {$inst getName}] " "]]
  incr index
}
close $report
global_connect

# Protection from repair
set protected {}
set spare_flops {}
foreach inst $spares {
  if {[[$inst getMaster] isSequential]} {
    lappend spare_flops [$inst getName]
    if {!$spare_flop_dont_touch} {
      continue
    }
  }
  lappend protected [$inst getName]
}
set_dont_touch [get_cells $protected]
set_dont_touch [get_nets spare_net_*]
puts "spares: [llength $centres] clusters ($spot_count in the slots, [expr {$base_count - $spot_count}] on the grid, [expr {[llength $centres] - $base_count}]\
  beside the registers), [llength $spares] cells, [llength $spare_flops] flops"
