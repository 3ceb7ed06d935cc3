set scan_chain_count 24
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx4_ASAP7_75t_L
set scan_buffer_fanout 24

# instances kept off the chains on top of those found by rule, as glob patterns
set scan_exclude {}
if {[info exists ::env(FLOW_SCAN_EXCLUDE)]} {
  set scan_exclude $::env(FLOW_SCAN_EXCLUDE)
}

proc scan_block {} {
  return [ord::get_db_block]
}

proc scan_net_name {net} {
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_is_plain_flop {master_name} {
  return [regexp {^DFFHQNx[123]_ASAP7_75t_(L|SL|R)$} $master_name]
}

proc scan_twin {master_name} {
  regsub {^DFFHQNx} $master_name SDFHx twin
  return $twin
}

# port or cell at the head of a clock pin's branch
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return "port:[[lindex $bterms 0] getName]"
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst getFirstInput] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return "deep"
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# replace each plain flop on a clk branch by its scan twin, keeping its name
# and nets, because odb cannot swap masters with a different pin count.
proc scan_swap {} {
  set block [scan_block]
  set db [ord::get_db]
  set swapped 0
  set kept 0
  set delta 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![scan_is_plain_flop $master_name]} {
      continue
    }
    set name [$inst getName]
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq "port:tck" || [scan_excluded $name]} {
      incr kept
      continue
    }
    set twin [$db findMaster [scan_twin $master_name]]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus PLACED
    }
    set delta [expr {$delta + ([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
    incr swapped
  }
  global_connect
  set dbu [$block getDbUnitsPerMicron]
  puts [format "scan: %d flops swapped for scan flops, %d kept, %.1f um2 added" \
    $swapped $kept [expr {$delta / $dbu / $dbu}]]
  return $swapped
}

# area that the swap will add
proc scan_swap_area {} {
  set block [scan_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set delta 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![scan_is_plain_flop [$master getName]]} {
      continue
    }
    if {[scan_clock_root [$inst findITerm CLK]] eq "port:tck" || [scan_excluded [$inst getName]]} {
      continue
    }
    set twin [$db findMaster [scan_twin [$master getName]]]
    set delta [expr {$delta + ([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$delta / $dbu / $dbu}]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a synchronizer's first stage is a flop whose data comes from a flop of
# another clock branch. Its follower is the one flop that its output feeds.
proc scan_sync_follower {inst domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$source getFirstInput] getNet]
      continue
    }
    if {![regexp {^(DFF|SDF)} $master]} {
      return ""
    }
    set source_root [scan_clock_root [$source findITerm CLK]]
    set own_root [dict get $domains [$inst getName]]
    if {$source_root eq $own_root} {
      return ""
    }
    set followers {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$load getMaster] getName]]} {
          lappend nets [[$load getFirstOutput] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "D"} {
          lappend followers [$load getName]
        }
      }
    }
    if {[llength $followers] == 1} {
      return [lindex $followers 0]
    }
    return ""
  }
  return ""
}

# serpentine through bands of rows
proc scan_serpentine {units positions band} {
  set keyed {}
  foreach unit $units {
    lassign [dict get $positions [lindex $unit 0]] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_by_axis {units positions axis} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [dict get $positions [lindex $unit 0]] $axis] $unit]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# take units worth exactly count flops from the front of an ordered list,
# passing over a glued pair that does not fit. Returns the taken and the rest.
proc scan_take {units count} {
  set taken {}
  set deferred {}
  set size 0
  set index 0
  while {$size < $count} {
    if {$index >= [llength $units]} {
      error "scan: cannot take $count flops"
    }
    set unit [lindex $units $index]
    incr index
    if {[llength $unit] > $count - $size} {
      lappend deferred $unit
      continue
    }
    lappend taken $unit
    incr size [llength $unit]
  }
  return [list $taken [concat $deferred [lrange $units $index end]]]
}

proc scan_connect_bterm {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_dead_net $old
  }
  $bterm connect $net
}

