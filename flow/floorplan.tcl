source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# areas from the netlist
set cell_area 0.0
set macro_area 0.0
set action_srams {}
set table_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram_256x64 { lappend action_srams $inst }
      fakeram7_256x32 { lappend table_srams $inst }
      default { error "unexpected macro [$inst getName] of [$master getName]" }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set slices [llength $action_srams]
if {[llength $table_srams] != 2 || $slices % 2 || $slices < 10 || $slices > 20} {
  error "expected 10 to 20 action SRAMs in pairs and 2 table SRAMs, found $slices and [llength $table_srams]"
}
set columns [expr {$slices / 2}]
set swap_area [scan_swap_area]

# rows that cross the macro rows are cut into pieces with a tap cell
# at each end, and taps stand every 25 um or so, so their area is counted
# from the outline before they exist.
set tap_width 0.108
set tap_distance 25.0
set core_margin_x [expr {20 * $site_width}]
set core_margin_y [expr {4 * $row_height}]
proc tap_area {core_width core_height} {
  set rows [expr {$core_height / $::row_height}]
  set macro_share [expr {2.0 * 42.0 / $core_height}]
  set pieces [expr {($::columns + 2) * $macro_share + 1.0 - $macro_share}]
  set per_row [expr {2.0 * $pieces + $core_width / (4.0 * $::tap_distance)}]
  return [expr {$rows * $per_row * $::tap_width * $::row_height}]
}

# Column layouts, from the roomiest to the most compact. In the first every
# SRAM faces west over a strip of its own at a 30.72 um pitch. In the others
# the columns after slice 0 pair up mirrored about a shared channel, back to
# back with the next pair, which saves a strip in every two columns. Each
# layout is a list of x offset and orientation from the table SRAMs' west
# edge, and its width counts the 2 um halos at both ends.
set halo 2.0
set table_width 8.36
set slice_width 16.72
set sram_height 42.0
set table_channel 16.0
set back_gap [expr {2.0 * $halo}]
proc column_layout {columns kind channel} {
  set x [expr {$::table_width + $::table_channel}]
  set layout [list $x R0]
  for {set column 1} {$column < $columns} {incr column} {
    if {$kind eq "single"} {
      set x [expr {$x + 30.72}]
      lappend layout $x R0
    } elseif {$column % 2 && $column < $columns - 1} {
      set x [expr {$x + $::slice_width + $::back_gap}]
      lappend layout $x MY
    } else {
      set x [expr {$x + $::slice_width + $channel}]
      lappend layout $x R0
    }
  }
  return [list [expr {2.0 * $::halo + $x + $::slice_width}] $layout]
}
set layouts [list \
  [column_layout $columns single 0] \
  [column_layout $columns paired 12.0] \
  [column_layout $columns paired 10.0]]

# The outline is fixed at RTL freeze. It gives 63% utilization to the
# routed design of the freeze (cells, taps and macros over the core) at
# exactly 2:1, and the specification derives it.
set die_width 275.940
set die_height 137.970
set mx $core_margin_x
set my $core_margin_y
set core_width [expr {$die_width - 2.0 * $mx}]
set core_height [expr {$die_height - 2.0 * $my}]
set taps_guess [tap_area $core_width $core_height]

# the macro columns must fit the fixed outline
set least_width [expr {[lindex $layouts end 0] + 2.0 * $core_margin_x}]
if {$die_width < $least_width} {
  error [format "the %.2f um die is narrower than the %.2f um that the macro columns need" $die_width $least_width]
}
puts [format "floorplan: %.1f%% of the core before scan, tree and repair" \
  [expr {100.0 * ($cell_area + $swap_area + $macro_area + $taps_guess) / ($core_width * $core_height)}]]
puts [format "floorplan: cells %.1f um2, scan adds %.1f, macros %.1f, taps about %.1f" \
  $cell_area $swap_area $macro_area $taps_guess]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# the roomiest column layout that fits
set layout ""
foreach candidate $layouts {
  if {[lindex $candidate 0] <= $core_width + 0.001} {
    set layout [lindex $candidate 1]
    break
  }
}
if {$layout eq ""} {
  error [format "no column layout fits the %.2f um core" $core_width]
}
set core_x0 $mx
set core_y0 $my
set core_x1 [expr {$mx + $core_width}]
set core_y1 [expr {$my + $core_height}]

# M4 pins of the SRAMs come on track, and the rows stay whole, on a 2.16 um grid in y
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
set free_height [expr {$core_height - 2.0 * $sram_height}]
set band [expr {0.3 * $free_height}]
set lower_y [snap [expr {$core_y0 + $band}] 2.16]
set upper_y [snap [expr {$core_y1 - $band - $sram_height}] 2.16]
set table_x [snap [expr {$core_x0 + $halo}] $site_width]

proc index_of {name} {
  if {![regexp {\\?\[([0-9]+)\\?\]} $name -> index]} {
    error "no slice index in $name"
  }
  return $index
}

# even slices in the upper row, odd in the lower, both of a column alike
foreach inst $action_srams {
  set slice [index_of [$inst getName]]
  lassign [lrange $layout [expr {2 * ($slice / 2)}] end] offset orient
  set y [expr {$slice % 2 ? $lower_y : $upper_y}]
  place_macro -macro_name [$inst getName] -location [list [expr {$table_x + $offset}] $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
puts "floorplan: columns [lmap {offset orient} $layout {format %.2f:%s [expr {$table_x + $offset}] $orient}]"

# table SRAMs mirrored so that their pins face slice 0 across the channel
foreach inst $table_srams {
  set name [$inst getName]
  if {[string match *ing* $name]} {
    set y $upper_y
  } elseif {[string match *egr* $name]} {
    set y $lower_y
  } else {
    error "cannot tell the thread of $name"
  }
  place_macro -macro_name $name -location [list $table_x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}

# rows stay 2 um clear of the macros, and taps go in
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins
set top_layers {M5 M7}
set side_layers {M4 M6}
proc bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return $names
}
proc slice_bits {bus width slice} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[[expr {$slice * $width + $bit}]\]"
  }
  return $names
}

