source [file join [file dirname [info script]] bump_feeds.tcl]

# The solver reads no Liberty, since with the typical corner's Liberty
# files and parasitics read it gave 3.66 % on VDD at the centred alignment,
# where sign-off gives 1.87 % (run irb0). The instances draw the power of
# IR_POWER, a table written by the power check's window.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net $::env(IR_NET)
set pitch $::env(IR_PITCH)
set supply $::env(IR_SUPPLY)

set watts [dict create]
set file [open $::env(IR_POWER)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set watts $name $total
}
close $file

# SRAMs at the specification's figures on top of their Liberty's
set macro_mw $::env(IR_MACRO_MW)
set loads [dict create]
set matched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    incr matched
  }
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      error "no macro power for [$master getName]"
    }
    set power [expr {$power + 1e-3 * [dict get $macro_mw [$master getName]]}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK}} {
      dict set loads $name 1
      break
    }
  }
}

if {$matched != [dict size $watts]} {
  error "[expr {[dict size $watts] - $matched}] instances of $::env(IR_POWER) are not in the layout"
}

# Ohms a square and a cut: the kit's setRC.tcl figures at each layer's
# width, with M7's for M8 and M9, which the kit leaves out. The technology
# LEF states none.
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set rail [expr {$net eq "VDD" ? $supply : 0.0}]

# each feed point a square as wide as its strap
set strap [lindex [m9_straps $net] 0]
set size [expr {([lindex $strap 2] - [lindex $strap 0]) / double($dbu)}]

set sources $::env(IR_TABLE).vsrc
set voltages $::env(IR_TABLE).voltage.csv
set table [open $::env(IR_TABLE) w]
puts $table "net\tdx\tdy\tbumps\tfeeds\tdrop_mv\tdrop_pct\tinstance\tx_um\ty_um"
foreach offset $::env(IR_OFFSETS) {
  lassign [split $offset ,] dx dy
  lassign [bump_feeds $net $dx $dy $pitch] bumps feeds
  if {!$bumps} {
    error "no bump of $net lies over its straps at dx $dx, dy $dy"
  }
  set file [open $sources w]
  foreach point $feeds {
    puts $file [format "%.3f, %.3f, %.3f, %.4f" {*}$point $size $rail]
  }
  close $file

  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  set worst -1.0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set name [string map {\\ {}} $name]
    if {![dict exists $loads $name]} continue
    set drop [expr {abs($volts - $rail)}]
    if {$drop > $worst} {
      lassign [list $drop $name $x $y] worst at at_x at_y
    }
  }
  close $file
  if {$worst < 0} {
    error "no voltage of a cell on $net in $voltages"
  }
  puts $table [join [list $net $dx $dy $bumps [llength $feeds] [format %.3f [expr {1e3 * $worst}]] \
    [format %.4f [expr {100.0 * $worst / $supply}]] $at $at_x $at_y] \t]
  flush $table
  puts [format "alignment: %s dx %s dy %s, %d bumps, %.3f %%" $net $dx $dy $bumps [expr {100.0 * $worst / $supply}]]
}
close $table
