# The router of the layout flow reports only the edges over capacity, so
# the map of horizontal usage comes from OpenROAD's router and heatmap,
# with the flow's layers and capacity adjustments. It needs the GUI
# module, run offscreen (openroad -gui with QT_QPA_PLATFORM=offscreen).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(MAP_DEF)

set_thread_count 4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.4
global_route -allow_congestion -verbose

gui::set_heatmap Routing Direction Horizontal
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(MAP_OUT)
