source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# the SRAM clock pins leave the tree builder's view, or it puts them on a
# macro tree of their own that arrives far from the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 50 \
  -max_skew 45

# each SRAM gets a buffer of its own, a twin of the nearest leaf buffer of
# the free-running register tree, on that buffer's input net. Loading the
# leaf itself slowed it by some 60 ps and broke hold at its flops.
proc free_leaves {block root} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH|^DFF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    # a leaf of the free tree leads back to the root without a clock gate
    set upper [[$driver getFirstInput] getNet]
    set free 1
    for {set depth 0} {$depth < 32 && $upper ne $root} {incr depth} {
      set source ""
      foreach iterm [$upper getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "" || ![regexp {^BUF|^INV} [[$source getMaster] getName]]} {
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

set index 0
foreach {inst net} $sram_clocks {
  if {$index == 0} {
    set leaves [free_leaves $block $net]
    if {[llength $leaves] == 0} {
      error "no free leaf of the clock tree for [$inst getName]"
    }
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best getFirstInput] getNet]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  # just off the pin edge, in the channel that it faces
  set offset [expr {[$inst getOrient] eq "MY" ? 2000 : -2500}]
  $buffer setLocation [expr {$x + $offset}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, a twin of %s %.1f um away" [$inst getName] \
    [$buffer getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}
detailed_placement
global_connect

# port budgets follow the built tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew
report_clock_latency

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $reports/cts_skew.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/cts_hold.txt
write_stage cts
