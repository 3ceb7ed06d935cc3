set clock_trunk_master BUFx16f_ASAP7_75t_SL
set clock_htree_master BUFx16f_ASAP7_75t_SL
set clock_tap_master BUFx24_ASAP7_75t_SL
set clock_trunk_step 100.0
set clock_gate_master ICGx8DC_ASAP7_75t_SL
if {[info exists ::env(FLOW_CLOCK_GATE_CELL)]} {
  set clock_gate_master $::env(FLOW_CLOCK_GATE_CELL)
}
if {[info exists ::env(FLOW_CLOCK_TRUNK_STEP)]} {
  set clock_trunk_step $::env(FLOW_CLOCK_TRUNK_STEP)
}
# H-tree levels left without a buffer, whose node is a plain branch of the
# wire from the level above (FLOW_CLOCK_HTREE_PLAIN)
set clock_htree_plain {}
if {[info exists ::env(FLOW_CLOCK_HTREE_PLAIN)]} {
  set clock_htree_plain [split $::env(FLOW_CLOCK_HTREE_PLAIN) ,]
  if {0 in $clock_htree_plain} {
    error "the H-tree root (level 0) must keep its buffer, since the TAP clock mux takes clk ahead of it"
  }
}
set clock_trunk_layers M6-M7
set clock_mux_pattern {*u_dr_clock_mux.u_mux}
set clock_mux_parts {*u_dr_clock_mux.*}
set clock_gate_pattern {^ICG}

# Registers of one gate under one tap that spread wider than this half
# perimeter (um) are split in two along their longer side, each part with
# a copy of the gate, so that no gate drives a long net. Unset, each tap
# takes one copy.
set clock_gate_span ""
if {[info exists ::env(FLOW_CLOCK_GATE_SPAN)]} {
  set clock_gate_span $::env(FLOW_CLOCK_GATE_SPAN)
}

