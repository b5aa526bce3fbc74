# Placed design of the speed grade in one mode: constraints, macros and supplies

source fast/fast_common.tcl
read_db $build/3_place.odb
set mode $::env(RAB_MODE)
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# Every query written in the SDC must find each of its patterns. Queries made inside procedures (the port
# budget helper) are left alone, since they may rightly come back empty.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    set caller [info frame -1]
    set written [expr {[dict get $caller type] ne "proc" && [string match "QUERY *" [dict get $caller cmd]]}]
    if {$written && "-quiet" ni $args} {
      set options [lrange $args 0 end-1]
      if {"-of_objects" in $args || "-filter" in $args} {
        if {![llength $found]} { lappend ::unmatched "QUERY $args" }
      } else {
        foreach pattern [lindex $args end] {
          if {![llength [::unchecked_QUERY -quiet {*}$options $pattern]]} { lappend ::unmatched "QUERY $pattern" }
        }
      }
    }
    return $found
  }]
}
set sdc constraints/rab_fast_$mode.sdc
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::unchecked_$query $query
}
foreach item $unmatched {
  lappend failures "$mode: the SDC matches nothing with $item"
}

# Unconstrained endpoints and untimed inputs
# The spare flops have their clock tied low and are no clock sinks, so the unclocked registers are counted
# here, with the spares left out, and the timer's own setup check takes every other kind of item.
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
    -generated_clocks]} {
  lappend failures "$mode: check_setup found unconstrained items"
}
set unclocked {}
set spare_clocks 0
foreach cell [get_cells -filter is_sequential] {
  foreach pin [get_pins -of_objects $cell -filter is_clock] {
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    if {[string match spare_* [get_name $cell]]} {
      incr spare_clocks
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
}
if {[llength $unclocked] > 0} {
  lappend failures "$mode: [llength $unclocked] register clock pins without a clock, first [lindex $unclocked 0]"
}
puts "$mode: $spare_clocks spare flops with their clock tied, left out of the clock check"

if {$mode eq "func"} {
  # Macros
  # Each macro is placed and fixed, inside the core, on the manufacturing grid, upright or mirrored, and apart
  # from every other macro.
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend failures "macro $name is turned ([$inst getOrient])"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  if {[llength $macros] != 8} {
    lappend failures "[llength $macros] macros placed, 8 expected"
  }

  # Supplies
  # Every supply pin of every cell and macro is on a net of its kind, and each supply net reaches the grid.
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_pins
        if {$open_pins <= 10} { lappend failures "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net" }
      }
    }
  }
  if {$open_pins > 10} {
    lappend failures "[expr {$open_pins - 10}] more supply pins are not on a net of their kind"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "supply [$net getName]: $message"
    }
  }

  write_verilog $build/3_place.v
}

if {[llength $failures]} {
  puts "CI check failed in $mode mode:"
  foreach failure $failures { puts "  $failure" }
  exit 1
}
puts "CI check passed in $mode mode"
