source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl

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

# trunk from the pin to the die centre, an H-tree of four levels down to
# 16 taps, each over a region of about 67 x 33 um, and the clock gates
# under the taps
set levels 4
set clock_net [[$block findBTerm clk] getNet]
set taps [clock_trunk_and_taps $block $clock_net $levels]
set test_clock [clock_pin_buffer $block tck]
set gated [clock_gates_to_taps $block $clock_net $taps]
clock_sinks_to_taps $block $clock_net $taps

# The TAP data-register branch below the mux gets its tree first. It
# spans the die, and with the default spacing its upper nets reached 71 ps
# of slew, so it takes stronger buffers and one every 60 um at most (40 um
# made it 60 ps later than the core registers in mode shift). It must
# stand before tck's tree is built: left unbuffered, its 250 sinks read
# 2.3 ns of slew, and the builder balanced the TAP controller against them
# with a chain of 35 buffers. The gated nets come next, then tck, with its
# buffers closer together because its tree runs from the east edge to the
# mux at the die centre. The tap trees come last and count the delay
# through each gate and its tree, so the gates land higher in the tap
# trees than the free registers.
set gated_nets {}
foreach net $gated {
  lappend gated_nets [$net getName]
}
# The speed grade puts a strong buffer right at the mux output
# (FLOW_CLOCK_MUX_DRIVER), since the mux is an AO22x2 and one draw put the
# builder's root buffer 35 um from it, which read 63.7 ps of slew.
set branch_nets {}
foreach inst [$block getInsts] {
  if {[string match $clock_mux_pattern [$inst getName]]} {
    set branch [[$inst findITerm Y] getNet]
    if {[info exists ::env(FLOW_CLOCK_MUX_DRIVER)]} {
      set branch [clock_mux_driver $block $inst $::env(FLOW_CLOCK_MUX_DRIVER)]
    }
    lappend branch_nets [$branch getName]
  }
}
set tap_nets {}
foreach tap $taps {
  lappend tap_nets [dict get $tap net]
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Release 2.4 may build its trees from other buffer sizes and another
# threshold flavour, and give the tap trees and the trees below the gates
# their own slew aim, skew, leaf cell and cluster size.
# Below the gates the builder sizes its clusters for the leaf cell named
# but then places SLVT BUFx12f whatever the cell. An LVT tree names
# BUFx12f there, since without it the builder put 424 buffers below the
# gates in place of 310, 2.1 mW more (runs tree5 and tree2).
set flavour [setting FLOW_CLOCK_FLAVOUR SL]
set buffers [lmap size [split [setting FLOW_CLOCK_BUFFERS BUFx4,BUFx8,BUFx12] ,] {string cat $size _ASAP7_75t_ $flavour}]
proc tree_options {prefix} {
  set options [list -sink_clustering_size [setting ${prefix}_CLUSTER_SIZE 24] -max_skew [setting ${prefix}_SKEW 30]]
  if {[setting ${prefix}_SLEW ""] ne ""} {
    lappend options -max_slew [setting ${prefix}_SLEW ""]
  }
  if {[setting ${prefix}_LEAF_BUFFER ""] ne ""} {
    lappend options -sink_clustering_buffer [setting ${prefix}_LEAF_BUFFER ""]_ASAP7_75t_$::flavour
  }
  return $options
}
set strong_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
# The speed grade builds each tap's tree in a call of its own
# (FLOW_CLOCK_TAP_EACH). Built with the other fifteen, one tap's tree came
# out two levels deeper, 115 to 131 ps against 73 to 92 at the others,
# with a first-level buffer 31 um off in a channel and its other branches
# padded to match. Built alone, the same tap's tree took 82 to 91 ps.
set tree_calls [list $branch_nets 60 $strong_buffers $gated_nets 0 $buffers [list [$test_clock getName]] 40 $buffers]
if {[info exists ::env(FLOW_CLOCK_TAP_EACH)] && $::env(FLOW_CLOCK_TAP_EACH)} {
  foreach net $tap_nets {
    lappend tree_calls [list $net] 0 $buffers
  }
} else {
  lappend tree_calls $tap_nets 0 $buffers
}
foreach {nets distance buffer_list} $tree_calls {
  set options {}
  if {$distance > 0} {
    set options [list -distance_between_buffers $distance]
  }
  # The speed grade aims the tap trees at a sharper edge
  # (FLOW_CLOCK_TAP_SLEW, ps), since at the default one draw read 63.8 ps
  # and at 40 ps another 63.1 ps at a clock gate's clock pin.
  if {[lindex $nets 0] in $tap_nets} {
    lappend options {*}[tree_options FLOW_CLOCK_TAP]
  } elseif {$nets eq $gated_nets} {
    lappend options {*}[tree_options FLOW_CLOCK_GATED]
  } else {
    lappend options -sink_clustering_size 24 -max_skew 30
  }
  clock_tree_synthesis \
    -clk_nets $nets \
    -buf_list $buffer_list \
    -sink_clustering_max_diameter 50 \
    {*}$options
}

if {[info exists ::env(FLOW_CLOCK_ALIGN_TAPS)] && $::env(FLOW_CLOCK_ALIGN_TAPS)} {
  clock_align_taps $block $taps slow
}
clock_align_test_branch $block shift_slow

# Each SRAM gets a buffer of its own on the input net of the nearest leaf
# buffer of the free-running register tree, so that it sits at the depth
# of that leaf. Loading the leaf itself slowed it by some 60 ps and broke
# hold at its flops. The buffer is a strong one because the SRAM clock pin
# takes 25 fF, some fifty flops' worth.
set leaves [clock_free_leaves $block $clock_net]
if {[llength $leaves] == 0} {
  error "no free leaf of the clock tree for the SRAMs"
}
set sram_clock_master BUFx16f_ASAP7_75t_SL
if {[info exists ::env(FLOW_CLOCK_SRAM_DRIVER)]} {
  set sram_clock_master $::env(FLOW_CLOCK_SRAM_DRIVER)
}

# The rails in a channel end 2 um from the SRAM, short of the M5 strap
# over the halo, so their ends take current from one side only. At 1.6
# GHz the SRAM clock buffer there read the worst VSS drop, 2.41% (run
# fast18), so the speed grade puts it on the first M5 strap into the
# channel (FLOW_SRAM_CLOCK_AT_STRAP).
proc sram_clock_strap_x {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set east [expr {[$inst getOrient] eq "MY"}]
  set best ""
  foreach swire [[$block findNet VSS] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} {
        continue
      }
      set strap_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {$east && $strap_x > [$box xMax] + $halo && ($best eq "" || $strap_x < $best)} {
        set best $strap_x
      }
      if {!$east && $strap_x < [$box xMin] - $halo && ($best eq "" || $strap_x > $best)} {
        set best $strap_x
      }
    }
  }
  if {$best eq ""} {
    error "no M5 strap in the channel of [$inst getName]"
  }
  return $best
}
set index 0
foreach {inst net} $sram_clocks {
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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_master] sram_clock_buffer_$index]
  set output [odb::dbNet_create $block sram_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best getFirstInput] getNet]
  [$buffer findITerm Y] connect $output
  $pin connect $output
  # just off the pin edge, in the channel that it faces
  set offset [expr {[$inst getOrient] eq "MY" ? 2000 : -2500}]
  set buffer_x [expr {$x + $offset}]
  if {[info exists ::env(FLOW_SRAM_CLOCK_AT_STRAP)] && $::env(FLOW_SRAM_CLOCK_AT_STRAP)} {
    set buffer_x [expr {[sram_clock_strap_x $inst] - [[$buffer getMaster] getWidth] / 2}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s beside the leaf %s, %.1f um away" [$inst getName] \
    [$buffer getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}
detailed_placement
global_connect

# port budgets follow the built tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
clock_lockup_latches $block shift shift_slow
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
