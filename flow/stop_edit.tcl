# Edits of the stop-flag change on release 1.1's final layout: the IDCODE
# capture gates, two stop registers a slice, the winner's stop select in
# each resolve, and the chains grown to take the new flops. Every cell of
# the start stays where it is, and fillers and decaps give way only where
# a new cell goes.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set new_cells {}
set new_flops {}
set rewired {}
set touched_nets {}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# cells of the start by plain name
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [plain [$inst getName]] $inst
}

proc start_cell {name} {
  if {![dict exists $::start_cells $name]} {
    error "stop: no cell $name in the start"
  }
  return [dict get $::start_cells $name]
}

proc start_match {pattern} {
  set found {}
  dict for {name inst} $::start_cells {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "stop: [$inst getName] $pin is unconnected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "stop: net [$net getName] has no driver"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "stop: net $name exists"
  }
  return $net
}

# a new cell at a target point, to be legalized later
proc new_cell {master name point} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "stop: cannot create $name of $master"
  }
  set width [[$cell getMaster] getWidth]
  $cell setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $::row_height / 2}]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
  return $cell
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
  if {[lsearch -exact $::new_cells $inst] < 0} {
    lappend ::rewired "[plain [$inst getName]]/$pin"
  }
}

# IDCODE version 2
# Bit 28 now captures 0 and bit 29 captures 1. Synthesis built the capture
# of a 1 as an AOI22 and of a 0 as an AO32, so the two gates trade
# registers, each moved one bit along the shift path, and bit 28's hold
# term takes a new inverter.
set f28 [start_cell {u_tap.idcode_shift[28]$_DFFE_PP_}]
set f29 [start_cell {u_tap.idcode_shift[29]$_DFFE_PP_}]
set f30 [start_cell {u_tap.idcode_shift[30]$_DFFE_PP_}]
set one_gate [driver [pin_net $f28 D]]
set zero_gate [driver [pin_net $f29 D]]
set q28_n [pin_net $f28 QN]
set q29_n [pin_net $f29 QN]
set q30_n [pin_net $f30 QN]
set q29 [pin_net $zero_gate B1]
set q30 [pin_net $zero_gate A3]
if {![string match AOI22* [[$one_gate getMaster] getName]] || ![string match AO32* [[$zero_gate getMaster] getName]]
    || [pin_net $one_gate A1] ne $q28_n || [pin_net $one_gate B1] ne $q29_n
    || [pin_net [driver $q29] A] ne $q29_n || [pin_net [driver $q30] A] ne $q30_n} {
  error "stop: the IDCODE capture gates of bits 28 and 29 are not as expected"
}
set d28 [pin_net $f28 D]
set d29 [pin_net $f29 D]
connect $f28 D $d29
connect $f29 D $d28
connect $one_gate A1 $q29_n
connect $one_gate B1 $q30_n
set q28_inverter [new_cell INVx1_ASAP7_75t_R u_tap.eco_idcode_28_inverter [center $f28]]
set q28 [new_net u_tap.eco_idcode_28]
connect $q28_inverter A $q28_n
connect $q28_inverter Y $q28
connect $zero_gate A3 $q29
connect $zero_gate B1 $q28
puts "stop: IDCODE capture of bits 28 and 29 exchanged"

# stop registers of each slice
# r3_stop follows word[63] beside the R3 next-table bits, and r4_stop
# follows r3_stop beside the R4 lane's. The flops hold the true value, as
# synthesis keeps polarity, so each D takes an inverter from the QN before.
proc group {slice name} {
  set members {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend members [start_cell "gen_slice\[$slice\].u_slice.${name}\[$bit\]\$_DFF_P_"]
  }
  return $members
}

proc group_point {members} {
  set points {}
  foreach member $members {
    lappend points [center $member]
  }
  return [centroid $points]
}

