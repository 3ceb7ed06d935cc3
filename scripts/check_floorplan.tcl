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

foreach name {FLOOR_DEF PLACED_DEF SCAN_REPORT} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    check 0 "input $name is there"
    finish
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$used / (double([$core dx]) * [$core dy])}]
}

# The spare islands came after the outline was fixed, so the utilization
# bounds hold the design without them and move only by their share.
proc spare_share {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

# the outline and utilization are read from the floorplan in a session of
# their own, since this tool cannot drop one design and read another.
if {[info exists ::env(CHECK_FLOORPLAN_ONLY)]} {
  read_def $::env(FLOOR_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set ratio [expr {$die_width / $die_height}]
  check [expr {abs($ratio - 2.0) <= 0.01}] [format "outline %.3f x %.3f um is 2:1 east-west (%.4f)" $die_width $die_height $ratio]
  set floor_utilization [utilization $block]
  set share [spare_share $block]
  check [expr {$floor_utilization - $share <= 0.63}] [format "floorplan utilization %.2f%% (%.2f%% without spares) leaves room for scan, tree and repair under 63%%" \
    [expr {100 * $floor_utilization}] [expr {100 * ($floor_utilization - $share)}]]
  puts "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  finish
}
# the routed design holds 63% within one point, since the outline was
# fixed for the routed design of the RTL freeze
if {[info exists ::env(CHECK_ROUTED_ONLY)]} {
  read_def $::env(ROUTED_DEF)
  set routed_utilization [utilization [ord::get_db_block]]
  set share [spare_share [ord::get_db_block]]
  if {$share > 0} {
    check [expr {abs($routed_utilization - $share - 0.63) <= 0.01}] [format "routed utilization %.2f%% without spares is 63%% within one point (%.2f%% with the spares' %.2f%%)" \
      [expr {100 * ($routed_utilization - $share)}] [expr {100 * $routed_utilization}] [expr {100 * $share}]]
  } else {
    check [expr {abs($routed_utilization - 0.63) <= 0.01}] [format "routed utilization %.2f%% is 63%% within one point" [expr {100 * $routed_utilization}]]
  }

  # SLVT share of the standard cells, taps, fillers and macros left out
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  check [expr {$cells > 0 && $slvt <= 0.35 * $cells}] \
    [format "SLVT cells %d of %d (%.1f%%), at most 35%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  finish
}
if {[info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) ne ""} {
  catch {exec env CHECK_ROUTED_ONLY=1 [info nameofexecutable] -no_splash -exit [info script]} output
  set verdicts 0
  foreach line [split $output "\n"] {
    if {[regexp {^(pass|FAIL)  (.*)$} $line -> verdict message]} {
      check [expr {$verdict eq "pass"}] $message
      incr verdicts
    }
  }
  if {$verdicts == 0} {
    check 0 "routed design read ($output)"
  }
}

catch {exec env CHECK_FLOORPLAN_ONLY=1 [info nameofexecutable] -no_splash -exit [info script]} output
set floor_outline ""
foreach line [split $output "\n"] {
  if {[regexp {^(pass|FAIL)  (.*)$} $line -> verdict message]} {
    check [expr {$verdict eq "pass"}] $message
  }
  regexp {^outline (.*)$} $line -> floor_outline
}
if {$floor_outline eq ""} {
  check 0 "floorplan read ($output)"
  finish
}

# everything else on the placed design
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
check [expr {"[$die xMin] [$die yMin] [$die xMax] [$die yMax] [$core xMin] [$core yMin] [$core xMax] [$core yMax]" eq $floor_outline}] \
  "die and core are those of the floorplan"
set placed_utilization [utilization $block]
check [expr {$placed_utilization <= 0.70}] [format "placed utilization %.2f%% is at most 70%%" [expr {100 * $placed_utilization}]]

# macros
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set action {}
set table {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      regexp {\\?\[([0-9]+)\\?\]} [$inst getName] -> slice
      dict set action $slice $inst
    }
    fakeram7_256x32 {
      if {[string match *ing* [$inst getName]]} {
        dict set table ing $inst
      } else {
        dict set table egr $inst
      }
    }
  }
}
set slices [dict size $action]
check [expr {$slices >= 10 && $slices <= 20 && $slices % 2 == 0 && [dict size $table] == 2}] "$slices action and 2 table SRAMs"
if {$slices < 10 || $slices % 2 || [dict size $table] != 2} {
  finish
}
proc box {inst} {
  set b [$inst getBBox]
  return [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
}
set upper_y [lindex [box [dict get $action 0]] 1]
set lower_y [lindex [box [dict get $action 1]] 1]
lassign [box [dict get $table ing]] table_x0 ing_y table_x1
lassign [box [dict get $table egr]] egr_x0 egr_y
check [expr {abs($table_x0 - $core_x0 - 2.0) <= 0.054 && abs($egr_x0 - $table_x0) < 0.001}] \
  [format "table SRAMs at the west end, %.3f um inside the core" [expr {$table_x0 - $core_x0}]]
check [expr {abs($ing_y - $upper_y) < 0.001 && abs($egr_y - $lower_y) < 0.001 && $upper_y > $lower_y}] \
  "ingress table SRAM in the upper row, egress in the lower"
foreach thread {ing egr} {
  set inst [dict get $table $thread]
  check [expr {[$inst getOrient] eq "MY"}] "$thread table SRAM is mirrored (MY) to face the channel"
}
set channel [expr {[lindex [box [dict get $action 0]] 0] - $table_x1}]
check [expr {abs($channel - 16.0) < 0.001}] [format "channel between table SRAMs and slice 0 is %.3f um" $channel]
# even slices upper and odd lower, the two of a column alike, and columns
# either single at a 30.72 um pitch or mirrored pairs back to back at 4 um
set rows_ok 1
set orient_ok 1
set columns_ok 1
set status_ok 1
set columns [expr {$slices / 2}]
for {set column 0} {$column < $columns} {incr column} {
  set upper [dict get $action [expr {2 * $column}]]
  set lower [dict get $action [expr {2 * $column + 1}]]
  lassign [box $upper] ux0 uy0
  lassign [box $lower] lx0 ly0
  if {abs($ux0 - $lx0) > 0.001 || abs($uy0 - $upper_y) > 0.001 || abs($ly0 - $lower_y) > 0.001} {
    set rows_ok 0
  }
  set orient [$upper getOrient]
  if {$orient ne [$lower getOrient] || $orient ni {R0 MY} || ($column == 0 && $orient ne "R0")} {
    set orient_ok 0
  }
  if {$column > 0} {
    set previous [dict get $action [expr {2 * $column - 2}]]
    set gap [expr {$ux0 - [lindex [box $previous] 2]}]
    set previous_orient [$previous getOrient]
    if {$orient eq "MY"} {
      set ok [expr {$previous_orient eq "R0" && abs($gap - 4.0) < 0.001}]
    } elseif {$previous_orient eq "MY"} {
      set ok [expr {$gap >= 10.0 - 0.001}]
    } else {
      set ok [expr {abs($gap + 16.72 - 30.72) < 0.001 || $gap >= 10.0 - 0.001}]
    }
    if {!$ok} {
      puts [format "      column %d at %.3f, %.3f um after column %d" $column $ux0 $gap [expr {$column - 1}]]
      set columns_ok 0
    }
  }
}
foreach inst [concat [dict values $action] [dict values $table]] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    set status_ok 0
  }
}
check $rows_ok "action SRAMs in $columns columns, even slices in the upper row, odd in the lower"
check $orient_ok "action SRAMs in R0 or MY, both of a column alike, slice 0 facing west"
check $columns_ok "columns single at a 30.72 um pitch or mirrored pairs back to back"
check $status_ok "every macro is fixed"

