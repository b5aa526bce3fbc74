# Timing ECO on the routed design

source fast/fast_common.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set reports $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

proc extract_and_time {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Slew is held 20% inside its limit, because sign-off read up to 19% more on the
# high-fanout repair nets than the router's own extraction did.
set slew_margin 20

# Setup is repaired to 15 ps, because sign-off read a path into a memory 20 ps worse
# than this extraction did.
set setup_margin 15

proc open_misses {} {
  global slew_margin setup_margin
  set misses [sta::max_capacitance_violation_count]
  if {[sta::max_slew_check_slack_limit] < $slew_margin / 100.0} {
    incr misses
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    incr misses
  }
  if {[sta::worst_slack_cmd min] < 0} {
    incr misses
  }
  return $misses
}

# Timing of the routed design
puts "routed timing before the ECO"
extract_and_time $reports/6_eco_before.spef
puts "worst slew slack [format %.0f [expr {100.0 * [sta::max_slew_check_slack_limit]}]]% of its limit"

# Repair rounds
# Each round repairs on extracted parasitics, legalizes the changed cells, updates the
# global routes of the touched nets and routes them in detail.
set rounds [expr {[info exists ::env(RAB_ECO_ROUNDS)] ? $::env(RAB_ECO_ROUNDS) : 2}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 5}]
for {set round 1} {$round <= $rounds && [open_misses] > 0} {incr round} {
  puts "ECO round $round"
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  extract_and_time $reports/6_eco_round$round.spef
}

# Shift hold and the scan enable tree
# Scan inputs and chain links are constant in func, so their hold is repaired in the
# shift mode alone. The func constraints are dropped for it, which is safe because
# the buffers land only on scan data paths that func does not time.
set_mode shift
read_sdc $sdc_shift
set_propagated_clock [all_clocks]

# The timer passes no edge through test_se while case analysis holds it, but sign-off
# still holds its buffer tree to the slew limit (one repair net was 18% over). The
# case is lifted while that tree is measured and repaired.
unset_case_analysis [get_ports test_se]
set enable_slew [sta::max_slew_check_slack_limit]
set_case_analysis 1 [get_ports test_se]
puts "shift before repair: slew slack [format %.0f [expr {100.0 * $enable_slew}]]% of its limit"
report_worst_slack -min

if {[sta::worst_slack_cmd min] < 0 || $enable_slew < $slew_margin / 100.0} {
  global_route -start_incremental
  unset_case_analysis [get_ports test_se]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_case_analysis 1 [get_ports test_se]
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/6_eco_shift.spef
  read_spef $reports/6_eco_shift.spef
  puts "shift after repair"
  report_worst_slack -min
}

write_db $build/6_eco.odb
