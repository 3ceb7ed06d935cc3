foreach name {FLOW_IN FLOW_SDC FLOW_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "study: $name is not set"
  }
}
foreach name {FLOW_IN FLOW_SDC} {
  if {![file readable $::env($name)]} {
    error "study: $name $::env($name) cannot be read"
  }
}
if {![info exists ::env(FLOW_MODE_REPORT)]} {
  error "study: FLOW_MODE_REPORT is not set, so more than one mode would be read"
}

source [file join [file dirname [info script]] .. flow setup.tcl]

set mode [file rootname [file tail $::env(FLOW_SDC)]]
load_extraction study_$mode

# object queries, each pattern must match
proc matched {kind patterns args} {
  set found {}
  foreach pattern $patterns {
    set objects [get_$kind {*}$args $pattern]
    if {[llength $objects] == 0} {
      error "study: [concat get_$kind $args [list $pattern]] matches nothing"
    }
    lappend found {*}$objects
  }
  return $found
}

set register_names {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_names [get_full_name $cell] 1
}

proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    set kept {}
    foreach cell [matched cells [list $pattern]] {
      if {[dict exists $::register_names [get_full_name $cell]]} {
        lappend kept $cell
      }
    }
    if {[llength $kept] == 0} {
      error "study: cells $pattern hold no register"
    }
    lappend found {*}$kept
  }
  return $found
}

set macros {}
foreach master $macro_masters {
  lappend macros {*}[matched cells * -filter "ref_name == $master"]
}

# groups, each a list of {from to} clauses where an empty side takes every
# start or end
set slice gen_slice*.u_slice
set groups [dict create]
dict set groups pointer [list [list \
  [registers [list $slice.word* $slice.r2_entry*]] \
  [registers [list $slice.r3_action* $slice.r3_stats* $slice.r3_meter*]]]]
dict set groups arbiter [list [list \
  [registers {u_arbiter.* u_front_*.head_valid_q* u_front_*.head_mask_q* u_front_ing.gen_packet.head_q*}] {}]]
dict set groups north_in [list [list [matched ports slice_res_*] {}]]
dict set groups north_out [list [list {} [matched ports slice_req_*]]]
dict set groups west_in [list [list [matched ports in_* -filter "direction == input"] {}]]
dict set groups west_out [list [list {} [matched ports in_* -filter "direction == output"]]]
dict set groups south_in [list [list [matched ports out_* -filter "direction == input"] {}]]
dict set groups south_out [list [list {} [matched ports out_* -filter "direction == output"]]]
dict set groups sram_in [list [list {} $macros]]
dict set groups sram_out [list [list $macros {}]]
set bist [registers {u_mbist_ctrl.* u_bist_start_sync.* gen_slice*.u_slice.u_action_collar.* u_front_*.u_table_collar.*}]
dict set groups bist [list [list $bist $bist]]
set tck [matched clocks tck]
dict set groups tap [list [list $tck {}] [list {} $tck] [list {} [registers u_tap.*]]]

proc clause_options {clause} {
  lassign $clause from to
  set options {}
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  return $options
}

foreach {name clauses} $groups {
  foreach clause $clauses {
    group_path -name $name {*}[clause_options $clause]
  }
}
set named [dict keys $groups]
set default_groups {}
foreach name [sta::path_group_names] {
  if {$name ni $named && $name ne "unconstrained"} {
    lappend default_groups $name
  }
}

# The timer counts a path that clauses of two groups take in both groups,
# so each clause is timed on its own and the worst path to each of its
# endpoints must sit in its own group alone.
foreach {name clauses} $groups {
  foreach clause $clauses {
    foreach {delay corner} {max slow min fast} {
      set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
        -endpoint_path_count 1 {*}[clause_options $clause]]
      foreach end $ends {
        set group [sta::PathEnd_path_group_name $end]
        if {$group ne $name} {
          error "study: a $delay path of group $name also falls in group $group:\
            [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
        }
      }
    }
  }
}

proc path_ends {delay corner groups} {
  find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -path_group $groups
}

proc pin_label {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set cell [get_cells -of_objects $pin]
  return "[get_full_name $cell] [get_property $cell ref_name]"
}

# the worst path again, from its start instance or port to its end
proc path_report {end delay corner format} {
  set start [get_property $end startpoint]
  if {![get_property $start is_port]} {
    set start [get_cells -of_objects $start]
  }
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -from $start -to [get_property $end endpoint] \
      -format $format -fields {input_pins slew cap fanout} -digits 2
  }
  return $text
}

proc ps {value} {
  format %.1f [expr {$value == 0 ? 0.0 : $value}]
}

