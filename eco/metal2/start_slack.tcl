# Release 1.4, before the edit: slack of the start at SS at the crossing registers' D pins, at every gate
# whose pin the fix moves, and at the inputs of bit 2's last gate

set ::env(RAB_CORNERS) ss
source fast/fast_common.tcl
source eco/metal2/fix_map.tcl

set start [expr {[info exists ::env(RAB_METAL_START)] ? $::env(RAB_METAL_START) : "build/rab_metal1"}]
read_db $start/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $start/final.spef
set block [ord::get_db_block]

proc sta_pin {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} $inst]/$pin]
}

proc slack_pair {inst pin} {
  set pin [sta_pin $inst $pin]
  return [format "%7.1f %7.1f" [get_property $pin slack_max] [get_property $pin slack_min]]
}

set report [open $build/reports/metal2_start_slack.txt w]
puts $report "# Start (the routed database of 1.3) at SS with its parasitics: setup and hold slack in ps"
puts $report "# D pins of the crossing registers"
set worst [dict create read_data 1e9 hold 1e9]
foreach entry [cone_registers $block] {
  lassign $entry label inst
  set pair [slack_pair [$inst getName] D]
  puts $report [format "%-18s %s" $label $pair]
  set kind [expr {[string match read_data* $label] ? "read_data" : "hold"}]
  dict set worst $kind [expr {min([dict get $worst $kind], [lindex $pair 0])}]
}
puts $report "# worst setup: read data [format %.1f [dict get $worst read_data]], hold registers [format %.1f [dict get $worst hold]]"

lassign [fix_plan $block] spares moves shared
puts $report "# Gates whose pins move: the moved pin, the gate's output, and the net that the pin takes"
foreach move $moves {
  lassign $move gate pin target reason
  set inst [$block findInst $gate]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}}] 0]
  set target_slack ""
  if {![string match new:* $target] && ![string match spare_net_* $target]} {
    set driver [cone_driver [$block findNet $target]]
    if {$driver ne "NULL"} {
      set target_slack "  target driver [slack_pair [[$driver getInst] getName] [[$driver getMTerm] getName]]"
    }
  }
  puts $report [format "%-22s %-3s %s  %-3s %s  -> %s%s" $gate $pin [slack_pair $gate $pin] $output \
      [slack_pair $gate $output] $target $target_slack]
}

lassign $fix_bit2 gate chosen
puts $report "# Inputs of bit 2's last gate, $gate (the select goes on $chosen)"
foreach iterm [[$block findInst $gate] getITerms] {
  if {[$iterm isInputSignal]} {
    set pin [[$iterm getMTerm] getName]
    puts $report "$gate/$pin [slack_pair $gate $pin] net [[$iterm getNet] getName]"
  }
}
puts $report "# Spares and the nets that they read"
foreach spare $spares {
  lassign $spare function name inputs
  foreach {pin net} $inputs {
    set driver [cone_driver [$block findNet $net]]
    puts $report "$function $name/$pin <- $net driver [slack_pair [[$driver getInst] getName] [[$driver getMTerm] getName]]"
  }
}
close $report