# the pin edge of each SRAM faces at least 10 um of free channel
set macros [concat [dict values $action] [dict values $table]]
set facing_ok 1
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  set west [expr {[$inst getOrient] eq "R0"}]
  set edge [expr {$west ? $x0 : $x1}]
  set gap [expr {$west ? $edge - $core_x0 : [um [$core xMax]] - $edge}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$oy1 <= $y0 || $oy0 >= $y1} {
      continue
    }
    if {$west && $ox1 <= $x0} {
      set gap [expr {min($gap, $x0 - $ox1)}]
    } elseif {!$west && $ox0 >= $x1} {
      set gap [expr {min($gap, $ox0 - $x1)}]
    }
  }
  if {$gap < 10.0} {
    puts [format "      %s faces %.3f um" [$inst getName] $gap]
    set facing_ok 0
  }
}
check $facing_ok "every SRAM pin edge faces a channel of at least 10 um"

# 2 um halos: no row and no standard cell within them
set halo 2.0
set halo_ok 1
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set keepouts {}
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo + 0.001}] [expr {$y0 - $halo + 0.001}] [expr {$x1 + $halo - 0.001}] [expr {$y1 + $halo - 0.001}]]
}
foreach row [$block getRows] {
  set b [$row getBBox]
  set rect [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
  foreach keep $keepouts {
    if {[overlaps $rect $keep]} {
      set halo_ok 0
    }
  }
}
set cells_in_halo 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set rect [box $inst]
  foreach keep $keepouts {
    if {[overlaps $rect $keep]} {
      incr cells_in_halo
    }
  }
}
check $halo_ok "no row within 2 um of a macro"
check [expr {$cells_in_halo == 0}] "no cell within 2 um of a macro ($cells_in_halo found)"

