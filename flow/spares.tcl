# Spare islands for metal-only changes, placed as fixed cells before
# global placement. Two islands stand in each channel between SRAM
# columns for each SRAM row, at a quarter and three quarters of its
# height, and islands stand about 20 um apart along the middle of each of
# the three bands, so that no register is far from one. An island that
# would touch a gcell over 90% of its horizontal capacity in the maps of
# FLOW_SPARE_HOT, or a channel mouth, moves to the nearest place clear of
# them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Two row segments of six cells, each with its own ties. Every input is
# tied so that the output rests low. The strip east of the last column is
# too narrow for them, and takes the same cells in four row segments.
set layouts {
  wide {
    {INVx2 high NAND2x1 high NOR2x1 high NAND4xp75 high AOI21x1 high XOR2x2 low}
    {BUFx4 low NAND2x1 high NOR2x1 high NOR4xp75 high OAI21x1 high AO22x1 low}
  }
  narrow {
    {INVx2 high NAND2x1 high NAND4xp75 high}
    {NOR2x1 high AOI21x1 high XOR2x2 low}
    {BUFx4 low NAND2x1 high NOR4xp75 high}
    {NOR2x1 high OAI21x1 high AO22x1 low}
  }
}
set spare_suffix _ASAP7_75t_L
set spare_pitch 20.0
set mouth_depth 4.0
set search_x 8.0
set search_y 4.0

