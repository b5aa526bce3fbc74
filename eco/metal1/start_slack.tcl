# Release 1.3, before the edit: slack of the start at SS into the four read-data bits, at each input of
# their last gate, and at each register output that the decode taps

set ::env(RAB_CORNERS) ss
source fast/fast_common.tcl

set start [expr {[info exists ::env(RAB_METAL_START)] ? $::env(RAB_METAL_START) : "build/rab_fast"}]
read_db $start/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $start/final.spef
set block [ord::get_db_block]

proc pin_of {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} $inst]/$pin]
}

proc slack_text {inst pin} {
  set sta_pin [pin_of $inst $pin]
  return [format "setup %6.1f  hold %6.1f" [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
}

set report [open $build/reports/metal1_start_slack.txt w]
puts $report "# Start (the grade's routed database) at SS with its parasitics, in ps"
puts $report "# Read-data bits set in REVISION: D pin, then each input of the last gate of the bit's multiplexer"
foreach bit {0 1 8 16} {
  set flop "u_regs.read_data\[$bit\]\$_SDFFE_PP0P_"
  set inst [$block findInst $flop]
  puts $report "read_data\[$bit\]/D  [slack_text $flop D]"
  set gate NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  # Bit 16 ends on an inverter, so its last gate is the one in front of it
  if {[string match INV* [[$gate getMaster] getName]]} {
    foreach iterm [[[$gate findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [[$iterm getMTerm] getName]
      puts $report "  [$gate getName]/$pin ([[$gate getMaster] getName])  [slack_text [$gate getName] $pin]  net [[$iterm getNet] getName]"
    }
  }
}

puts $report "# Register outputs that the decode taps"
set registers {u_cfg_if.hold_write$_DFFE_PP_ u_regs.acknowledge$_SDFFE_PP0P_ u_request_sync.second_stage$_SDFF_PP0_
  u_core_reset_sync.second_stage$_DFF_PN1_}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend registers "u_cfg_if.hold_address\[$bit\]\$_DFFE_PP_"
}
foreach register $registers {
  set net [[[$block findInst $register] findITerm QN] getNet]
  puts $report "$register/QN  [slack_text $register QN]  net [$net getName], [expr {[llength [$net getITerms]] - 1}] loads"
}

puts $report "# Worst setup path into read_data\[1\], the bit with the least slack"
close $report
report_checks -path_delay max -to [pin_of "u_regs.read_data\[1\]\$_SDFFE_PP0P_" D] -digits 1 >> $build/reports/metal1_start_slack.txt
