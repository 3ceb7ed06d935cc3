# The typical corner's Liberty files and SRAM views are those that sign-off's
# power run lists. With the kit's own SRAM views the activity set on the
# pins that the SRAMs' read data drive did not hold (74.58 mW against
# sign-off's 77.43 mW from the same activity).
set listed [exec grep -m1 {^set ::so::libs } $::env(POWER_SIGNOFF_TCL)]
if {![regexp {^set ::so::libs \[list (.*)\]$} $listed -> libs]} {
  error "no Liberty list in $::env(POWER_SIGNOFF_TCL)"
}
foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(POWER_DEF)

set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# ports loaded and driven as the specification's limits give them
set_cmd_units -time ns -capacitance pF
set_load 0.005 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk tck}]

# Activity of the window, set pin by pin as sign-off sets its own: from
# sign-off's file, or from a table of pin, rate and duty. No clock is
# defined, since a clock's own activity would then stand in for the table's
# on the tree.
namespace eval ::so {}
if {[info exists ::env(POWER_ACTIVITY_TCL)]} {
  source $::env(POWER_ACTIVITY_TCL)
} else {
  set file [open $::env(POWER_ACTIVITY)]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name rate duty
    set window($name) [list $rate $duty]
  }
  close $file
  foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
      set name [string map {\\ {} / .} [get_full_name $object]]
      if {[info exists window($name)]} { $setter $object {*}$window($name) }
    }
  }
}

set out $::env(POWER_OUT)
set table [open $out/instances.tsv w]
set pins [open $out/activity.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pins "pin\trate\tduty"
set total 0.0
set counted 0
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$figures] \t]
  set total [expr {$total + [lindex $figures 3]}]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lassign [get_property $pin activity] rate duty origin
    incr counted
    if {$origin ne "user"} { incr unannotated }
    puts $pins "$name.[get_property $pin lib_pin_name]\t$rate\t$duty"
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  lassign [get_property $port activity] rate duty origin
  puts $pins "[string map {\\ {}} [get_full_name $port]]\t$rate\t$duty"
}
close $table
close $pins
puts [format "window: %.3f mW in the cells, %d of %d pins without activity from the window" \
  [expr {$total * 1e3}] $unannotated $counted]
if {$unannotated > 0} { error "$unannotated pins have no activity from the window" }
