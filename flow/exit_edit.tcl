# Edits of the exit change on release 2.2's final layout. Spare cells take
# the new logic: their inputs leave the tie nets for the design's nets and
# their outputs drive new nets. No cell is added, removed, resized or
# moved, and every net whose pins change is listed in touched_nets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched_nets {}
set used {}
set edits {}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [plain [$inst getName]] $inst
}

# exactly one cell whose plain name matches pattern
proc one_cell {pattern what} {
  set found {}
  dict for {name inst} $::cells {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "exit: [llength $found] cells for $what ($pattern), one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "exit: [plain [$inst getName]]/$pin is unconnected"
  }
  return $net
}

proc output {inst} {
  return [pin_net $inst Y]
}

proc driver {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "exit: net [plain [$net getName]] has [llength $found] drivers"
  }
  return [lindex $found 0]
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master $inst]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [master $inst]]
}

# The signal behind the buffers and inverters that repair put in: the
# net ahead of them and the number of inversions, odd or even. Two pins
# with the same signal carry the same value.
proc source_of {net} {
  set parity 0
  while {[llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      break
    }
    set parity [expr {$parity ^ [is_inverter $inst]}]
    set net [pin_net $inst A]
  }
  return [list $net $parity]
}

proc signal {net} {
  lassign [source_of $net] root parity
  return "[$root getName]/$parity"
}

# the input signals of a gate, each with the net at the gate
proc gate_inputs {gate} {
  set signals {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set signals [signal [$iterm getNet]] [$iterm getNet]
    }
  }
  return $signals
}

# every net that a net reaches through buffers and inverters, with its
# parity, and the other input pins that it reaches
proc tree {net {parity 0}} {
  set nets [dict create [$net getName] $parity]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_inverter $inst]} {
        set nets [dict merge $nets [tree [output $inst] [expr {$parity ^ [is_inverter $inst]}]]]
      }
    }
  }
  return $nets
}

proc leaves {net} {
  set found {}
  dict for {name parity} [tree $net] {
    foreach iterm [[$::block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_buffer $inst] && ![is_inverter $inst]} {
        lappend found [list $iterm $parity]
      }
    }
  }
  return $found
}

# the gate behind a register's D input
proc d_gate {flop} {
  lassign [source_of [pin_net $flop D]] net parity
  if {$parity} {
    error "exit: [plain [$flop getName]]/D is an inverted copy of its gate's output"
  }
  return [driver $net]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The spares and their ties are dont_touch in the flow, which also bars
# their connections from an edit, so the flag is cleared on what changes.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  foreach item [list $inst $old $net] {
    if {$item ne "NULL" && [$item isDoNotTouch]} {
      $item setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
  lappend ::edits [list [plain [$inst getName]] $pin [expr {$old eq "NULL" ? "-" : [plain [$old getName]]}] [plain [$net getName]]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "exit: net $name exists"
  }
  return $net
}

# free spares by kind
# A spare is free while every input is on a tie net of its island and its
# output is open.
set free {}
dict for {name inst} $cells {
  if {![regexp {^spare_[0-9]+_[0-9]_[0-9]+$} $name] || [string match TIE* [master $inst]]} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set open 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_[0-9]+_[0-9]_(high|low)$} [$net getName]])} {
      set open 0
    }
  }
  if {$open} {
    regsub {_ASAP7_75t_.*$} [master $inst] {} kind
    dict lappend free $kind $inst
  }
}
set spare_count 0
dict for {kind insts} $free {
  incr spare_count [llength $insts]
}
puts "exit: $spare_count free spares in [dict size $free] kinds"

# the nearest free spare of a kind, with its output on a new net
proc take_spare {kind point role} {
  if {![dict exists $::free $kind] || [llength [dict get $::free $kind]] == 0} {
    error "exit: no free $kind spare for $role"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $kind] {
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::free $kind [lsearch -all -inline -exact -not [dict get $::free $kind] $best]
  set output [new_net "[plain [$best getName]]_$role"]
  connect $best Y $output
  lappend ::used [list $best $role $point $best_distance]
  return $best
}

# A register farther than 10 um from the spare that reads it is read
# through a spare buffer beside it, so that its QN keeps a short wire.
# Without one the packet flag's QN took 55 um of wire to its NAND4, and
# its path to out_next_table_q lost 10 ps.
proc tap {flop spare role} {
  set qn [pin_net $flop QN]
  if {[distance [center $flop] [center $spare]] <= 10 * $::dbu} {
    return $qn
  }
  set buffer [take_spare BUFx4 [center $flop] "${role}_tap"]
  connect $buffer A $qn
  return [output $buffer]
}

# the tie-high net of a spare's own row segment
proc tie_high {inst} {
  regexp {^(spare_[0-9]+_[0-9])_} [plain [$inst getName]] -> prefix
  set net [$::block findNet ${prefix}_high]
  if {$net eq "NULL"} {
    error "exit: no net ${prefix}_high"
  }
  return $net
}

# registers in the fan-in of a net, as far back as the first register
proc cone_registers {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]] || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [driver $net]
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [master $inst]]} {
      lappend found [plain [$inst getName]]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $found
}

