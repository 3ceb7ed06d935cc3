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

if {[llength $argv] != 2} {
  check 0 "usage: check_abstract.tcl LEF NETLIST"
  finish
}
lassign $argv lef_file netlist_file
foreach path [list $lef_file $netlist_file] {
  if {![file exists $path]} {
    check 0 "$path exists"
    finish
  }
}

# ports of the netlist, bit by bit
set file [open $netlist_file]
set text [read $file]
close $file
set ports {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $text] {
  if {$range eq ""} {
    dict set ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}

# pins and blockages of the abstract
set file [open $lef_file]
set width ""
set uses {}
set pins {}
set blockages {}
set section ""
set pin ""
set layer ""
set unparsed 0
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set width [lindex $words 1]
      set height [lindex $words 3]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      dict set uses $pin ""
      dict set pins $pin {}
    }
    USE {
      if {$section eq "pin"} {
        dict set uses $pin [lindex $words 1]
      }
    }
    OBS {
      set section blockage
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {[llength $words] != 6 || ![string is double -strict [lindex $words 4]]} {
        puts "      unparsed: $line"
        incr unparsed
      } elseif {$section eq "pin"} {
        dict lappend pins $pin [list $layer {*}[lrange $words 1 4]]
      } elseif {$section eq "blockage"} {
        dict lappend blockages $layer [lrange $words 1 4]
      }
    }
    END {
      if {[llength $words] == 1 ? $section eq "blockage" : [lindex $words 1] eq $pin} {
        set section ""
      }
    }
  }
}
close $file
check [expr {$width ne "" && $unparsed == 0}] "$lef_file gives the die size ($width x [expr {$width eq "" ? "?" : $height}] um) and every rectangle parses"
if {$width eq ""} {
  finish
}

# planned edge and layers of each port, from the integration notes
set plan {
  west {M4 M6} {in_ing_* in_egr_* rst_n}
  north {M5 M7} {slice_*}
  south {M5 M7} {out_* clk}
  east {M4 M6} {tck tms tdi trst_n tdo tdo_en test_mode scan_en scan_in* scan_out*}
}
proc edge_of {box} {
  lassign $box - x0 y0 x1 y1
  set touching {}
  if {$x0 == 0} {
    lappend touching west
  }
  if {$x1 == $::width} {
    lappend touching east
  }
  if {$y0 == 0} {
    lappend touching south
  }
  if {$y1 == $::height} {
    lappend touching north
  }
  return $touching
}

set missing {}
set misplaced {}
set unplanned {}
dict for {port direction} $ports {
  if {![dict exists $pins $port]} {
    lappend missing $port
    continue
  }
  set planned ""
  foreach {edge layers patterns} $plan {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set planned [list $edge $layers]
        break
      }
    }
    if {$planned ne ""} {
      break
    }
  }
  if {$planned eq ""} {
    lappend unplanned $port
    continue
  }
  lassign $planned edge layers
  set shapes [dict get $pins $port]
  if {![llength $shapes]} {
    lappend misplaced "$port has no shape"
  }
  foreach box $shapes {
    if {[lindex $box 0] ni $layers || $edge ni [edge_of $box]} {
      lappend misplaced "$port: [lindex $box 0] on [join [edge_of $box] /], planned $edge on [join $layers { or }]"
    }
  }
}
check [expr {[dict size $ports] && ![llength $missing]}] "every port of the netlist has a pin ([dict size $ports] ports, [llength $missing] missing: [lrange $missing 0 4])"
check [expr {![llength $unplanned]}] "every port has a planned edge ([llength $unplanned] have none: [lrange $unplanned 0 4])"
foreach line [lrange $misplaced 0 9] {
  puts "      $line"
}
check [expr {![llength $misplaced]}] "every pin lies on its planned edge and layer ([llength $misplaced] shapes off)"

