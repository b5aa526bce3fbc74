# Floorplan of the speed grade: outline, macro row, rows and taps, pins of release 1.1, power grid, scan swap

source fast/fast_common.tcl
read_technology
read_verilog $build/1_synth.v
link_design rab
read_sdc $sdc_func
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc snap {value step {direction down}} {
  set steps [expr {$value / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  expr {$steps * $step}
}

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macros by bank, west to east
set payload_master [$db findMaster fakeram7_256x256]
set header_master [$db findMaster fakeram7_256x32]
set payloads {}
set headers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $payload_master} {
    lappend payloads $inst
  } elseif {$master eq $header_master} {
    lappend headers $inst
  }
}
set by_name {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}}
set payloads [lsort -command $by_name $payloads]
set headers [lsort -command $by_name $headers]
if {[llength $payloads] != 4 || [llength $headers] != 4} {
  error "expected four payload and four header macros, found [llength $payloads] and [llength $headers]"
}
set payload_width [microns [$payload_master getWidth]]
set payload_height [microns [$payload_master getHeight]]
set header_width [microns [$header_master getWidth]]
set header_height [microns [$header_master getHeight]]

# Outline
# The core height is a whole number of 2.16 um steps (8 rows, 45 tracks of M4) and the
# width of 0.432 um steps (8 sites, 9 tracks of M5), so rows, tracks and macro pins
# share one grid. The macro row sets the least width.
set row_width [expr {4 * ($payload_width + $macro_channel + $header_width) + 6 * $macro_halo}]
if {$core_width < $row_width} {
  error "core width $core_width um is below the macro row's $row_width um"
}
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# Macro row along the north edge
# Each payload macro is turned (R180) so that its pin edge faces its channel, and its
# header macro stands across the channel at the north end, mirrored (MX), with its pins
# facing west. Their clock, address and control pins then sit at the south end of the
# edge beside the rows. Upright, they sat at the north end of the channel, which has no
# rows, and the clock leaves landed 45 to 65 um from their pins. Bank 0 is flush with
# the west edge of the core and bank 3 with the east edge, because rows under 14 um
# beside a macro get no taps. The slack goes between the banks.

# Flipped, a macro sits up to one M4 track below the core top to keep its pins on track.
proc flipped_y {master top} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  set tracks [$grid getGridY]
  set offset [microns [lindex $tracks 0]]
  set pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set box [[$master findMTerm clk] getBBox]
  set pin [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set height [microns [$master getHeight]]
  set steps [expr {floor(($top - $pin - $offset) / $pitch + 1e-6)}]
  expr {round(($steps * $pitch + $offset + $pin - $height) * $dbu) / double($dbu)}
}

set bank_width [expr {$payload_width + $macro_channel + $header_width}]
set bank_pitch [expr {($core_width - $bank_width) / 3.0}]
set payload_y [flipped_y $payload_master $core_uy]
set header_y [flipped_y $header_master $core_uy]
for {set bank 0} {$bank < 4} {incr bank} {
  set payload_x [snap [expr {$core_lx + $bank * $bank_pitch}] 0.054]
  set header_x [snap [expr {$payload_x + $payload_width + $macro_channel}] 0.054]
  place_macro -macro_name [[lindex $payloads $bank] getName] -location [list $payload_x $payload_y] -orientation R180 -exact
  place_macro -macro_name [[lindex $headers $bank] getName] -location [list $header_x $header_y] -orientation MX -exact
}
foreach macro [concat $payloads $headers] {
  $macro setPlacementStatus LOCKED
}