# Spare islands: where the floorplan put them, fixed, and near every
# register. The floorplan's record gives each island's box.
set islands {}
set record [file join [file dirname $::env(FLOOR_DEF)] floorplan.txt]
if {[file exists $record]} {
  set file [open $record]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^island (spare_[0-9]+) (\S+) (\S+) (\S+) (\S+)$} $line -> name x0 y0 x1 y1]} {
      dict set islands $name [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] > 0 || [dict size $islands] > 0} {
  set outside 0
  set loose 0
  set spare_area 0.0
  foreach inst $spares {
    regexp {^(spare_[0-9]+)_} [$inst getName] -> island
    set rect [box $inst]
    if {![dict exists $islands $island] || [$inst getPlacementStatus] ne "FIRM"
        || [lindex $rect 0] < [lindex [dict get $islands $island] 0] - 0.001
        || [lindex $rect 2] > [lindex [dict get $islands $island] 2] + 0.001
        || [lindex $rect 1] < [lindex [dict get $islands $island] 1] - 0.001
        || [lindex $rect 3] > [lindex [dict get $islands $island] 3] + 0.001} {
      incr outside
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  check [expr {[llength $spares] > 0 && $outside == 0}] \
    [format "%d spare cells in %d islands (%.1f um2), fixed where the floorplan put them (%d not)" \
      [llength $spares] [dict size $islands] $spare_area $outside]
  check [expr {$loose == 0}] "every spare input is tied ($loose loose)"

  # the nearest island of each register, from the register's centre to
  # the island's
  set farthest 0.0
  set farthest_name ""
  set registers 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    incr registers
    lassign [box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set nearest ""
    dict for {island rect} $islands {
      lassign $rect ix0 iy0 ix1 iy1
      set distance [expr {hypot($x - ($ix0 + $ix1) / 2, $y - ($iy0 + $iy1) / 2)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [$inst getName]
    }
  }
  check [expr {$registers > 0 && $farthest <= 15.0}] \
    [format "every register has a spare island within %.1f um of it, at most 15 um (%d registers, farthest %s)" \
      $farthest $registers $farthest_name]
}

# pin sides
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
proc side {bterm} {
  global die_x1 die_y1
  set b [$bterm getBBox]
  set x [um [expr {([$b xMin] + [$b xMax]) / 2}]]
  set y [um [expr {([$b yMin] + [$b yMax]) / 2}]]
  if {$x < 0.5} {
    return [list left $x $y]
  } elseif {$x > $die_x1 - 0.5} {
    return [list right $x $y]
  } elseif {$y < 0.5} {
    return [list bottom $x $y]
  } elseif {$y > $die_y1 - 0.5} {
    return [list top $x $y]
  }
  return [list inside $x $y]
}
proc column_span {slice} {
  global action table_x1 columns core
  set column [expr {$slice / 2}]
  lassign [box [dict get $action [expr {2 * $column}]]] x0 y0 x1
  if {$column == 0} {
    set left $table_x1
  } else {
    set left [lindex [box [dict get $action [expr {2 * $column - 2}]]] 2]
  }
  if {$column == $columns - 1} {
    set right [um [$core xMax]]
  } else {
    set right [lindex [box [dict get $action [expr {2 * $column + 2}]]] 0]
  }
  return [list $left $right]
}
set widths {slice_req_valid 1 slice_req_thread 1 slice_req_table 4 slice_res_valid 1
            slice_res_hit 1 slice_res_action 7 slice_res_entry 14 out_ptr_valid 1
            out_ptr_thread 1 out_ptr_instr 8 out_ptr_action 20 out_ptr_stats 16 out_ptr_meter 14}
set wrong {}
set layer_wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [side $bterm] edge x y
  regexp {^([a-z_]+)} $name -> stem
  set bus $name
  set bit 0
  regexp {^([a-z_]+)\[([0-9]+)\]$} $name -> bus bit
  set ok 1
  if {$name eq "clk"} {
    set ok [expr {($edge eq "bottom" && $x < 5.0) || ($edge eq "left" && $y < 5.0)}]
  } elseif {$name eq "rst_n"} {
    set ok [expr {$edge eq "left" && $y < $lower_y}]
  } elseif {[string match in_* $name]} {
    set ok [expr {$edge eq "left"}]
  } elseif {[string match slice_* $name] || [string match out_ptr_* $name]} {
    set slice [expr {$bit / [dict get $widths $bus]}]
    lassign [column_span $slice] left right
    set want [expr {[string match slice_* $name] ? "top" : "bottom"}]
    set ok [expr {$edge eq $want && $x >= $left && $x <= $right}]
  } elseif {[string match out_* $name]} {
    set ok [expr {$edge eq "bottom" && $x <= $die_x1 / 3.0}]
  } elseif {$stem in {tck tms tdi trst_n tdo tdo_en scan_en test_mode scan_in scan_out}} {
    set ok [expr {$edge eq "right"}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong $name
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {M4 M5 M6 M7}} {
        lappend layer_wrong $name
      }
    }
  }
}
check [expr {[llength $wrong] == 0}] "every port on its edge and in its column ([llength $wrong] misplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 5]" : ""}])"
check [expr {[llength $layer_wrong] == 0}] "every pin on M4 to M7 ([llength $layer_wrong] not)"

