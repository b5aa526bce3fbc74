# Opens, dead ends, rings and overlaps of the wiring of a routed database, by laypnr's check_wiring

source flow/common.tcl
read_db $::env(RAB_WIRING_DB)
set faults [check_wiring -verbose]
puts "wiring: $faults faults"