# Rows and taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Channel slots
# Below each header the channel widens into a slot between two payload macros. Its
# density is capped so that the nets of about 600 macro pins can leave it southwards.
# The cap stops short of the end caps at the slot's sides, and below the rows at the
# slot's top that hold the header clock leaves, because the legality check counts
# fixed cells under a blockage.
set tap_width [microns [[$db findMaster $tap_cell] getWidth]]
set row_height [microns [[$db findMaster $tap_cell] getHeight]]
set cap_top [expr {$header_y - $macro_halo - ($leaf_spot_rows + 1) * $row_height}]
set slots {}
set spot_file [open $build/spare_spots.txt w]
for {set bank 0} {$bank < 4} {incr bank} {
  set left [microns [[[lindex $payloads $bank] getBBox] xMax]]
  if {$bank < 3} {
    set right [microns [[[lindex $payloads [expr {$bank + 1}]] getBBox] xMin]]
  } else {
    set right $core_ux
  }
  lappend slots [list $left $payload_y $right $header_y]
  set inset [expr {$macro_halo + 2 * $tap_width}]
  set cap_left [expr {$left + $inset}]
  set cap_right [expr {$right - $inset}]

  # Spare slot
  # The legalizer keeps every cell out of the cap, and the slot's own cells fill the rows above it, where
  # no spare cluster fits. A spot in the cap is kept free for one: it is left out of the cap and held by a
  # hard blockage until the spares are placed.
  set spot_top [expr {$cap_top - $spare_spot_rows_below_top * $row_height}]
  set spot_bottom [expr {$spot_top - $spare_spot_rows * $row_height}]
  set spot_left [snap [expr {($cap_left + $cap_right - $spare_spot_width) / 2}] 0.054]
  set spot_right [expr {$spot_left + $spare_spot_width}]
  create_blockage -region [list $cap_left $payload_y $cap_right $spot_bottom] -max_density $channel_max_density
  create_blockage -region [list $cap_left $spot_top $cap_right $cap_top] -max_density $channel_max_density
  create_blockage -region [list $cap_left $spot_bottom $spot_left $spot_top] -max_density $channel_max_density
  create_blockage -region [list $spot_right $spot_bottom $cap_right $spot_top] -max_density $channel_max_density
  create_blockage -region [list $spot_left $spot_bottom $spot_right $spot_top]
  puts $spot_file [format "%.3f %.3f %.3f %.3f" $spot_left $spot_bottom $spot_right $spot_top]
}
close $spot_file

# Channel mouths
# Every macro net of a bank leaves through the south mouth of its channel, where the
# first global routes overflowed. A soft blockage keeps logic out of the mouth and
# leaves it to repair buffers.
foreach slot $slots {
  lassign $slot left bottom right
  create_blockage -region [list $left [expr {$bottom - $mouth_depth}] $right $bottom] -soft
}

# Scan flops
source fast/fast_scan_swap.tcl

# Power grid
# M1 and M2 follow the rows, M5 and M6 straps cross the macros' M4 supply rails, and
# the M7 straps are the block's supply pins. The via cuts from M6 to M7 are spread to
# 78 nm, since the default array breaks the V6 spacing rule.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram7_256x32} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains Core
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Pins
# The grade drops into the slot of release 1.1, so every signal pin takes the layer and box that it has in the
# routed DEF of 1.1, as fast/rab_fast_pins.txt lists them (ingress and XOFF west, egress and credit east, clocks,
# register port and test pins south).
set pin_source [open $pin_file]
set drawn 0
foreach line [split [read $pin_source] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer status x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$pin_file names $name, which is no port of the design"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  # A DEF pin that is FIXED is FIRM in the database.
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  incr drawn
}
close $pin_source
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
    if {[llength [$bterm getBPins]] != 1} {
      error "port [$bterm getName] has [llength [$bterm getBPins]] pins after the pins of release 1.1 were drawn"
    }
  }
}
if {$drawn != $signal_ports} {
  error "$drawn pins drawn for $signal_ports signal ports"
}
puts "pins: $drawn drawn from $pin_file"

# Pin order for hand-off
source flow/pin_order.tcl

# Figures
set occupied_area $macro_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set occupied_area [expr {$occupied_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set report [open $build/reports/2_floorplan.rpt w]
puts $report [format "die %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
puts $report [format "core %.3f x %.3f um, aspect %.2f" $core_width $core_height [expr {$core_width / $core_height}]]
puts $report [format "synthesized cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts $report [format "utilization %.1f%% synthesized, %.1f%% after taps and scan swap" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * $occupied_area / ($core_width * $core_height)}]]
for {set bank 0} {$bank < 4} {incr bank} {
  set payload [[lindex $payloads $bank] getBBox]
  set header [[lindex $headers $bank] getBBox]
  puts $report [format "bank %d channel %.3f um, slot %.3f um, payload x %.3f, header x %.3f" $bank \
    [microns [expr {[$header xMin] - [$payload xMax]}]] \
    [expr {[lindex $slots $bank 2] - [lindex $slots $bank 0]}] \
    [microns [$payload xMin]] [microns [$header xMin]]]
}
close $report
puts [exec cat $build/reports/2_floorplan.rpt]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