set slices 0
while {[dict exists $start_cells "gen_slice\[$slices\].u_slice.word\[63\]\$_DFF_P_"]} {
  incr slices
}
if {$slices < 10} {
  error "stop: $slices slices found"
}
set stop_n {}
set flop_group {}
for {set slice 0} {$slice < $slices} {incr slice} {
  set prefix "gen_slice\\\[$slice\\\].u_slice"
  set word [start_cell "gen_slice\[$slice\].u_slice.word\[63\]\$_DFF_P_"]
  set r3_group [group $slice r3_next_table]
  set r4_group [group $slice r4_next_table]
  set r3_point [group_point $r3_group]
  set r4_point [group_point $r4_group]
  set flop_master [[[lindex $r3_group 0] getMaster] getName]
  regsub {^SDFHx[0-9]} $flop_master SDFHx1 flop_master

  set r3 [new_cell $flop_master "${prefix}.r3_stop\$_DFF_P_" $r3_point]
  set r3_in [new_cell INVx1_ASAP7_75t_L "${prefix}.eco_r3_stop_inverter" [centroid [list [center $word] $r3_point]]]
  set r3_d [new_net "${prefix}.eco_r3_stop_d"]
  connect $r3_in A [pin_net $word QN]
  connect $r3_in Y $r3_d
  connect $r3 D $r3_d
  set r3_qn [new_net "${prefix}.eco_r3_stop_qn"]
  connect $r3 QN $r3_qn

  set r4 [new_cell $flop_master "${prefix}.r4_stop\$_DFF_P_" $r4_point]
  set r4_in [new_cell INVx1_ASAP7_75t_L "${prefix}.eco_r4_stop_inverter" [centroid [list $r3_point $r4_point]]]
  set r4_d [new_net "${prefix}.eco_r4_stop_d"]
  connect $r4_in A $r3_qn
  connect $r4_in Y $r4_d
  connect $r4 D $r4_d
  set r4_qn [new_net "${prefix}.eco_r4_stop_qn"]
  connect $r4 QN $r4_qn

  lappend stop_n $r4_qn
  lappend new_flops $r3 $r4
  dict set flop_group [$r3 getName] $r3_group
  dict set flop_group [$r4 getName] $r4_group
}
puts "stop: [llength $new_flops] stop registers in $slices slices"

# winner's stop in each resolve
# The candidates come from their QN, through a buffer beside each flop
# that keeps the select's wire off the existing winner logic. With P(s)
# the OR of the candidates below slice s, the winner's flag is clear
# exactly where every slice has cn | P | stop_n set. P comes from groups of
# three in three levels, and the late stop bits pass only the OA33, the
# AND5 and the AO21 that forms the keep term, which is low for a context
# that hits a stopping winner. The keep term masks each predication D
# input.
proc place_point {net} {
  return [center [driver $net]]
}

# a net may not share its cell's name in the netlist
proc gate {master name point inputs} {
  set cell [new_cell $master $name $point]
  set output [new_net ${name}_net]
  foreach {pin net} $inputs {
    connect $cell $pin $net
  }
  connect $cell Y $output
  return $output
}

set and_masters {1 {} 2 AND2x2_ASAP7_75t_SL 3 AND3x2_ASAP7_75t_SL 4 AND4x2_ASAP7_75t_SL 5 AND5x2_ASAP7_75t_SL}
set and_pins {A B C D E}
set nand_masters {1 INVx1_ASAP7_75t_SL 2 NAND2x1_ASAP7_75t_SL 3 NAND3x1_ASAP7_75t_SL}
set nand_pins {A B C}

proc and_of {name point nets} {
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  set inputs {}
  foreach pin $::and_pins net $nets {
    if {$net ne ""} {
      lappend inputs $pin $net
    }
  }
  return [gate [dict get $::and_masters [llength $nets]] $name $point $inputs]
}

proc nand_of {name point nets} {
  set inputs {}
  if {[llength $nets] == 1} {
    set inputs [list A [lindex $nets 0]]
  } else {
    foreach pin $::nand_pins net $nets {
      if {$net ne ""} {
        lappend inputs $pin $net
      }
    }
  }
  return [gate [dict get $::nand_masters [llength $nets]] $name $point $inputs]
}

