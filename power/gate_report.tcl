# Clock gate and sink report through every clock gate of the tree, one mode per session

set ::env(RAB_CORNERS) ss
source fast/fast_common.tcl
source flow/clock_tree.tcl

set mode [expr {[info exists ::env(RAB_MODE)] ? $::env(RAB_MODE) : "func"}]
set reports $build/reports
file mkdir $reports

# Design
# A netlist named by RAB_NETLIST (with RAB_TOP and RAB_SDC) is timed unplaced, with ideal wires. The walk's
# test cases run that way, in seconds.
if {[info exists ::env(RAB_NETLIST)]} {
  set design $::env(RAB_NETLIST)
  read_technology
  read_verilog $design
  link_design $::env(RAB_TOP)
  read_sdc $::env(RAB_SDC)
  set_propagated_clock [all_clocks]
} else {
  set design [expr {[info exists ::env(RAB_DB)] ? $::env(RAB_DB) : "$build/6_eco.odb"}]
  read_db $design
  set ::clock_tree_built 1
  read_sdc constraints/rab_fast_$mode.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl

  # Parasitics from the routed metal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/gate_report_$mode.spef
  read_spef $reports/gate_report_$mode.spef
}

# Regional gates
# The trunk's gates are named, because a fine gate can also hang straight off the trunk. Such a gate is
# on the free branch, and so are the sinks behind it.
if {[info exists ::env(RAB_REGIONAL_GATES)]} {
  set regional_names $::env(RAB_REGIONAL_GATES)
} else {
  set regional_names {u_arb_gate.u_icg g_bank[0].u_gate.u_icg g_bank[1].u_gate.u_icg g_bank[2].u_gate.u_icg
    g_bank[3].u_gate.u_icg u_egress_gate.u_icg}
}
set latch_patterns {DHLx* DLLx*}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc sink_kind {iterm} {
  global latch_patterns
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set port [[get_pins [iterm_name $iterm]] liberty_port]
  if {![$master isSequential] || $port eq "NULL" || ![get_property $port is_register_clock]} {
    return other
  }
  foreach pattern $latch_patterns {
    if {[string match $pattern [$master getName]]} {
      return [expr {[string match scan_lockup_* [plain [$inst getName]]] ? "lockup" : "latch"}]
    }
  }
  return register
}

# Sinks below a clock net as {iterm kind gates}, where gates lists the clock gates passed from the root
# down. Every gate met is added to the global gate_order.
proc walk_sinks {net gates} {
  global gate_order
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[walk_sinks $next $gates]
      }
    } elseif {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [concat $gates [list $inst]]
      lappend gate_order [list $inst $gates]
      set gclk [[gate_pin $inst GCLK] getNet]
      if {$gclk ne "NULL"} {
        lappend sinks {*}[walk_sinks $gclk $below]
      }
    } else {
      lappend sinks [list $iterm [sink_kind $iterm] $gates]
    }
  }
  return $sinks
}

# Startpoint of the worst setup path into the gate's enable: the launching cell, or the port
proc enable_start {gate} {
  set paths [find_timing_paths -to [get_pins [iterm_name [gate_pin $gate ENA]]] -path_delay max]
  if {[llength $paths] == 0} {
    return -
  }
  set start [get_property [lindex $paths 0] startpoint]
  if {![$start is_top_level_port]} {
    set start [$start instance]
  }
  return [plain [get_full_name $start]]
}

# Clock structure
# In shift the same tree is reached from scan_clk through the mux, so the sinks are
# collected from the mux output and timed against whichever clock the mode defines.
set root [clock_root core_clk]
set gate_order {}
set sinks [walk_sinks $root {}]

set regional {}
set fine {}
foreach entry $gate_order {
  lassign $entry gate above
  set name [plain [$gate getName]]
  if {$name in $regional_names} {
    if {[llength $above] > 0} {
      error "regional gate $name sits below [plain [[lindex $above end] getName]]"
    }
    lappend regional $gate
  } else {
    lappend fine $gate
  }
}
foreach name $regional_names {
  if {$name ni [lmap gate $regional {plain [$gate getName]}]} {
    error "regional gate $name is not on the clock tree of [$root getName]"
  }
}