proc master_of {name} {
  set master [[ord::get_db] findMaster $name$::spare_suffix]
  if {$master eq "NULL"} {
    error "spares: no cell $name$::spare_suffix"
  }
  return $master
}
dict for {kind segments} $layouts {
  set widest 0
  foreach row $segments {
    set width [expr {2 * [[master_of TIEHIx1] getWidth]}]
    foreach {cell tie} $row {
      incr width [[master_of $cell] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  dict set island_widths $kind $widest
}
set island_width [dict get $island_widths wide]

# geometry from the macros and the core
set core_box [$block getCoreArea]
set core_left [$core_box xMin]
set core_right [$core_box xMax]
set core_bottom [$core_box yMin]
set core_top [$core_box yMax]
set halo_dbu [expr {round(2.0 * $dbu)}]
set macro_boxes {}
set sram_rows {}
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set sram_rows [$box yMin] [$box yMax]
  dict set columns [$box xMin] [$box xMax]
}
if {[dict size $sram_rows] != 2} {
  error "spares: expected two SRAM rows, found [dict size $sram_rows]"
}

# channels: the gaps between columns wider than two halos
set channels {}
set previous_end ""
foreach start [lsort -integer [dict keys $columns]] {
  if {$previous_end ne "" && $start - $previous_end > 2 * $halo_dbu + $island_width} {
    lappend channels [list $previous_end $start]
  }
  set previous_end [expr {max([dict get $columns $start], $previous_end eq "" ? 0 : $previous_end)}]
}

# bands: below, between and above the SRAM rows
set row_bottoms [lsort -integer [dict keys $sram_rows]]
set lower_top [dict get $sram_rows [lindex $row_bottoms 0]]
set upper_top [dict get $sram_rows [lindex $row_bottoms 1]]
set bands [list \
  [list $core_bottom [expr {[lindex $row_bottoms 0] - $halo_dbu}]] \
  [list [expr {$lower_top + $halo_dbu}] [expr {[lindex $row_bottoms 1] - $halo_dbu}]] \
  [list [expr {$upper_top + $halo_dbu}] $core_top]]

# places an island may not touch: hot gcells and channel mouths
set keepouts {}
if {[info exists ::env(FLOW_SPARE_HOT)]} {
  set file [open $::env(FLOW_SPARE_HOT)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[scan $line "%f %f %f %f %f" x0 y0 x1 y1 value] != 5} {
      error "spares: cannot read \"$line\" of $::env(FLOW_SPARE_HOT)"
    }
    lappend keepouts [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  close $file
  if {[llength $keepouts] == 0} {
    error "spares: $::env(FLOW_SPARE_HOT) lists no gcell"
  }
}
set depth [expr {round($mouth_depth * $dbu)}]
foreach channel $channels {
  lassign $channel x0 x1
  dict for {bottom top} $sram_rows {
    lappend keepouts [list $x0 [expr {$bottom - $halo_dbu - $depth}] $x1 [expr {$bottom + $depth}]]
    lappend keepouts [list $x0 [expr {$top - $depth}] $x1 [expr {$top + $halo_dbu + $depth}]]
  }
}

# free spans of each placement row: its pieces less what stands there
# and the keepouts
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_tops [$box yMin] [$box yMax]
  dict set row_orients [$box yMin] [$row getOrient]
}
set obstacles $keepouts
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set rows {}
foreach y0 [lsort -integer [dict keys $row_pieces]] {
  set y1 [dict get $row_tops $y0]
  set spans {}
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by1 > $y0 && $by0 < $y1} {
      lappend spans [list $bx0 $bx1]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set free {}
  foreach piece [lsort -integer -index 0 [dict get $row_pieces $y0]] {
    lassign $piece left x1
    foreach span $spans {
      lassign $span s0 s1
      if {$s1 <= $left || $s0 >= $x1} {
        continue
      }
      if {$s0 > $left} {
        lappend free [list $left $s0]
      }
      set left [expr {max($left, $s1)}]
    }
    if {$x1 > $left} {
      lappend free [list $left $x1]
    }
  }
  lappend rows [list $y0 $y1 [dict get $row_orients $y0] $free [lindex [lsort -integer -index 0 [dict get $row_pieces $y0]] 0 0]]
}

# The left edge nearest to want at which an island of the given width fits
# in row index and the count - 1 rows above it, or "" where none fits.
set site ""
foreach row [$block getRows] {
  set width [[$row getSite] getWidth]
  if {$site ne "" && $width != $site} {
    error "spares: rows of site widths $site and $width"
  }
  set site $width
}
proc free_left {index want count width} {
  lassign [lindex $::rows $index] y0 y1 orient free origin
  for {set part 1} {$part < $count} {incr part} {
    set above [lindex $::rows [expr {$index + $part}]]
    if {$above eq "" || [lindex $above 0] != $y1} {
      return ""
    }
    set y1 [lindex $above 1]
    set both {}
    foreach a $free {
      foreach b [lindex $above 3] {
        set g0 [expr {max([lindex $a 0], [lindex $b 0])}]
        set g1 [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$g1 > $g0} {
          lappend both [list $g0 $g1]
        }
      }
    }
    set free $both
  }
  set best ""
  foreach gap $free {
    lassign $gap g0 g1
    set first [expr {$origin + (($g0 - $origin + $::site - 1) / $::site) * $::site}]
    set last [expr {$origin + (($g1 - $width - $origin) / $::site) * $::site}]
    if {$last < $first} {
      continue
    }
    set x [expr {$origin + ((min(max($want, $first), $last) - $origin) / $::site) * $::site}]
    if {$x < $first} {
      set x $first
    }
    if {$best eq "" || abs($x - $want) < abs($best - $want)} {
      set best $x
    }
  }
  return $best
}

# the clear place nearest to a wanted centre, within the search window
proc island_place {cx cy count width} {
  set want [expr {$cx - $width / 2}]
  set reach_x [expr {round($::search_x * $::dbu)}]
  set reach_y [expr {round($::search_y * $::dbu)}]
  set best ""
  set best_cost 0
  for {set index 0} {$index < [llength $::rows] - $count + 1} {incr index} {
    set top [lindex $::rows [expr {$index + $count - 1}] 1]
    set y [expr {([lindex $::rows $index 0] + $top) / 2}]
    if {abs($y - $cy) > $reach_y} {
      continue
    }
    set x [free_left $index $want $count $width]
    if {$x eq "" || abs($x - $want) > $reach_x} {
      continue
    }
    set cost [expr {hypot($x - $want, $y - $cy)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $index $x]
      set best_cost $cost
    }
  }
  return $best
}

# wanted centres, channels first
set wanted {}
foreach channel $channels {
  lassign $channel x0 x1
  set cx [expr {($x0 + $x1) / 2}]
  dict for {bottom top} $sram_rows {
    foreach share {0.25 0.75} {
      lappend wanted [list $cx [expr {round($bottom + $share * ($top - $bottom))}] wide]
    }
  }
}
set count [expr {int(ceil(($core_right - $core_left) / ($spare_pitch * $dbu)))}]
set step [expr {double($core_right - $core_left) / $count}]
foreach band $bands {
  lassign $band y0 y1
  for {set index 0} {$index < $count} {incr index} {
    lappend wanted [list [expr {round($core_left + ($index + 0.5) * $step)}] [expr {($y0 + $y1) / 2}] wide]
  }
}

# The strip between the last column and the core's east edge holds the
# TAP's registers beside the test pins, about 25 um from the nearest
# channel or band island.
set last_end [tcl::mathfunc::max {*}[dict values $columns]]
if {$core_right - $last_end - $halo_dbu >= [dict get $island_widths narrow]} {
  set cx [expr {($last_end + $halo_dbu + $core_right) / 2}]
  dict for {bottom top} $sram_rows {
    lappend wanted [list $cx [expr {($bottom + $top) / 2}] narrow]
  }
}

# islands: cells from the left, ties last in each row segment
set tiehi [master_of TIEHIx1]
set tielo [master_of TIELOx1]
set island 0
set spare_cells 0
set spare_area 0.0
set moved 0
set record {}
foreach centre $wanted {
  lassign $centre cx cy kind
  set segments [dict get $layouts $kind]
  set width [dict get $island_widths $kind]
  set place [island_place $cx $cy [llength $segments] $width]
  if {$place eq ""} {
    error [format "spares: no clear place for an island within %.1f x %.1f um of (%.2f, %.2f)" \
      $search_x $search_y [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  }
  lassign $place index left
  set top [lindex $rows [expr {$index + [llength $segments] - 1}] 1]
  if {abs($left + $width / 2 - $cx) > $site || abs(([lindex $rows $index 0] + $top) / 2 - $cy) > [lindex $rows $index 1] - [lindex $rows $index 0]} {
    incr moved
  }
  set part 0
  foreach row $segments {
    lassign [lindex $rows [expr {$index + $part}]] y0 y1 orient
    set prefix spare_${island}_$part
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set x $left
    set number 0
    foreach {cell tie} $row {
      set inst [odb::dbInst_create $block [master_of $cell] ${prefix}_$number]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {$tie eq "high" ? $high : $low}]
        }
      }
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr number
    }
    foreach {master net name} [list $tiehi $high tiehi $tielo $low tielo] {
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set x [expr {$x + [$master getWidth]}]
      incr number
    }
    incr spare_cells $number
    incr part
  }
  lappend record [format "island spare_%d %.3f %.3f %.3f %.3f" $island [expr {$left / double($dbu)}] \
    [expr {[lindex $rows $index 0] / double($dbu)}] [expr {($left + $width) / double($dbu)}] \
    [expr {$top / double($dbu)}]]
  incr island
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d islands, %d cells, %.1f um2, %d moved off hot gcells or mouths" \
  $island $spare_cells $spare_area $moved]
set file [open $reports/spares.txt w]
puts $file [join $record "\n"]
close $file
