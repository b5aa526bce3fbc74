# Clock tree of release 2.1: trunk, regional gates, fine gates with their leaves, macro gates, timing repair

source fast/fast_common.tcl
source flow/clock_tree.tcl

read_db $build/3_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# The platform estimates clock wire at 51 ohm/um, but the tree is routed on M5 and
# above at about 19. Clock nets are priced as M5 to keep the tree from growing.
set_wire_rc -clock -layer M5

# Clock structure
set root [clock_root core_clk]
set gates [regional_gates $root]
puts "clock root [$root getName], [llength $gates] regional gates"
if {[llength $gates] != 6} {
  error "expected six regional gates behind the clock mux, found [llength $gates]"
}
foreach gate $gates {
  set gclk [[gate_pin $gate GCLK] getNet]
  puts [format "  %-40s %5d sinks" [$gate getName] [llength [clock_fanout $gclk]]]
}

# Fine gates
# Every other clock gate sits under a regional gate. A gate whose output reaches macro clock pins is a bank's
# macro gate, and the others gate register groups.
set fine_gates {}
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_clock_gate $inst] || $inst in $gates} {
    continue
  }
  set macro_sinks 0
  foreach iterm [clock_fanout [[gate_pin $inst GCLK] getNet]] {
    incr macro_sinks [[[$iterm getInst] getMaster] isBlock]
  }
  if {$macro_sinks > 0} {
    lappend macro_gates $inst
  } else {
    lappend fine_gates $inst
  }
}
puts "[llength $fine_gates] fine gates, [llength $macro_gates] macro gates"
if {[llength $macro_gates] != 4} {
  error "expected a macro gate in each of the four banks, found [llength $macro_gates]"
}

# Trunk driver beside the clock mux
set trunk_cell BUFx16f_ASAP7_75t_L
set mux [[$root getFirstOutput] getInst]
set trunk_driver [insert_buffer -net [$root getName] -buffer_cell $trunk_cell \
  -location [inst_center $mux] -buffer_name clk_trunk_driver -net_name clk_mux]
set trunk [output_net $trunk_driver]

# Free branch for ingress, window logic and synchronizers
set free_sinks {}
foreach iterm [clock_fanout $trunk] {
  if {![is_clock_gate [$iterm getInst]]} {
    lappend free_sinks [iterm_name $iterm]
  }
}
set free_net ""
if {[llength $free_sinks] > 0} {
  set free_cell BUFx12f_ASAP7_75t_L
  set free_driver [insert_buffer -load_pins $free_sinks -buffer_cell $free_cell \
    -location [centroid [lmap pin $free_sinks {[ord::get_db_block] findITerm $pin}]] \
    -buffer_name clk_free_driver -net_name clk_free]
  set free_net [[output_net $free_driver] getName]
  puts "free branch: [llength $free_sinks] sinks on $free_net"
}

# Regional gate size
# The wrappers instantiate ICGx2, which gave a 185 ps edge into a bank's tree. The
# gates are swapped to ICGx8DC, which has the same pins and function and is strong
# enough to drive the first level of its tree without a root buffer.
set gate_cell ICGx8DC_ASAP7_75t_L
foreach gate [concat $gates $fine_gates $macro_gates] {
  $gate swapMaster [[ord::get_db] findMaster $gate_cell]
}

