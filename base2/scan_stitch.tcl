# Scan stitching of the base: balanced chains across clock branches, with a lockup latch at every branch step

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lockup_cell DLLx1_ASAP7_75t_L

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

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Source of a clock net through buffers and inverters: a regional gate, a clock mux or a port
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
# Spare cells come later in the stage, but a spare_ flop is never stitched.
set regions {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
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

# Early synchronizer stages
# No chain may end on a synchronizer stage other than the last, and no lockup latch may follow one, because
# sign-off lets such a stage feed only the next one. They are found in two ways. A flop whose data comes from a
# flop of the other clock domain, through repeaters and up to the two gates of its synchronous reset, is a first
# stage. So is every stage but the last of a synchronizer instance (u_request_sync.first_stage).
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
  if {[is_repeater $inst]} {
    return [source_flops [input_net $inst A] $depth]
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

set crossing_stages {}
foreach inst $flops {
  set domain [flop_domain $inst]
  foreach source [source_flops [input_net $inst D] 2] {
    if {[flop_domain $source] ne $domain} {
      dict set crossing_stages [$inst getName] 1
      break
    }
  }
}

set ordinals {first second third fourth}
set synchronizers {}
foreach inst $flops {
  if {[regexp {^(.*_sync)\.([a-z]+)_stage} [plain_name $inst] -> instance stage] && $stage in $ordinals} {
    dict lappend synchronizers $instance [list [lsearch $ordinals $stage] $inst]
  }
}
set named_stages {}
dict for {instance stages} $synchronizers {
  set last [tcl::mathfunc::max {*}[lmap stage $stages {lindex $stage 0}]]
  foreach stage $stages {
    if {[lindex $stage 0] < $last} {
      dict set named_stages [[lindex $stage 1] getName] $instance
    }
  }
}

set early_stages [dict merge $crossing_stages $named_stages]
set both 0
foreach name [dict keys $named_stages] {
  incr both [dict exists $crossing_stages $name]
}
puts "scan stitch: [llength $flops] scan flops in [dict size $regions] clock regions"
puts "scan stitch: [dict size $early_stages] early synchronizer stages, [dict size $crossing_stages] by their\
      data from the other domain, [dict size $named_stages] by name in [dict size $synchronizers] synchronizers,\
      $both both"
foreach name [lsort [dict keys $named_stages]] {
  set found [expr {[dict exists $crossing_stages $name] ? "by name and data" : "by name only"}]
  puts "scan stitch:   [string map {\\ {}} $name], $found"
}

# Register port region
# The cfg_clk registers close the chain of index $cfg_scan_chain, so that the functional constraints can time
# its scan output on cfg_clk and every other one on core_clk.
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

# Chain lengths
# Every chain is within 1% of the mean length.
set total [llength $flops]
set mean [expr {double($total) / $scan_chain_count}]
set shortest [expr {int(ceil($mean * 0.99))}]
set longest [expr {int(floor($mean * 1.01))}]
puts "scan stitch: $scan_chain_count chains of $shortest to $longest flops"

# Region order
# The regions are laid end to end, the cfg_clk region last, and the line is cut into the chains. Each region
# boundary inside a chain is a branch step and costs a lockup latch. Every order of the core_clk regions is tried,
# and the one is kept whose boundaries fall on chain ends most often. Ties go to the shortest walk between the
# regions' centres.
proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set sizes {}
set centres {}
dict for {region members} $regions {
  dict set sizes $region [llength $members]
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [location $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  dict set centres $region [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}

# Chain ends on region boundaries: the most boundaries that can end a chain together, and for each of them the
# number of chains before it. Chains between two such ends share out the flops evenly.
proc alignment {order} {
  global sizes total scan_chain_count shortest longest
  set ends {0}
  set position 0
  foreach region [lrange $order 0 end-1] {
    incr position [dict get $sizes $region]
    lappend ends $position
  }
  lappend ends $total

  set best [dict create 0,0 [list 0 {{0 0}}]]
  for {set boundary 1} {$boundary < [llength $ends]} {incr boundary} {
    set position [lindex $ends $boundary]
    set final [expr {$boundary == [llength $ends] - 1}]
    for {set count 1} {$count <= $scan_chain_count} {incr count} {
      if {$final && $count != $scan_chain_count} {
        continue
      }
      set after [expr {$total - $position}]
      set left [expr {$scan_chain_count - $count}]
      if {$position < $shortest * $count || $position > $longest * $count ||
          $after < $shortest * $left || $after > $longest * $left} {
        continue
      }
      set found ""
      foreach {key value} $best {
        lassign [split $key ,] previous previous_count
        if {$previous >= $boundary || $previous_count >= $count} {
          continue
        }
        set span [expr {$position - [lindex $ends $previous]}]
        set chains [expr {$count - $previous_count}]
        if {$span >= $shortest * $chains && $span <= $longest * $chains &&
            ($found eq "" || [lindex $value 0] > [lindex $found 0])} {
          set found $value
        }
      }
      if {$found ne ""} {
        lassign $found aligned anchors
        lappend anchors [list $position $count]
        dict set best $boundary,$count [list [expr {$aligned + !$final}] $anchors]
      }
    }
  }
  set key [expr {[llength $ends] - 1}],$scan_chain_count
  expr {[dict exists $best $key] ? [dict get $best $key] : ""}
}

set core_regions [lsearch -all -inline -exact -not [dict keys $regions] $cfg_region]
if {[llength $core_regions] > 8} {
  error "[llength $core_regions] core_clk regions are too many to try every order"
}
set plan ""
foreach order [permutations $core_regions] {
  lappend order $cfg_region
  set result [alignment $order]
  if {$result eq ""} {
    continue
  }
  set walk 0.0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    lassign [dict get $centres $from] x0 y0
    lassign [dict get $centres $to] x1 y1
    set walk [expr {$walk + hypot($x1 - $x0, $y1 - $y0)}]
  }
  lassign $result aligned anchors
  if {$plan eq "" || $aligned > [lindex $plan 0] || ($aligned == [lindex $plan 0] && $walk < [lindex $plan 1])} {
    set plan [list $aligned $walk $order $anchors]
  }
}
if {$plan eq ""} {
  error "no order of the clock regions gives $scan_chain_count chains of $shortest to $longest flops"
}
lassign $plan aligned walk order anchors
puts "scan stitch: region order [join [lmap region $order {string map {\\ {}} $region}] { > }],\
      [expr {[llength $order] - 1 - $aligned}] branch steps"

# Chain ends along the line
set cuts {}
foreach from [lrange $anchors 0 end-1] to [lrange $anchors 1 end] {
  lassign $from start first
  lassign $to end last
  set count [expr {$last - $first}]
  set span [expr {$end - $start}]
  for {set chain 0} {$chain < $count} {incr chain} {
    incr start [expr {$span / $count + ($chain < $span % $count)}]
    lappend cuts $start
  }
}

# Pieces: the part of each region in each chain, in the order of the line
set pieces {}
set region_pieces {}
set start 0
set region_start 0
set region_index 0
foreach end $cuts {
  set chain_pieces {}
  set position $start
  while {$position < $end} {
    set region [lindex $order $region_index]
    set region_end [expr {$region_start + [dict get $sizes $region]}]
    set piece_end [expr {min($end, $region_end)}]
    lappend chain_pieces [list $region [expr {$piece_end - $position}]]
    dict lappend region_pieces $region [expr {$piece_end - $position}]
    set position $piece_end
    if {$position == $region_end} {
      set region_start $region_end
      incr region_index
    }
  }
  lappend pieces $chain_pieces
  set start $end
}

# Order by location
# A region is cut into vertical strips, one for each of its pieces, taken from west to east or from east to west
# as the line runs on to the next region. A strip runs north through its first half and back south through the
# other, in bands of 5.4 um that alternate in direction. Both of its ends are then at the south.
proc band_walk {members northward westward} {
  set band_height 5.4
  set bands {}
  foreach member $members {
    dict lappend bands [expr {int([lindex $member 2] / $band_height)}] $member
  }
  set walk {}
  foreach band [lsort -integer [expr {$northward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set direction [expr {$westward ? "-decreasing" : "-increasing"}]
    foreach member [lsort -real $direction -index 1 [dict get $bands $band]] {
      lappend walk [lindex $member 0]
    }
    set westward [expr {!$westward}]
  }
  return $walk
}

set strips {}
foreach region $order {
  set index [lsearch -exact $order $region]
  set before [lindex $order [expr {max(0, $index - 1)}]]
  set after [lindex $order [expr {min([llength $order] - 1, $index + 1)}]]
  set eastward [expr {[lindex [dict get $centres $after] 0] >= [lindex [dict get $centres $before] 0]}]
  set located [lsort -real [expr {$eastward ? "-increasing" : "-decreasing"}] -index 1 \
                 [lmap inst [dict get $regions $region] {list $inst {*}[location $inst]}]]
  set start 0
  foreach size [dict get $region_pieces $region] {
    set strip [lrange $located $start [expr {$start + $size - 1}]]
    set half [expr {($size + 1) / 2}]
    set walk [concat [band_walk [lrange $strip 0 [expr {$half - 1}]] 1 [expr {!$eastward}]] \
                     [band_walk [lrange $strip $half end] 0 $eastward]]

    # The last flop that is no early synchronizer stage moves to the end of the strip.
    for {set last [expr {[llength $walk] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $early_stages [[lindex $walk $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "a piece of $size flops in $region holds only early synchronizer stages"
    }
    dict lappend strips $region [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
    incr start $size
  }
}

set chains {}
foreach chain_pieces $pieces {
  set chain {}
  foreach piece $chain_pieces {
    set region [lindex $piece 0]
    set strip [lindex [dict get $strips $region] 0]
    dict set strips $region [lrange [dict get $strips $region] 1 end]
    lappend chain [list $region $strip]
  }
  lappend chains $chain
}

# Chain numbers
# The chain that ends in the cfg_clk region takes index $cfg_scan_chain, and the others are numbered from west
# to east by their first flop.
set cfg_chain [lindex $chains end]
set core_chains [lsort -command {apply {{a b} {
  expr {[lindex [location [lindex $a 0 1 0]] 0] < [lindex [location [lindex $b 0 1 0]] 0] ? -1 : 1}
}}} [lrange $chains 0 end-1]]
set numbered {}
set index 0
foreach chain $core_chains {
  if {$index == $cfg_scan_chain} {
    incr index
  }
  dict set numbered $index $chain
  incr index
}
dict set numbered $cfg_scan_chain $cfg_chain

# Rules on the plan
set problems {}
set stitched {}
dict for {index chain} $numbered {
  set length 0
  foreach piece $chain {
    incr length [llength [lindex $piece 1]]
    lappend stitched {*}[lindex $piece 1]
  }
  if {$length < $shortest || $length > $longest} {
    lappend problems "chain $index has $length flops"
  }
  foreach piece [lrange $chain 0 end-1] {
    if {[dict exists $early_stages [[lindex $piece 1 end] getName]]} {
      lappend problems "chain $index steps branch after early stage [plain_name [lindex $piece 1 end]]"
    }
  }
  set last [lindex $chain end 1 end]
  if {[dict exists $early_stages [$last getName]]} {
    lappend problems "chain $index ends on early stage [plain_name $last]"
  }
  set last_region [lindex $chain end 0]
  if {($index == $cfg_scan_chain) != ($last_region eq $cfg_region)} {
    lappend problems "chain $index ends in $last_region"
  }
  if {$index != $cfg_scan_chain && [lsearch -exact -index 0 $chain $cfg_region] >= 0} {
    lappend problems "chain $index holds cfg_clk registers"
  }
}
if {[llength $stitched] != $total || [llength [lsort -unique $stitched]] != $total} {
  lappend problems "[llength [lsort -unique $stitched]] of $total scan flops stitched, [llength $stitched] places"
}
if {[dict size $numbered] != $scan_chain_count} {
  lappend problems "[dict size $numbered] chains, not $scan_chain_count"
}
if {[llength $problems] > 0} {
  error "scan stitch: [join $problems {; }]"
}

# Connections
# SDFH has only QN, so each flop inverts the shifted bit. A lockup latch passes it as it is.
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

# Lockup latch
# The latch is transparent while the clock of the branch that it leaves is low. It keeps the old bit through
# that branch's high phase and passes the new one at the falling edge, so the next branch has half a shift cycle
# of hold against the skew between the two. Incremental placement moves it from the leaving flop's spot.
set lockup_master [[ord::get_db] findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
  error "no master $lockup_cell"
}
proc lockup_latch {name data leaving} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [input_net $leaving CLK]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$leaving getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

set enable [port_net test_se]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain scan_in scan_out clock_regions length, then its flops and lockup latches from scan_in to\
                  scan_out; a latch's line ends in 'lockup'"
foreach index [lsort -integer [dict keys $numbered]] {
  set chain [dict get $numbered $index]
  set previous [port_net "test_si\[$index\]"]
  set entries {}
  set latches 0
  foreach piece $chain {
    if {[llength $entries] > 0} {
      set name scan_lockup_${index}_$latches
      set previous [lockup_latch $name $previous $leaving]
      lappend entries "$name lockup"
      incr latches
    }
    foreach inst [lindex $piece 1] {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [flop_output $inst]
      lappend entries [plain_name $inst]
    }
    set leaving [lindex $piece 1 end]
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

  set names [lmap piece $chain {string map {\\ {}} [lindex $piece 0]}]
  set length [expr {[llength $entries] - $latches}]
  puts $chain_file "chain $index test_si\[$index\] test_so\[$index\] [join $names ,] $length"
  foreach entry $entries {
    puts $chain_file "  $entry"
  }
  set parts [lmap piece $chain {format "%s %d" [string map {\\ {}} [lindex $piece 0]] [llength [lindex $piece 1]]}]
  puts [format "scan stitch: chain %2d  length %3d  latches %d  %s" $index $length $latches [join $parts {, }]]
}
close $chain_file
