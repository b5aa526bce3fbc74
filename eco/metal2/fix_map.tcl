# Release 1.4: the map of the fix, computed on the start database
#
# Every reset pin in the cones of the crossing registers goes to its inactive level. A pin in an AND term
# (its net low in reset) takes the net of another input of the same term, so that the term keeps its function
# without the reset and no long tie net is drawn. In the core, whose paths are short of setup margin, it takes
# the input with the fewest loads. In the port, whose input paths are short of hold margin, it takes the one
# with the most loads, the term's enable, so that the data input gets no second arc (on the hold registers the
# data net's second arc, the gate's fastest, cost up to 6 ps of hold at FF). A lone OR input (high in reset)
# takes another lone OR input of the same gate, or else the nearest spare tie-low net.
#
# A gate that carries a reset and also serves registers outside the crossing stays as it is. Its loads that
# serve only crossing registers are moved instead. Where the reset enters by an OR term, the other term is
# rebuilt on a spare AND2 without the reset, and an inverter on a spare gives the inverted enable back to the
# other registers behind a shared inverter. Where it enters by an AND term, the loads drop that input.
#
# REVISION becomes 0x00010104: the last gates of read-data bits 0 and 1 take back the inputs that the AND2s of
# 1.3 stood in for, and a spare AND2 puts the select into bit 2. The two AND2s keep their inputs and drive
# nothing.

source eco/metal2/cones.tcl

# Product terms of each cell type
set fix_terms [dict create \
  AND2 {{A B}} AND3 {{A B C}} AND4 {{A B C D}} AND5 {{A B C D E}} \
  OR2 {A B} OR3 {A B C} OR4 {A B C D} \
  AO21 {{A1 A2} B} AO22 {{A1 A2} {B1 B2}} AO32 {{A1 A2 A3} {B1 B2}} AO33 {{A1 A2 A3} {B1 B2 B3}} \
  AO221 {{A1 A2} {B1 B2} C} AO222 {{A1 A2} {B1 B2} {C1 C2}}]

# Spares of the fix: each is named, checked free, and used as stated
#   load      OA21 with A2 left tied low, an AND2 of the shared enable gate's other term
#   enable_n  INV of the shared enable, for the other registers' pins behind a shared inverter
#   bit2      OA21 with A2 left tied low, an AND2 of bit 2's chosen input and the REVISION select
set fix_spare_names {load spare_37_oa21x2_0 enable_n spare_37_invx1_0 bit2 spare_38_oa21x2_0}

# Bit 2's last gate and the input that takes the select, read from the start's slack
set fix_bit2 {u_regs._1906_ A}

# The AND2s of 1.3 into bits 0 and 1, and the select net that they leave
set fix_released {0 spare_38_ao21x1_0 1 spare_10_ao21x1_0}
set fix_select m1_net_select_n

proc fix_cell_type {master} {
  regexp {^([A-Z]+[0-9]*)x} [$master getName] -> type
  return $type
}

proc fix_term_of {gate pin} {
  global fix_terms
  set type [fix_cell_type [$gate getMaster]]
  if {![dict exists $fix_terms $type]} {
    error "fix: [$gate getName] is a [[$gate getMaster] getName], whose terms are not known"
  }
  foreach term [dict get $fix_terms $type] {
    if {$pin in $term} {
      return [list $term [dict get $fix_terms $type]]
    }
  }
  error "fix: [$gate getName]/$pin is in no term"
}

proc fix_loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# Input of the same gate that the reset pin takes, or "tie". Planned holds the targets of pins that move
# before, as "gate/pin" -> net name or new:FUNCTION; a spare's new net counts as the widest.
proc fix_sibling {gate pin level domain avoid {planned {}}} {
  lassign [fix_term_of $gate $pin] term terms
  if {[llength $term] > 1} {
    if {$level ne "low"} {
      error "fix: [$gate getName]/$pin is in an AND term but its reset is high in reset"
    }
    set candidates [lsearch -all -inline -not -exact $term $pin]
  } else {
    if {$level ne "high"} {
      error "fix: [$gate getName]/$pin is a lone OR input but its reset is low in reset"
    }
    set candidates [lsearch -all -inline -not -exact [lmap other $terms {expr {[llength $other] == 1 ? $other : [continue]}}] $pin]
  }
  set best {}
  foreach other $candidates {
    set key "[$gate getName]/$other"
    if {[dict exists $planned $key]} {
      lappend best [list 1000000 $other [dict get $planned $key]]
      continue
    }
    set net [[$gate findITerm $other] getNet]
    if {$net eq "NULL" || [$net getName] in $avoid} {
      continue
    }
    lappend best [list [fix_loads $net] $other [$net getName]]
  }
  if {$best eq {}} {
    return tie
  }
  set direction [expr {$domain eq "cfg" ? "-decreasing" : "-increasing"}]
  return [lrange [lindex [lsort -integer $direction -index 0 [lsort -index 1 $best]] 0] 1 2]
}