# registers of a line, highest index first
proc line_bits {pattern what} {
  set bits {}
  dict for {name inst} $::cells {
    if {[regexp $pattern $name -> index]} {
      lappend bits [list $index $inst]
    }
  }
  if {[llength $bits] == 0} {
    error "exit: no registers for $what ($pattern)"
  }
  return [lsort -integer -decreasing -index 0 $bits]
}

# AND when the output is 0 whenever pins are 0, OR when it is 1 whenever
# they are 1, whatever the other inputs, from the cell's Liberty function
proc factor_kind {inst pins} {
  set lib_cell [lindex [get_lib_cells */[master $inst]] 0]
  set function ""
  set inputs {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $lib_pin direction] eq "output"} {
      set function [get_property $lib_pin function]
    } elseif {[get_property $lib_pin direction] eq "input"} {
      lappend inputs [get_full_name $lib_pin]
    }
  }
  if {$function eq "" || ![regexp {^[A-Z0-9()*+! ]+$} $function]} {
    error "exit: cannot read the function \"$function\" of [master $inst]"
  }
  set others [lmap pin $inputs {expr {$pin in $pins ? [continue] : $pin}}]
  set kinds {}
  foreach {kind value} {AND 0 OR 1} {
    set holds 1
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
      set map {}
      foreach pin $pins {
        lappend map $pin $value
      }
      foreach pin $others position [lsearch -all $others *] {
        lappend map $pin [expr {($code >> $position) & 1}]
      }
      set formula [string map {* && + ||} [string map [lsort -stride 2 -decreasing $map] $function]]
      if {[expr $formula] != $value} {
        set holds 0
        break
      }
    }
    if {$holds} {
      lappend kinds $kind
    }
  }
  if {[llength $kinds] != 1} {
    error "exit: [plain [$inst getName]] ([master $inst], $function) holds [join $pins ,] as no AND or OR factor"
  }
  return [lindex $kinds 0]
}