# Regional gates at the centre of their sinks
# Placement puts a regional gate by its enable logic. In one layout that left the arbiter gate 73 um west of the
# centroid of its sinks, with its first tree level reaching 108 um away, and that stage 13 ps slower than in 2.1.
# A stage script may name regional gates in regional_gates_at_centroid, and each of them then moves to the
# centroid of the pins that it clocks before the trunk taps are placed. Release 2.1 names none.
if {[info exists regional_gates_at_centroid]} {
  foreach gate $gates {
    if {[string map {\\ ""} [$gate getName]] ni $regional_gates_at_centroid} {
      continue
    }
    set loads {}
    foreach iterm [[[gate_pin $gate GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [centroid $loads] x y
    set master [$gate getMaster]
    $gate setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
      [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    puts [format "regional gate %s moved to %.1f %.1f, the centroid of %d pins" [$gate getName] $x $y [llength $loads]]
  }
}

# Trunk taps along the logic band
# The trunk driver feeds one tap for each third of the band, and each tap feeds the
# gates (and the free branch) in its third. One star net from the mux cost 70 to
# 80 ps of wire, against the 40 ps that the insertion budget allows.
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set third [expr {[ord::dbu_to_microns [$core dx]] / 3.0}]
set tap_cell BUFx12f_ASAP7_75t_L
array set tap_pins {0 {} 1 {} 2 {}}
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [inst_center [$iterm getInst]] x y
  set part [expr {min(2, max(0, int(($x - $core_left) / $third)))}]
  lappend tap_pins($part) $iterm
}
set trunk_nets [list [$trunk getName]]
foreach part {0 1 2} {
  if {[llength $tap_pins($part)] == 0} {
    continue
  }
  set tap [insert_buffer -load_pins [lmap iterm $tap_pins($part) {iterm_name $iterm}] \
    -buffer_cell $tap_cell -location [centroid $tap_pins($part)] \
    -buffer_name clk_trunk_tap -net_name clk_trunk_tap]
  lappend trunk_nets [[output_net $tap] getName]
}

# Trunk wiring rule
# The trunk is kept on M6 and M7 at double width and spacing, because it carries
# every edge of the block and the insertion budget allows only about 40 ps of wire.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement

# Macro clock pins
# The tree builder gives macro clock pins a short branch of their own, which left the
# macros about 50 ps ahead of their bank's registers, and a macro hung on a register
# leaf came 30 to 60 ps late, because its pin is at the far end of an 84 um edge.
# They are taken off before the tree and get a branch of their own after it.
set leaf_nets [lmap gate $gates {[[gate_pin $gate GCLK] getNet] getName}]
if {$free_net ne ""} {
  lappend leaf_nets $free_net
}
# In 2.1 each bank's macros hang on the bank's macro gate, which stands in for the feeder of 2.0. The gate is
# taken off its bank net too, so that the tree builder sees neither it nor the macros.
set macro_pins {}
set macro_gate_nets {}
foreach gate $macro_gates {
  set clock_pin [gate_pin $gate CLK]
  set bank_net [$clock_pin getNet]
  $clock_pin disconnect
  dict set macro_gate_nets [$gate getName] $bank_net
  foreach iterm [clock_fanout [[gate_pin $gate GCLK] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $iterm [$iterm getNet] $gate]
      $iterm disconnect
    }
  }
}
# Leaf trees
# Building only the listed nets keeps the hand-placed trunk unbuffered, and the
# gated branches are balanced against each other further down.
set register_port_clock [clock_root cfg_clk]
if {[llength [clock_fanout $register_port_clock]] > 0} {
  lappend leaf_nets [$register_port_clock getName]
}

# Root buffers below the gates
# The tree builder starts each net with a root buffer beside its driver, one stage of
# about 40 ps under every gate and under the free branch driver. The buffer is taken
# out and its loads are moved onto the driver's net, which keeps the gate net names.
proc bypass_root_buffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return 0
  }
  set buffer [[lindex $loads 0] getInst]
  if {![clock_repeater $buffer]} {
    return 0
  }
  set tree [output_net $buffer]
  foreach iterm [$tree getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tree
  return 1
}

# Trees behind the fine gates, then above them
# The tree builder balances a net against the time behind the gates that it reaches, but only once those trees
# stand. Built in one call, each gate's leaves came 60 to 110 ps after the registers beside the gate. So the
# fine gates get their trees first, their root buffers come out, and the regional trees are built on that.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set fine_nets [lmap gate $fine_gates {[[gate_pin $gate GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets $fine_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none {*}$cts_args
set fine_bypassed 0
foreach gate $fine_gates {
  incr fine_bypassed [bypass_root_buffer [[gate_pin $gate GCLK] getNet]]
}
puts "root buffers taken out below the fine gates: $fine_bypassed"

clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr none {*}$cts_args

set bypassed 0
foreach gate $gates {
  incr bypassed [bypass_root_buffer [[gate_pin $gate GCLK] getNet]]
}
if {$free_net ne ""} {
  incr bypassed [bypass_root_buffer [[ord::get_db_block] findNet $free_net]]
}
puts "root buffers taken out: $bypassed"

# Macro leaves
# Each bank's memories get a feeder beside the gate and a leaf buffer on the spot kept
# free beside each clock pin. The leaf is fixed there, because legalized from the pin
# it landed up to 65 um away, and extraction at sign-off read that wire differently.
# The path is two stages shorter than the register tree, and it is padded with delay
# buffers ahead of each leaf until it meets the bank's registers. Instances and nets
# take different names, since a netlist cannot hold both under one.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    odb::dbBlockage_destroy $blockage
  }
}
set spots {}
foreach spot [leaf_spots] {
  lassign $spot iterm box
  dict set spots [iterm_name $iterm] $box
}

