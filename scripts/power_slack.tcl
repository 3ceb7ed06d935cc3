foreach name {FLOW_IN FLOW_SDC FLOW_REPORTS SLACK_HOLD_PATTERN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power slack: $name is not set"
  }
}

source [file join [file dirname [info script]] .. flow setup.tcl]

set main [file rootname [file tail $::env(FLOW_SDC)]]
if {!$extract_first} {
  load_extraction slack_$main
}
foreach scene [get_scenes] {
  set corner_scene([lindex [split [get_name $scene] _] end]) $scene
}
foreach corner {slow fast} {
  if {![info exists corner_scene($corner)]} {
    error "power slack: no $corner scene"
  }
}

# worst setup slack at each cell's outputs, for the cells that could be
# made smaller
set table [open [file join $reports slack_$main.tsv] w]
puts $table [join {instance cell setup_ps} \t]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set worst ""
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || ![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $table [join [list [get_full_name $inst] $cell [format %.2f $worst]] \t]
  }
}
close $table

# Each hold buffer's worst hold path at the fast corner: the clock arrival
# at the launching pin and at the capturing one, the pessimism removed, and
# the delay of the hold buffers along the path. The difference between the
# arrivals is the part of the path's hold requirement that skew makes.
set pattern $::env(SLACK_HOLD_PATTERN)
set paths [open [file join $reports hold_$main.tsv] w]
puts $paths [join {buffer endpoint startpoint slack_ps launch_ps capture_ps crpr_ps skew_ps hold_buffer_ps buffers} \t]
set count 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {![regexp "^${pattern}\$" $name]} {
    continue
  }
  incr count
  set out [get_pins -of_objects $inst -filter "direction == output"]
  set ends [find_timing_paths -path_delay min -scenes $corner_scene(fast) -through $out \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    puts $paths [join [list $name - - - - - - - - -] \t]
    continue
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} {
    set launch [expr {[[lindex $points 0] arrival] * 1e12}]
  } else {
    set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
    if {[llength $clock_pin] == 0} {
      set clock_pin [get_pins -quiet [get_full_name [$start instance]]/clk]
    }
    if {[llength $clock_pin] != 1} {
      error "power slack: no clock pin on [get_full_name [$start instance]]"
    }
    set launch [expr {[get_property $clock_pin arrival_min_rise] * 1.0}]
  }
  set delay 0.0
  set buffers 0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {![$pin is_top_level_port] && $previous ne "" && [get_property $pin direction] eq "output"
        && [regexp "^${pattern}\$" [get_full_name [$pin instance]]]} {
      set delay [expr {$delay + ([$point arrival] - [$previous arrival]) * 1e12}]
      incr buffers
    }
    set previous $point
  }
  puts $paths [join [list $name [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [format %.2f [expr {[$end slack] * 1e12}]] [format %.2f $launch] \
    [format %.2f [expr {[$end target_clk_delay] * 1e12}]] [format %.2f [expr {[$end check_crpr] * 1e12}]] \
    [format %.2f [expr {[$end clk_skew] * 1e12}]] [format %.2f $delay] $buffers] \t]
}
close $paths
puts "power slack: setup slack of every cell in slack_$main.tsv, $count hold buffers' paths in hold_$main.tsv"
