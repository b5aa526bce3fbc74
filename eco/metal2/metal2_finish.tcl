# Release 1.4, finish: checks, database, netlist, parasitics, timing and GDS of the fixed layout
#
# No cell is placed or removed here, fill included.

source fast/fast_common.tcl

read_technology
read_def $build/metal2_spliced.def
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
# kept it in the edit: all spares but the three taken, and all tie nets that the fix left alone.
set protected_insts 0
set protected_nets 0
foreach line [split [string trim [read [set file [open $build/metal2_protected.txt]]]] \n] {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal2 finish: no $kind $name to protect"
  }
  $object setDoNotTouch 1
  incr protected_[expr {$kind eq "instance" ? "insts" : "nets"}]
}
close $file
puts "metal2 finish: $protected_insts instances and $protected_nets nets keep their dont-touch"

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
foreach line [split [string trim [read [set file [open $build/metal2_nets.txt]]]] \n] {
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
  set released [expr {[llength [$net getITerms]] < 2}]
  if {[$net getWire] eq "NULL" && !$released} {
    error "metal2 finish: $name has no wire"
  }
  if {[$net getWire] ne "NULL" && $released} {
    error "metal2 finish: released net $name keeps wire"
  }
  set box [$net getTermBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {2 * $dbu}]
set area [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
puts "metal2 finish: changed nets span [lmap value $area {format %.3f [expr {$value / double($dbu)}]}] um"
set report [open $reports/metal2_area.txt w]
puts $report [lmap value $area {format %.3f [expr {$value / double($dbu)}]}]
close $report

# Rule check of the fixed layout over that area
drt::check_drc -output_file $reports/metal2_drc.rpt -box $area
set violations [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "metal2 finish: $violations rule violations in the changed area"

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

# The fix's paths: through the spares and every moved pin, and the crossing registers' slack
set fix_cells {}
foreach line [split [string trim [read [set file [open $reports/metal2_spares.txt]]]] \n] {
  if {[string index $line 0] ne "#"} {
    lappend fix_cells [lindex $line 1]
  }
}
close $file
set moved_pins {}
foreach line [split [string trim [read [set file [open $reports/metal2_moves.txt]]]] \n] {
  if {[string index $line 0] ne "#"} {
    lappend moved_pins [get_pins [string map {[ \\[ ] \\]} [lindex $line 0]]/[lindex $line 1]]
  }
}
close $file
set fix_outputs [get_pins -of_objects [get_cells $fix_cells] -filter "direction == output"]
puts "fix: worst setup path through the spares"
report_checks -path_delay max -through $fix_outputs -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "fix: worst hold path through the spares"
report_checks -path_delay min -through $fix_outputs -format full_clock_expanded -digits 1
puts "fix: worst setup path through a moved pin"
report_checks -path_delay max -through $moved_pins -format full_clock_expanded -digits 1
puts "fix: worst hold path through a moved pin"
report_checks -path_delay min -through $moved_pins -format full_clock_expanded -digits 1
set report [open $reports/metal2_register_slack.txt w]
puts $report "# Crossing registers of the fixed layout with its parasitics: D pin setup slack at SS, hold slack the worse of SS and FF, in ps"
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.read_data|^u_cfg_if\.hold_} [$inst getName]]} {
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
    puts $report [format "%-36s %7.1f %7.1f" [$inst getName] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $report

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python scripts/merge_gds.py $build/final.def $build/final.gds >@ stdout 2>@ stderr
