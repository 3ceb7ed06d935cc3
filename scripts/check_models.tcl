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

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      check 0 "$name is given"
      finish
    }
  }
}

proc require_files {names} {
  foreach name $names {
    if {![file exists $::env($name)]} {
      check 0 "$::env($name) exists ($name)"
      finish
    }
  }
}

# Largest difference allowed between the model's and the block's slack at
# a port, in ps. It is twice the largest interpolation error of the output
# arcs and a quarter of the 8 ps hold uncertainty.
set tolerance 2.0

require {MODEL_SIDE MODEL_MODE MODEL_CORNER MODEL_SDC MODEL_TABLE}
set side $::env(MODEL_SIDE)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set table $::env(MODEL_TABLE)
require_files MODEL_SDC

# port groups by interface and direction
set groups {
  {west links} input {in_ing_* in_egr_*}
  {west links} output {in_ing_* in_egr_*}
  reset input {rst_n}
  {north slices} input {slice_res_*}
  {north slices} output {slice_req_*}
  {south contexts} output {out_ing_* out_egr_*}
  credits input {out_ing_credit out_egr_credit}
  {pointer lanes} output {out_ptr_*}
  tap input {tms tdi trst_n}
  tap output {tdo tdo_en}
  scan input {scan_in* scan_en test_mode}
  scan output {scan_out*}
}
set clock_ports {clk tck}
set header "port\tdirection\tsetup\thold\tnote"

# Worst slack through a port, over the paths that end in a timing check
# or at an output. A bound set with -from alone also ends paths at gates
# that the mode holds constant, and no model arc can hold such an end.
proc slack {port delay} {
  if {[get_property $port direction] eq "output"} {
    set value [get_property $port slack_$delay]
    if {$value eq "" || [string match -nocase *inf* $value]} {
      return none
    }
    return [format %.2f $value]
  }
  foreach end [find_timing_paths -from $port -path_delay $delay -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_property $end endpoint_clock] ne ""} {
      return [format %.2f [get_property $end slack]]
    }
  }
  return none
}

# The port budgets count from the clock pin on both sides, because the
# reference register that the layout gives them does not exist in the
# model's top. Without ::clock_tree_built the helper names none.
proc read_constraints {} {
  set ::timing_view 1
  if {[info exists ::clock_tree_built]} {
    unset ::clock_tree_built
  }
  with_output_to_variable messages [list read_sdc $::env(MODEL_SDC)]
  set_propagated_clock [all_clocks]
  return $messages
}

# The bounds on the clock crossings and the asynchronous resets ignore the
# clock latency, which a Liberty arc cannot do: the model's arcs count it.
# Both sides therefore time every such bound again with the latency
# counted, as the timer wrote it but for that option.
proc count_latency {constraints} {
  write_sdc $constraints
  set file [open $constraints]
  set command ""
  set bounds 0
  while {[gets $file line] >= 0} {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^set_max_delay .*-ignore_clock_latency} $command]} {
      eval [string map {-ignore_clock_latency ""} $command]
      incr bounds
    }
    set command ""
  }
  close $file
  return $bounds
}

# {port {direction setup hold note}} of every signal port
proc port_slacks {} {
  set rows {}
  foreach port [get_ports -filter "direction == input || direction == output" *] {
    with_output_to_variable constant [list report_constant $port]
    set note [expr {[regexp {case=[01]} $constant] ? "case" : "-"}]
    dict set rows [get_full_name $port] [list [get_property $port direction] [slack $port max] [slack $port min] $note]
  }
  return $rows
}

# flat block at one corner with its extracted wires
if {$side eq "flat"} {
  require {MODEL_DEF MODEL_SPEF}
  require_files {MODEL_DEF MODEL_SPEF}
  set kit_corner [dict get {slow SS fast FF} $corner]
  define_corners $corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  set macro_masters {fakeram_256x64 fakeram7_256x32}
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  read_def $::env(MODEL_DEF)
  read_spef -corner $corner $::env(MODEL_SPEF)
  read_constraints
  set bounds [count_latency [file rootname $table].sdc]

  set rows [port_slacks]
  set file [open $table w]
  puts $file "# mode $mode, corner $corner, $bounds bounds timed with the clock latency"
  puts $file $header
  dict for {name fields} $rows {
    puts $file [join [list $name {*}$fields] "\t"]
  }
  close $file
  puts "flat: [dict size $rows] ports of mode $mode at corner $corner written to $table"
  exit 0
}

# block's side, as written by the flat session
require {MODEL_LIB MODEL_LEF MODEL_REPORT}
require_files {MODEL_LIB MODEL_LEF MODEL_TABLE}
set file [open $table]
set title [gets $file]
set first [gets $file]
set flat_bounds ""
regexp "^# mode $mode, corner $corner, (\\d+) bounds" $title -> flat_bounds
set flat {}
set unparsed 0
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || [lindex $fields 1] ni {input output}} {
    puts "      unparsed: $line"
    incr unparsed
    continue
  }
  dict set flat [lindex $fields 0] [lrange $fields 1 end]
}
close $file
check [expr {$flat_bounds ne "" && $first eq $header && $unparsed == 0 && [dict size $flat] > 0}] \
  "block table of mode $mode, corner $corner: [dict size $flat] ports, $unparsed lines unparsed"
