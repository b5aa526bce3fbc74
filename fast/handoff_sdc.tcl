# Self-contained constraints of the routed block for chip integration, one mode a run

set build [expr {[info exists ::env(RAB_BUILD)] ? $::env(RAB_BUILD) : "build/rab"}]
set threads [expr {[info exists ::env(RAB_THREADS)] ? $::env(RAB_THREADS) : 2}]
set mode $::env(RAB_MODE)
set source_sdc constraints/rab_fast_$mode.sdc
set corners {ss tt ff}

if {[info exists ::env(RAB_REFERENCES)]} {
  # Reference pins at one corner
  # The corner is loaded alone, as sign-off times it, and the parasitics are read ahead of the SDC,
  # because the helper measures the clock arrivals while the SDC is read.
  set ::env(RAB_CORNERS) $::env(RAB_CORNER)
  source fast/fast_common.tcl
  read_db $build/final.odb
  read_spef $build/final.spef
  set ::clock_tree_built 1
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]

  # Each call is made again once the whole SDC is read. Nothing after the first call changes a clock
  # arrival, so it gives the pin that it gave while the SDC was read.
  set input [open $source_sdc]
  set clocks {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^]\s]+)\]} [read $input]] {
    lappend clocks $clock
  }
  close $input
  set output [open $::env(RAB_REFERENCES) w]
  foreach clock [lsort -unique $clocks] {
    set options [at_mean_arrival $clock]
    if {[llength $options] != 4 || [lindex $options 2] ne "-reference_pin"} {
      error "at_mean_arrival $clock gave '$options', without a reference pin"
    }
    set pin [get_full_name [lindex $options 3]]
    set found [get_pins $pin]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin} {
      error "the reference pin $pin of $clock does not find itself by name"
    }
    puts $output [list $clock $pin [format %.1f [mean_clock_arrival $clock]]]
  }
  close $output

} else {
  # Each corner in a session of its own, then the hand-off text
  # With SS and FF loaded together the helper gives one pin for both, and on the routed block that moved
  # output slacks by up to 26 ps against the source constraints at one corner.
  set handoff $build/handoff
  file mkdir $handoff $build/reports $build/logs
  set references {}
  foreach corner $corners {
    set ::env(RAB_CORNER) $corner
    set ::env(RAB_REFERENCES) $build/reports/handoff_${mode}_$corner.txt
    file delete $::env(RAB_REFERENCES)
    set log $build/logs/handoff_${mode}_$corner.log
    if {[catch {exec [info nameofexecutable] -exit -no_splash -threads $threads [info script] >& $log}]} {
      error "the reference pins of $mode at $corner were not found, see $log"
    }
    set input [open $::env(RAB_REFERENCES)]
    foreach line [split [string trim [read $input]] \n] {
      lassign $line clock pin mean
      dict set references $clock $corner [list $pin $mean]
    }
    close $input
  }
  unset ::env(RAB_CORNER) ::env(RAB_REFERENCES)
  if {![dict size $references]} {
    error "$source_sdc has no at_mean_arrival call"
  }

  set input [open $source_sdc]
  set lines [split [string trimright [read $input] \n] \n]
  close $input
  if {![regexp {^# (.*), in ps and fF$} [lindex $lines 0] -> title]} {
    error "$source_sdc does not open with its title"
  }

  # Hand-off text
  # The helper's source line gives way to the choice of corner, and each call to a pin for each corner.
  set choices "[join [lrange $corners 0 end-1] {, }] or [lindex $corners end]"
  set output [list \
    "# $title for chip integration, in ps and fF" \
    "# Hand-off view rab_$mode.sdc, generated from the routed block (final.odb, final.spef) and $source_sdc" \
    "# by 'make handoff'. Do not edit."]
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s} $line]} {
      lappend output \
        "# Each corner has the reference pin that the source constraints find with that corner loaded alone, the" \
        "# register clock pin nearest the mean clock arrival. One pin can't serve every corner, because the clock" \
        "# path that a launching register shares with the reference pin counts as common path, and output slacks" \
        "# follow the pin's branch of the tree. Set rab_corner to $choices before this file is read." \
        "if {!\[info exists ::rab_corner\] || \$::rab_corner ni {$corners}} \{" \
        "  error \"set rab_corner to $choices before reading the Aquila-RAB constraints\"" \
        "\}"
      continue
    }
    if {[regexp {\[at_mean_arrival\s+(\S+)\]} $line -> clock]} {
      set means {}
      set pins {}
      foreach corner $corners {
        lassign [dict get $references $clock $corner] pin mean
        lappend means "$mean ps at [string toupper $corner]"
        lappend pins "  $corner {$pin}"
      }
      lappend output "# $clock: mean arrival [join [lrange $means 0 end-1] {, }] and [lindex $means end]"
      set resolved "\[list -clock $clock -reference_pin \[get_pins \[dict get \{\n[join $pins \n]\n\} \$::rab_corner\]\]\]"
      set line [string map [list "\[at_mean_arrival $clock\]" $resolved] $line]
    }
    lappend output $line
  }
  set text [join $output \n]\n
  if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|/opt/} $text found]} {
    error "the hand-off text still holds '$found'"
  }

  set file [open $handoff/rab_$mode.sdc w]
  puts -nonewline $file $text
  close $file
  puts "hand-off constraints of mode $mode written to $handoff/rab_$mode.sdc"
  dict for {clock pins} $references {
    dict for {corner reference} $pins {
      puts "  $clock at [string toupper $corner]: [lindex $reference 0], mean arrival [lindex $reference 1] ps"
    }
  }
}
