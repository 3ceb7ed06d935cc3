source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl

# The H-tree's root sits at the die centre (138 um), and its first level
# runs east-west on M6 for 69 um to either side. Global routing left 6 of
# its 7 edges over capacity on the eastern half of that run (141 to
# 176 um), where the tck tree and the TAP data-register branch head east
# along the same rows, so the cells there are held to half density from
# 130 to 212 um, 5 um either side of the tree. Both placements are also
# routability-driven: the placer inflates cells where its own route
# estimate runs over. The edges that then stayed over capacity lay on the
# columns of the M5 supply straps, whose via stacks down to the M2 rails
# took horizontal tracks; the grid keeps fewer of those stacks (pdn.tcl;
# run record Closure, Global-route overflow).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set spine_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
# The speed grade starts the band further west (FLOW_SPINE_FROM), under
# the trunk's run along the middle band as well, where its draws left 1 to
# 8 edges over capacity.
set spine_from 130.0
if {[info exists ::env(FLOW_SPINE_FROM)]} {
  set spine_from $::env(FLOW_SPINE_FROM)
}
set spine_blockage [create_blockage -region [list $spine_from [expr {$spine_y - 5.0}] 212.0 [expr {$spine_y + 5.0}]] \
  -max_density 50]

# The speed grade's placer sees the router's capacities and swells cells
# until its routes use 0.9 of them at most (FLOW_ROUTE_AIM). With the
# placer's own capacities and its aim of 1.0, every draw left one to three
# edges over capacity at an SRAM corner or a channel mouth, where the
# band's wires turn into the pin channels.
set route_aim {}
if {[info exists ::env(FLOW_ROUTE_AIM)]} {
  set_route_adjustments
  set route_aim [list -routability_target_rc_metric $::env(FLOW_ROUTE_AIM)]
}

# a first placement gives the scan order
set density 0.60
set draw {}
if {[info exists ::env(FLOW_PLACER_DRAW)]} {
  set draw $::env(FLOW_PLACER_DRAW)
}
global_placement -density $density -skip_io -routability_driven {*}$draw
scan_stitch $reports/scan_chains.tsv
scan_enable_tree

# every port that switches gets a buffer of its own, also those that the
# constraints hold by case analysis, which buffer_ports passes over
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk tck}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    regsub -all {[][]} [$bterm getName] _ stem
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] \
      -buffer_name port_buffer_$stem -net_name port_net_$stem
  }
}

# Release 2.4 stands the buffers of the north ports under their pins while
# the rest is placed (FLOW_NORTH_BUFFERS_AT_PINS). Placed with the rest,
# the buffers of slices 12 to 16 followed their registers up to 60 um
# east, and the port nets along the top rows left 9 edges over capacity at
# x 217 to 221 um (run record Release 2.4 freeze).
set pinned {}
if {[info exists ::env(FLOW_NORTH_BUFFERS_AT_PINS)]} {
  set die [$block getDieArea]
  set top_row ""
  foreach row [$block getRows] {
    if {$top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
      set top_row $row
    }
  }
  set row_y [lindex [$top_row getOrigin] 1]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set box [$bterm getBBox]
    if {$net eq "NULL" || [$box yMax] < [$die yMax] || [$bterm getName] in {clk tck}} {
      continue
    }
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} {
      continue
    }
    set inst [lindex $buffers 0]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}] $row_y
    $inst setPlacementStatus PLACED
    lappend pinned $inst
  }
  odb::dbBlockage_destroy $spine_blockage
  detailed_placement
  foreach inst $pinned {
    $inst setPlacementStatus FIRM
  }
  set spine_blockage [create_blockage -region [list $spine_from [expr {$spine_y - 5.0}] 212.0 [expr {$spine_y + 5.0}]] \
    -max_density 50]
  puts "place: [llength $pinned] north port buffers under their pins"
}

# timing-driven placement from the first one, in the tool layer's draw
global_placement -timing_driven -routability_driven {*}$route_aim -incremental -density $density {*}$draw
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# The band is for the global placer alone. The detailed placer takes a
# blockage over the fixed tap cells for an error.
odb::dbBlockage_destroy $spine_blockage
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $reports/place_setup.txt
write_verilog $::env(FLOW_OUT_NETLIST)
write_stage place
