# Spare cells of the base: the grade's clusters (fast/fast_spares.tcl), with the register grid at 10 um in place
# of 12 um. The base packs the register block tighter than the grade, and at 12 um only five clusters stood within
# 20 um of the read-data register, one short of a change the size of 1.1's.

set spare_register_pitch 10.0
source fast/fast_spares.tcl