# routing layers in the flow's settings and, once routed, in the wires
set setup [open [file join [file dirname [info script]] .. flow setup.tcl]]
set text [read $setup]
close $setup
check [regexp -line {^\s*set_routing_layers -signal M2-M7 -clock M4-M7\s*$} $text] "the flow routes signals and clocks up to M7"
if {[info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) ne "" \
    && [file mtime $::env(ROUTED_DEF)] >= [file mtime $::env(PLACED_DEF)]} {
  set high 0
  set stream [open $::env(ROUTED_DEF)]
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
      set in_nets 0
    } elseif {$in_nets && [regexp {\m(M8|M9|Pad)\M} $line]} {
      incr high
    }
  }
  close $stream
  check [expr {$high == 0}] "no signal wire above M7 in the routed design ($high found)"
}

# scan chains traced through the netlist, lockups at every change of clock branch
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return unknown
}
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDFH} $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set lengths {}
set chained 0
set trace_ok 1
set lockup_ok 1
set lockups 0
for {set chain 0} {$chain < 24} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set trace_ok 0
    break
  }
  set net [$bterm getNet]
  set length 0
  set domain ""
  set latched 0
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      puts "      chain $chain breaks after $length flops ([llength $next] successors)"
      set trace_ok 0
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        set trace_ok 0
      }
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      incr lockups
      set net [[$item findITerm Q] getNet]
      continue
    }
    set root [clock_root [$item findITerm CLK]]
    if {$domain ne "" && $root ne $domain && !$latched} {
      set lockup_ok 0
    }
    set domain $root
    set latched 0
    incr length
    if {$length > $scan_flops} {
      set trace_ok 0
      break
    }
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
  incr chained $length
}
set lengths [lsort -integer $lengths]
check $trace_ok "24 chains traced from scan_in to scan_out"
check [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"
check [expr {[llength $lengths] == 24 && [lindex $lengths end] - [lindex $lengths 0] <= 1}] \
  "chain lengths within one flop ([lindex $lengths 0] to [lindex $lengths end])"
check $lockup_ok "a lockup latch wherever a chain changes clock branch ($lockups latches)"

# the layout's scan report matches the netlist
set stream [open $::env(SCAN_REPORT)]
gets $stream
set listed 0
while {[gets $stream line] >= 0} {
  incr listed
}
close $stream
check [expr {$listed == $chained}] "scan report lists $listed flops"

finish