# exit term of each resolve
foreach thread {ing egr} {
  set resolve "u_resolve_$thread"
  set delay "u_delay_$thread"

  set pred {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pred [one_cell "^[string map {. \\.} $resolve]\\.out_pred_q\\\[$bit\\\]\\\$" "$resolve out_pred_q\[$bit\]"]
  }
  set r4_hit [one_cell "^[string map {. \\.} $resolve]\\.r4_hit\\\$" "$resolve r4_hit"]

  # The context enable is the one input signal of the D gates whose net
  # ahead of buffers and inverters reaches those 16 gates and nothing
  # else, all through the same number of inversions.
  set gates [lmap flop $pred {d_gate $flop}]
  set gate_names [lsort [lmap gate $gates {$gate getName}]]
  set shared ""
  foreach gate $gates {
    set signals [dict keys [gate_inputs $gate]]
    set shared [expr {$shared eq "" ? $signals : [lmap item $shared {expr {$item in $signals ? $item : [continue]}}]}]
  }
  set enables {}
  foreach item $shared {
    regexp {^(.*)/([01])$} $item -> name parity
    set net [$block findNet $name]
    set reached [lmap leaf [leaves $net] {expr {[lindex $leaf 1] != $parity ? "other" : [[[lindex $leaf 0] getInst] getName]}}]
    if {[lsort -unique $reached] eq $gate_names} {
      lappend enables [list $net $parity]
    }
  }
  if {[llength $enables] != 1} {
    error "exit: $resolve has [llength $enables] signals that reach exactly the 16 out_pred_q D gates, one expected"
  }
  lassign [lindex $enables 0] enable parity
  set enable_driver [driver $enable]

  # polarity at the D gates, and so at the enable's own net
  set senses {}
  foreach leaf [leaves $enable] {
    set iterm [lindex $leaf 0]
    set kind [master [$iterm getInst]]
    if {[regexp {^(NAND|NOR|AOI|OAI)[0-9]} $kind]} {
      dict set senses [expr {$parity ? "high" : "low"}] 1
    } elseif {[regexp {^(AND|OR|AO|OA)[0-9]} $kind]} {
      dict set senses [expr {$parity ? "low" : "high"}] 1
    } else {
      error "exit: $resolve D gate [plain [[$iterm getInst] getName]] ($kind) is not unate in its enable"
    }
  }
  if {[dict size $senses] != 1} {
    error "exit: the D gates of $resolve read the enable in both polarities"
  }
  set sense [dict keys $senses]

  # default byte and packet flag
  set default_bits [line_bits "^[string map {. \\.} $delay]\\.default_line\\\[(\[0-9\]+)\\\]\\\$" "$delay default_line"]
  set top [lindex $default_bits 0 0]
  if {($top + 1) % 8 != 0} {
    error "exit: $delay default_line ends at bit $top, not on a byte"
  }
  set default_byte [lmap item [lrange $default_bits 0 7] {lindex $item 1}]
  if {[lindex $default_bits 7 0] != $top - 7} {
    error "exit: $delay default_line lacks a bit of its last byte"
  }
  set packet ""
  set packet_bits [lsearch -all -inline -regexp [dict keys $cells] "^[string map {. \\.} $delay]\\.gen_packet\\.cfg_line\\\["]
  if {$thread eq "ing"} {
    set packet [lindex [line_bits "^[string map {. \\.} $delay]\\.gen_packet\\.cfg_line\\\[(\[0-9\]+)\\\]\\\$" "$delay cfg_line"] 0 1]
  } elseif {[llength $packet_bits] > 0} {
    error "exit: $delay has packet flags, which egress must not"
  }

  # all ones: two NOR4 of the QN outputs
  set halves {}
  foreach part {0 1} {
    set bits [lrange $default_byte [expr {4 * $part}] [expr {4 * $part + 3}]]
    set spare [take_spare NOR4xp75 [centroid $bits] "${thread}_default_ones_$part"]
    foreach pin {A B C D} flop $bits {
      connect $spare $pin [pin_net $flop QN]
    }
    lappend halves $spare
  }

  # not exit: NAND4 of the ones, r4_hit low and packet low; egress has no
  # packet, so its fourth input stays on the tie
  set flags [list $r4_hit {*}[expr {$packet eq "" ? {} : [list $packet]}]]
  set stay [take_spare NAND4xp75 [centroid [concat $halves $flags]] "${thread}_not_exit"]
  connect $stay A [output [lindex $halves 0]]
  connect $stay B [output [lindex $halves 1]]
  connect $stay C [tap $r4_hit $stay "${thread}_r4_hit"]
  if {$packet ne ""} {
    connect $stay D [tap $packet $stay "${thread}_packet"]
  }

  # The exit term joins the load term ahead of the enable's driver, since
  # the load term comes straight from registers. Spare stages on the
  # enable itself, the late path, missed setup in every arrangement tried
  # (run record Exit ECO, section Timing). The load term is the one net
  # at the driver's inputs that holds the delay line's last valid register
  # in its cone and no r4 register of the resolve, and the driver's
  # function, read from its Liberty, must hold it as an AND or an OR
  # factor, so that masking it masks the enable.
  set valid [lindex [line_bits "^[string map {. \\.} $delay]\\.valid_line\\\[(\[0-9\]+)\\\]\\\$" "$delay valid_line"] 0 1]
  set load ""
  set load_pins {}
  foreach iterm [$enable_driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set cone [cone_registers [$iterm getNet]]
    if {[plain [$valid getName]] in $cone && [lsearch -glob $cone "$resolve.r4_*"] < 0} {
      if {$load ne "" && [$iterm getNet] ne $load} {
        error "exit: $resolve enable driver has more than one net with the load term alone in its cone"
      }
      set load [$iterm getNet]
      lappend load_pins [[$iterm getMTerm] getName]
    }
  }
  if {$load eq ""} {
    error "exit: $resolve enable driver [plain [$enable_driver getName]] has no input with the load term alone in its cone"
  }
  set function [factor_kind $enable_driver $load_pins]
  set point [center $enable_driver]
  set gate [take_spare AO22x1 $point "${thread}_load"]
  connect $gate A1 $load
  if {$function eq "AND"} {
    connect $gate A2 [output $stay]
  } else {
    set inverter [take_spare INVx2 [centroid [list $stay $enable_driver]] "${thread}_exit"]
    connect $inverter A [output $stay]
    connect $gate A2 [tie_high $gate]
    connect $gate B1 [output $inverter]
    connect $gate B2 [tie_high $gate]
  }
  foreach pin $load_pins {
    connect $enable_driver $pin [output $gate]
  }
  set load_pin [join $load_pins ,]
  puts [format "exit: %s enable %s (active %s at the D gates, driven by %s %s), load term %s on %s/%s now through %s" \
    $resolve [plain [$enable getName]] $sense [plain [$enable_driver getName]] [master $enable_driver] \
    [plain [$load getName]] [plain [$enable_driver getName]] $load_pin [plain [$gate getName]]]
  puts "exit: $resolve r4_hit [plain [$r4_hit getName]], packet [expr {$packet eq "" ? "none (0)" : [plain [$packet getName]]}],\
default byte [plain [[lindex $default_byte 7] getName]] to [plain [[lindex $default_byte 0] getName]]"
}