# a column's pins spread over its SRAM and the gaps on both sides of it
for {set column 0} {$column < $columns} {incr column} {
  if {$column == 0} {
    set left [expr {$table_x + $table_width}]
  } else {
    set left [expr {$table_x + [lindex $layout [expr {2 * $column - 2}]] + $slice_width}]
  }
  if {$column == $columns - 1} {
    set right $core_x1
  } else {
    set right [expr {$table_x + [lindex $layout [expr {2 * $column + 2}]]}]
  }
  set north {}
  set south {}
  foreach slice [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    foreach {bus width} {slice_req_valid 1 slice_req_thread 1 slice_req_table 4
                         slice_res_valid 1 slice_res_hit 1 slice_res_action 7 slice_res_entry 14} {
      lappend north {*}[slice_bits $bus $width $slice]
    }
    foreach {bus width} {out_ptr_valid 1 out_ptr_thread 1 out_ptr_instr 8
                         out_ptr_action 20 out_ptr_stats 16 out_ptr_meter 14} {
      lappend south {*}[slice_bits $bus $width $slice]
    }
  }
  set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $left $right]
  set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $left $right]
}

# resolved contexts and credits in the west third of the south edge
set contexts [concat [bits out_ing_*] [bits out_egr_*]]
set_io_pin_constraint -pin_names $contexts -region [format "bottom:%.3f-%.3f" $core_x0 [expr {$die_width / 3.0}]]

# context links in the middle band, ingress above egress
set middle_bottom [expr {$lower_y + $sram_height + $halo}]
set middle_top [expr {$upper_y - $halo}]
set middle [expr {($middle_bottom + $middle_top) / 2.0}]
set_io_pin_constraint -pin_names [bits in_ing_*] -region [format "left:%.3f-%.3f" $middle $middle_top]
set_io_pin_constraint -pin_names [bits in_egr_*] -region [format "left:%.3f-%.3f" $middle_bottom $middle]

# reset at the south end of the west edge, clock at the southwest corner
set_io_pin_constraint -pin_names rst_n -region [format "left:%.3f-%.3f" $core_y0 [expr {$lower_y - $halo}]]
place_pin -pin_name clk -layer M5 -location [list [expr {$core_x0 + 0.5}] 0] -force_to_die_boundary

# test ports at the east end
set test [concat [bits tck] [bits tms] [bits tdi] [bits trst_n] [bits tdo] [bits tdo_en] \
  [bits scan_en] [bits test_mode] [bits scan_in*] [bits scan_out*]]
set_io_pin_constraint -pin_names $test -region [format "right:%.3f-%.3f" $core_y0 $core_y1]

# The speed grade takes release 1.1's pins, layer and box each, from that
# release's floorplan (FLOW_PINS_FROM), so that both grades fit the same
# place in the chip. Pins placed by their netlist alone moved up to 35 um.
proc copy_pins {def} {
  set block [ord::get_db_block]
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units] || $units != [$block getDbUnitsPerMicron]} {
    error "$def has other units than the design"
  }
  set die [$block getDieArea]
  if {![regexp {\nDIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \) ;} $text -> width height]
      || $width != [$die xMax] || $height != [$die yMax]} {
    error "$def has another die than the design"
  }
  if {![regexp {\nPINS [0-9]+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "$def has no pins"
  }
  set copied 0
  foreach entry [lrange [split [string map [list "\n    - " "\x01"] "\n$section"] "\x01"] 1 end] {
    set name [lindex $entry 0]
    if {[string match "*+ SPECIAL*" $entry]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;} $entry -> x y]} {
      error "pin $name of $def cannot be read"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $def is no port of the design"
    }
    if {[llength [$bterm getBPins]] > 0} {
      continue
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $def"
    }
  }
  puts "floorplan: $copied pins copied from $def"
}

if {[info exists ::env(FLOW_PINS_FROM)] && $::env(FLOW_PINS_FROM) ne ""} {
  copy_pins $::env(FLOW_PINS_FROM)
} else {
  place_pins -hor_layers $side_layers -ver_layers $top_layers -corner_avoidance 1.0
}

# scan flops replace the plain ones before placement
scan_swap

source [file dirname [info script]]/pdn.tcl

# the speed grade holds spare islands for metal-only changes
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES)} {
  source [file dirname [info script]]/spares.tcl
}

# utilization of cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set used [expr {$used / $dbu / $dbu}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: utilization %.2f%% (%.1f of %.1f um2)" [expr {100.0 * $used / $core_area}] $used $core_area]
if {[info exists spare_area]} {
  puts [format "floorplan: utilization without spares %.2f%%, spares %.2f%% of the core" \
    [expr {100.0 * ($used - $spare_area) / $core_area}] [expr {100.0 * $spare_area / $core_area}]]
}

set file [open $reports/floorplan.txt w]
puts $file [format "die %.3f %.3f" $die_width $die_height]
puts $file [format "core %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $file [format "utilization %.4f" [expr {$used / $core_area}]]
foreach inst [concat $table_srams $action_srams] {
  set box [$inst getBBox]
  puts $file [format "macro %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {[info exists record]} {
  puts $file [join $record "\n"]
}
close $file

write_stage floorplan
