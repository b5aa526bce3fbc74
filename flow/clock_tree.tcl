# Clock network queries shared by the tree, ECO and report scripts

set clock_gate_pattern ICG*

proc clock_repeater {inst} {
  global repeater_cache
  set name [[$inst getMaster] getName]
  if {![info exists repeater_cache($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set repeater_cache($name) 0
    if {[llength $cell] > 0} {
      set cell [lindex $cell 0]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set repeater_cache($name) 1
      }
    }
  }
  return $repeater_cache($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sinks of a clock net, looking through buffers and inverters
proc clock_fanout {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_fanout $next]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Output net of the first cell past the port that is not a buffer, which is the clock mux
proc clock_root {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    set next [output_net $inst]
    if {$next eq "NULL" || [[$inst getMaster] isSequential]} {
      return $net
    }
    set net $next
    if {![clock_repeater $inst]} {
      return $net
    }
  }
}

proc is_clock_gate {inst} {
  global clock_gate_pattern
  return [string match $clock_gate_pattern [[$inst getMaster] getName]]
}

proc regional_gates {root} {
  set gates {}
  foreach iterm [clock_fanout $root] {
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

proc gate_pin {gate name} {
  return [$gate findITerm $name]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set n [llength $iterms]
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

# Latest clock arrival at a sink pin over the loaded corners, in ps
proc sink_arrival {iterm} {
  set pin [get_pins [iterm_name $iterm]]
  return [get_property $pin arrival_max_rise]
}

# Spot beside each macro clock pin for its leaf buffer: a box of $leaf_spot_width by
# $leaf_spot_rows rows on the row nearest the pin, reaching away from the macro.
# Returns {iterm {x1 y1 x2 y2}} in um for every macro clock pin.
proc leaf_spots {} {
  global leaf_spot_width leaf_spot_rows
  set block [ord::get_db_block]
  set width [ord::microns_to_dbu $leaf_spot_width]
  set fixed_cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set spots {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box dx] < $width} {
        continue
      }
      set nearest_x [expr {min(max($x, [$box xMin] + $width / 2), [$box xMax] - $width / 2)}]
      set nearest_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
      set distance [expr {abs($nearest_x - $x) + abs($nearest_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $nearest_x $box]
      }
    }
    lassign $best distance center box
    set height [expr {$leaf_spot_rows * [$box dy]}]
    if {[$box yMax] <= $y} {
      set top [$box yMax]
      set bottom [expr {$top - $height}]
    } else {
      set bottom [$box yMin]
      set top [expr {$bottom + $height}]
    }
    set left [expr {$center - $width / 2}]

    # Slide past taps and end caps, which a hard blockage must not cover
    set moved 1
    while {$moved} {
      set moved 0
      foreach fixed $fixed_cells {
        lassign $fixed x_min y_min x_max y_max
        if {$x_min < $left + $width && $x_max > $left && $y_min < $top && $y_max > $bottom} {
          set left [expr {$center >= $x ? $x_max : $x_min - $width}]
          set moved 1
        }
      }
    }
    lappend spots [list $iterm [lmap value [list $left $bottom [expr {$left + $width}] $top] {ord::dbu_to_microns $value}]]
  }
  return $spots
}
