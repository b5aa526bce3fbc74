# Placement: scan stitching, timing-driven global placement, repair, legalization

source flow/common.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/rab_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# First placement for the scan order
global_placement -density $place_density
source flow/scan_stitch.tcl
source flow/pin_order.tcl

# Timing-driven placement
# The register read mux and the state and arbiter cones overflowed the first global
# routes in the middle of the band. Routability-driven spreading inflates cells there.
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Electrical repair
# test_se reaches every scan flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Figures at placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} > $build/reports/3_place_paths.rpt

write_db $build/3_place.odb
write_def $build/3_place.def

# Congestion at global route
global_route -verbose -allow_congestion -congestion_report_file $build/reports/3_place_congestion.rpt
