# Placed timing at SS

source [file dirname [info script]]/common.tcl

open_stage 9_repair
estimate_parasitics -placement

set timing [report_file placed_timing.rpt]
sta::redirect_file_begin $timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
sta::redirect_file_end
report_failing_paths -max_count 50 -file [report_file failing_paths.json]

# Count cells, area and threshold voltages
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Trial route for congestion
set_routing_layers -signal [join [setting floorplan signal_layers] -] -clock [join [setting floorplan clock_layers] -]
set routable [check_routability -report_file [report_file congestion.rpt]]

set summary [open [report_file placed_summary.json] w]
# Slacks come back in seconds
set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts $summary [format {{"design": "%s", "wns_ps": %.1f, "tns_ps": %.1f, "hold_wns_ps": %.1f, "utilization_pct": %.2f, "core_area_um2": %.1f, "cell_area_um2": %.1f, "macro_area_um2": %.1f, "cells": %d, "slvt_pct": %.2f, "routable": %d}} \
  $design $wns $tns $hold $utilization $core_area $cell_area $macro_area $cells [expr {100.0 * $slvt / $cells}] $routable]
close $summary
puts [format "placed %s: WNS %.1f ps, TNS %.1f ps, utilization %.2f%%, %d cells, SLVT %.1f%%, routable %d" \
  $design $wns $tns $utilization $cells [expr {100.0 * $slvt / $cells}] $routable]
