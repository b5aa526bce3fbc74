# Release 1.3, edit: the REVISION read as spare cells rewired on the routed grade
#
# Nothing is placed, sized or removed. Each chosen spare has its inputs moved off the
# cluster's tie net onto the signals below, and its output drives a new net. Every
# wire stays as it was here: prune_def.py trims the cut and tie nets, and the route
# step adds the branches.

source fast/fast_common.tcl

set start [expr {[info exists ::env(RAB_METAL_START)] ? $::env(RAB_METAL_START) : "build/rab_fast"}]
read_db $start/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal1: no instance $name in the start database"
  }
  return $inst
}

# Register outputs read by the decode. Scan flops and the reset synchronizer have QN
# only, so every one of these nets carries the complement of its register.
proc register_net {register} {
  set net [[[find_inst $register] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "metal1: $register/QN is not connected"
  }
  return $net
}

set source [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set source A$bit [register_net "u_cfg_if.hold_address\[$bit\]\$_DFFE_PP_"]
}
dict set source WRITE   [register_net {u_cfg_if.hold_write$_DFFE_PP_}]
dict set source ACK     [register_net {u_regs.acknowledge$_SDFFE_PP0P_}]
dict set source REQUEST [register_net {u_request_sync.second_stage$_SDFF_PP0_}]
dict set source RESET   [register_net {u_core_reset_sync.second_stage$_DFF_PN1_}]

# Read-data bits that are set in REVISION, and the input of the last gate of each
# bit's multiplexer that the select stands in. Each is the slower input of that gate
# at the start (see the run record), and the gate must drive the bit's D pin, or, for
# bit 16, the inverter in front of it.
set bit_inputs {
  0  {u_regs._1862_ B}
  1  {u_regs._1884_ A}
  8  {u_regs._2080_ B}
  16 {u_regs._2180_ B}
}
dict for {bit target} $bit_inputs {
  set flop [find_inst "u_regs.read_data\[$bit\]\$_SDFFE_PP0P_"]
  set driver NULL
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set gate [find_inst [lindex $target 0]]
  if {$driver ne $gate} {
    set inner [[[$driver findITerm A] getNet] getITerms]
    set found 0
    foreach iterm $inner {
      if {[$iterm isOutputSignal] && [$iterm getInst] eq $gate} {
        set found 1
      }
    }
    if {![string match INV* [[$driver getMaster] getName]] || !$found} {
      error "metal1: [lindex $target 0] is not the last gate of read_data\[$bit\]"
    }
  }
  set iterm [$gate findITerm [lindex $target 1]]
  dict set source CUT$bit [$iterm getNet]
  dict set cut_pin $bit $iterm
}

# The patch, cell by cell
# Spares: NAND2, NOR2, INV, AO21 with B tied low (an AND2 of A1 and A2) and OA21 with
# B tied high (an OR2 of A1 and A2). Inputs name a register net above or the output
# of an earlier row.
#
#   select = !a0 & a1 & a2 & !a3 & !a4 .. !a11 & !write & !acknowledge & !reset & request
#   select_n drives one AND2 into each of read_data bits 0, 1, 8 and 16 at its cut input
set patch {
  low45      spare_41_nand2x1_0 {A A4 B A5}
  low67      spare_41_nand2x1_1 {A A6 B A7}
  low4to7    spare_41_nor2x1_0  {A low45 B low67}
  high8      spare_41_invx1_0   {A A8}
  high9      spare_41_invx1_1   {A A9}
  low89_n    spare_41_oa21x2_0  {A1 high8 A2 high9}
  low1011    spare_41_ao21x1_0  {A1 A10 A2 A11}
  low03      spare_37_nand2x1_0 {A A0 B A3}
  idle       spare_37_nand2x1_1 {A ACK B WRITE}
  open       spare_37_nor2x1_0  {A low03 B idle}
  high12     spare_37_nor2x1_1  {A A1 B A2}
  live       spare_37_ao21x1_0  {A1 RESET A2 high12}
  word_a_n   spare_38_nand2x1_0 {A low4to7 B low1011}
  word_b_n   spare_38_nand2x1_1 {A open B live}
  word       spare_38_nor2x1_0  {A word_a_n B word_b_n}
  request    spare_38_nor2x1_1  {A low89_n B REQUEST}
  select_n   spare_10_nand2x1_0 {A word B request}
  bit0       spare_38_ao21x1_0  {A1 CUT0 A2 select_n}
  bit1       spare_10_ao21x1_0  {A1 CUT1 A2 select_n}
  bit8       spare_35_ao21x1_0  {A1 CUT8 A2 select_n}
  bit16      spare_33_ao21x1_0  {A1 CUT16 A2 select_n}
}

# Pins of every net whose connections change, as they are before the edit
set pin_report [open $build/metal1_pins.txt w]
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
      set layer [[$box getTechLayer] getName]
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
          default { error "metal1: [$inst getName] has orientation $orient" }
        }
      }
      lassign $corners x0 y0 x1 y1
      puts $pin_report "[$net getName] [$inst getName] [[$iterm getMTerm] getName] $state $layer\
          [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]"
    }
  }
}

