# Detailed route

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners 13_grt [backend corners]
set_propagated_clock [all_clocks]
set_thread_count [backend route threads]

set_routing_layers -signal [join [backend route signal_layers] -] -clock [join [backend route clock_layers] -]
route_crossings_first
detailed_route -output_drc [report_file route_drc.rpt] -bottom_routing_layer [lindex [backend route signal_layers] 0] \
  -top_routing_layer [lindex [backend route signal_layers] 1] -verbose 1

check_antennas -report_file [report_file antenna_route.rpt]
puts "[check_wiring] wiring faults"

save_stage 14_route
