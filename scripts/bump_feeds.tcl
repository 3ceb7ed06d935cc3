# Each rail's bumps lie on a square grid, the VDD grid centred on the die
# and the VSS grid half a pitch off in both axes, and a bump feeds the M9
# straps of its net under a 16 um square pad. A copy that sees the chip's
# bumps elsewhere is given by the offset dx, dy of the VDD grid from the
# centre, which moves the VSS grid with it.
proc m9_straps {net_name} {
  set found {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  return $found
}

# the number of bumps that land on straps, and their feed points in um
proc bump_feeds {net dx dy {pitch 50.0}} {
  set pad 16.0
  set step 6.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x1 [expr {[$die xMin] / double($dbu)}]
  set die_y1 [expr {[$die yMin] / double($dbu)}]
  set die_x2 [expr {[$die xMax] / double($dbu)}]
  set die_y2 [expr {[$die yMax] / double($dbu)}]
  set x0 [expr {($die_x1 + $die_x2) / 2.0 + $dx}]
  set y0 [expr {($die_y1 + $die_y2) / 2.0 + $dy}]
  if {$net eq "VSS"} {
    set x0 [expr {$x0 + $pitch / 2.0}]
    set y0 [expr {$y0 + $pitch / 2.0}]
  }

  set boxes [m9_straps $net]
  if {![llength $boxes]} {
    error "no M9 straps on $net"
  }
  # Every bump whose pad reaches the die is tried, on all four edges alike,
  # so that a mirrored copy sees the same bumps as the offset it maps onto.
  set first_x [expr {$x0 - $pitch * ceil(($x0 - $die_x1) / $pitch)}]
  set first_y [expr {$y0 - $pitch * ceil(($y0 - $die_y1) / $pitch)}]
  set points {}
  set bumps 0
  for {set bump_x $first_x} {$bump_x < $die_x2 + $pad / 2.0} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $first_y} {$bump_y < $die_y2 + $pad / 2.0} {set bump_y [expr {$bump_y + $pitch}]} {
      set fed 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set strap_x [expr {($x1 + $x2) / 2.0 / $dbu}]
        if {abs($strap_x - $bump_x) > $pad / 2.0} {
          continue
        }
        for {set y [expr {$bump_y - $pad / 2.0 + 1.0}]} {$y <= $bump_y + $pad / 2.0 - 1.0} {set y [expr {$y + $step}]} {
          if {$y * $dbu > $y1 && $y * $dbu < $y2} {
            lappend points [list $strap_x $y]
            set fed 1
          }
        }
      }
      incr bumps $fed
    }
  }
  return [list $bumps $points]
}