proc fix_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest spare tie-low net to a gate, by its tie cell
proc fix_nearest_tie {block gate} {
  lassign [fix_centre $gate] x y
  set best {}
  foreach net [$block getNets] {
    if {![string match spare_net_*_lo [$net getName]]} {
      continue
    }
    set driver [cone_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [fix_centre [$driver getInst]] tx ty
    lappend best [list [expr {abs($tx - $x) + abs($ty - $y)}] [$net getName]]
  }
  return [lindex [lsort -integer -index 0 $best] 0 1]
}

proc fix_planned {moves} {
  set planned [dict create]
  foreach move $moves {
    dict set planned "[lindex $move 0]/[lindex $move 1]" [lindex $move 2]
  }
  return $planned
}

# The plan: spares as {function spare {pin signal ...}} and moves as {gate pin target reason}. A signal or
# target is an existing net's name or new:FUNCTION for a spare's output.
proc fix_plan {block} {
  global fix_spare_names fix_bit2 fix_released fix_select
  set reset_nets [cone_reset_nets $block]
  set pins [cone_reset_pins $block]
  set spares {}
  set moves {}
  set avoid [dict keys $reset_nets]

  # Shared gates and their outputs, which no move may take
  set shared {}
  dict for {key value} $pins {
    lassign $value gate_name pin master domain level net labels
    set gate [$block findInst $gate_name]
    if {[cone_outside [cone_reached $gate]] ne {}} {
      lappend shared $key
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend avoid [[$iterm getNet] getName]
        }
      }
    }
  }

  # Shared gates first, those with the reset in an OR term ahead, so that the pins that their loads take are
  # known when the other reset pins choose
  set order {}
  foreach key $shared {
    lassign [dict get $pins $key] gate_name pin
    set lone [expr {[llength [lindex [fix_term_of [$block findInst $gate_name] $pin] 0]] == 1}]
    lappend order [list [expr {$lone ? 0 : 1}] $key]
  }
  set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
  dict for {key value} $pins {
    if {$key ni $shared} {
      lappend order $key
    }
  }

  foreach key $order {
    set value [dict get $pins $key]
    lassign $value gate_name pin master domain level net labels
    set gate [$block findInst $gate_name]
    if {$key ni $shared} {
      set choice [fix_sibling $gate $pin $level $domain $avoid [fix_planned $moves]]
      if {$choice eq "tie"} {
        lappend moves [list $gate_name $pin [fix_nearest_tie $block $gate] "reset to the tie net"]
      } else {
        lappend moves [list $gate_name $pin [lindex $choice 1] "reset to [lindex $choice 0] of its term"]
      }
      continue
    }

    set output [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set output_net [$output getNet]
    lassign [fix_term_of $gate $pin] term terms
    if {[llength $term] > 1} {
      # Reset in an AND term: the loads that serve only crossing registers drop this input
      foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[cone_outside [cone_reached $load]] ne {}} {
          continue
        }
        set load_pin [[$iterm getMTerm] getName]
        set choice [fix_sibling $load $load_pin low $domain $avoid [fix_planned $moves]]
        if {$choice eq "tie"} {
          error "fix: [$load getName]/$load_pin has no other input in its term"
        }
        lappend moves [list [$load getName] $load_pin [lindex $choice 1] \
            "reads $gate_name, which carries the reset, to [lindex $choice 0] of its term"]
      }
      continue
    }

    # Reset in an OR term: the other term, on a spare AND2, drives the loads that serve only crossing registers
    set others [lsearch -all -inline -not -exact $terms $pin]
    if {[llength $others] != 1 || [llength [lindex $others 0]] != 2} {
      error "fix: $key is shared and its gate's other term is not one AND2"
    }
    lassign [lindex $others 0] first second
    lappend spares [list load [dict get $fix_spare_names load] \
        [list A1 [[[$gate findITerm $first] getNet] getName] B [[[$gate findITerm $second] getNet] getName]]]
    set need_inverse 0
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_pin [[$iterm getMTerm] getName]
      set outside [cone_outside [cone_reached $load]]
      if {$outside eq {}} {
        lappend moves [list [$load getName] $load_pin new:load "read $gate_name, which carries the reset"]
        continue
      }
      if {![cone_is_chain [$load getMaster]]} {
        continue
      }

      # A buffer or inverter that serves both: it moves, and its other loads get the enable back
      set chain_out [[lindex [lmap o [$load getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet]
      lappend moves [list [$load getName] $load_pin new:load "read $gate_name, which carries the reset"]
      foreach other [$chain_out getITerms] {
        if {[$other isOutputSignal]} {
          continue
        }
        set other_gate [$other getInst]
        if {[cone_outside [cone_reached $other_gate]] eq {}} {
          continue
        }
        if {![string match INV* [[$load getMaster] getName]]} {
          error "fix: [$other_gate getName] reads buffer [$load getName] of shared $gate_name"
        }
        set need_inverse 1
        lappend moves [list [$other_gate getName] [[$other getMTerm] getName] new:enable_n \
            "keeps the inverted enable of $gate_name, as [$load getName] now inverts the spare AND2"]
      }
    }
    if {$need_inverse} {
      lappend spares [list enable_n [dict get $fix_spare_names enable_n] [list A [$output_net getName]]]
    }
  }

  # REVISION
  foreach {bit spare_name} $fix_released {
    set spare [$block findInst $spare_name]
    if {[[[$spare findITerm A2] getNet] getName] ne $fix_select} {
      error "fix: $spare_name/A2 is not on $fix_select"
    }
    set output [[$spare findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      error "fix: $spare_name drives [llength $loads] pins, one expected"
    }
    set load [lindex $loads 0]
    lappend moves [list [[$load getInst] getName] [[$load getMTerm] getName] \
        [[[$spare findITerm A1] getNet] getName] "takes back its input of 1.2, which releases bit $bit from the REVISION select"]
  }
  lassign $fix_bit2 gate_name pin
  set cut_net [[[$block findInst $gate_name] findITerm $pin] getNet]
  lappend spares [list bit2 [dict get $fix_spare_names bit2] [list A1 [$cut_net getName] B $fix_select]]
  lappend moves [list $gate_name $pin new:bit2 "takes the REVISION select into bit 2"]

  return [list $spares $moves $shared]
}
