# Gate report of the two-gate case, unplaced, beside the repeater-only walk of release 2.0

set ::env(RAB_NETLIST) power/cases/two_gates.v
set ::env(RAB_TOP) two_gates
set ::env(RAB_SDC) power/cases/two_gates.sdc
set ::env(RAB_REGIONAL_GATES) u_region_gate
source power/gate_report.tcl

# Sinks as the repeater-only walk finds them
set repeater_file [open $reports/clock_sinks_repeater_$mode.tsv w]
puts $repeater_file "pin\tbranch\tarrival_ps"
foreach gate [regional_gates $root] {
  foreach iterm [clock_fanout [[gate_pin $gate GCLK] getNet]] {
    if {![is_clock_gate [$iterm getInst]]} {
      set branch [plain [$gate getName]]
      puts $repeater_file [format "%s\t%s\t%.2f" [plain [iterm_name $iterm]] $branch [sink_arrival $iterm]]
    }
  }
}
foreach iterm [clock_fanout $root] {
  if {![is_clock_gate [$iterm getInst]]} {
    puts $repeater_file [format "%s\tfree\t%.2f" [plain [iterm_name $iterm]] [sink_arrival $iterm]]
  }
}
close $repeater_file
