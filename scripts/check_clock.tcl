set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
set checks 0

proc check {ok message} {
  incr ::checks
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc finish {} {
  puts "$::checks checks, $::failures failed"
  exit [expr {$::failures > 0 || $::checks == 0}]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# limits in ps, insertion and skew on the core clock alone. The slew limit is sign-off's for ASAP7 at the typical
# corner. It is applied at the slow and fast corners too, because the
# tree is built to meet it at the slow corner, where edges are slowest.
set max_insertion [setting CLOCK_MAX_INSERTION 380]
set max_skew [setting CLOCK_MAX_SKEW 60]
set max_slew [setting CLOCK_MAX_SLEW 60]
set limited [setting CLOCK_LIMITED clk]
set mode [setting CLOCK_MODE func]
set parasitics [setting CLOCK_PARASITICS extract]
set tap_pattern {clock_tap_*}

foreach name {CLOCK_DEF CLOCK_SDC CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check 0 "$name is given"
    finish
  }
}
foreach name {CLOCK_DEF CLOCK_SDC} {
  if {![file exists $::env($name)]} {
    check 0 "$::env($name) exists"
    finish
  }
}

# every flavour at the three corners, the SRAMs' typical views at all
define_corners slow typical fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x32}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach {corner kit_corner} {slow SS typical TT fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# parasitics of the routed wires, the same at each corner as in the flow
source $platform/setRC.tcl
if {$parasitics eq "extract"} {
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    check 0 "$::env(CLOCK_DEF) has routed wires to extract"
    finish
  }
  # cut resistances as in sign-off's extraction, not the technology LEF's
  foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
} elseif {$parasitics eq "global"} {
  # the stage's global routes, for a layout not routed yet
  set guides [setting CLOCK_GUIDES ""]
  if {$guides eq "" || ![file exists $guides]} {
    check 0 "CLOCK_GUIDES names the global routes of $::env(CLOCK_DEF)"
    finish
  }
  read_guides $guides
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# early and late arrival at one corner of the edge that a clock pin acts
# on, from the clock's own edge. The lockup latches (DLL) open on the
# falling edge, every other sink acts on the rising one. Behind an
# inversion, as at the TAP's falling-edge registers, the pin's edge comes
# from the clock's other edge, half a period later.
proc arrival {pin clock corner {edge rise}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set transition [expr {$edge eq "fall" ? "f" : "r"}]
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]
  foreach {head offset} [list "($name ^) " 0.0 "($name v) " $half] {
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    set line [lindex [split [string range $text [expr {$at + [string length $head]}] end] "\n"] 0]
    if {[regexp "$transition (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> early late]} {
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  return {}
}

proc opening_edge {pin} {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match DLL* $ref]} {
    return fall
  }
  return rise
}

proc slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  set worst {}
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc is_tree_cell {cell} {
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# pins of each clock's network from its source, the tap above each
set report [open $::env(CLOCK_REPORT) w]
puts $report "mode\tcorner\tclock\ttap\tkind\tpin\tearly_ps\tlate_ps\tslew_ps"
set clocks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  lappend clocks $clock
}
check [expr {[llength $clocks] > 0}] "mode $mode has clocks"

set worst_insertion 0.0
set worst_skew 0.0
set worst_slew 0.0
foreach clock $clocks {
  set name [get_name $clock]
  set nets {}
  foreach source [get_property $clock sources] {
    lappend nets [list [get_nets -of_objects $source] -]
  }
  set tree_pins {}
  set sinks {}
  set gates {}
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net tap
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      lappend tree_pins [list $pin $tap]
      if {[is_tree_cell $cell]} {
        set below $tap
        if {[string match $tap_pattern [get_full_name $cell]]} {
          set below [get_full_name $cell]
        }
        if {[string match ICG* [get_property $cell ref_name]]} {
          lappend gates [list $pin $tap]
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend nets [list [get_nets -of_objects $output] $below]
          }
        }
      } else {
        lappend sinks [list $pin $tap]
      }
    }
  }

  # Skew is the spread of arrival times at one corner within one analysis,
  # late and early alike. The 5% derates already stand in every timing
  # check, so the late arrival of one pin is not set against the early
  # arrival of another here.
  foreach corner {slow typical fast} {
    set measured 0
    set latches 0
    set latch_late ""
    set unclocked 0
    set by_tap {}
    foreach item $sinks {
      lassign $item pin tap
      set edge [opening_edge $pin]
      set times [arrival $pin $clock $corner $edge]
      if {$times eq ""} {
        incr unclocked
        continue
      }
      lassign $times first last
      if {$edge eq "fall"} {
        incr latches
        set latch_late [expr {$latch_late eq "" ? $last : max($latch_late, $last)}]
      }
      if {$measured == 0} {
        set spread [list $first $first $last $last]
        set earliest [get_full_name $pin]
        set latest [get_full_name $pin]
      }
      incr measured
      lassign $spread early_min early_max late_min late_max
      if {$last > $late_max} {
        set latest [get_full_name $pin]
      }
      if {$last < $late_min} {
        set earliest [get_full_name $pin]
      }
      set spread [list [expr {min($early_min, $first)}] [expr {max($early_max, $first)}] \
        [expr {min($late_min, $last)}] [expr {max($late_max, $last)}]]
      if {[dict exists $by_tap $tap]} {
        lassign [dict get $by_tap $tap] count tap_min tap_max
        dict set by_tap $tap [list [incr count] [expr {min($tap_min, $last)}] [expr {max($tap_max, $last)}]]
      } else {
        dict set by_tap $tap [list 1 $last $last]
      }
      puts $report "$mode\t$corner\t$name\t$tap\tsink\t[get_full_name $pin]\t$first\t$last\t"
    }
    if {$measured == 0} {
      puts "$mode $corner $name: no register or macro clock pin on this clock"
      continue
    }
    lassign $spread early_min early_max late_min late_max
    set late [expr {$late_max}]
    set skew [expr {max($late_max - $late_min, $early_max - $early_min)}]
    if {$name in $limited} {
      set worst_insertion [expr {max($worst_insertion, $late)}]
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
    puts [format "%s %s %s: %d sinks, insertion %.1f ps, late arrivals %.1f to %.1f ps, early %.1f to %.1f ps, skew %.1f ps" \
      $mode $corner $name $measured $late $late_min $late_max $early_min $early_max $skew]
    puts "  earliest late arrival at $earliest, latest at $latest"
    if {$unclocked > 0} {
      puts "  $unclocked pins on the tree without an arrival of $name, behind a clock mux input that the mode deselects"
    }
    if {$latches > 0} {
      puts [format "  %d latches at their falling edge, latest %.1f ps" $latches $latch_late]
    }
    set tap_outputs {}
    foreach tap [lsort -dictionary [dict keys $by_tap]] {
      lassign [dict get $by_tap $tap] count tap_min tap_max
      set tap_arrival ""
      if {$tap ne "-"} {
        set times [arrival [get_pins $tap/Y] $clock $corner]
        if {$times ne ""} {
          set tap_arrival [format ", tap output %.1f ps" [lindex $times 1]]
          lappend tap_outputs [lindex $times 1]
        }
      }
      puts [format "  %-14s %5d sinks, late arrivals %.1f to %.1f ps, spread %.1f ps%s" $tap $count $tap_min $tap_max \
        [expr {$tap_max - $tap_min}] $tap_arrival]
    }
    if {[llength $tap_outputs] > 1} {
      puts [format "  taps           late outputs %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$tap_outputs] \
        [tcl::mathfunc::max {*}$tap_outputs] [expr {[tcl::mathfunc::max {*}$tap_outputs] - [tcl::mathfunc::min {*}$tap_outputs]}]]
    }
    set gate_early ""
    set gate_late ""
    foreach item $gates {
      set times [arrival [lindex $item 0] $clock $corner]
      if {$times ne ""} {
        set gate_early [expr {$gate_early eq "" ? [lindex $times 0] : min($gate_early, [lindex $times 0])}]
        set gate_late [expr {$gate_late eq "" ? [lindex $times 1] : max($gate_late, [lindex $times 1])}]
      }
    }
    if {$gate_early ne ""} {
      puts [format "  clock gates    %5d from %.1f to %.1f ps" [llength $gates] $gate_early $gate_late]
    }
    if {$name ni $limited} {
      continue
    }
    check [expr {$late <= $max_insertion}] [format "%s %s %s insertion %.1f ps within %s ps" $mode $corner $name $late $max_insertion]
    check [expr {$skew <= $max_skew}] [format "%s %s %s skew %.1f ps within %s ps" $mode $corner $name $skew $max_skew]
  }

  # slew at every pin of the tree, gates, muxes and sinks included
  foreach corner {slow typical fast} {
    set corner_worst 0.0
    set worst_pin ""
    set over 0
    foreach item $tree_pins {
      lassign $item pin tap
      set value [slew $pin $corner]
      if {$value eq ""} {
        continue
      }
      puts $report "$mode\t$corner\t$name\t$tap\tpin\t[get_full_name $pin]\t\t\t$value"
      if {$value > $corner_worst} {
        set corner_worst $value
        set worst_pin [get_full_name $pin]
      }
      if {$value > $max_slew} {
        incr over
      }
    }
    set worst_slew [expr {max($worst_slew, $corner_worst)}]
    check [expr {[llength $tree_pins] > 0 && $over == 0}] [format "%s %s %s slew at %d tree pins within %s ps, worst %.1f ps at %s" \
      $mode $corner $name [llength $tree_pins] $max_slew $corner_worst $worst_pin]
  }
}
close $report
puts [format "mode %s: worst insertion %.1f ps and skew %.1f ps of %s, worst clock-pin slew %.1f ps" \
  $mode $worst_insertion $worst_skew $limited $worst_slew]
finish