proc clock_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # a net never takes its cell's name, which netlist readers refuse
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set half [expr {[[$inst getMaster] getWidth] / 2}]
  $inst setLocation [expr {[clock_dbu $x] - $half}] [clock_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_center {inst} {
  set box [$inst getBBox]
  return [list [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]] [clock_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_nearest_tap {taps x y} {
  set best ""
  set best_distance 0
  foreach tap $taps {
    set distance [expr {abs([dict get $tap x] - $x) + abs([dict get $tap y] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# H-tree node at x y over a region of half sizes half_x and half_y, split
# along x first, then y, and so on. Returns the taps below it.
proc clock_htree {block input x y half_x half_y level levels index} {
  if {$level == $levels} {
    set inst [clock_buffer $block $::clock_tap_master clock_tap_$index $input $x $y]
    set net [[$inst findITerm Y] getNet]
    return [list [dict create name [$inst getName] net [$net getName] x $x y $y]]
  }
  if {$level in $::clock_htree_plain} {
    set net $input
  } else {
    set inst [clock_buffer $block $::clock_htree_master clock_htree_${level}_$index $input $x $y]
    set net [[$inst findITerm Y] getNet]
    lappend ::clock_nodes [list [$net getName] $x $y $level [$input getName]]
    lappend ::clock_routed_nets [$net getName]
    lappend ::clock_fixed_cells [$inst getName]
  }
  set taps {}
  foreach side {0 1} {
    set sign [expr {$side ? 1.0 : -1.0}]
    if {$level % 2 == 0} {
      set child_x [expr {$x + $sign * $half_x / 2.0}]
      set child_y $y
      set child_half_x [expr {$half_x / 2.0}]
      set child_half_y $half_y
    } else {
      set child_x $x
      set child_y [expr {$y + $sign * $half_y / 2.0}]
      set child_half_x $half_x
      set child_half_y [expr {$half_y / 2.0}]
    }
    lappend taps {*}[clock_htree $block $net $child_x $child_y $child_half_x $child_half_y \
      [expr {$level + 1}] $levels [expr {2 * $index + $side}]]
  }
  return $taps
}

# A buffered trunk runs from the pin east along the south band, north up
# the channel between the table SRAMs and the first slice column, then
# east along the middle band to the die centre, where the H-tree starts.
proc clock_trunk_and_taps {block clock_net levels} {
  set ::clock_routed_nets [list [$clock_net getName]]
  set ::clock_fixed_cells {}
  set ::clock_nodes {}
  set sinks [clock_loads $clock_net]

  set core [$block getCoreArea]
  set core_x0 [clock_um [$core xMin]]
  set core_y0 [clock_um [$core yMin]]
  set core_x1 [clock_um [$core xMax]]
  set core_y1 [clock_um [$core yMax]]
  set center_x [expr {($core_x0 + $core_x1) / 2.0}]
  set center_y [expr {($core_y0 + $core_y1) / 2.0}]

  set table_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      set table_east [expr {max($table_east, [[$inst getBBox] xMax])}]
    }
  }
  set column_west ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set west [[$inst getBBox] xMin]
      if {$west > $table_east && ($column_west eq "" || $west < $column_west)} {
        set column_west $west
      }
    }
  }
  if {$table_east == 0 || $column_west eq ""} {
    error "cannot find the channel east of the table SRAMs"
  }
  set channel_x [clock_um [expr {($table_east + $column_west) / 2}]]

  set pin [lindex [[$block findBTerm clk] getBPins] 0]
  set box [$pin getBBox]
  set pin_x [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set start_y [expr {$core_y0 + 1.0}]
  set path [list $pin_x $start_y $channel_x $start_y $channel_x $center_y $center_x $center_y]

  set length 0.0
  set segments {}
  for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
    lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $x0 $y0 $x1 $y1 $span]
    set length [expr {$length + $span}]
  }
  set count [expr {int(ceil($length / $::clock_trunk_step))}]
  set step [expr {$length / $count}]

  # buffers at even steps along the path from the pin, the root of the
  # H-tree at its end
  set input $clock_net
  for {set i 0} {$i < $count} {incr i} {
    set distance [expr {$i * $step}]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 span
      if {$distance <= $span} {
        set fraction [expr {$span > 0 ? $distance / $span : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        break
      }
      set distance [expr {$distance - $span}]
    }
    set inst [clock_buffer $block $::clock_trunk_master clock_trunk_$i $input $x $y]
    set input [[$inst findITerm Y] getNet]
    lappend ::clock_routed_nets [$input getName]
    lappend ::clock_fixed_cells [$inst getName]
  }

  set half_x [expr {($core_x1 - $core_x0) / 2.0}]
  set half_y [expr {($core_y1 - $core_y0) / 2.0}]
  set taps [clock_htree $block $input $center_x $center_y $half_x $half_y 0 $levels 0]
  foreach tap $taps {
    lappend ::clock_fixed_cells [dict get $tap name]
  }
  set ::clock_original_sinks $sinks
  puts [format "cts: trunk of %d buffers over %.1f um, %d taps" $count $length [llength $taps]]
  return $taps
}

# a gate's registers in parts no wider than clock_gate_span
proc clock_split_loads {loads} {
  if {$::clock_gate_span eq "" || [llength $loads] < 2} {
    return [list $loads]
  }
  set points {}
  foreach load $loads {
    lappend points [list $load {*}[clock_center [$load getInst]]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height <= $::clock_gate_span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [clock_split_loads [lrange $sorted $half end]]]
}

# Each clock gate takes its clock from the tap of its registers. Where its
# registers fall under several taps, each tap gets a copy of the gate with
# the same enable, so that no gated net spans more than one tap. The gates
# are sized up from the RTL's ICGx1, which left edges of about 150 ps on
# the gated nets at the slow corner.
proc clock_gates_to_taps {block clock_net taps} {
  set gated {}
  set copies 0
  set gates 0
  foreach iterm $::clock_original_sinks {
    set gate [$iterm getInst]
    if {![regexp $::clock_gate_pattern [[$gate getMaster] getName]]} {
      continue
    }
    incr gates
    set output [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach load [clock_loads $output] {
      lassign [clock_center [$load getInst]] x y
      set tap [clock_nearest_tap $taps $x $y]
      dict lappend groups [dict get $tap name] $load
    }
    set order {}
    dict for {name loads} $groups {
      lappend order [list [llength $loads] $name]
    }
    set first 1
    foreach item [lsort -integer -decreasing -index 0 $order] {
      set name [lindex $item 1]
      foreach tap $taps {
        if {[dict get $tap name] eq $name} {
          break
        }
      }
      set tap_net [$block findNet [dict get $tap net]]
      set part_index 0
      foreach part [clock_split_loads [dict get $groups $name]] {
        if {$first} {
          set inst $gate
          $inst swapMaster [[ord::get_db] findMaster $::clock_gate_master]
          set net $output
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $tap_net
          set first 0
        } else {
          set copy_name "[$gate getName]_$name"
          if {$part_index > 0} {
            append copy_name "_$part_index"
          }
          set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_gate_master] $copy_name]
          foreach pin {ENA SE} {
            [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          [$inst findITerm CLK] connect $tap_net
          set net [odb::dbNet_create $block "${copy_name}_gclk"]
          $net setSigType CLOCK
          [$inst findITerm GCLK] connect $net
          foreach load $part {
            $load disconnect
            $load connect $net
          }
          incr copies
        }
        # at the middle of its registers, so that the gated tree starts
        # among them
        set sum_x 0.0
        set sum_y 0.0
        foreach load $part {
          lassign [clock_center [$load getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $part]
        $inst setLocation [clock_dbu [expr {$sum_x / $count}]] [clock_dbu [expr {$sum_y / $count}]]
        $inst setPlacementStatus PLACED
        lappend gated $net
        incr part_index
      }
    }
  }
  puts "cts: $gates clock gates moved under the taps, $copies copies added"
  return $gated
}

# The TAP data-register clock mux takes clk from the end of the trunk,
# ahead of the H-tree root, and sits beside the root. The tree that the
# builder makes below the mux spans the die and takes about as long as the
# H-tree and a tap tree together, so in mode shift the TAP data registers
# arrive with the core registers; buffers ahead of the mux take up what
# is left. On a tap the mux would hold that tap's whole tree back to its
# own late branch, and lower down it made the registers 90 ps late in
# shift.
proc clock_mux_source {block} {
  foreach node $::clock_nodes {
    lassign $node name node_x node_y level input
    if {$level == 0} {
      return [list [$block findNet $input] $node_x $node_y]
    }
  }
  error "no root of the H-tree for the TAP clock mux"
}

# one buffer beside the mux that takes over all of its loads
proc clock_mux_driver {block mux master} {
  set input [[$mux findITerm Y] getNet]
  set loads [clock_loads $input]
  lassign [clock_center $mux] x
  set y [clock_um [lindex [$mux getLocation] 1]]
  set inst [clock_buffer $block $master clock_mux_driver $input $x [expr {$y + 0.27}]]
  set output [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  set_dont_touch [get_cells [$inst getName]]
  return $output
}

# every other sink of the pin's net goes to its nearest tap
proc clock_sinks_to_taps {block clock_net taps} {
  set moved 0
  foreach iterm $::clock_original_sinks {
    if {[$iterm getNet] ne $clock_net} {
      continue
    }
    lassign [clock_center [$iterm getInst]] x y
    set net [$block findNet [dict get [clock_nearest_tap $taps $x $y] net]]
    if {[string match $::clock_mux_pattern [[$iterm getInst] getName]]} {
      lassign [clock_mux_source $block] net node_x node_y
      # The select inverter goes along and both keep their cells, or
      # repair rebuilds the select as an x1 inverter left far away, whose
      # edge breaks the slew limit. The timer sees no slew on the select,
      # which case analysis holds in every mode.
      foreach part [$block getInsts] {
        if {[string match $::clock_mux_parts [$part getName]]} {
          $part setLocation [clock_dbu $node_x] [clock_dbu [expr {$node_y + 1.0}]]
          lappend ::clock_fixed_cells [$part getName]
        }
      }
    }
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  foreach name $::clock_routed_nets {
    set_net_routing -layers $::clock_trunk_layers [get_nets $name]
  }
  foreach name $::clock_fixed_cells {
    set_dont_touch [get_cells $name]
  }
  puts "cts: $moved registers and pins moved to the taps"
}

# driver instance of a net, or empty
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# leaf buffers of the free-running register tree: a leaf drives flops and
# leads back to the pin's net through buffers alone
proc clock_free_leaves {block root} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH|^DFF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set upper [[$driver getFirstInput] getNet]
    set free 1
    for {set depth 0} {$depth < 32 && $upper ne $root} {incr depth} {
      set source [clock_driver $upper]
      if {$source eq "" || ![regexp {^BUF|^INV|^CKINV} [[$source getMaster] getName]]} {
        set free 0
        break
      }
      set upper [[$source getFirstInput] getNet]
    }
    if {$free && $upper eq $root} {
      dict set leaves [$driver getName] $driver
    }
  }
  return [dict values $leaves]
}

# A strong buffer at the pin drives the way from the east edge to the
# test clock's own tree, which the builder left on a weak root. Returns the
# net that the builder takes over.
proc clock_pin_buffer {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [clock_loads $net]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [clock_um [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]]
  set y [clock_um [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]]
  set inst [clock_buffer $block $::clock_trunk_master clock_${port}_pin $net $x $y]
  set output [[$inst findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# mean late arrival of clk at the given clock pins in one scene
proc clock_mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(clk \^\) [rf] [-0-9.]+:([-0-9.]+)} $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival of clk at the pins in scene $scene"
  }
  return [expr {$sum / $count}]
}

# In mode shift the TAP data registers take clk through the mux and a tree
# of their own, whose length follows their placement. Buffers ahead of the
# mux bring their mean arrival to that of the core registers, so that
# neither side of the scan and capture paths between them needs hold
# buffers for a branch that arrives early.
proc clock_align_test_branch {block scene} {
  set mux ""
  foreach inst [$block getInsts] {
    if {[string match $::clock_mux_pattern [$inst getName]]} {
      set mux $inst
    }
  }
  set branch {}
  set test_pins {}
  set nets [list [[$mux findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set cell [get_cells [$inst getName]]
        dict set branch [get_full_name $cell] 1
        lappend test_pins [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
  }
  set core_pins {}
  set index 0
  foreach pin [all_registers -clock_pins] {
    if {[incr index] % 16 == 0 && ![dict exists $branch [get_full_name [get_cells -of_objects $pin]]]} {
      lappend core_pins $pin
    }
  }
  lassign [$mux getLocation] x y
  set count 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[clock_mean_arrival $core_pins $scene] - [clock_mean_arrival $test_pins $scene]}]
    if {$gap < 10.0} {
      break
    }
    set source [[$mux findITerm B1] getNet]
    set inst [clock_buffer $block BUFx4_ASAP7_75t_SL clock_test_delay_$count $source \
      [clock_um $x] [clock_um [expr {$y - 270 * ($count + 1)}]]]
    unset_dont_touch [get_cells [$mux getName]]
    [$mux findITerm B1] disconnect
    [$mux findITerm B1] connect [[$inst findITerm Y] getNet]
    set_dont_touch [get_cells [list [$mux getName] [$inst getName]]]
    incr count
  }
  puts [format "cts: %d buffers ahead of the TAP clock mux, its registers then %.1f ps before the core registers in %s" $count $gap $scene]
}

# clock pins of registers and SRAMs below a net, through the tree's
# buffers and gates; the lockup latches open on the other edge
proc clock_sink_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp $::clock_gate_pattern $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![string match scan_lockup_* [$inst getName]]} {
        lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# latest arrival of clk at any of the pins in one scene
proc clock_latest_arrival {pins scene} {
  set latest ""
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp {\(clk \^\) [rf] [-0-9.]+:([-0-9.]+)} $text -> late] && ($latest eq "" || $late > $latest)} {
      set latest $late
    }
  }
  if {$latest eq ""} {
    error "no arrival of clk at the pins in scene $scene"
  }
  return $latest
}

# The H-tree balances the taps' inputs only, and the trees below the taps
# end up to 50 ps apart. Each tap takes buffers ahead of its tap buffer,
# about 23 ps each (a BUFx4 ahead of the BUFx24 tap buffer at the slow
# corner), as long as its latest sink stays at most 6 ps past the latest
# tap's, because a tap that overshoots sets the skew.
proc clock_align_taps {block taps scene} {
  set step 23.0
  set sinks {}
  set latest {}
  estimate_parasitics -placement
  foreach tap $taps {
    set name [dict get $tap name]
    dict set sinks $name [clock_sink_pins [$block findNet [dict get $tap net]]]
    dict set latest $name [clock_latest_arrival [dict get $sinks $name] $scene]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set first [tcl::mathfunc::min {*}[dict values $latest]]
  set added 0
  foreach tap $taps {
    set name [dict get $tap name]
    set count [expr {int(floor(($target - [dict get $latest $name]) / $step + 0.25))}]
    set tap_buffer [$block findInst $name]
    lassign [$tap_buffer getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set input [[$tap_buffer findITerm A] getNet]
      set buffer [clock_buffer $block BUFx4_ASAP7_75t_SL ${name}_delay_$index $input \
        [clock_um $x] [clock_um [expr {$y - 270 * ($index + 1)}]]]
      unset_dont_touch [get_cells $name]
      [$tap_buffer findITerm A] disconnect
      [$tap_buffer findITerm A] connect [[$buffer findITerm Y] getNet]
      set_dont_touch [get_cells [list $name [$buffer getName]]]
      incr added
    }
  }
  estimate_parasitics -placement
  foreach tap $taps {
    set name [dict get $tap name]
    dict set latest $name [clock_latest_arrival [dict get $sinks $name] $scene]
  }
  puts [format "cts: %d buffers ahead of the taps, latest sinks of the taps from %.1f to %.1f ps in %s, before from %.1f to %.1f ps" \
    $added [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]] $scene $first $target]
}

# late arrival of one edge of clk at a pin in one scene, from the clock's
# own edge; empty where the edge does not arrive
proc clock_edge_arrival {pin scene edge} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set clock_edge [expr {$edge eq "fall" ? "v" : "\\^"}]
  set transition [expr {$edge eq "fall" ? "f" : "r"}]
  if {![regexp "\\(clk $clock_edge\\)\[^\n\]* $transition \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return ""
  }
  if {$edge eq "fall"} {
    set late [expr {$late - [get_property [get_clocks clk] period] / 2.0}]
  }
  return $late
}

# The lockup latches open on the falling edge, which leaves the tree's
# buffers some 20 ps after the rising edge that the builder balances, so a
# latch on a late leaf opens outside the registers' window. Each latch
# moves up its own branch, one buffer at a time, to the net whose falling
# edge comes nearest the registers' mean rising arrival. It never passes a
# tap, a clock gate or the TAP clock mux, so it stays on the clock of the
# flop that launches into it. Buffers that are left without a load go.
proc clock_lockup_latches {block mode scene} {
  set previous_mode [get_name [sta::cmd_mode]]
  set_mode $mode
  set index 0
  set register_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[incr index] % 16 == 0} {
      lappend register_pins $pin
    }
  }
  set target [clock_mean_arrival $register_pins $scene]
  set moved 0
  set removed 0
  set worst_before 0.0
  set worst_after 0.0
  set latches {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend latches $inst
    }
  }
  foreach inst $latches {
    set clock_iterm [$inst findITerm CLK]
    set net [$clock_iterm getNet]
    set pin [get_pins [$inst getName]/CLK]
    set arrival [clock_edge_arrival $pin $scene fall]
    if {$arrival eq ""} {
      error "no falling edge of clk at [$inst getName]"
    }
    set worst_before [expr {max($worst_before, $arrival)}]
    set best $net
    set best_arrival $arrival
    set upper $net
    while {1} {
      set driver [clock_driver $upper]
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || [string match clock_tap_* [$driver getName]]} {
        break
      }
      set upper [[$driver getFirstInput] getNet]
      set source [clock_driver $upper]
      if {$source eq ""} {
        break
      }
      set output [lindex [get_pins -of_objects [get_cells [$source getName]] -filter "direction == output"] 0]
      set upper_arrival [clock_edge_arrival $output $scene fall]
      if {$upper_arrival eq ""} {
        break
      }
      if {abs($upper_arrival - $target) < abs($best_arrival - $target)} {
        set best $upper
        set best_arrival $upper_arrival
      }
    }
    set worst_after [expr {max($worst_after, $best_arrival)}]
    if {$best eq $net} {
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect $best
    incr moved
    while {[llength [clock_loads $net]] == 0} {
      set driver [clock_driver $net]
      if {$driver eq ""} {
        break
      }
      set upper [[$driver getFirstInput] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $upper
    }
  }
  puts [format "cts: %d lockup latches moved up their branch, %d buffers removed, latest falling edge %.1f ps before and %.1f ps after, registers' mean %.1f ps in %s" \
    $moved $removed $worst_before $worst_after $target $scene]
  set_mode $previous_mode
}