# the finer plan: clock at the southwest corner, reset at the south end of
# the west edge, contexts and credits in the west third of the south edge,
# ingress links above egress, and slice and lane pins column by column
proc centres {pattern axis} {
  set values {}
  dict for {pin shapes} $::pins {
    if {[string match $pattern $pin]} {
      foreach box $shapes {
        lassign $box - x0 y0 x1 y1
        lappend values [expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}]
      }
    }
  }
  return $values
}
proc spread {pattern axis} {
  set values [centres $pattern $axis]
  if {![llength $values]} {
    return {}
  }
  return [list [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]]
}
set clock [spread clk x]
check [expr {[llength $clock] && [lindex $clock 1] < $width / 10.0}] "clk lies in the west tenth of the south edge (x $clock)"
set reset [spread rst_n y]
check [expr {[llength $reset] && [lindex $reset 1] < $height / 3.0}] "rst_n lies in the south third of the west edge (y $reset)"
set contexts [spread {out_[ie][ng][gr]_*} x]
check [expr {[llength $contexts] && [lindex $contexts 1] < $width / 3.0}] "contexts and credits lie in the west third of the south edge (x $contexts)"
set ingress [spread in_ing_* y]
set egress [spread in_egr_* y]
check [expr {[llength $ingress] && [llength $egress] && [lindex $ingress 0] > [lindex $egress 1]}] \
  "ingress links lie above the egress links (y $ingress over $egress)"

set slices [llength [centres {slice_req_valid*} x]]
foreach {family buses} {
  slice {slice_req_valid slice_req_thread slice_req_table slice_res_valid slice_res_hit slice_res_action slice_res_entry}
  lane {out_ptr_valid out_ptr_thread out_ptr_instr out_ptr_action out_ptr_stats out_ptr_meter}
} {
  set columns {}
  foreach bus $buses {
    set bits [llength [centres "$bus\\\[*" x]]
    if {!$slices || $bits % $slices} {
      set columns {}
      break
    }
    set bus_width [expr {$bits / $slices}]
    for {set bit 0} {$bit < $bits} {incr bit} {
      foreach x [centres "$bus\\\[$bit\\\]" x] {
        dict lappend columns [expr {$bit / $bus_width / 2}] $x
      }
    }
  }
  # Neighbouring columns share the channel between their SRAMs, so their
  # pins may mix there. Each column's pins must lie between the mean
  # positions of its neighbours, and the means must rise eastwards.
  set count [dict size $columns]
  set means {}
  dict for {column xs} $columns {
    lappend means [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  }
  set ordered [expr {$count > 1}]
  for {set column 0} {$column < $count} {incr column} {
    set xs [dict get $columns $column]
    set west [expr {$column > 0 ? [lindex $means $column-1] : 0}]
    set east [expr {$column < $count - 1 ? [lindex $means $column+1] : $width}]
    if {[tcl::mathfunc::min {*}$xs] <= $west || [tcl::mathfunc::max {*}$xs] >= $east} {
      set ordered 0
    }
  }
  check $ordered "$family pins stand over their own columns from west to east ($count columns of $slices slices)"
}

# supplies on M8 and M9, and a blockage over the whole die on M1 to M7 alone
foreach {supply use} {VDD POWER VSS GROUND} {
  set layers {}
  if {[dict exists $pins $supply]} {
    foreach box [dict get $pins $supply] {
      dict incr layers [lindex $box 0]
    }
  }
  set ok [expr {[dict exists $pins $supply] && [dict get $uses $supply] eq $use
    && [lsort [dict keys $layers]] eq {M8 M9}}]
  check $ok "$supply is a $use pin with shapes on M8 and M9 alone ($layers)"
}
set blocked {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set whole 0
  if {[dict exists $blockages $layer]} {
    foreach box [dict get $blockages $layer] {
      lassign $box x0 y0 x1 y1
      if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
        set whole 1
      }
    }
  }
  if {!$whole} {
    lappend blocked $layer
  }
}
check [expr {![llength $blocked]}] "M1 to M7 are blocked over the whole die ([llength $blocked] not: $blocked)"
set upper [lsearch -all -inline -regexp [dict keys $blockages] {^(M8|M9|V8|V9|Pad)$}]
check [expr {![llength $upper]}] "nothing blocks M8 or M9 ($upper)"
finish
