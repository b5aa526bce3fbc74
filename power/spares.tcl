# Spare cells of release 2.1: the grade's clusters (fast/fast_spares.tcl) with the register grid of 2.0, unless
# the placement stage sets its own

if {![info exists spare_register_pitch]} {
  set spare_register_pitch 10.0
}
source fast/fast_spares.tcl
