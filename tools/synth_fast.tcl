# Synthesis of the 1.1875 GHz speed grade with gatesyn: gatesyn tools/synth_fast.tcl OUT_DIR THREADS SDC RTL_FILES..
# The grade's own copy of synth.tcl. It differs in the Vt rules only: flops may be SLVT as well as LVT, and SLVT
# carries the tool's default price, so the late cones of the faster clock take it where it pays.

lassign $argv out_dir threads sdc
set rtl_files [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir $out_dir/reports

set_thread_count $threads

# Libraries at SS
# LVT comes first and sets the units (ps, fF). The macros' views are in ns and are read last.
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $tag].lib.gz
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# Cells barred
# Every register must have a scan twin (SDFH) for the swap after the floorplan, so only DFFHQN remains, in LVT
# or SLVT; the scan swap keeps the threshold. Scan flops, clock gates and the clock mux cells come only where the
# RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DHL* DLL* DFFL* DFFHQx4*}
set_dont_use {DFF*_ASAP7_75t_R}

# SLVT is priced at the tool's default share (1.0 used three times as much), because at 842 ps the window,
# ready and arbiter cones need it on most of their stages. The 32% share is checked after layout.
set_layout_estimate -figures {leak_price 0.04}

# Registers
# Keep every register of the RTL under its own name and polarity, so that the register-by-register sign-off
# comparison and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy is kept for the reports and appears as the path prefix of each flat instance name.
set_keep_hierarchy -all -across

read_rtl -top rab $rtl_files
read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would otherwise be taken out as a plain wire.
set clock_cells [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_cells]} { set_dont_touch $clock_cells }

synthesize -stages $out_dir/synth_stages

write_netlist -flat -paths $out_dir/1_synth.v
write_register_record -flat $out_dir/reports/synth_registers.tsv
report_results > $out_dir/reports/synth_results.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_cell_usage > $out_dir/reports/synth_cells.txt

# Cell counts, area and threshold mix
set cells 0
set flops 0
set area 0.0
array set by_vt {L 0 R 0 SL 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        incr by_vt($vt)
    } else {
        incr by_vt(other)
    }
}
set stats [open $out_dir/1_synth.stats w]
puts $stats "cells $cells"
puts $stats "flops $flops"
puts $stats "area_um2 [format %.1f $area]"
foreach vt {L R SL} name {lvt rvt slvt} {
    puts $stats "${name}_cells $by_vt($vt)"
    puts $stats "${name}_pct [format %.1f [expr {100.0 * $by_vt($vt) / $cells}]]"
}
puts $stats "other_cells $by_vt(other)"
puts $stats "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $stats "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $stats
