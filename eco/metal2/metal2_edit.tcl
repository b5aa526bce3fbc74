# Release 1.4, edit: the reset pins of the crossing registers moved to their inactive level, three spares
# taken, and REVISION moved from bits 0 and 1 to bit 2, on the routed database of 1.3
#
# Nothing is placed, sized or removed. fix_map.tcl gives the plan. Every wire stays as it is here:
# prune_def.py trims the nets that lose pins, and the route step adds the branches.

source fast/fast_common.tcl
source eco/metal2/fix_map.tcl

set start [expr {[info exists ::env(RAB_METAL_START)] ? $::env(RAB_METAL_START) : "build/rab_metal1"}]
read_db $start/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

lassign [fix_plan $block] spares moves shared

# Pins of every net whose connections change, as they are before the edit
set pin_report [open $build/metal2_pins.txt w]
puts $pin_report "# net instance pin state layer x0 y0 x1 y1: one line for each metal shape of the pin, in database units"
proc report_pin {net iterm state} {
  global pin_report
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getType] ne "ROUTING"} {
        continue
      }
      set corners {}
      foreach {px py} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch $orient {
          R0 { lappend corners [expr {$x + $px}] [expr {$y + $py}] }
          R180 { lappend corners [expr {$x + $width - $px}] [expr {$y + $height - $py}] }
          MY { lappend corners [expr {$x + $width - $px}] [expr {$y + $py}] }
          MX { lappend corners [expr {$x + $px}] [expr {$y + $height - $py}] }
          default { error "metal2: [$inst getName] has orientation $orient" }
        }
      }
      lassign $corners x0 y0 x1 y1
      puts $pin_report "[$net getName] [$inst getName] [[$iterm getMTerm] getName] $state [[$box getTechLayer] getName]\
          [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]"
    }
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal2: no instance $name in the start database"
  }
  return $inst
}

set prefix m2_
set new_nets [dict create]
set gained [dict create]
set lost [dict create]

proc target_net {name} {
  global new_nets block
  if {[string match new:* $name]} {
    set function [string range $name 4 end]
    if {![dict exists $new_nets $function]} {
      error "metal2: $function is read before its spare drives it"
    }
    return [dict get $new_nets $function]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal2: no net $name"
  }
  return $net
}

proc move_pin {iterm net} {
  global gained lost
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    report_pin $old $iterm removed
    $old setDoNotTouch 0
    $iterm disconnect
    dict lappend lost [$old getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $net setDoNotTouch 0
  $iterm connect $net
  report_pin $net $iterm added
  dict lappend gained [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Spares: each input leaves its cluster's tie net for the signal, and the output drives a new net. An OA21's A2
# stays tied low, so that it is an AND2 of A1 and B.
set taken {}
foreach spare_entry $spares {
  lassign $spare_entry function spare_name inputs
  set spare [find_inst $spare_name]
  if {![string match spare_* $spare_name] || ![$spare isDoNotTouch] || $spare in $taken} {
    error "metal2: $spare_name is no free spare"
  }
  if {[regexp {^(DFF|SDF)} [[$spare getMaster] getName]]} {
    error "metal2: $spare_name is a flop, which the fix may not take"
  }
  lappend taken $spare
  $spare setDoNotTouch 0
  set output [odb::dbNet_create $block ${prefix}net_$function]
  if {$output eq "NULL"} {
    error "metal2: net ${prefix}net_$function exists already"
  }
  dict set new_nets $function $output
  set out_pin [$spare findITerm Y]
  if {[$out_pin getNet] ne "NULL"} {
    error "metal2: $spare_name/Y is connected already"
  }
  $out_pin connect $output
  foreach {pin signal} $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![regexp {^spare_net_\d+_(lo|hi)$} [$tie getName]]} {
      error "metal2: $spare_name/$pin is not tied"
    }
    move_pin $iterm [target_net $signal]
  }
}

# Pin moves
set move_report [open $build/reports/metal2_moves.txt w]
puts $move_report "# gate pin (cell): net before -> net after, and why"
foreach move $moves {
  lassign $move gate_name pin target reason
  set gate [find_inst $gate_name]
  set iterm [$gate findITerm $pin]
  set before [[$iterm getNet] getName]
  set net [target_net $target]
  move_pin $iterm $net
  puts $move_report "$gate_name $pin ([[$gate getMaster] getName]): $before -> [$net getName], $reason"
}
close $move_report

# Kinds of the changed nets: new (a spare's output), tap (gains pins, and may lose some), trim (loses pins),
# released (loses every load)
set net_kind [dict create]
dict for {function net} $new_nets {
  dict set net_kind [$net getName] new
}
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
  if {[dict exists $net_kind $name]} {
    continue
  }
  set net [$block findNet $name]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  if {[dict exists $gained $name]} {
    dict set net_kind $name tap
  } elseif {$loads == 0} {
    dict set net_kind $name released
  } else {
    dict set net_kind $name trim
  }
}

# Remaining pins of the changed start nets, which their wiring must still reach
dict for {name kind} $net_kind {
  if {$kind ne "new"} {
    foreach iterm [[$block findNet $name] getITerms] {
      report_pin [$block findNet $name] $iterm kept
    }
  }
}
close $pin_report

set report [open $build/metal2_nets.txt w]
puts $report "# net kind: new (a spare's output), tap (gains pins), trim (loses pins), released (loses every load)"
dict for {name kind} $net_kind {
  puts $report "$name $kind"
}
close $report

# The fixed cones: no reset pin may remain
set left [cone_reset_pins $block]
if {[dict size $left] > 0} {
  error "metal2: reset pins remain in the crossing cones: [dict keys $left]"
}

# Spares taken, with their distance to the loads that they drive and to the drivers of what they read
proc centre_distance {inst other dbu} {
  set box [$inst getBBox]
  set other_box [$other getBBox]
  return [expr {(abs(([$other_box xMin] + [$other_box xMax] - [$box xMin] - [$box xMax]) / 2.0) \
      + abs(([$other_box yMin] + [$other_box yMax] - [$box yMin] - [$box yMax]) / 2.0)) / $dbu}]
}
set report [open $build/reports/metal2_spares.txt w]
puts $report "# function spare cell x_um y_um loads_um drivers_um (Manhattan, centre to centre, farthest)"
foreach spare_entry $spares {
  lassign $spare_entry function spare_name
  set spare [find_inst $spare_name]
  set box [$spare getBBox]
  set loads 0.0
  set drivers 0.0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_net_* [$net getName]]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $spare} {
        continue
      }
      set distance [centre_distance $spare [$other getInst] $dbu]
      if {[$iterm isOutputSignal]} {
        set loads [expr {max($loads, $distance)}]
      } elseif {[$other isOutputSignal]} {
        set drivers [expr {max($drivers, $distance)}]
      }
    }
  }
  puts $report [format "%-10s %-20s %-20s %7.3f %7.3f %6.1f %6.1f" $function $spare_name [[$spare getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $loads $drivers]
}
close $report

# Every instance and net that stays protected, for the finish, which reads the layout from DEF
set report [open $build/metal2_protected.txt w]
puts $report "# kind name: instances and nets that keep their dont-touch"
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $report "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $report "net [$net getName]"
  }
}
close $report

write_db $build/metal2_edit.odb
write_def $build/metal2_edit.def
set counts [dict create]
dict for {name kind} $net_kind {
  dict incr counts $kind
}
puts "metal2: [llength $taken] spares taken, [llength $moves] pins moved, [dict size $net_kind] nets changed ($counts)"
