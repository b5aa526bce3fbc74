# ECO 1, finish: fill, checks, database, netlist, parasitics, timing and GDS of the patched layout

source flow/common.tcl

read_technology
read_def $build/eco1_spliced.def
set ::clock_tree_built 1
read_sdc constraints/rab_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set reports $build/reports
set block [ord::get_db_block]

# Fill the sites that the patch's cells left free
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Names and ports, as in the finish of the flow
source flow/port_buffers.tcl
set clashes {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes] > 0} {
  error "[llength $clashes] instances share their name with a net, first [lindex $clashes 0]"
}
set open_ports [unbuffered_ports]
if {[llength $open_ports] > 0} {
  error "[llength $open_ports] ports without a buffer, first [[lindex $open_ports 0] getName]"
}

# Database, layout and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/final.v
write_sdc $build/final.sdc
write_abstract_lef -bloat_occupied_layers $build/final.lef

# Parasitics and timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# The patch's paths: decode and read mux into the read-data register
set patch_cells [get_cells eco1_*]
puts "patch: worst setup path through the patch"
report_checks -path_delay max -through [get_pins -of_objects $patch_cells -filter "direction == output"] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "patch: worst setup path through the decode and select"
report_checks -path_delay max -through [get_pins eco1_select_n/Y] -format full_clock_expanded -digits 1
puts "patch: worst hold path through the patch"
report_checks -path_delay min -through [get_pins -of_objects $patch_cells -filter "direction == output"] \
    -format full_clock_expanded -digits 1

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/merge_gds.py $build/final.def $build/final.gds >@ stdout 2>@ stderr
