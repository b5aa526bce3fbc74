# Release 1.3, finish: checks, database, netlist, parasitics, timing and GDS of the patched layout
#
# No cell is placed or removed here, fill included.

source fast/fast_common.tcl

read_technology
read_def $build/metal1_spliced.def
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDefUnits]
check_placement

# Protection against edits
# DEF carries no dont-touch, so the finish gives it back to every instance and net that
# kept it in the edit: all spares but the 21 taken, and all their tie nets but the six
# that the taken spares left.
set protected_insts 0
set protected_nets 0
foreach line [split [string trim [read [set file [open $build/metal1_protected.txt]]]] \n] {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal1 finish: no $kind $name to protect"
  }
  $object setDoNotTouch 1
  incr protected_[expr {$kind eq "instance" ? "insts" : "nets"}]
}
close $file
puts "metal1 finish: $protected_insts instances and $protected_nets nets keep their dont-touch"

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

# Changed nets and the area that their pins span
set changed {}
foreach line [split [string trim [read [set file [open $build/metal1_nets.txt]]]] \n] {
  if {[string index $line 0] ne "#"} {
    lappend changed [lindex $line 0]
  }
}
close $file
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "metal1 finish: $name has no wire"
  }
  set box [$net getTermBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {2 * $dbu}]
set area [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
puts "metal1 finish: changed nets span [lmap value $area {format %.3f [expr {$value / double($dbu)}]}] um"
set report [open $reports/metal1_area.txt w]
puts $report [lmap value $area {format %.3f [expr {$value / double($dbu)}]}]
close $report

# Rule check of the patched layout over that area
drt::check_drc -output_file $reports/metal1_drc.rpt -box $area
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "metal1 finish: $violations rule violations in the changed area"

# Database, layout and netlist
write_db $build/final.odb
write_def $build/final.def
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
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

# The patch's paths: decode, select and the four read-data inputs
set patch_cells {}
foreach line [split [string trim [read [set file [open $reports/metal1_spares.txt]]]] \n] {
  if {[string index $line 0] ne "#"} {
    lappend patch_cells [lindex $line 1]
  }
}
close $file
set patch_outputs [get_pins -of_objects [get_cells $patch_cells] -filter "direction == output"]
puts "patch: worst setup path through the patch"
report_checks -path_delay max -through $patch_outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "patch: worst setup path through the select"
report_checks -path_delay max -through [get_pins spare_10_nand2x1_0/Y] -format full_clock_expanded -digits 1
puts "patch: worst hold path through the patch"
report_checks -path_delay min -through $patch_outputs -format full_clock_expanded -digits 1
foreach bit {0 1 8 16} {
  puts "patch: read_data\[$bit\] setup slack [format %.1f [get_property [get_pins "u_regs.read_data\\\[$bit\\\]\$_SDFFE_PP0P_/D"] slack_max]]"
}

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/merge_gds.py $build/final.def $build/final.gds >@ stdout 2>@ stderr
