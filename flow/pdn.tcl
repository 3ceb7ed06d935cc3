global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, the stock M5 and M6 straps, M7 at a regular pitch, and a wide
# M8 and M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The speed grade halves the M7 pitch (FLOW_M7_PITCH), since at 1.6 GHz
# the VSS drop in the north band, farthest from the VSS bumps, read 2.42%.
set m7_pitch 10.8
if {[info exists ::env(FLOW_M7_PITCH)]} {
  set m7_pitch $::env(FLOW_M7_PITCH)
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between V6 cuts and the default arrays leave 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# default V8 arrays break the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the SRAMs take the core M5 straps on their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# pdngen joins every rail to every M5 strap with a stack of vias from M2 to
# M5, and each stack leaves pads on M3 and M4. On the columns of a strap
# pair the global router then counts 20 horizontal tracks a cell edge where
# the cells beside them have 24, and every edge left over capacity in the
# closure trials lay on such a column (run record Closure, Global-route
# overflow). Here every rail keeps its via to M3, the M3 pads of a strap
# column join into an M3 strap under the M5 strap, and only one stack in
# four goes on up through M4: each strap column keeps one VDD and one VSS
# stack in every eight rails, 1.35 and 0.81 um apart, so that no 0.57 um
# routing cell holds two M4 pads, and the columns take turns, so that each
# rail keeps a stack at every fourth column. A run of rails in one column
# that would keep no stack keeps all of them.
proc stagger_rail_stacks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set rail_y0 [[$block getCoreArea] yMin]
  set row [expr {round(0.27 * $dbu)}]
  set column [expr {round(5.4 * $dbu)}]
  set m3 [$tech findLayer M3]
  set half_width [expr {round(0.045 * $dbu)}]
  set kept 0
  set thinned 0
  set straps 0
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set swire [lindex [$net getSWires] 0]
    # the parts of every stack by their common centre
    set parts [dict create]
    set rail_vias {}
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        set key [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom ni {M2 M3 M4}} {
            continue
          }
          dict lappend parts $key [list $bottom $shape]
          if {$bottom eq "M2" && [[$via getTopLayer] getName] eq "M3"} {
            lappend rail_vias $key
          }
        } elseif {[[$shape getTechLayer] getName] eq "M3"} {
          dict lappend parts $key [list M3 $shape]
        }
      }
    }
    # the stacks of each strap column, bottom to top
    set columns [dict create]
    foreach key $rail_vias {
      lassign $key x y
      dict lappend columns $x $y
    }
    dict for {x ys} $columns {
      set ys [lsort -integer $ys]
      # runs of rails 0.54 um apart
      set runs {}
      set run {}
      foreach y $ys {
        if {[llength $run] && abs($y - [lindex $run end] - 2 * $row) > 2} {
          lappend runs $run
          set run {}
        }
        lappend run $y
      }
      lappend runs $run
      foreach run $runs {
        set keep {}
        foreach y $run {
          set k [expr {round(double($y - $rail_y0) / $row)}]
          set c [expr {$x / $column}]
          if {($k - 2 * $c) % 8 in {0 5}} {
            lappend keep $y
          }
        }
        if {[llength $keep] == 0} {
          set keep $run
        }
        # the M3 strap over the run's pads
        set x0 {}
        set x1 {}
        set y0 {}
        set y1 {}
        foreach y $run {
          set found 0
          foreach part [dict get $parts [list $x $y]] {
            if {[lindex $part 0] eq "M3"} {
              set pad [lindex $part 1]
              if {$x0 eq ""} {
                lassign [list [$pad xMin] [$pad xMax] [$pad yMin] [$pad yMax]] x0 x1 y0 y1
              }
              set x0 [expr {min($x0, [$pad xMin])}]
              set x1 [expr {max($x1, [$pad xMax])}]
              set y0 [expr {min($y0, [$pad yMin])}]
              set y1 [expr {max($y1, [$pad yMax])}]
              set found 1
            }
          }
          if {!$found} {
            error "pdn: the $supply rail via at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um has no M3 pad"
          }
        }
        # as wide as a pad, 0.09 um, one of the widths that M3 allows
        if {[llength $run] > 1} {
          odb::dbSBox_create $swire $m3 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1 STRIPE
          incr straps
        }
        # the vias above M3 go from every stack but those kept
        foreach y $run {
          if {$y in $keep} {
            incr kept
            continue
          }
          foreach part [dict get $parts [list $x $y]] {
            if {[lindex $part 0] in {M3 M4}} {
              odb::dbSBox_destroy [lindex $part 1]
            }
          }
          incr thinned
        }
      }
    }
  }
  puts "pdn: $straps M3 straps, $kept rail stacks kept to M5, $thinned end at M3"
}
stagger_rail_stacks
