# Regional gate and clock sink report of the routed design, one mode per session

set ::env(RAB_CORNERS) ss
source fast/fast_common.tcl
source flow/clock_tree.tcl

set mode [expr {[info exists ::env(RAB_MODE)] ? $::env(RAB_MODE) : "func"}]
set design [expr {[info exists ::env(RAB_DB)] ? $::env(RAB_DB) : "$build/6_eco.odb"}]
set reports $build/reports
file mkdir $reports

read_db $design
set ::clock_tree_built 1
read_sdc constraints/rab_fast_$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Parasitics from the routed metal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/gate_report_$mode.spef
read_spef $reports/gate_report_$mode.spef

# Clock structure
# In shift the same tree is reached from scan_clk through the mux, so the sinks are
# collected from the mux output and timed against whichever clock the mode defines.
set root [clock_root core_clk]
set gates [regional_gates $root]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master isSequential] && ![is_clock_gate [$iterm getInst]]} {
    return register
  }
  return other
}

# Every sink with its branch
set sinks_file [open $reports/clock_sinks_$mode.tsv w]
puts $sinks_file "pin\tkind\tbranch\tarrival_ps"
foreach gate $gates {
  foreach iterm [clock_fanout [[gate_pin $gate GCLK] getNet]] {
    set kind [sink_kind $iterm]
    if {$kind eq "other"} {
      continue
    }
    puts $sinks_file [format "%s\t%s\t%s\t%.2f" [plain [iterm_name $iterm]] $kind [plain [$gate getName]] [sink_arrival $iterm]]
  }
}
foreach iterm [clock_fanout $root] {
  if {[is_clock_gate [$iterm getInst]]} {
    continue
  }
  set kind [sink_kind $iterm]
  if {$kind eq "other"} {
    continue
  }
  puts $sinks_file [format "%s\t%s\tfree\t%.2f" [plain [iterm_name $iterm]] $kind [sink_arrival $iterm]]
}
close $sinks_file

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

# Regional gates
# RAB_ENABLE_START=1 adds the enable path's start after its slack. Releases before 2.0 run without it, so
# their tables stay as they were.
set with_start [expr {[info exists ::env(RAB_ENABLE_START)] && $::env(RAB_ENABLE_START) eq "1"}]
if {$mode eq "func"} {
  set gates_file [open $reports/regional_gates.tsv w]
  if {$with_start} {
    puts $gates_file "gate\tclock_arrival_ps\tenable_slack_ps\tenable_start\tleaf_min_ps\tleaf_max_ps\tleaf_skew_ps\tsinks\tmacros\tgclk_load_ff"
  } else {
    puts $gates_file "gate\tclock_arrival_ps\tenable_slack_ps\tleaf_min_ps\tleaf_max_ps\tleaf_skew_ps\tsinks\tmacros\tgclk_load_ff"
  }
  foreach gate $gates {
    set clock_arrival [get_property [get_pins [iterm_name [gate_pin $gate CLK]]] arrival_max_rise]
    set enable_slack [get_property [get_pins [iterm_name [gate_pin $gate ENA]]] slack_max]
    set gclk [[gate_pin $gate GCLK] getNet]
    set arrivals {}
    set macros 0
    foreach iterm [clock_fanout $gclk] {
      set kind [sink_kind $iterm]
      if {$kind eq "other"} {
        continue
      }
      if {$kind eq "macro"} {
        incr macros
      }
      lappend arrivals [sink_arrival $iterm]
    }
    set arrivals [lsort -real $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set load [get_property [get_nets [$gclk getName]] capacitance]
    set timing [format "%.2f\t%.2f" $clock_arrival $enable_slack]
    if {$with_start} {
      append timing "\t[enable_start $gate]"
    }
    puts $gates_file [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%d\t%d\t%.2f" [plain [$gate getName]] \
      $timing $first $last [expr {$last - $first}] [llength $arrivals] $macros $load]
  }
  close $gates_file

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

puts "clock report of $design in mode $mode written to $reports"
