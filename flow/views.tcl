source [file dirname [info script]]/setup.tcl

set views $::env(FLOW_VIEWS)
set view $::env(FLOW_VIEW)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
file mkdir $views

# The port budgets name the register nearest the mean clock arrival, which
# only the extracted wires give. These sessions therefore start on ideal
# clocks, read the abstract session's parasitics and read the mode's
# constraints again.
proc time_layout {} {
  foreach scene [get_scenes] {
    set corner [get_name $scene]
    read_spef -corner $corner [file join $::views ${::design}_$corner.spef]
  }
  set ::clock_tree_built 1
  read_mode $::mode $::env(FLOW_SDC)
}

# one mode and corner's timing model
if {$view eq "model"} {
  time_layout
  set corner [lindex $corners 0]
  set name ${design}_${mode}_$corner
  write_timing_model -corner $corner -library_name $name $views/$name.lib
  puts "views: $name.lib written"
  exit
}

# one mode's constraints
if {$view eq "constraints"} {
  time_layout
  write_sdc -mode $mode $views/${design}_$mode.sdc
  puts "views: ${design}_$mode.sdc written"
  exit
}

# parasitics, alike at both corners because the kit's extraction rules
# hold a single corner
load_extraction $design
foreach corner {slow fast} {
  file copy -force $reports/$design.spef $views/${design}_$corner.spef
}
write_verilog $views/$design.v

# clock ports
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    [$block findBTerm [get_full_name $source]] setSigType CLOCK
  }
}

# The chip's grid lands on the M8 and M9 straps, but the grid makes pins of
# M9 alone: the M8 straps become pins of their supply too.
foreach supply {VDD VSS} {
  set pin [odb::dbBPin_create [$block findBTerm $supply]]
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $pin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  $pin setPlacementStatus FIRM
}

# The abstract blocks every layer that holds a wire. The grid's shapes on
# M8 and M9 and the vias up to them leave this session's copy of the
# layout, so that the blockage stops at M7 and the straps stay open to the
# chip as pins.
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M8 M9}} {
        odb::dbSBox_destroy $shape
      }
    }
  }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "views: $design.lef, $design.v and each corner's $design.spef written"
