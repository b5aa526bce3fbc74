# Scan stitching of release 2.1: chains ordered gate branch by gate branch, with a lockup latch at every step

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

# Nearest gate, clock mux or port above a clock net, through buffers and inverters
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

# Regional source of a branch: the last gate before the clock mux, or the mux itself
proc branch_region {branch} {
  set block [ord::get_db_block]
  set region $branch
  set inst [$block findInst $branch]
  while {$inst ne "NULL" && [is_clock_gate $inst]} {
    set above [clock_source [input_net $inst CLK]]
    set above_inst [$block findInst $above]
    if {$above_inst eq "NULL" || ![is_clock_gate $above_inst]} {
      return $region
    }
    set region $above
    set inst $above_inst
  }
  return $region
}

# Clock domain of a branch: the source above every gate
proc clock_domain {branch} {
  set block [ord::get_db_block]
  set inst [$block findInst $branch]
  while {$inst ne "NULL" && [is_clock_gate $inst]} {
    set branch [clock_source [input_net $inst CLK]]
    set inst [$block findInst $branch]
  }
  return $branch
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Scan flops by branch
# Spare cells come later in the stage, but a spare_ flop is never stitched.
set branches {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  dict lappend branches [clock_source [input_net $inst CLK]] $inst
  lappend flops $inst
}
set domains {}
set regions {}
dict for {branch members} $branches {
  dict set domains $branch [clock_domain $branch]
  dict lappend regions [branch_region $branch] $branch
}

# Early synchronizer stages
# No chain may end on a synchronizer stage other than the last, and no lockup latch may follow one, because
# sign-off lets such a stage feed only the next one. A flop whose data comes from a flop of the other clock
# domain, through repeaters and up to the two gates of its synchronous reset, is a first stage. So is every stage
# but the last of a synchronizer instance (u_request_sync.first_stage).
proc flop_domain {inst} {
  global domains
  set branch [clock_source [input_net $inst CLK]]
  if {[dict exists $domains $branch]} {
    return [dict get $domains $branch]
  }
  clock_domain $branch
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

set early_stages {}
foreach inst $flops {
  set domain [flop_domain $inst]
  foreach source [source_flops [input_net $inst D] 2] {
    if {[flop_domain $source] ne $domain} {
      dict set early_stages [$inst getName] 1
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
dict for {instance stages} $synchronizers {
  set last [tcl::mathfunc::max {*}[lmap stage $stages {lindex $stage 0}]]
  foreach stage $stages {
    if {[lindex $stage 0] < $last} {
      dict set early_stages [[lindex $stage 1] getName] 1
    }
  }
}
puts "scan stitch: [llength $flops] scan flops on [dict size $branches] clock branches in [dict size $regions] regions,\
      [dict size $early_stages] early synchronizer stages"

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
dict for {region members} $regions {
  if {[reaches_port [clock_domain $region] cfg_clk]} {
    lappend cfg_regions $region
  }
}
if {[llength $cfg_regions] != 1} {
  error "expected one clock region on cfg_clk, found [llength $cfg_regions]"
}
set cfg_region [lindex $cfg_regions 0]

# Chain lengths
set total [llength $flops]
set mean [expr {double($total) / $scan_chain_count}]
set shortest [expr {int(ceil($mean * 0.99))}]
set longest [expr {int(floor($mean * 1.01))}]
puts "scan stitch: $scan_chain_count chains of $shortest to $longest flops"

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [location $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Region order
# The regions are laid end to end, the cfg_clk region last. Every order of the core_clk regions is tried and the
# shortest walk between their centres is kept.
set region_centres {}
dict for {region members} $regions {
  set insts {}
  foreach branch $members {
    lappend insts {*}[dict get $branches $branch]
  }
  dict set region_centres $region [centre $insts]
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

set core_regions [lsearch -all -inline -exact -not [dict keys $regions] $cfg_region]
if {[llength $core_regions] > 8} {
  error "[llength $core_regions] core_clk regions are too many to try every order"
}
set order ""
set best_walk 0.0
foreach candidate [permutations $core_regions] {
  lappend candidate $cfg_region
  set walk 0.0
  foreach from [lrange $candidate 0 end-1] to [lrange $candidate 1 end] {
    set walk [expr {$walk + [distance [dict get $region_centres $from] [dict get $region_centres $to]]}]
  }
  if {$order eq "" || $walk < $best_walk} {
    set order $candidate
    set best_walk $walk
  }
}
puts "scan stitch: region order [join [lmap region $order {string map {\\ {}} $region}] { > }]"

# Branch order
# Inside a region the branches follow a nearest-neighbour walk over their centres, starting from the branch
# nearest the previous region. Branches of a few flops cost a latch each, so order only matters for wire.
set line {}
set here [dict get $region_centres [lindex $order 0]]
foreach region $order {
  set left {}
  foreach branch [dict get $regions $region] {
    lappend left [list $branch [centre [dict get $branches $branch]]]
  }
  while {[llength $left] > 0} {
    set nearest 0
    set nearest_distance inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      set gap [distance $here [lindex $left $index 1]]
      if {$gap < $nearest_distance} {
        set nearest $index
        set nearest_distance $gap
      }
    }
    lassign [lindex $left $nearest] branch here
    lappend line $branch
    set left [lreplace $left $nearest $nearest]
  }
}

# Flops of a branch in bands of 5.4 um that alternate in direction
proc band_walk {members} {
  set band_height 5.4
  set bands {}
  foreach inst $members {
    lassign [location $inst] x y
    dict lappend bands [expr {int($y / $band_height)}] [list $inst $x]
  }
  set walk {}
  set westward 0
  foreach band [lsort -integer [dict keys $bands]] {
    foreach member [lsort -real [expr {$westward ? "-decreasing" : "-increasing"}] -index 1 [dict get $bands $band]] {
      lappend walk [lindex $member 0]
    }
    set westward [expr {!$westward}]
  }
  return $walk
}

set walked {}
foreach branch $line {
  lappend walked {*}[lmap inst [band_walk [dict get $branches $branch]] {list $branch $inst}]
}

# Chains
# The line is cut into chains of equal length. A cut may fall inside a branch, so a branch can be split across
# two chains but never inside one.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set size [expr {$total / $scan_chain_count + ($chain >= $scan_chain_count - $total % $scan_chain_count)}]
  set pieces {}
  foreach entry [lrange $walked $start [expr {$start + $size - 1}]] {
    lassign $entry branch inst
    if {[llength $pieces] == 0 || [lindex $pieces end 0] ne $branch} {
      lappend pieces [list $branch {}]
    }
    lset pieces end 1 [concat [lindex $pieces end 1] [list $inst]]
  }

  # The last flop of a piece that is no early synchronizer stage moves to its end.
  set moved {}
  foreach piece $pieces {
    lassign $piece branch members
    for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $early_stages [[lindex $members $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "a piece of [llength $members] flops on [string map {\\ {}} $branch] holds only early synchronizer stages"
    }
    lappend moved [list $branch [concat [lreplace $members $last $last] [list [lindex $members $last]]]]
  }
  lappend chains $moved
  incr start $size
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
set cfg_branches [dict get $regions $cfg_region]
set problems {}
set stitched {}
set steps 0
dict for {index chain} $numbered {
  set length 0
  set seen {}
  foreach piece $chain {
    lassign $piece branch members
    incr length [llength $members]
    lappend stitched {*}$members
    if {[dict exists $seen $branch]} {
      lappend problems "chain $index holds branch [string map {\\ {}} $branch] twice"
    }
    dict set seen $branch 1
  }
  incr steps [expr {[llength $chain] - 1}]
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
  set ends_cfg [expr {[lindex $chain end 0] in $cfg_branches}]
  if {($index == $cfg_scan_chain) != $ends_cfg} {
    lappend problems "chain $index ends on [lindex $chain end 0]"
  }
  if {$index != $cfg_scan_chain} {
    foreach piece $chain {
      if {[lindex $piece 0] in $cfg_branches} {
        lappend problems "chain $index holds cfg_clk registers"
      }
    }
  }
}
if {[llength $stitched] != $total || [llength [lsort -unique $stitched]] != $total} {
  lappend problems "[llength [lsort -unique $stitched]] of $total scan flops stitched, [llength $stitched] places"
}
if {[dict size $numbered] != $scan_chain_count} {
  lappend problems "[dict size $numbered] chains, not $scan_chain_count"
}
if {[llength $problems] > 0} {
  error "scan stitch: [join [lrange $problems 0 9] {; }]"
}
puts "scan stitch: $steps branch steps"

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
puts $chain_file "# chain scan_in scan_out clock_branches length, then its flops and lockup latches from scan_in to\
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
  puts [format "scan stitch: chain %2d  length %3d  branches %2d  latches %2d" $index $length [llength $chain] $latches]
}
close $chain_file