set prefix m1_
set net_kind [dict create]
set new_nets [dict create]
set taken {}

proc signal_net {name} {
  global source new_nets
  if {[dict exists $source $name]} {
    return [dict get $source $name]
  }
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  error "metal1: $name is read before it is driven"
}

foreach {name spare_name inputs} $patch {
  set spare [find_inst $spare_name]
  if {![string match spare_* $spare_name] || [lsearch -exact $taken $spare] >= 0} {
    error "metal1: $spare_name is no free spare"
  }
  lappend taken $spare
  $spare setDoNotTouch 0

  set output [odb::dbNet_create $block ${prefix}net_$name]
  if {$output eq "NULL"} {
    error "metal1: net ${prefix}net_$name exists already"
  }
  dict set new_nets $name $output
  dict set net_kind [$output getName] new
  set out_pin [$spare findITerm Y]
  if {[$out_pin getNet] ne "NULL"} {
    error "metal1: $spare_name/Y is connected already"
  }
  $out_pin connect $output

  foreach {pin signal} $inputs {
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_net_*_lo [$tie getName]]} {
      error "metal1: $spare_name/$pin is not tied low"
    }
    $tie setDoNotTouch 0
    report_pin $tie $iterm removed
    $iterm disconnect
    dict set net_kind [$tie getName] tie

    # A cut input: the last gate's pin leaves its net for the AND2's output
    if {[string match CUT* $signal]} {
      set bit [string range $signal 3 end]
      set gate_pin [dict get $cut_pin $bit]
      set old [$gate_pin getNet]
      report_pin $old $gate_pin removed
      $gate_pin disconnect
      $gate_pin connect $output
      dict set net_kind [$old getName] cut
    }
    set net [signal_net $signal]
    $iterm connect $net
    if {![dict exists $net_kind [$net getName]]} {
      dict set net_kind [$net getName] tap
    }
    report_pin $net $iterm added
  }
}

# Remaining pins of the changed start nets, which their wiring must still reach
dict for {name kind} $net_kind {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {$kind ne "new"} {
      report_pin $net $iterm kept
    }
  }
}
close $pin_report

set report [open $build/metal1_nets.txt w]
puts $report "# net kind: new (patch output), tap (gains a pin), cut (loses the pin that its AND2 stands in), tie (loses spare inputs)"
dict for {name kind} $net_kind {
  puts $report "$name $kind"
}
close $report

# Spares taken, with their distance to the loads that they drive and to the drivers of what they read
proc centre_distance {inst other dbu} {
  set box [$inst getBBox]
  set other_box [$other getBBox]
  return [expr {(abs(([$other_box xMin] + [$other_box xMax] - [$box xMin] - [$box xMax]) / 2.0) \
      + abs(([$other_box yMin] + [$other_box yMax] - [$box yMin] - [$box yMax]) / 2.0)) / $dbu}]
}
set report [open $build/reports/metal1_spares.txt w]
puts $report "# function spare cell x_um y_um loads_um drivers_um (Manhattan, centre to centre, farthest)"
foreach {name spare_name inputs} $patch {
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
  puts $report [format "%-10s %-20s %-20s %7.3f %7.3f %6.1f %6.1f" $name $spare_name [[$spare getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $loads $drivers]
}
close $report

# Every instance and net that stays protected, for the finish, which reads the layout from DEF
set report [open $build/metal1_protected.txt w]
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

write_db $build/metal1_edit.odb
write_def $build/metal1_edit.def
puts "metal1: [llength $taken] spares taken, [dict size $net_kind] nets changed"
