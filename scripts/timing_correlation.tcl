foreach name {FLOW_IN FLOW_SDC FLOW_REPORTS CORRELATION_SIGNOFF CORRELATION_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "correlation: $name is not set"
  }
}
foreach name {FLOW_IN FLOW_SDC} {
  if {![file readable $::env($name)]} {
    error "correlation: $name $::env($name) cannot be read"
  }
}

source [file join [file dirname [info script]] .. flow setup.tcl]

# the setup has extracted the layout already where it reads the
# constraints after the wires
set main [file rootname [file tail $::env(FLOW_SDC)]]
if {!$extract_first} {
  load_extraction correlation_$main
}

# sign-off's worst path to each endpoint, read from its timing facts
set signoff_corners {slow SS fast FF}
proc signoff_slacks {mode corner} {
  set file [file join $::env(CORRELATION_SIGNOFF) timing $mode [dict get $::signoff_corners $corner] sta.tsv]
  if {![file readable $file]} {
    error "correlation: sign-off's $file cannot be read"
  }
  set channel [open $file]
  set slacks {}
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      close $channel
      error "correlation: $file has a slack line that cannot be read: $line"
    }
    lassign $fields - side role port slack endpoint start
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $slacks $side $endpoint] || $slack < [dict get $slacks $side $endpoint]} {
      dict set slacks $side $endpoint $slack
    }
  }
  close $channel
  foreach side {max min} {
    if {![dict exists $slacks $side]} {
      error "correlation: $file has no $side slack"
    }
  }
  return $slacks
}

# the worst endpoints of each side, both the flow's and sign-off's
set counts {max 20 min 10}

# Setup is judged at the slow corner and hold at the fast one, where they
# bind. Mode shift's setup is listed only: its paths from tdi end at
# set_max_delay bounds, which the router's timer counts without the
# reference register's clock.
proc judged {side mode corner} {
  if {$side eq "max"} {
    return [expr {$corner eq "slow" && $mode ne "shift"}]
  }
  return [expr {$corner eq "fast"}]
}

set tolerance $::env(CORRELATION_TOLERANCE)
set shift_scenes {}
if {![info exists ::env(FLOW_MODE_REPORT)]} {
  set shift_scenes [get_scenes -modes shift]
}

# worst path to one endpoint, a pin or a port
proc endpoint_end {name side scene} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] != 1} {
    error "correlation: endpoint $name is no single pin or port"
  }
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $scene -to $objects -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    error "correlation: the flow times no $side path to $name"
  }
  return $worst
}

proc by_slack {a b} {
  expr {[$a slack] < [$b slack] ? -1 : 1}
}

set table [open [file join $reports correlation_$main.tsv] w]
puts $table [join {side mode corner endpoint flow_rank signoff_rank flow_ps signoff_ps difference_ps startpoint} \t]
set beyond 0

# the flow's worst endpoints and sign-off's, each with the other's figure
foreach scene [get_scenes] {
  set mode [expr {$scene in $shift_scenes ? "shift" : $main}]
  set corner [lindex [split [get_name $scene] _] end]
  set signoff [signoff_slacks $mode $corner]

  foreach {side count} $counts {
    set ranked [lsort -real -stride 2 -index 1 [dict get $signoff $side]]
    set signoff_rank {}
    set rank 0
    foreach {endpoint slack} $ranked {
      dict set signoff_rank $endpoint [incr rank]
    }

    set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange [lsort -command by_slack $ends] 0 $count-1]
    if {[llength $ends] < $count} {
      error "correlation: $mode $corner has [llength $ends] $side paths, under $count"
    }
    set rows {}
    set rank 0
    foreach end $ends {
      dict set rows [get_full_name [get_property $end endpoint]] [list [incr rank] $end]
    }
    foreach {endpoint slack} [lrange $ranked 0 [expr {2 * $count - 1}]] {
      if {![dict exists $rows $endpoint]} {
        dict set rows $endpoint [list - [endpoint_end $endpoint $side $scene]]
      }
    }

    set largest 0.0
    dict for {endpoint row} $rows {
      lassign $row flow_rank end
      if {![dict exists $signoff $side $endpoint]} {
        error "correlation: sign-off has no $side slack at $endpoint ($mode $corner)"
      }
      set flow [expr {[$end slack] * 1e12}]
      set other [dict get $signoff $side $endpoint]
      set difference [expr {$flow - $other}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
      }
      puts $table [join [list $side $mode $corner $endpoint $flow_rank [dict get $signoff_rank $endpoint] \
        [format %.2f $flow] [format %.2f $other] [format %+.2f $difference] \
        [get_full_name [get_property $end startpoint]]] \t]
    }

    if {![judged $side $mode $corner]} {
      set verdict "listed only"
    } elseif {abs($largest) <= $tolerance} {
      set verdict "within $tolerance ps"
    } else {
      set verdict "BEYOND $tolerance ps"
      incr beyond
    }
    puts [format "correlation: %-5s %-5s %-4s worst %7.2f ps, sign-off %7.2f ps, %d endpoints differ by at most %+.2f ps, %s" \
      [dict get {max setup min hold} $side] $mode $corner [expr {[[lindex $ends 0] slack] * 1e12}] \
      [lindex $ranked 1] [dict size $rows] $largest $verdict]
  }
}
close $table
puts "correlation: endpoints in [file join $reports correlation_$main.tsv]"
exit [expr {$beyond > 0}]
