# Release 1.4: the next-state cone of every register of the register port's crossing, with each pin where a
# reset enters it
#
# Reads RAB_TRACE_DB and writes RAB_TRACE_OUT. With RAB_TRACE_EXPECT_NONE set to 1, a reset pin in any cone is
# an error (the check of the fixed layout).

source eco/metal2/cones.tcl

set db_file $::env(RAB_TRACE_DB)
set out_file $::env(RAB_TRACE_OUT)
set expect_none [expr {[info exists ::env(RAB_TRACE_EXPECT_NONE)] && $::env(RAB_TRACE_EXPECT_NONE) eq "1"}]

read_db $db_file
set block [ord::get_db_block]
set reset_nets [cone_reset_nets $block]

set out [open $out_file w]
puts $out "# Next-state cones of the 77 crossing registers in $db_file"
puts $out "# register: gates in the cone and reset pins, then each reset pin as gate/pin (cell) domain level net"
set in_cones 0
foreach entry [cone_registers $block] {
  lassign $entry label inst
  lassign [cone_of $inst $reset_nets] gates pins
  puts $out "$label: [llength $gates] gates, [llength $pins] reset pins"
  foreach pin $pins {
    lassign $pin gate pin_name master domain level net
    puts $out "  $gate/$pin_name ($master) $domain $level $net"
  }
  incr in_cones [llength $pins]
}

set pins [cone_reset_pins $block]
puts $out ""
puts $out "# [dict size $pins] distinct reset pins: crossing registers whose cones hold the pin, register pins that the"
puts $out "# gate's output reaches, and those outside the crossing (a gate with any is shared)"
dict for {key value} $pins {
  lassign $value gate pin_name master domain level net labels
  set reached [cone_reached [$block findInst $gate]]
  set outside [cone_outside $reached]
  puts $out "$key ($master) $domain $level: [llength $labels] crossing registers, [llength $reached] reached,\
      [llength $outside] outside"
  foreach name $outside {
    puts $out "    outside: $name"
  }
}
close $out
puts "trace: 77 registers, [dict size $pins] distinct reset pins, $in_cones in cones"
if {$expect_none && [dict size $pins] > 0} {
  error "trace: [dict size $pins] reset pins remain in the cones of the crossing registers"
}
