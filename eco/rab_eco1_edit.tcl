# ECO 1, edit: the OUTSTANDING read path added to the routed database of release 1.0

source flow/common.tcl

set start [expr {[info exists ::env(RAB_ECO_START)] ? $::env(RAB_ECO_START) : "build/rab"}]
read_db $start/final.odb
set block [ord::get_db_block]
set prefix eco1_

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

# Output net of a register. Every scan flop has QN only, so the nets carry the complement.
proc register_net {register pin} {
  set net [[[find_inst $register] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $register/$pin is not connected"
  }
  return $net
}

# Nets that the patch reads
# Each is the register's own output, which lies within 25 um of the read-data register.
set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [register_net "u_cfg_if.hold_address\[$bit\]\$_DFFE_PP_" QN]
}
set write_n       [register_net {u_cfg_if.hold_write$_DFFE_PP_} QN]
set request_n     [register_net {u_request_sync.second_stage$_SDFF_PP0_} QN]
set acknowledge_n [register_net {u_regs.acknowledge$_SDFFE_PP0P_} QN]
set reset_n       [register_net {u_core_reset_sync.second_stage$_DFF_PN1_} QN]
set outstanding_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend outstanding_n [register_net "u_arb.outstanding\[$bit\]\$_SDFF_PP0_" QN]
}

# Cells and nets of the patch
# Every added object carries the prefix, so that no name of the start can be taken again, and
# nets take net_ after it, so that no instance and net share a name.
set added_insts {}
set added_nets {}
set touched_nets {}

proc add_net {name} {
  global prefix added_nets
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}net_$name]
  if {$net eq "NULL"} {
    error "ECO: net ${prefix}net_$name exists already"
  }
  lappend added_nets $net
  return $net
}

