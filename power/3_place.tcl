# Placement of release 2.1: the grade's stage, with chains ordered by gate branch and lockup latches at every step
# (power/scan_stitch.tcl), and the spare clusters of 2.0 (power/spares.tcl)

source fast/fast_common.tcl
read_db $build/2_floorplan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
source flow/clock_tree.tcl
source flow/port_buffers.tcl

# Spots for the macro clock leaves
# A hard blockage on the rows nearest each macro clock pin keeps the placer out until
# the tree is built, so the leaf and its delay buffers can stand beside the pin.
foreach spot [leaf_spots] {
  create_blockage -region [lindex $spot 1]
}

# First placement for the scan order
global_placement -density $place_density
source power/scan_stitch.tcl
source flow/pin_order.tcl

# Timing-driven placement
# The register read mux and the state and arbiter cones overflowed the first global
# routes in the middle of the band. Routability-driven spreading inflates cells there.
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Port buffers
# buffer_ports passes over clock inputs and inputs under case analysis (scan_clk,
# test_mode, test_se and test_si in functional mode), so these get a buffer of their own.
buffer_ports
set port_buffers [buffer_remaining_ports $port_buffer_cell $port_clock_buffer_cell]
puts "port buffers: [llength $port_buffers] inserted beside buffer_ports"

# Electrical repair
# test_se reaches every scan flop and gets its buffer tree here. Its case analysis is
# lifted for the repair, because the timer gives a constant net no slew to repair.
estimate_parasitics -placement
unset_case_analysis [get_ports test_se]
repair_design
set_case_analysis 0 [get_ports test_se]

# Spare cells
# The clusters go in after the scan chains are stitched, so that no spare flop joins a chain, and ahead of
# legalization, which places them with the rest.
source power/spares.tcl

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
set open_ports [unbuffered_ports]
if {[llength $open_ports] > 0} {
  error "[llength $open_ports] ports without a buffer after repair, first [[lindex $open_ports 0] getName]"
}
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} > $build/reports/3_place_paths.rpt

write_db $build/3_place.odb
write_def $build/3_place.def

# Congestion at global route
global_route -verbose -allow_congestion -congestion_report_file $build/reports/3_place_congestion.rpt
