# Scan swap of the speed grade: every DFFHQNx<n> becomes the SDFHx<n> of its own threshold voltage (LVT or SLVT)

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set plain {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]} {
    if {[string match DFF* [$master getName]]} {
      dict incr plain [$master getName]
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # odb refuses a master swap when the pin lists differ, so the flop is rebuilt
  # under its own name and takes over its clock, data and output nets.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped"
dict for {master count} $plain {
  puts "scan swap: $count $master left plain"
}
