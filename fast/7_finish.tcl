# Fill and hand-off views of the routed design

source fast/fast_common.tcl

read_db $build/6_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set reports $build/reports

# Fill
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# Netlist names
# An instance and a net of the same name break the Verilog netlist and the names in
# the SPEF, so the finish stops on one. Every signal port must also meet its buffer.
source flow/port_buffers.tcl
set block [ord::get_db_block]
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

# Parasitics
# The kit has one set of extraction rules, so this SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# GDS
# KLayout merges the kit's cell layouts into the streamed DEF.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/merge_gds.py $build/final.def $build/final.gds >@ stdout 2>@ stderr
