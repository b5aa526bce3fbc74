# Port buffer queries and repair shared by placement and finish

proc is_buffer_cell {master} {
  set cell [get_lib_cells -quiet */[$master getName]]
  expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}
}

# Signal ports whose net reaches anything but the one buffer between port and logic.
# The ports of the functional clocks are left out, because their tree starts at the
# port. scan_clk is held in functional mode and takes a buffer like a data input,
# which sign-off's electrical check requires. The buffer adds 18 ps at SS to the
# shift insertion, although it stands beside the pin and the clock mux.
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1
        || ![is_buffer_cell [[[lindex $iterms 0] getInst] getMaster]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer beside each input port that buffer_ports passed over, a clock buffer for a
# clock port. The buffers are kept from later repair, which removes or rebuilds cells
# that were put in by hand.
proc buffer_remaining_ports {buffer_cell clock_cell} {
  set added {}
  foreach bterm [unbuffered_ports] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"} {
      error "port $name is left without a buffer"
    }
    set net [$bterm getNet]
    set cell [expr {[string match *_clk $name] ? $clock_cell : $buffer_cell}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location [bterm_center $bterm] \
      -buffer_name port_buffer -net_name port_net]
    lappend added [$buffer getName]
  }
  if {[llength $added] > 0} {
    set_dont_touch [get_cells $added]
  }
  return $added
}
