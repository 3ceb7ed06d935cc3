# Release 2.4's last repair is the speed grade's, with cells downsized on
# the wires of every round but the last. The last round then times and
# repairs the downsized layout on its own routed wires, and nothing
# changes after it, since cells downsized after the last repair would be
# timed on estimates (run fast19 lost 8.42 ps that way on new nets).
load_extraction eco_input

# A lockup latch opens at the falling edge of clk, which crosses the LVT
# tree about 27 ps later than the rising edge at the slow corner. The
# buffers of a branch that serves one lockup latch alone take the SLVT
# flavour of their size, since a latch alone behind a gate copy read
# 341.8 ps, the latest arrival in the tree, and 60.3 ps of skew (run lp25).
if {$::round == 1} {
  set swapped 0
  foreach latch [get_cells -quiet scan_lockup_*] {
    set pin [get_pins [get_full_name $latch]/CLK]
    while {1} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1 || [llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF\w+)_ASAP7_75t_(L|R)$} $master -> kind flavour]} {
        replace_cell $cell [lindex [get_lib_cells */${kind}_ASAP7_75t_SL] 0]
        incr swapped
        set pin [get_pins [get_full_name $cell]/A]
      } elseif {[string match ICG* $master]} {
        set pin [get_pins [get_full_name $cell]/CLK]
      } else {
        break
      }
    }
  }
  puts "eco: $swapped clock buffers above lone lockup latches take the SLVT flavour"
}
repair_timing -hold -hold_margin 0.5
repair_timing -setup -setup_margin 1 -few_cells -skip_cell_moves

# Downsizing: a logic cell whose outputs keep FLOW_ECO_DOWNSIZE_SLACK of
# setup slack takes the next smaller drive of its kind and flavour. The
# repair's own power recovery was taken back whole in every trial, since
# a few endpoints came out up to 1.4 ps under its margin (runs lpeco2 to
# lpeco5), so the cells are swapped here and the next round repairs.
if {$::round < $::rounds} {
  set threshold $::env(FLOW_ECO_DOWNSIZE_SLACK)
  set swapped 0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size suffix flavour]} {
      continue
    }
    if {[regexp {^(ICG|DFF|SDF|DLL|DHL|ASYNC|TAP|FILL|DECAP|TIE)} $kind] || [regexp {^(clk|clock_|sram_clock|spare_)} $name]} {
      continue
    }
    if {[[ord::get_db_block] findInst $name] eq "NULL" || [[[ord::get_db_block] findInst $name] isDoNotTouch]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[get_property $pin is_clock]} {
        set worst ""
        break
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst < $threshold} {
      continue
    }
    for {set smaller [expr {$size - 1}]} {$smaller >= 1} {incr smaller -1} {
      set target [get_lib_cells -quiet */${kind}x${smaller}${suffix}_ASAP7_75t_$flavour]
      if {[llength $target] > 0} {
        replace_cell $inst [lindex $target 0]
        incr swapped
        break
      }
    }
  }
  puts "eco: round $::round downsized $swapped cells with $threshold ps of setup slack or more"
  report_worst_slack -max
  report_worst_slack -min
}