# IDCODE version bit 28
# Bit 28 captured 0 and now captures 1. Bit 29, which captures 1, holds
# the capture term in its D gate: the one input that neither bit 28's
# gate nor bits 29 and 30 give, and the enable of both gates, whose
# complement is their hold term. The capture term is ORed into bit 28's
# D through an AO22 with one input on its row's tie-high.
set f28 [one_cell {^u_tap\.idcode_shift\[28\]\$} "IDCODE bit 28"]
set f29 [one_cell {^u_tap\.idcode_shift\[29\]\$} "IDCODE bit 29"]
set f30 [one_cell {^u_tap\.idcode_shift\[30\]\$} "IDCODE bit 30"]

proc register_root {flop} {
  return [[lindex [source_of [pin_net $flop QN]] 0] getName]
}

set inputs_28 [gate_inputs [d_gate $f28]]
set inputs_29 [gate_inputs [d_gate $f29]]
set own [list [register_root $f29] [register_root $f30]]
set capture {}
set shared {}
dict for {item net} $inputs_29 {
  regexp {^(.*)/([01])$} $item -> name parity
  if {$name in $own} {
    continue
  }
  if {[dict exists $inputs_28 $item]} {
    lappend shared $item
  } else {
    lappend capture $item
  }
}
if {[llength $capture] != 1} {
  error "exit: [llength $capture] capture terms in the D gate of IDCODE bit 29, one expected"
}
set capture [dict get $inputs_29 [lindex $capture 0]]
set enables {}
foreach item $shared {
  if {[regexp {^(.*)/0$} $item -> name] && "$name/1" in $shared} {
    lappend enables [dict get $inputs_28 $item]
  }
}
if {[llength $enables] != 1} {
  error "exit: [llength $enables] enables shared by the D gates of IDCODE bits 28 and 29 with their hold term, one expected"
}
set idcode_enable [lindex $enables 0]
set d28 [pin_net $f28 D]
set capture_gate [d_gate $f28]
set spare [take_spare AO22x1 [center [d_gate $f28]] idcode_28]
connect $spare A1 $idcode_enable
connect $spare A2 $capture
connect $spare B1 $d28
connect $spare B2 [tie_high $spare]
connect $f28 D [output $spare]
puts "exit: IDCODE bit 28 captures 1: [plain [$capture_gate getName]] ([master $capture_gate]) ORed\
with [plain [$idcode_enable getName]] and [plain [$capture getName]] in [plain [$spare getName]]"

# record
set file [open $reports/spares_used.tsv w]
puts $file "spare\tcell\trole\tx_um\ty_um\ttarget_x_um\ttarget_y_um\tdistance_um"
foreach item $used {
  lassign $item inst role point distance
  lassign [center $inst] x y
  set line [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" [plain [$inst getName]] [master $inst] $role \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [expr {$distance / double($dbu)}]]
  puts $file $line
  puts "exit: spare $line"
}
close $file
set file [open $reports/connections.tsv w]
puts $file "cell\tpin\tfrom_net\tto_net"
foreach edit $edits {
  puts $file [join $edit "\t"]
}
close $file
puts "exit: [llength $used] spares used, [llength $edits] pins connected, [dict size $touched_nets] nets touched"
