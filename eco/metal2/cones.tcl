# Release 1.4: cones of the register port's crossing registers and the reset pins in them
#
# The crossing registers are the core's read data (u_regs.read_data, 32 bits) and the port's hold registers
# (u_cfg_if.hold_write, hold_address and hold_data, 45 bits). A cone runs back from a register's D pin through
# combinational cells and ends at register outputs, ports and tie cells. A reset net is one that the second
# stage of the core's or the port's reset synchronizer drives, directly or through buffers and inverters only.
# Its level is "low" where it is low in reset (the synchronizer's QN) and "high" where it is high in reset. A
# reset pin is an input pin of a cone's gate, other than a buffer or inverter of that chain, on a reset net.

proc cone_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

proc cone_is_chain {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc cone_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Reset nets: name -> {domain level}
proc cone_reset_nets {block} {
  set nets [dict create]
  foreach {domain sync} {core u_core_reset_sync cfg u_cfg_reset_sync} {
    set inst [$block findInst "$sync.second_stage\$_DFF_PN1_"]
    if {$inst eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      error "cones: no $sync.second_stage register with a QN pin"
    }
    set todo [list [[$inst findITerm QN] getNet] low]
    while {[llength $todo]} {
      set todo [lassign $todo net level]
      if {[dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] [list $domain $level]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![cone_is_chain [$load getMaster]]} {
          continue
        }
        set next $level
        if {[string match INV* [[$load getMaster] getName]]} {
          set next [expr {$level eq "low" ? "high" : "low"}]
        }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet] $next
          }
        }
      }
    }
  }
  return $nets
}

# Crossing registers as {label instance}, read data first
proc cone_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_regs\.read_data\\?\[(\d+)\\?\]} $name -> bit]} {
      lappend registers [list 0 $bit "read_data\[$bit\]" $inst]
    } elseif {[regexp {^u_cfg_if\.(hold_write|hold_address|hold_data)(\\?\[(\d+)\\?\])?\$} $name -> field - bit]} {
      set order [dict get {hold_write 1 hold_address 2 hold_data 3} $field]
      lappend registers [list $order [expr {$bit eq "" ? 0 : $bit}] \
          [expr {$bit eq "" ? $field : "$field\[$bit\]"}] $inst]
    }
  }
  set registers [lsort -integer -index 0 [lsort -integer -index 1 $registers]]
  if {[llength $registers] != 77} {
    error "cones: [llength $registers] crossing registers found, 77 expected"
  }
  return [lmap entry $registers {lrange $entry 2 3}]
}

# Gates of a register's cone, and its reset pins as {gate pin master domain level net}
proc cone_of {inst reset_nets} {
  set seen [dict create]
  set todo [list [[$inst findITerm D] getNet]]
  set gates {}
  set pins {}
  while {[llength $todo]} {
    set todo [lassign $todo net]
    set driver [cone_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {[dict exists $seen [$gate getName]] || [cone_is_register [$gate getMaster]]} {
      continue
    }
    dict set seen [$gate getName] 1
    if {[dict exists $reset_nets [$net getName]] && [cone_is_chain [$gate getMaster]]} {
      continue
    }
    lappend gates $gate
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set in_net [$iterm getNet]
      if {[dict exists $reset_nets [$in_net getName]]} {
        lappend pins [list [$gate getName] [[$iterm getMTerm] getName] [[$gate getMaster] getName] \
            {*}[dict get $reset_nets [$in_net getName]] [$in_net getName]]
      } else {
        lappend todo $in_net
      }
    }
  }
  return [list $gates $pins]
}

# Register pins that a gate's output reaches through combinational cells
proc cone_reached {gate} {
  set found [dict create]
  set todo {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend todo [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[cone_is_register [$load getMaster]]} {
        dict set found "[$load getName]/[[$iterm getMTerm] getName]" 1
      } else {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc cone_outside {reached} {
  return [lsearch -all -inline -not -regexp $reached {^u_regs\.read_data|^u_cfg_if\.hold_}]
}

# Every reset pin of every crossing register's cone: "gate/pin" -> {gate pin master domain level net labels}
proc cone_reset_pins {block} {
  set reset_nets [cone_reset_nets $block]
  set result [dict create]
  foreach entry [cone_registers $block] {
    lassign $entry label inst
    lassign [cone_of $inst $reset_nets] gates pins
    foreach pin $pins {
      set key "[lindex $pin 0]/[lindex $pin 1]"
      if {![dict exists $result $key]} {
        dict set result $key [concat $pin [list [list $label]]]
      } else {
        set value [dict get $result $key]
        lset value end [concat [lindex $value end] [list $label]]
        dict set result $key $value
      }
    }
  }
  return $result
}
