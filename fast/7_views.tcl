# Liberty view of the finished block at one corner

# Each corner is written in a session of its own. With several corners loaded the
# fast view took the slow clock-to-output, which hides hold misses at the chip level.
set corner $::env(RAB_VIEW_CORNER)
set ::env(RAB_CORNERS) $corner
source fast/fast_common.tcl

read_db $build/final.odb

# The port driving cells name the slow library, and a timing model would count
# their delay into every arc, so the view is made from a copy without them.
set source [open $sdc_func]
set copy [open $build/reports/views_func.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy

# The parasitics go in ahead of the constraints, whose port budgets count from the
# clock arrivals measured while they are read.
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $build/reports/views_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name rab_$corner $build/final_$corner.lib