if {$flat_bounds eq ""} {
  finish
}

# the model's cell alone in a top with the block's ports
set buses {}
dict for {name fields} $flat {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  } else {
    dict set buses $name {}
    set bus $name
  }
  dict set directions $bus [lindex $fields 0]
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
  set range ""
  if {[llength $bits]} {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $bus] $range$bus;"
  lappend connections "    .$bus\($bus\)"
}
set wrapper [file rootname $::env(MODEL_REPORT)]_top.v
set file [open $wrapper w]
puts $file "module model_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  halley block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

# the abstract gives the cell its pins, the model its timing
define_corners $corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(MODEL_LEF)
read_liberty $::env(MODEL_LIB)
read_verilog $wrapper
link_design model_top
check [expr {[get_lib_cells -quiet */halley] ne ""}] "the model has a cell halley, which the abstract's macro takes"

# the block's own objects are missing here and are only counted
set messages [read_constraints]
set missing [llength [regexp -all -inline -line {not found|matches nothing|no objects} $messages]]
puts "model: the constraints name $missing objects inside the block, which the model does not have"
set bounds [count_latency [file rootname $::env(MODEL_REPORT)].sdc]
check [expr {$bounds == $flat_bounds}] "$bounds bounds timed with the clock latency, as many as in the block ($flat_bounds)"
set model [port_slacks]

# port by port, each group's worst
proc worse {a b} {
  if {$a eq "none"} {
    return $b
  }
  if {$b eq "none"} {
    return $a
  }
  return [format %.2f [expr {min($a, $b)}]]
}
set lines [list [join {group side ports untimed {setup block} {setup model} {hold block} {hold model} {largest difference} state} "\t"]]
set grouped {}
foreach {group direction patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach name [dict keys $flat $pattern] {
      if {[lindex [dict get $flat $name] 0] eq $direction && $name ni $ports} {
        lappend ports $name
      }
    }
  }
  set port_side [expr {$direction eq "input" ? "in" : "out"}]
  set worst [dict create setup_flat none setup_model none hold_flat none hold_model none]
  set largest 0.0
  set untimed {}
  set problems {}
  foreach name $ports {
    lappend grouped $name
    lassign [dict get $flat $name] - setup_flat hold_flat note
    if {![dict exists $model $name]} {
      lappend problems "$name is not a port of the model's top"
      continue
    }
    lassign [dict get $model $name] - setup_model hold_model
    foreach kind {setup hold} {
      set block_slack [set ${kind}_flat]
      set model_slack [set ${kind}_model]
      dict set worst ${kind}_flat [worse [dict get $worst ${kind}_flat] $block_slack]
      dict set worst ${kind}_model [worse [dict get $worst ${kind}_model] $model_slack]
      if {$block_slack eq "none" && $model_slack eq "none"} {
        continue
      }
      if {$model_slack eq "none"} {
        lappend problems "$name: $kind $block_slack ps in the block, no arc in the model"
      } elseif {$block_slack eq "none"} {
        lappend problems "$name: $kind $model_slack ps in the model, untimed in the block"
      } else {
        set difference [expr {abs($model_slack - $block_slack)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > $tolerance} {
          lappend problems "$name: $kind $block_slack ps in the block, $model_slack in the model"
        }
      }
    }
    if {"$setup_flat $hold_flat $setup_model $hold_model" eq "none none none none"} {
      lappend untimed [expr {$note eq "case" ? "$name (held)" : $name}]
    }
  }
  if {![llength $ports]} {
    lappend problems "no port of the block is in the group"
  }
  set state [expr {[llength $problems] ? "FAIL" : "pass"}]
  lappend lines [join [list $group $port_side [llength $ports] [llength $untimed] \
    [dict get $worst setup_flat] [dict get $worst setup_model] \
    [dict get $worst hold_flat] [dict get $worst hold_model] [format %.2f $largest] $state] "\t"]
  foreach problem [lrange $problems 0 9] {
    puts "      $problem"
  }
  if {[llength $problems] > 10} {
    puts "      and [expr {[llength $problems] - 10}] more"
  }
  set untimed_note [expr {[llength $untimed] ? ", untimed on both sides: [join $untimed {, }]" : ""}]
  check [expr {$state eq "pass"}] [format "%s, %s: %d ports, setup %s/%s, hold %s/%s ps (block/model), largest difference %.2f ps%s" \
    $group $port_side [llength $ports] [dict get $worst setup_flat] [dict get $worst setup_model] \
    [dict get $worst hold_flat] [dict get $worst hold_model] $largest $untimed_note]
}

set loose {}
foreach name [dict keys $flat] {
  if {$name ni $grouped && $name ni $clock_ports} {
    lappend loose $name
  }
}
check [expr {![llength $loose]}] "every port but the clocks is in a group ([llength $loose] not: [lrange $loose 0 4])"
foreach clock $clock_ports {
  set pin [get_lib_pins -quiet */halley/$clock]
  check [expr {$pin ne "" && [get_property $pin is_clock]}] "$clock is a clock pin of the model"
}

set file [open $::env(MODEL_REPORT) w]
puts $file "# mode $mode, corner $corner, tolerance $tolerance ps"
puts $file [join $lines "\n"]
close $file
finish