# Branch, nearest fine gate and arrival of every sink, and the sinks behind each gate
array set behind {}
set rows {}
foreach sink $sinks {
  lassign $sink iterm kind gates
  set top [lindex $gates 0]
  set branch free
  if {$top ne "" && $top in $regional} {
    set branch [plain [$top getName]]
  }
  set nearest -
  if {[llength $gates] > 0 && [lindex $gates end] ni $regional} {
    set nearest [plain [[lindex $gates end] getName]]
  }
  set arrival [sink_arrival $iterm]
  lappend rows [list [plain [iterm_name $iterm]] $kind $branch $nearest [llength $gates] $arrival]
  if {$kind ne "other"} {
    foreach gate $gates {
      lappend behind($gate) [list $kind $arrival]
    }
  }
}

set sinks_file [open $reports/clock_sinks_$mode.tsv w]
puts $sinks_file "pin\tkind\tbranch\tfine_gate\tgates\tarrival_ps"
foreach row $rows {
  puts $sinks_file [format "%s\t%s\t%s\t%s\t%d\t%.2f" {*}$row]
}
close $sinks_file

# Leaf arrivals, registers, macros and load behind one gate, as table fields
proc gate_leaves {gate} {
  global behind
  set arrivals {}
  set registers 0
  set macros 0
  if {[info exists behind($gate)]} {
    foreach sink $behind($gate) {
      lassign $sink kind arrival
      lappend arrivals $arrival
      if {$kind in {register lockup}} {
        incr registers
      } elseif {$kind eq "macro"} {
        incr macros
      }
    }
  }
  set gclk [[gate_pin $gate GCLK] getNet]
  set load [get_property [get_nets [$gclk getName]] capacitance]
  if {[llength $arrivals] == 0} {
    return [list - - - 0 0 0 [format %.2f $load]]
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  return [list [format %.2f $first] [format %.2f $last] [format %.2f [expr {$last - $first}]] \
            [llength $arrivals] $registers $macros [format %.2f $load]]
}

proc gate_timing {gate} {
  set clock_arrival [get_property [get_pins [iterm_name [gate_pin $gate CLK]]] arrival_max_rise]
  set enable_slack [get_property [get_pins [iterm_name [gate_pin $gate ENA]]] slack_max]
  return [list [format %.2f $clock_arrival] [format %.2f $enable_slack] [enable_start $gate]]
}

# Gate tables
if {$mode eq "func"} {
  set gates_file [open $reports/regional_gates.tsv w]
  puts $gates_file [join {gate clock_arrival_ps enable_slack_ps enable_start leaf_min_ps leaf_max_ps leaf_skew_ps
    sinks macros gclk_load_ff} \t]
  foreach gate $regional {
    lassign [gate_leaves $gate] first last skew sink_count registers macros load
    puts $gates_file [join [list [plain [$gate getName]] {*}[gate_timing $gate] \
      $first $last $skew $sink_count $macros $load] \t]
  }
  close $gates_file

  set fine_file [open $reports/fine_gates.tsv w]
  puts $fine_file [join {gate region clock_arrival_ps enable_slack_ps enable_start leaf_min_ps leaf_max_ps
    leaf_skew_ps registers macros gclk_load_ff} \t]
  foreach entry $gate_order {
    lassign $entry gate above
    if {$gate in $regional} {
      continue
    }
    set region free
    if {[lindex $above 0] in $regional} {
      set region [plain [[lindex $above 0] getName]]
    }
    lassign [gate_leaves $gate] first last skew sink_count registers macros load
    puts $fine_file [join [list [plain [$gate getName]] $region {*}[gate_timing $gate] \
      $first $last $skew $registers $macros $load] \t]
  }
  close $fine_file

  # Cell mix
  set cells_file [open $reports/cell_mix.tsv w]
  puts $cells_file "class\tcount"
  array set count {rvt 0 lvt 0 slvt 0 other 0 macro 0 physical 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr count(macro)
    } elseif {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* $name] || [string match DECAP* $name] || [string match FILLER* $name]} {
      incr count(physical)
    } elseif {[string match *_ASAP7_75t_SL $name]} {
      incr count(slvt)
    } elseif {[string match *_ASAP7_75t_L $name]} {
      incr count(lvt)
    } elseif {[string match *_ASAP7_75t_R $name]} {
      incr count(rvt)
    } else {
      incr count(other)
    }
  }
  foreach class {rvt lvt slvt other macro physical} {
    puts $cells_file "$class\t$count($class)"
  }
  close $cells_file
}

puts "clock report through [llength $gate_order] gates of $design in mode $mode written to $reports"