# clock, margin and data parts of a path
proc contributors {end delay corner} {
  set clocks {}
  set parts {}
  foreach line [split [path_report $end $delay $corner full] \n] {
    if {![regexp {^[\s0-9.]*\s(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[\^v]\s+)?([a-z].*)$} $line -> step description]} {
      continue
    }
    switch -glob -- $description {
      "clock network delay*" {lappend clocks $step}
      "input external delay" {lappend parts "input delay [ps $step]"}
      "output external delay" {lappend parts "output delay [ps [expr {-$step}]]"}
      "clock reconvergence pessimism" {lappend parts "crpr [ps $step]"}
      "clock uncertainty" {lappend parts "uncertainty [ps [expr {abs($step)}]]"}
      "library setup time" {lappend parts "setup [ps [expr {-$step}]]"}
      "library hold time" {lappend parts "hold [ps $step]"}
    }
  }
  if {[llength $clocks] == 2} {
    set parts [linsert $parts 0 "launch clock [ps [lindex $clocks 0]]" "capture clock [ps [lindex $clocks 1]]"]
  }

  set cells 0.0
  set wires 0.0
  set hold_buffers 0
  set hold_delay 0.0
  set stages {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input" || [get_property $pin is_port]} {
        set wires [expr {$wires + $step}]
      } else {
        set cells [expr {$cells + $step}]
        lappend stages [list $step [pin_label $pin]]
        # the repair names its hold buffers holdN
        if {[string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
          incr hold_buffers
          set hold_delay [expr {$hold_delay + $step}]
        }
      }
    }
    set previous $arrival
  }
  lappend parts "[llength $stages] cells [ps $cells]" "wires [ps $wires]"
  if {$hold_buffers} {
    lappend parts "$hold_buffers hold buffers [ps $hold_delay]"
  }
  set largest {}
  foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] {
    lassign $stage step label
    lappend largest "$label [ps $step]"
  }
  if {[llength $largest] == 0} {
    lappend largest none
  }
  return [list [join $parts ", "] [join $largest ", "]]
}

set period [get_property [get_clocks clk] period]
set table [list [format "study: mode %s, clk %.0f ps, setup at slow, hold at fast" $mode $period]]
lappend table [format "study: %-10s %10s %8s %10s %8s" group setup_wns failing hold_wns failing]
set rows [concat $named other all]
set files {}
foreach {delay corner kind} {max slow setup min fast hold} {
  set file [file join $reports study_${mode}_$kind.txt]
  set channel [open $file w]
  dict set files $kind $file
  foreach name $rows {
    switch $name {
      other {set path_groups $default_groups}
      all {set path_groups [concat $named $default_groups]}
      default {set path_groups [list $name]}
    }
    set ends [path_ends $delay $corner $path_groups]
    if {[llength $ends] == 0} {
      error "study: group $name has no $kind path at the $corner corner"
    }
    set worst ""
    set failing {}
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [get_property $worst slack]} {
        set worst $end
      }
      if {$slack < 0} {
        set endpoint [get_property $end endpoint]
        dict set failing [get_full_name $endpoint] [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
      }
    }
    dict set result $name $kind [list [get_property $worst slack] [dict size $failing]]
    lassign [contributors $worst $delay $corner] parts largest
    set summary [format "%s %s %s: %.2f ps, %s to %s" $kind $mode $name [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts "path: $summary"
    puts "path:   $parts"
    puts "path:   largest $largest"
    puts $channel "$summary\n$parts\nlargest $largest"
    # hold slack left at the failing setup endpoints, which hold buffers
    # on those paths can give back
    if {$kind eq "setup" && [dict size $failing]} {
      set room ""
      foreach hold_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
          -endpoint_path_count 1 -to [lmap detail [dict values $failing] {lindex $detail 2}]] {
        set slack [get_property $hold_end slack]
        if {$room eq "" || $slack < $room} {
          set room $slack
        }
      }
      puts "path:   worst hold at the fast corner over the failing endpoints [ps $room]"
      puts $channel "worst hold at the fast corner over the failing endpoints [ps $room]"
    }
    puts $channel ""
    puts $channel [path_report $worst $delay $corner full_clock_expanded]
    if {[dict size $failing]} {
      puts $channel "failing endpoints of $name, worst path each"
      foreach {endpoint detail} [lsort -stride 2 -real -index {1 0} $failing] {
        lassign $detail slack start
        puts $channel [format "%10.2f  %s from %s" $slack $endpoint $start]
      }
      puts $channel ""
    }
  }
  close $channel
}

foreach name $rows {
  lassign [dict get $result $name setup] setup_wns setup_failing
  lassign [dict get $result $name hold] hold_wns hold_failing
  lappend table [format "study: %-10s %10.2f %8d %10.2f %8d" $name $setup_wns $setup_failing $hold_wns $hold_failing]
}
set channel [open [file join $reports study_$mode.txt] w]
puts $channel [join $table \n]
close $channel
puts [join $table \n]
puts "study: paths in [dict get $files setup] and [dict get $files hold]"
