# Global route and repair

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_corners 12_cts [backend corners]
set_propagated_clock [all_clocks]

# Set the layers and their capacity
set_routing_layers -signal [join [backend route signal_layers] -] -clock [join [backend route clock_layers] -]
route_crossings_first
dict for {layer adjustment} [backend route adjustments] {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file [report_file congestion_grt.rpt] -verbose
estimate_parasitics -global_routing
puts [format "global route: setup %.1f ps, TNS %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

# Repair on the global routes, the scan enable tree with its case lifted as after the tree
unset_case_analysis [get_ports [setting scan enable_port]]
repair_design -slew_margin [backend repair slew_margin_pct]
read_constraints
estimate_parasitics -global_routing
repair_setup
repair_timing -hold -hold_margin [backend repair hold_margin_ps]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]
connect_supplies
check_placement -verbose

# Check antennas
# The platform's technology LEF states no antenna rule, so this only confirms that none is broken.
check_antennas -report_file [report_file antenna_grt.rpt]

estimate_parasitics -global_routing
set timing [report_file grt_timing.rpt]
sta::redirect_file_begin $timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
sta::redirect_file_end
puts [format "after repair: setup %.1f ps, TNS %.1f ps, hold %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}] \
  [expr {1e12 * [sta::total_negative_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]

write_guides $stage_dir/13_grt.guide
save_stage 13_grt
