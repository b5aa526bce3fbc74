# ECO 1, route: the patch's nets alone, with every other wire of release 1.0 held

# The router reroutes neighbours and clock trunks of an edited database, and FIXED wires stall
# it. So this scratch session reads the edited DEF, turns every other routed net into a special
# net whose shapes are special wires, and routes only the nets that the edit rewired. Their
# wiring is then spliced into the edited DEF, which keeps the held nets as they were.
set ::env(RAB_CORNERS) ss
source flow/common.tcl

read_technology
read_def $build/eco1_edit.def
set block [ord::get_db_block]

set changed [dict create]
set names [open $build/eco1_nets.txt]
foreach name [split [string trim [read $names]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO route: no net $name"
  }
  dict set changed $name 1
}
close $names

# Held nets
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $walker $wire
  while {[odb::dbWireShapeItr_next $walker $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        error "ECO route: [$net getName] has a block via, which is not held"
      }
      lassign [odb::dbShape_getViaXY $shape] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
          [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Routing as in the flow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose
detailed_route -output_drc $build/reports/eco1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $build/reports/eco1_antenna.rpt

write_def $build/eco1_route.def