proc touch {net} {
  global touched_nets added_nets
  if {[lsearch -exact $added_nets $net] < 0 && [lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc add_cell {name master inputs output} {
  global prefix added_insts
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "ECO: no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $prefix$name]
  if {$inst eq "NULL"} {
    error "ECO: instance $prefix$name exists already"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  [$inst findITerm Y] connect $output
  lappend added_insts $inst
  return $inst
}

# Select: a read of word 0x005 in the access cycle, out of reset
#   address_low  = !a1 & !a3 & !a4 & !a5 & !a6
#   address_high = !a7 & !a8 & !a9 & !a10 & !a11
#   access_open  = !acknowledge & !write & !reset
#   access_word  = a0 & a2 & request
set address_low  [add_net address_low]
set address_high [add_net address_high]
set address_zero [add_net address_zero]
set access_open  [add_net access_open]
set access_word  [add_net access_word]
set select_n     [add_net select_n]

add_cell address_low AND5x1_ASAP7_75t_R [list A [lindex $address_n 1] B [lindex $address_n 3] \
    C [lindex $address_n 4] D [lindex $address_n 5] E [lindex $address_n 6]] $address_low
add_cell address_high AND5x1_ASAP7_75t_R [list A [lindex $address_n 7] B [lindex $address_n 8] \
    C [lindex $address_n 9] D [lindex $address_n 10] E [lindex $address_n 11]] $address_high
add_cell address_zero AND2x2_ASAP7_75t_R [list A $address_low B $address_high] $address_zero
add_cell access_open AND3x1_ASAP7_75t_R [list A $acknowledge_n B $write_n C $reset_n] $access_open
add_cell access_word NOR3x1_ASAP7_75t_R [list A [lindex $address_n 0] B [lindex $address_n 2] C $request_n] $access_word
add_cell select_n NAND3x1_ASAP7_75t_R [list A $address_zero B $access_open C $access_word] $select_n

# Read mux: each of read-data bits 0 to 7 also takes the outstanding count while selected
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [find_inst "u_regs.read_data\[$bit\]\$_SDFFE_PP0P_"]
  set data_pin [$flop findITerm D]
  set old_data [$data_pin getNet]
  set value [add_net value_$bit]
  set data [add_net data_$bit]
  add_cell value_$bit NOR2x1_ASAP7_75t_R [list A $select_n B [lindex $outstanding_n $bit]] $value
  $data_pin disconnect
  add_cell data_$bit OR2x2_ASAP7_75t_R [list A $old_data B $value] $data
  $data_pin connect $data
  touch $old_data
}

global_connect

# Placement
# A cell's spot is the mean of the drivers of its inputs and the loads of its output. The patch's
# own cells start at the read-data register and settle over a few rounds.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

set spot [dict create]
set anchor [inst_center [find_inst {u_regs.read_data[0]$_SDFFE_PP0P_}]]
foreach inst $added_insts {
  dict set spot $inst $anchor
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added_insts {
    set sum_x 0.0
    set sum_y 0.0
    set others [neighbours $inst]
    foreach other $others {
      lassign [expr {[dict exists $spot $other] ? [dict get $spot $other] : [inst_center $other]}] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set spot $inst [list [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]]
  }
}

# Free sites are runs of fill. Each cell takes the nearest run that is wide enough, and only the
# fill under it is taken out. The finish fills what is left.
set dbu [$block getDefUnits]
set search [expr {round(15.0 * $dbu)}]
set spot_x [lmap target [dict values $spot] {lindex $target 0}]
set spot_y [lmap target [dict values $spot] {lindex $target 1}]
set area_x0 [expr {[tcl::mathfunc::min {*}$spot_x] - $search}]
set area_x1 [expr {[tcl::mathfunc::max {*}$spot_x] + $search}]
set area_y0 [expr {[tcl::mathfunc::min {*}$spot_y] - $search}]
set area_y1 [expr {[tcl::mathfunc::max {*}$spot_y] + $search}]

set fill_by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= $area_x0 || [$box xMin] >= $area_x1 || [$box yMax] <= $area_y0 || [$box yMin] >= $area_y1} {
    continue
  }
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc fill_runs {fills} {
  set runs {}
  set run {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 inst
    if {$run ne {} && [lindex $run 1] == $x0} {
      lset run 1 $x1
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {$run ne {}} {
        lappend runs $run
      }
      set run [list $x0 $x1 [list $inst]]
    }
  }
  if {$run ne {}} {
    lappend runs $run
  }
  return $runs
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set removed_fill {}
foreach inst $added_insts {
  lassign [dict get $spot $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  dict for {row_y fills} $fill_by_row {
    foreach run [fill_runs $fills] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {$target_x - $width / 2.0}]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      set x [expr {$x0 + int(round(($x - $x0) / $site_width)) * $site_width}]
      if {$x + $width > $x1} {
        set x [expr {$x - $site_width}]
      }
      set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($row_y + $height / 2.0 - $target_y)}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $x]
      }
    }
  }
  if {$best eq {}} {
    error "ECO: no free run for [$inst getName]"
  }
  lassign $best cost row_y x
  set kept {}
  foreach fill [dict get $fill_by_row $row_y] {
    lassign $fill fill_x0 fill_x1 fill_inst
    if {$fill_x1 > $x && $fill_x0 < $x + $width} {
      lappend removed_fill [$fill_inst getName]
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set fill_by_row $row_y $kept
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation [expr {int($x)}] $row_y
  $inst setPlacementStatus PLACED
  puts "ECO: [$inst getName] at [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$row_y / double($dbu)}]],\
        [format %.2f [expr {$cost / double($dbu)}]] um from its spot"
}
puts "ECO: [llength $removed_fill] fill cells taken out under the patch"

# Every start cell is locked while the patch is legalized, and placed again after it
set relock {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_insts $inst] >= 0} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend relock $inst
  }
}
detailed_placement
foreach inst $relock {
  $inst setPlacementStatus PLACED
}
check_placement

set report [open $build/reports/eco1_removed_fill.txt w]
puts $report [join $removed_fill \n]
close $report

set report [open $build/reports/eco1_cells.txt w]
puts $report "# cell master x_um y_um"
foreach inst $added_insts {
  set box [$inst getBBox]
  puts $report "[$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
close $report

# Wires of every net whose pins changed are taken off; the router gives them new ones.
set report [open $build/eco1_nets.txt w]
foreach net [concat $touched_nets $added_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $report [$net getName]
}
close $report
puts "ECO: [llength $added_insts] cells and [llength $added_nets] nets added, [llength $touched_nets] start nets rewired"

write_db $build/eco1_edit.odb
write_def $build/eco1_edit.def