proc place_on_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}] [$box yMin]
      return
    }
  }
  error "no row under [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

set macro_cell BUFx12f_ASAP7_75t_L
set macro_master [[ord::get_db] findMaster $macro_cell]
set macro_leaves {}
set feeders {}
foreach entry $macro_pins {
  lassign $entry iterm gclk macro_gate
  set key [$macro_gate getName]
  if {![dict exists $feeders $key]} {
    set bank_net [dict get $macro_gate_nets $key]
    set bank_gate [[$bank_net getFirstOutput] getInst]
    [gate_pin $macro_gate CLK] connect $bank_net
    $macro_gate setLocation {*}[$bank_gate getLocation]
    $macro_gate setPlacementStatus PLACED
    dict set feeders $key $gclk
  }
  set gclk [dict get $macro_gate_nets $key]
  set index [llength $macro_leaves]
  set leaf [odb::dbInst_create $block $macro_master clk_macro_$index]
  set net [odb::dbNet_create $block clk_macro_net_$index]
  $net setSigType CLOCK
  [$leaf findITerm A] connect [dict get $feeders $key]
  [$leaf findITerm Y] connect $net
  $iterm connect $net
  lassign [dict get $spots [iterm_name $iterm]] left bottom right top
  set x [ord::microns_to_dbu [expr {($left + $right) / 2}]]
  set y [ord::microns_to_dbu [expr {$top - 0.01}]]
  if {[ord::microns_to_dbu $bottom] > [[$iterm getBBox] yMin]} {
    set y [ord::microns_to_dbu [expr {$bottom + 0.01}]]
  }
  place_on_row $leaf [expr {$x - [$macro_master getWidth] / 2}] $y
  $leaf setPlacementStatus FIRM
  lappend macro_leaves [list $leaf $iterm $gclk]
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sinks of a clock net through repeaters and clock gates
proc gated_fanout {net} {
  set sinks {}
  foreach iterm [clock_fanout $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set next [[gate_pin $inst GCLK] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[gated_fanout $next]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc register_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [gated_fanout $net] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set sum [expr {$sum + [sink_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set macro_tolerance 8.0
set delay_cell BUFx2_ASAP7_75t_L
for {set round 0} {$round < 16} {incr round} {
  set added 0
  foreach entry $macro_leaves {
    lassign $entry leaf iterm gclk
    if {[register_arrival $gclk] - [sink_arrival $iterm] > $macro_tolerance} {
      insert_buffer -load_pins [list [iterm_name [$leaf findITerm A]]] -buffer_cell $delay_cell \
        -location [inst_center $leaf] -buffer_name clk_macro_delay -net_name clk_macro_delay
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach entry $macro_leaves {
  lassign $entry leaf iterm gclk
  lassign [inst_center $leaf] x y
  set pin_box [$iterm getBBox]
  set distance [expr {abs($x - [ord::dbu_to_microns [$pin_box xMin]]) + abs($y - [ord::dbu_to_microns [$pin_box yMin]])}]
  puts [format "macro %-50s %6.1f ps, registers %6.1f ps, leaf %4.1f um from the pin" [iterm_name $iterm] \
    [sink_arrival $iterm] [register_arrival $gclk] $distance]
}

# Branch balance
# Each branch is timed by the mean late arrival at its sinks, macro clock pins
# included. A branch that is early gets a delay buffer ahead of its gate (or of the
# free branch driver), so the gate keeps its own lead over its leaves. The register
# port tree is brought to the same arrival, because in shift both trees run on
# scan_clk and its crossings into the core then have a hold check.
proc branch_arrival {net} {
  set sum 0.0
  set sinks [gated_fanout $net]
  foreach iterm $sinks {
    set sum [expr {$sum + [sink_arrival $iterm]}]
  }
  return [expr {$sum / [llength $sinks]}]
}

set branches {}
foreach gate $gates {
  lappend branches [list [$gate getName] [iterm_name [gate_pin $gate CLK]] [[gate_pin $gate GCLK] getNet]]
}
if {$free_net ne ""} {
  lappend branches [list clk_free [iterm_name [$free_driver findITerm A]] [$block findNet $free_net]]
}
if {[llength [clock_fanout $register_port_clock]] > 0} {
  lappend branches [list cfg_clk "" $register_port_clock]
}

# The target is the arrival of the latest branch as built, which is never padded. It
# is read again every round, because a delay buffer ahead of a gate unloads the trunk
# tap that the gate shares with others, and that once made the latest branch 10 ps
# early. A branch that overshoots by one buffer does not raise the target.
# A branch within 8 ps of the target is left as it is.
set balance_tolerance 8.0
set reference ""
set latest 0.0
foreach branch $branches {
  lassign $branch name pin net
  set arrival [branch_arrival $net]
  puts [format "branch %-40s built %6.1f ps" $name $arrival]
  if {$arrival > $latest} {
    set latest $arrival
    set reference $net
  }
}
# A delay buffer ahead of a gate adds 30 to 36 ps, so a branch 17 ps early came out 19 ps late and set the
# insertion. Each round tries every padding cell, keeps the one that brings its branch nearest the target, and
# only if it is nearer than without; a branch that no cell brings nearer is not padded further.
proc take_out_buffer {buffer keep_output} {
  set input [[$buffer findITerm A] getNet]
  set output [output_net $buffer]
  odb::dbInst_destroy $buffer
  if {$keep_output} {
    foreach iterm [$input getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    odb::dbNet_destroy $input
  } else {
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
}

# A branch is padded by whichever of these cells brings it nearest the target.
set pad_cells {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
proc pad_branch {pin net cell} {
  if {$pin eq ""} {
    set driver [[$net getFirstOutput] getInst]
    set driver_pin [[[$net getFirstOutput] getMTerm] getName]
    insert_buffer -net [$net getName] -buffer_cell $cell -location [inst_center $driver] \
      -buffer_name clk_balance -net_name clk_balance
    foreach iterm [[[$driver findITerm $driver_pin] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        return [$iterm getInst]
      }
    }
    error "no buffer behind [$driver getName]"
  }
  set iterm [[ord::get_db_block] findITerm $pin]
  insert_buffer -load_pins [list $pin] -buffer_cell $cell -location [inst_center [$iterm getInst]] \
    -buffer_name clk_balance -net_name clk_balance
  return [[[$iterm getNet] getFirstOutput] getInst]
}

set settled {}
for {set round 0} {$round < 24} {incr round} {
  set arrivals {}
  foreach branch $branches {
    lappend arrivals [branch_arrival [lindex $branch 2]]
  }
  set target [branch_arrival $reference]
  set added 0
  foreach branch $branches arrival $arrivals {
    lassign $branch name pin net
    if {$target - $arrival <= $balance_tolerance || $name in $settled} {
      continue
    }
    set best ""
    foreach cell $pad_cells {
      set buffer [pad_branch $pin $net $cell]
      estimate_parasitics -placement
      set padded [branch_arrival $net]
      take_out_buffer $buffer [expr {$pin eq ""}]
      if {$best eq "" || abs($padded - $target) < abs([lindex $best 1] - $target)} {
        set best [list $cell $padded]
      }
    }
    lassign $best cell padded
    if {abs($padded - $target) >= $target - $arrival} {
      estimate_parasitics -placement
      lappend settled $name
      puts [format "balance: %s stays at %.1f ps, a buffer would take it to %.1f ps at best" $name $arrival $padded]
      continue
    }
    pad_branch $pin $net $cell
    estimate_parasitics -placement
    puts [format "balance: %s from %.1f to %.1f ps by %s" $name $arrival [branch_arrival $net] $cell]
    incr added
  }
  puts [format "balance round %d: target %.1f ps, %d delay buffers" $round $target $added]
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach branch $branches {
  lassign $branch name pin net
  puts [format "branch %-40s mean arrival %6.1f ps" $name [branch_arrival $net]]
}

# Latest and earliest sink over the whole tree, fine gates' leaves and macro pins included
set sink_arrivals {}
foreach iterm [gated_fanout $trunk] {
  lappend sink_arrivals [sink_arrival $iterm]
}
foreach iterm [gated_fanout $register_port_clock] {
  lappend sink_arrivals [sink_arrival $iterm]
}
set sink_arrivals [lsort -real $sink_arrivals]
puts [format "sinks: %d, arrival %.1f to %.1f ps, skew %.1f ps" [llength $sink_arrivals] [lindex $sink_arrivals 0] \
  [lindex $sink_arrivals end] [expr {[lindex $sink_arrivals end] - [lindex $sink_arrivals 0]}]]

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Timing repair after the tree
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {[info exists ::env(POST_CTS_TCL)]} {
  source $::env(POST_CTS_TCL)
}
write_db $build/4_cts.odb