foreach thread {ing egr} {
  set prefix "u_resolve_$thread"
  set cn {}
  for {set slice 0} {$slice < $slices} {incr slice} {
    set candidate [start_match "^${prefix}\\.r4_candidate\\\[$slice\\\]\\\$"]
    if {[llength $candidate] != 1} {
      error "stop: [llength $candidate] r4_candidate\[$slice\] registers in $prefix"
    }
    set cn_flop [pin_net [lindex $candidate 0] QN]
    lappend cn [gate BUFx2_ASAP7_75t_SL "${prefix}.eco_stop_candidate_$slice" [center [lindex $candidate 0]] [list A $cn_flop]]
  }
  set points {}
  foreach net $cn {
    lappend points [place_point $net]
  }
  set select_point [centroid $points]

  # candidates below each slice
  set groups {}
  for {set first 0} {$first < $slices} {incr first 3} {
    set members [lrange $cn $first [expr {$first + 2}]]
    set point [centroid [lrange $points $first [expr {$first + 2}]]]
    lappend groups [and_of "${prefix}.eco_stop_group_[expr {$first / 3}]" $point $members]
  }
  set group_below {}
  for {set index 0} {$index < min([llength $groups], 5)} {incr index} {
    lappend group_below [and_of "${prefix}.eco_stop_below_$index" $select_point [lrange $groups 0 $index]]
  }
  set below [list ""]
  for {set slice 1} {$slice < $slices} {incr slice} {
    set index [expr {$slice / 3}]
    set nets [lrange $cn [expr {3 * $index}] [expr {$slice - 1}]]
    if {$index > 5} {
      set nets [concat [list [lindex $group_below 4]] [lrange $groups 5 [expr {$index - 1}]] $nets]
    } elseif {$index > 0} {
      set nets [concat [list [lindex $group_below [expr {$index - 1}]]] $nets]
    }
    if {[llength $nets] > 3} {
      error "stop: the select takes 21 slices at most"
    }
    lappend below [nand_of "${prefix}.eco_stop_below_slice_$slice" $select_point $nets]
  }

  # clear where every slice passes
  set pairs {}
  for {set slice 0} {$slice < $slices} {incr slice 2} {
    set inputs {}
    foreach pin_group {A B} offset {0 1} {
      set index [expr {min($slice + $offset, $slices - 1)}]
      set cn_net [lindex $cn $index]
      set below_net [lindex $below $index]
      if {$below_net eq ""} {
        set below_net $cn_net
      }
      lappend inputs ${pin_group}1 $cn_net ${pin_group}2 $below_net ${pin_group}3 [lindex $stop_n $index]
    }
    set point [centroid [list $select_point [place_point [lindex $stop_n $slice]]]]
    lappend pairs [gate OA33x2_ASAP7_75t_SL "${prefix}.eco_stop_pair_[expr {$slice / 2}]" $point $inputs]
  }
  if {[llength $pairs] > 10} {
    error "stop: [llength $pairs] slice pairs, the select takes ten at most"
  }
  set halves {}
  for {set first 0} {$first < [llength $pairs]} {incr first 5} {
    set members [lrange $pairs $first [expr {$first + 4}]]
    set master [dict get $and_masters [llength $members]]
    set inputs {}
    foreach pin $and_pins net $members {
      if {$net ne ""} {
        lappend inputs $pin $net
      }
    }
    lappend halves [gate $master "${prefix}.eco_stop_clear_[expr {$first / 5}]" $select_point $inputs]
  }
  if {[llength $halves] == 1} {
    lappend halves [lindex $halves 0]
  }

  set hit_flop [start_match "^${prefix}\\.out_hit_q\\\$"]
  if {[llength $hit_flop] != 1} {
    error "stop: no out_hit_q in $prefix"
  }
  set hit_d [pin_net [lindex $hit_flop 0] D]
  set pred {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [start_match "^${prefix}\\.out_pred_q\\\[$bit\\\]\\\$"]
    if {[llength $flop] != 1} {
      error "stop: no out_pred_q\[$bit\] in $prefix"
    }
    lappend pred [lindex $flop 0]
  }
  set pred_point [group_point $pred]
  set hit_point [place_point $hit_d]
  set hit_n [gate INVx2_ASAP7_75t_SL "${prefix}.eco_stop_hit_n" $hit_point [list A $hit_d]]
  set keep_point [centroid [list $select_point $hit_point]]
  set keep [gate AO21x2_ASAP7_75t_SL "${prefix}.eco_stop_keep" $keep_point \
    [list A1 [lindex $halves 0] A2 [lindex $halves 1] B $hit_n]]
  set keep [gate BUFx12f_ASAP7_75t_SL "${prefix}.eco_stop_keep_repeater" \
    [centroid [list $keep_point $pred_point]] [list A $keep]]

  # four buffers of four masks each, by place
  set by_x {}
  foreach flop $pred {
    lappend by_x [list [lindex [center $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]
  foreach quarter {0 1 2 3} {
    set flops {}
    foreach item [lrange $by_x [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] {
      lappend flops [lindex $item 1]
    }
    set local_keep [gate BUFx4f_ASAP7_75t_SL "${prefix}.eco_stop_keep_buffer_$quarter" [group_point $flops] [list A $keep]]
    foreach flop $flops {
      regexp {out_pred_q\\?\[([0-9]+)\\?\]} [$flop getName] -> bit
      set masked [gate AND2x2_ASAP7_75t_SL "${prefix}.eco_stop_pred_$bit" [center $flop] \
        [list A [pin_net $flop D] B $local_keep]]
      connect $flop D $masked
    }
  }
  puts "stop: $prefix stop select built, 16 predication inputs masked"
}

# scan chains
# Every chain grows to 524 or 525 flops. Each new flop goes where it adds
# the least wire between two core flops of a chain, and the assignment of
# flops to chains, with each chain's count bounded, is solved as one
# minimum-cost matching over chain slots. A buffer at each end of the new
# hops keeps their wire off the functional nets of the flops on either
# side, and adds hold margin.
source [file dirname [info script]]/scan.tcl

proc chain_elements {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  while {1} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm]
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
    if {[llength $found] != 1} {
      error "stop: chain $chain breaks after [llength $elements] elements"
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        error "stop: chain $chain ends at [$item getName]"
      }
      return $elements
    }
    set domain latch
    if {$kind eq "flop"} {
      set domain [scan_clock_root [$item findITerm CLK]]
      set net [pin_net $item QN]
    } else {
      set net [pin_net $item Q]
    }
    lappend elements [list $item $domain [center $item]]
  }
}

proc chain_flops {elements} {
  set count 0
  foreach element $elements {
    if {[lindex $element 1] ne "latch"} {
      incr count
    }
  }
  return $count
}

# cheapest place in a chain: the position after which the flop goes, and its cost
proc best_insertion {elements point} {
  set best ""
  set cost 0
  for {set index 0} {$index + 1 < [llength $elements]} {incr index} {
    lassign [lindex $elements $index] a a_domain a_point
    lassign [lindex $elements [expr {$index + 1}]] b b_domain b_point
    if {$a_domain ne "port:clk" || $b_domain ne "port:clk"} {
      continue
    }
    set added [expr {[distance $a_point $point] + [distance $point $b_point] - [distance $a_point $b_point]}]
    if {$best eq "" || $added < $cost} {
      set best $index
      set cost $added
    }
  }
  return [list $best $cost]
}

# minimum-cost assignment of rows to columns, rows <= columns
proc assignment {costs rows columns} {
  set infinity 1e18
  for {set j 0} {$j <= $columns} {incr j} {
    set u($j) 0.0
    set v($j) 0.0
    set p($j) 0
    set way($j) 0
  }
  for {set i 0} {$i <= $rows} {incr i} {
    set u($i) 0.0
  }
  for {set i 1} {$i <= $rows} {incr i} {
    set p(0) $i
    set j0 0
    for {set j 0} {$j <= $columns} {incr j} {
      set minimum($j) $infinity
      set used($j) 0
    }
    while {1} {
      set used($j0) 1
      set i0 $p($j0)
      set delta $infinity
      set j1 0
      for {set j 1} {$j <= $columns} {incr j} {
        if {$used($j)} {
          continue
        }
        set current [expr {[lindex $costs [expr {$i0 - 1}] [expr {$j - 1}]] - $u($i0) - $v($j)}]
        if {$current < $minimum($j)} {
          set minimum($j) $current
          set way($j) $j0
        }
        if {$minimum($j) < $delta} {
          set delta $minimum($j)
          set j1 $j
        }
      }
      for {set j 0} {$j <= $columns} {incr j} {
        if {$used($j)} {
          set u($p($j)) [expr {$u($p($j)) + $delta}]
          set v($j) [expr {$v($j) - $delta}]
        } else {
          set minimum($j) [expr {$minimum($j) - $delta}]
        }
      }
      set j0 $j1
      if {$p($j0) == 0} {
        break
      }
    }
    while {$j0 != 0} {
      set j1 $way($j0)
      set p($j0) $p($j1)
      set j0 $j1
    }
  }
  set result {}
  for {set j 1} {$j <= $columns} {incr j} {
    if {$p($j) != 0} {
      dict set result [expr {$p($j) - 1}] [expr {$j - 1}]
    }
  }
  return $result
}

set chains {}
set total [llength $new_flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set elements [chain_elements $chain]
  lappend chains $elements
  incr total [chain_flops $elements]
}
set short [expr {$total / $scan_chain_count}]
set long_chains [expr {$total % $scan_chain_count}]

# slots: each chain's missing flops up to the short length must be filled,
# one more is free, and a filled slot of the first kind earns a bonus that
# outweighs any wire
set slots {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [chain_flops [lindex $chains $chain]]
  if {$flops > $short} {
    error "stop: chain $chain holds $flops flops, above $short"
  }
  for {set count $flops} {$count < $short} {incr count} {
    lappend slots [list $chain 1]
  }
  if {$long_chains > 0} {
    lappend slots [list $chain 0]
  }
}
set bonus [expr {1e12}]
set costs {}
foreach flop $new_flops {
  set point [center $flop]
  set by_chain_cost {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [best_insertion [lindex $chains $chain] $point] index cost
    dict set by_chain_cost $chain [expr {$index eq "" ? 1e15 : $cost}]
  }
  set row {}
  foreach slot $slots {
    lassign $slot chain required
    lappend row [expr {[dict get $by_chain_cost $chain] - ($required ? $bonus : 0)}]
  }
  lappend costs $row
}
set match [assignment $costs [llength $new_flops] [llength $slots]]
set by_chain {}
dict for {row column} $match {
  dict lappend by_chain [lindex [lindex $slots $column] 0] [lindex $new_flops $row]
}

set scan_wire 0
dict for {chain flops} $by_chain {
  set elements [lindex $chains $chain]
  foreach flop $flops {
    set point [center $flop]
    lassign [best_insertion $elements $point] index cost
    if {$index eq ""} {
      error "stop: no place for [$flop getName] in chain $chain"
    }
    set after [lindex [lindex $elements [expr {$index + 1}]] 0]
    set feed [pin_net $after SI]
    regsub {\$_DFF_P_$} [$flop getName] {} base
    regsub {\.([a-z0-9_]+)$} $base {.eco_\1} base
    set scan_in [gate BUFx2_ASAP7_75t_L "${base}_scan_in" [place_point $feed] [list A $feed]]
    connect $flop SI $scan_in
    set scan_out [gate BUFx2_ASAP7_75t_L "${base}_scan_out" $point [list A [pin_net $flop QN]]]
    connect $after SI $scan_out
    set elements [linsert $elements [expr {$index + 1}] [list $flop port:clk $point]]
    incr scan_wire $cost
  }
  lset chains $chain $elements
}

# legalization
# Every filler and decap gives way for the legalizer, every other cell is
# held, and the fill that no new cell covers afterwards goes back under
# its own name and place.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

set is_new {}
foreach cell $new_cells {
  dict set is_new [$cell getName] 1
}
set removed_fill {}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    continue
  }
  if {[is_fill $inst]} {
    lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus] [$inst getSourceType]]
    odb::dbInst_destroy $inst
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set targets {}
foreach cell $new_cells {
  dict set targets [$cell getName] [$cell getLocation]
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved_max 0
foreach cell $new_cells {
  set moved [distance [dict get $targets [$cell getName]] [$cell getLocation]]
  set moved_max [expr {max($moved_max, $moved)}]
}
puts [format "stop: %d new cells legalized, the farthest %.2f um from its target" \
  [llength $new_cells] [expr {double($moved_max) / $dbu}]]

# fill back where no new cell stands
set covered {}
foreach cell $new_cells {
  set box [$cell getBBox]
  dict lappend covered [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
}
set fill_removed {}
set fill_restored 0
foreach record $removed_fill {
  lassign $record name master location orient status source
  set fill [odb::dbInst_create $block [$db findMaster $master] $name]
  $fill setSourceType $source
  $fill setOrient $orient
  $fill setLocation {*}$location
  $fill setPlacementStatus $status
  set box [$fill getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set clash 0
  if {[dict exists $covered $row]} {
    foreach span [dict get $covered $row] {
      if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    odb::dbInst_destroy $fill
    lappend fill_removed [plain $name]
  } else {
    incr fill_restored
  }
}
puts "stop: [llength $fill_removed] fill cells removed under new cells, $fill_restored put back"

# clock and scan enable of each new flop, from the nearest register of its group
foreach flop $new_flops {
  set point [center $flop]
  set nearest ""
  set best 0
  foreach member [dict get $flop_group [$flop getName]] {
    set d [distance $point [center $member]]
    if {$nearest eq "" || $d < $best} {
      set nearest $member
      set best $d
    }
  }
  connect $flop CLK [pin_net $nearest CLK]
  connect $flop SE [pin_net $nearest SE]
  puts "stop: [plain [$flop getName]] on [plain [[[$flop findITerm CLK] getNet] getName]], [format %.1f [expr {double($best) / $dbu}]] um from [plain [$nearest getName]]"
}

# chains traced again, and the scan report
set file [open $reports/scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tclock\tlockup"
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set position 0
  set lockup ""
  foreach element [chain_elements $chain] {
    lassign $element inst domain
    if {$domain eq "latch"} {
      set lockup [$inst getName]
      continue
    }
    puts $file "$chain\t$position\t[$inst getName]\t$domain\t$lockup"
    set lockup ""
    incr position
  }
  lappend lengths $position
}
close $file
puts [format "stop: chains of %s flops, %.1f um of scan wire added" \
  [lsort -unique -integer $lengths] [expr {double($scan_wire) / $dbu}]]

# fill that gave way, for the run record
set file [open $reports/fill_removed.txt w]
foreach name [lsort $fill_removed] {
  puts $file $name
}
close $file

# exceptions for the frozen check
# The check counts no filler or decap, so only the new clock sinks are listed.
set file [open $reports/frozen.toml w]
puts $file "# Written by the stop-flag ECO stage (flow/stop_edit.tcl) from its own"
puts $file "# record of the edits, and committed. The stage fails where its record differs."
puts $file "\[frozen\]"
puts $file "start = \"$::env(FLOW_IN)\""
puts $file "keep = \[\"ports\", \"placement\", \"pins\", \"pin_order\", \"outline\", \"clock_tree\"\]"
puts $file "except = \["
foreach name [lmap flop $new_flops {plain [$flop getName]}] {
  puts $file "  \"$name\","
}
puts $file "\]"
puts $file "reason = \"The r3_stop and r4_stop flops are the stop-flag change's new\
registers. Each is a new sink on the clock tree leaf that clocks its\
group's nearest register.\""
close $file
puts "stop: [llength $new_cells] cells added, [llength $fill_removed] fill cells removed, [llength $rewired] pins of start cells rewired"
