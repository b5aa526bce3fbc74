# Scan stitching of the speed grade by location, one clock region per chain

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

# Source of a clock net, looking through buffers and inverters: the instance or port
# that drives it, such as a regional gate or a clock mux.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : [$net getName]}]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [input_net $inst A]
  }
  return unclocked
}

# Clock domain of a region: the source above any regional gate
proc clock_domain {region} {
  set block [ord::get_db_block]
  set inst [$block findInst $region]
  while {$inst ne "NULL" && [is_clock_gate $inst]} {
    set region [clock_source [input_net $inst CLK]]
    set inst [$block findInst $region]
  }
  return $region
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Scan flops by clock region
set regions {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set region [clock_source [input_net $inst CLK]]
  dict lappend regions $region $inst
  lappend flops $inst
}
set domains {}
dict for {region members} $regions {
  dict set domains $region [clock_domain $region]
}

# First stages of synchronizers
# A flop whose data comes from a flop of the other clock domain, directly or through
# the two gates of its synchronous reset, must not end a chain, because its output
# would then leave the block unsynchronized.
proc flop_domain {inst} {
  global domains
  set region [clock_source [input_net $inst CLK]]
  if {[dict exists $domains $region]} {
    return [dict get $domains $region]
  }
  clock_domain $region
}

proc source_flops {net depth} {
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_flop $inst]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sources {*}[source_flops [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $sources
}

set first_stages {}
foreach inst $flops {
  set domain [flop_domain $inst]
  foreach source [source_flops [input_net $inst D] 2] {
    if {[flop_domain $source] ne $domain} {
      dict set first_stages [$inst getName] 1
      break
    }
  }
}
puts "scan stitch: [llength $flops] scan flops in [dict size $regions] clock regions, [dict size $first_stages] synchronizer first stages"

# Register port chain
# The cfg_clk registers form one chain, and it always takes index $cfg_scan_chain so
# that the functional constraints can time its scan output on cfg_clk.
proc reaches_port {source port} {
  set inst [[ord::get_db_block] findInst $source]
  if {$inst eq "NULL"} {
    return [expr {$source eq $port}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [clock_source [$iterm getNet]] eq $port} {
      return 1
    }
  }
  return 0
}
set cfg_regions {}
dict for {region domain} $domains {
  if {[reaches_port $domain cfg_clk]} {
    lappend cfg_regions $region
  }
}
if {[llength $cfg_regions] != 1} {
  error "expected one clock region on cfg_clk, found [llength $cfg_regions]"
}
set cfg_region [lindex $cfg_regions 0]

# Chains per region
# Every region gets one chain, and each further chain goes to the core_clk region
# whose chains are then the longest.
set chain_counts {}
dict for {region members} $regions {
  dict set chain_counts $region 1
}
if {[dict size $regions] > $scan_chain_count} {
  error "[dict size $regions] clock regions need more than $scan_chain_count chains"
}
for {set spare [expr {$scan_chain_count - [dict size $regions]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set longest_length 0
  dict for {region members} $regions {
    set length [expr {double([llength $members]) / [dict get $chain_counts $region]}]
    if {$region ne $cfg_region && $length > $longest_length} {
      set longest $region
      set longest_length $length
    }
  }
  dict incr chain_counts $longest
}

# Order by location
# A region is cut into as many vertical strips as it has chains. A chain runs north
# through the west half of its strip and back south through the east half, in bands
# of 5.4 um that alternate between eastward and westward. Both of its ends are then
# at the south, near the scan pins.
proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc band_walk {members northward} {
  set band_height 5.4
  set bands {}
  foreach member $members {
    dict lappend bands [expr {int([lindex $member 2] / $band_height)}] $member
  }
  set order {}
  set westward 0
  foreach band [lsort -integer [expr {$northward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set direction [expr {$westward ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real $direction -index 1 [dict get $bands $band]] {
      lappend order [lindex $member 0]
    }
    set westward [expr {!$westward}]
  }
  return $order
}

set chains {}
dict for {region members} $regions {
  set located [lsort -real -index 1 [lmap inst $members {list $inst {*}[location $inst]}]]
  set count [dict get $chain_counts $region]
  set size [expr {int(ceil(double([llength $located]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set strip_members [lrange $located [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {([llength $strip_members] + 1) / 2}]
    set order [concat [band_walk [lrange $strip_members 0 [expr {$half - 1}]] 1] \
                      [band_walk [lrange $strip_members $half end] 0]]

    # Move the last flop that is no synchronizer first stage to the end of the chain.
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stages [[lindex $order $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "chain in $region holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list $region $order]
  }
}

# Chain numbers
# The core_clk chains are numbered from west to east by their first flop, around the
# index of the cfg_clk chain.
set chains [lsort -command {apply {{a b} {
  expr {[lindex [location [lindex $a 1 0]] 0] < [lindex [location [lindex $b 1 0]] 0] ? -1 : 1}
}}} $chains]
set numbered {}
set index 0
foreach chain $chains {
  if {[lindex $chain 0] eq $cfg_region} {
    dict set numbered $cfg_scan_chain $chain
    continue
  }
  if {$index == $cfg_scan_chain} {
    incr index
  }
  dict set numbered $index $chain
  incr index
}

# Connections
# SDFH has only QN, so each stage inverts the shifted bit.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc flop_output {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $output connect $net
  }
  return $net
}

set enable [port_net test_se]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out clock_region length, then its flops from scan_in to scan_out"
foreach index [lsort -integer [dict keys $numbered]] {
  lassign [dict get $numbered $index] region order
  set previous [port_net "test_si\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [flop_output $inst]
  }

  # The scan output is tied low in the netlist until it is stitched.
  set scan_out [$block findBTerm "test_so\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  $scan_out connect $previous

  set region [string map {\\ {}} $region]
  puts $chain_file "chain $index test_si\[$index\] test_so\[$index\] $region [llength $order]"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  puts [format "scan stitch: chain %2d %-36s %5d flops" $index $region [llength $order]]
}
close $chain_file

# Scan pins
# The grade keeps the scan pins of release 1.1 where the floorplan drew them, so they do not follow the chains.