# a net without loads goes, with the constant drivers behind it
proc scan_remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_driver $net]
  set inputs {}
  if {$driver ne ""} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead_net $input
  }
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# balanced chains in placement order, a lockup latch at each change of branch
proc scan_stitch {report} {
  set block [scan_block]
  set db [ord::get_db]
  set flops {}
  set domains {}
  set positions {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    lappend flops $name
    dict set domains $name [scan_clock_root [$inst findITerm CLK]]
    dict set positions $name [scan_center $inst]
  }
  set total [llength $flops]
  if {$total < $::scan_chain_count} {
    error "scan: only $total scan flops"
  }

  # glue each synchronizer's first stage to its follower
  set followers {}
  foreach name $flops {
    set follower [scan_sync_follower [$block findInst $name] $domains]
    if {$follower ne "" && [dict exists $domains $follower] && ![dict exists $followers $follower]} {
      dict set followers $name $follower
    }
  }
  set glued [dict values $followers]
  set units {}
  foreach name $flops {
    if {[lsearch -exact $glued $name] >= 0} {
      continue
    }
    if {[dict exists $followers $name]} {
      lappend units [list $name [dict get $followers $name]]
    } else {
      lappend units [list $name]
    }
  }

  # chain lengths within one flop of each other
  set base [expr {$total / $::scan_chain_count}]
  set extra [expr {$total % $::scan_chain_count}]
  set lengths {}
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    lappend lengths [expr {$base + ($chain < $extra ? 1 : 0)}]
  }

  # two chains to each column across the die, the lower one first
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(5.4 * $dbu)}]
  set chains {}
  set rest [scan_by_axis $units $positions 0]
  foreach {lower upper} $lengths {
    lassign [scan_take $rest [expr {$lower + $upper}]] column rest
    lassign [scan_take [scan_by_axis $column $positions 1] $lower] first second
    foreach region [list $first $second] {
      set by_domain {}
      foreach unit $region {
        dict lappend by_domain [dict get $domains [lindex $unit 0]] $unit
      }
      # Other branches go in the middle of the core branch, so that both
      # ends of every chain are core flops. A chain that ended on a TAP
      # data register would drive scan_out from tck in functional mode.
      set core {}
      if {[dict exists $by_domain port:clk]} {
        set core [scan_serpentine [dict get $by_domain port:clk] $positions $band]
        dict unset by_domain port:clk
      }
      set half [expr {[llength $core] / 2}]
      set ordered [lrange $core 0 [expr {$half - 1}]]
      foreach key [lsort [dict keys $by_domain]] {
        lappend ordered {*}[scan_serpentine [dict get $by_domain $key] $positions $band]
      }
      lappend ordered {*}[lrange $core $half end]
      set members {}
      foreach unit $ordered {
        lappend members {*}$unit
      }
      lappend chains $members
    }
  }

  # enable to every scan flop
  set enable [[$block findBTerm scan_en] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
  }

  set lockup_master [$db findMaster $::scan_lockup_master]
  set lockups 0
  set file [open $report w]
  puts $file "chain\tposition\tinstance\tclock\tlockup"
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$input eq "NULL"} {
      set input [odb::dbNet_create $block "scan_in\[$chain\]"]
      [$block findBTerm "scan_in\[$chain\]"] connect $input
    }
    set previous ""
    set position 0
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm SE] connect $enable
      set lockup ""
      if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $name]} {
        set source [$block findInst $previous]
        set lockup "scan_lockup_${chain}_$position"
        set latch [odb::dbInst_create $block $lockup_master $lockup]
        [$latch findITerm D] connect $input
        [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
        set input [odb::dbNet_create $block "${lockup}_q"]
        [$latch findITerm Q] connect $input
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        incr lockups
      }
      [$inst findITerm SI] connect $input
      puts $file "$chain\t$position\t$name\t[dict get $domains $name]\t$lockup"
      set input [scan_output_net $block $inst]
      set previous $name
      incr position
    }
    scan_connect_bterm $block "scan_out\[$chain\]" $input
  }
  close $file
  global_connect

  set lengths {}
  foreach members $chains {
    lappend lengths [llength $members]
  }
  puts "scan: $total flops in $::scan_chain_count chains of [lsort -unique -integer $lengths], $lockups lockup latches, [dict size $followers] synchronizer pairs kept together"
  return $lockups
}

proc scan_cluster {items parts_limit} {
  if {[llength $items] <= $parts_limit} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_cluster [lrange $sorted 0 [expr {$half - 1}]] $parts_limit] \
    [scan_cluster [lrange $sorted $half end] $parts_limit]]
}

# scan_en tree by recursive halving, one buffer at the centre of each cluster
proc scan_enable_tree {} {
  set block [scan_block]
  set db [ord::get_db]
  set master [$db findMaster $::scan_buffer_master]
  set root [[$block findBTerm scan_en] getNet]
  set items {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [scan_center [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
    }
  }
  set level 0
  set buffers 0
  while {[llength $items] > $::scan_buffer_fanout} {
    set next {}
    set index 0
    foreach cluster [scan_cluster $items $::scan_buffer_fanout] {
      set name "scan_en_buffer_${level}_$index"
      set net [odb::dbNet_create $block "${name}_out"]
      set sx 0
      set sy 0
      foreach item $cluster {
        lassign $item iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sx $x
        incr sy $y
      }
      set x [expr {$sx / [llength $cluster]}]
      set y [expr {$sy / [llength $cluster]}]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  global_connect
  puts "scan: scan_en tree of $buffers buffers in $level levels"
}
