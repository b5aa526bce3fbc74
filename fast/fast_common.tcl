# Kit, libraries and corners of the 1.1875 GHz speed grade: those of every layout stage of release 1.0, then the
# grade's own settings, Vt rules and constraints. Nothing here changes what the 1.0 stages read.

source flow/common.tcl
source fast/fast_settings.tcl

# Constraints of the grade, at 842 ps
set sdc_func constraints/rab_fast_func.sdc
set sdc_shift constraints/rab_fast_shift.sdc

# Vt rules
# Release 1.0 kept every scan flop LVT. At 842 ps the launching flops of the window, ready and arbiter cones need
# SLVT (clock to output 94 -> 76 ps on SDFHx1), so repair may take scan flops to SLVT. RVT scan flops stay barred,
# since they only save leakage that the grade does not count.
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_SL]
