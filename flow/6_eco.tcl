# Timing ECO on the routed design

source flow/common.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc constraints/rab_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set reports $build/reports
set trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $trunk_layers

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

proc open_misses {} {
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {[sta::worst_slack_cmd max] < 0} {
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

# Repair rounds
# Each round repairs on extracted parasitics, legalizes the changed cells, updates the
# global routes of the touched nets and routes them in detail.
set rounds [expr {[info exists ::env(RAB_ECO_ROUNDS)] ? $::env(RAB_ECO_ROUNDS) : 2}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 5}]
for {set round 1} {$round <= $rounds && [open_misses] > 0} {incr round} {
  puts "ECO round $round"
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  extract_and_time $reports/6_eco_round$round.spef
}

puts "routed timing after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

write_db $build/6_eco.odb
