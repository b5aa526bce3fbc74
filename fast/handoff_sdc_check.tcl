# Hand-off constraints timed against the source constraints, by mode and corner

set build [expr {[info exists ::env(RAB_BUILD)] ? $::env(RAB_BUILD) : "build/rab"}]
set tolerance 1.0

if {[info exists ::env(RAB_CHECK_SDC)]} {
  # The routed block at one corner under one SDC, as sign-off reads it
  set ::env(RAB_CORNERS) $::env(RAB_CORNER)
  source fast/fast_common.tcl
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  set ::rab_corner $::env(RAB_CORNER)
  read_sdc $::env(RAB_CHECK_SDC)
  set_propagated_clock [all_clocks]

  set failing {}
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    dict set failing $side [llength [lsort -unique [lmap end $ends { get_full_name [get_property $end endpoint] }]]]
  }
  set figures [open $::env(RAB_CHECK_FIGURES) w]
  puts $figures [list setup [worst_slack -max] hold [worst_slack -min] \
    setup_tns [total_negative_slack -max] hold_tns [total_negative_slack -min] \
    setup_failing [dict get $failing max] hold_failing [dict get $failing min]]

  # Port slacks
  # A budget that is off shows here even where its path is not the worst one.
  set ports {}
  foreach object [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $object] $object
  }
  foreach port [lsort [dict keys $ports]] {
    set object [dict get $ports $port]
    puts $figures [list port $port [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $figures

} else {
  # Every mode and corner
  # Constraints can't be unloaded from a session, so each SDC is timed in a new session of this program
  # running this script, which then takes the branch above.
  set threads [expr {[info exists ::env(RAB_THREADS)] ? $::env(RAB_THREADS) : 2}]
  set handoff [expr {[info exists ::env(RAB_HANDOFF)] ? $::env(RAB_HANDOFF) : "$build/handoff"}]
  set modes [expr {[info exists ::env(RAB_CHECK_MODES)] ? $::env(RAB_CHECK_MODES) : "func shift"}]
  set corners [expr {[info exists ::env(RAB_CHECK_CORNERS)] ? $::env(RAB_CHECK_CORNERS) : "ss tt ff"}]
  set work $build/handoff_check
  file mkdir $work

  proc time_block {mode corner sdc label} {
    global work threads
    set stem $work/${mode}_${corner}_$label
    file delete $stem.txt
    if {![file exists $sdc]} {
      error "$sdc is missing"
    }
    set ::env(RAB_MODE) $mode
    set ::env(RAB_CORNER) $corner
    set ::env(RAB_CHECK_SDC) $sdc
    set ::env(RAB_CHECK_FIGURES) $stem.txt
    set failed [catch {exec [info nameofexecutable] -exit -no_splash -threads $threads [info script] >& $stem.log}]
    unset ::env(RAB_CHECK_SDC)
    if {$failed || ![file exists $stem.txt]} {
      error "timing with $sdc failed, see $stem.log"
    }
    set input [open $stem.txt]
    set lines [split [string trim [read $input]] \n]
    close $input
    set figures [lindex $lines 0]
    set ports {}
    foreach line [lrange $lines 1 end] {
      dict set ports [lindex $line 1] [lrange $line 2 3]
    }
    dict set figures port $ports
    return $figures
  }

  # Slack difference; INF, where no path is timed, equals only itself
  proc apart {a b} {
    if {$a eq $b} {
      return 0.0
    }
    if {![string is double -strict $a] || ![string is double -strict $b] || [string match -nocase *inf* $a$b]} {
      return Inf
    }
    return [expr {abs($a - $b)}]
  }

  proc ps {value} {
    if {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
      return [format %.2f $value]
    }
    return $value
  }

  set failures {}
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      if {[catch {
        set source [time_block $mode $corner constraints/rab_fast_$mode.sdc source]
        set target [time_block $mode $corner $handoff/rab_$mode.sdc handoff]
      } message]} {
        lappend failures "$mode $corner: $message"
        lappend rows [format "%-5s %s  cannot run" $mode $corner]
        continue
      }

      # Whole block
      set faults {}
      foreach key {setup hold setup_tns hold_tns} {
        if {[apart [dict get $source $key] [dict get $target $key]] > $tolerance} {
          lappend faults "$key [dict get $source $key] against [dict get $target $key]"
        }
      }
      foreach key {setup_failing hold_failing} {
        if {[dict get $source $key] != [dict get $target $key]} {
          lappend faults "$key [dict get $source $key] against [dict get $target $key]"
        }
      }

      # Port by port
      set source_ports [dict get $source port]
      set target_ports [dict get $target port]
      if {[lsort [dict keys $source_ports]] ne [lsort [dict keys $target_ports]]} {
        lappend faults "the port lists differ"
      }
      set worst_port ""
      set worst_gap 0.0
      dict for {port slacks} $source_ports {
        if {![dict exists $target_ports $port]} {
          continue
        }
        foreach a $slacks b [dict get $target_ports $port] {
          set gap [apart $a $b]
          if {$gap > $worst_gap} {
            set worst_gap $gap
            set worst_port $port
          }
        }
      }
      if {$worst_gap > $tolerance} {
        lappend faults "port $worst_port, setup and hold slack [dict get $source_ports $worst_port] against [dict get $target_ports $worst_port]"
      }

      lappend rows [format "%-5s %s  setup %s %s  hold %s %s  failing %d %d, %d %d  port gap %s  %s" $mode $corner \
        [ps [dict get $source setup]] [ps [dict get $target setup]] [ps [dict get $source hold]] [ps [dict get $target hold]] \
        [dict get $source setup_failing] [dict get $target setup_failing] \
        [dict get $source hold_failing] [dict get $target hold_failing] \
        [ps $worst_gap] [expr {[llength $faults] ? "FAIL" : "ok"}]]
      foreach fault $faults {
        lappend failures "$mode $corner: $fault"
      }
    }
  }

  puts "Hand-off against source constraints: worst slack in ps and failing endpoints, each as source, hand-off"
  foreach row $rows {
    puts $row
  }
  if {[llength $failures]} {
    puts "The hand-off constraints time apart from the source constraints:"
    foreach failure $failures {
      puts "  $failure"
    }
    exit 1
  }
  puts "The hand-off constraints time as the source constraints, within $tolerance ps."
}
