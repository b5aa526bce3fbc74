# Global and detailed routing

source fast/fast_common.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set reports $build/reports
file mkdir $reports

# Layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Global route
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

puts "global route timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global routes
# SKIP_INCREMENTAL_REPAIR leaves this out where a clock is missed by far, because
# the router then stopped with DRT-9419 on the repaired routes.
if {![info exists ::env(SKIP_INCREMENTAL_REPAIR)]} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
  estimate_parasitics -global_routing
}

puts "global route timing after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Detailed routing starts only with setup within 5% of the period, because the ECO
# stage cannot close a larger miss and the route would be wasted.
set period [get_property [get_clocks core_clk] period]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_wns < -0.05 * $period && ![info exists ::env(RAB_ROUTE_ANYWAY)]} {
  error "setup slack [format %.1f $setup_wns] ps on global routes is below 5% of the period"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules, so the check is expected to be empty.
check_antennas -report_file $reports/antenna.rpt

# Detailed route
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
  source $::env(PRE_DETAIL_ROUTE_TCL)
}
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

write_db $build/5_route.odb
